// ----------------------------------------------------------------
// out_stream.sv: output buffer and 20 Msps cancellation stream
// ----------------------------------------------------------------

module out_stream (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    // Hop grid and settings
    input  logic        hop_start,
    input  logic [9:0]  hop_cycle,
    input  logic        hop_parity,
    input  logic [6:0]  mf_count,
    input  logic        canc_enable,
    input  logic [9:0]  canc_offset,
    input  logic        link_running,

    // Frame 1 snapshot
    input  logic        frame1_start,
    input  logic        ref_fresh,

    // Engine output
    input  logic        fft_out_valid,
    input  logic [31:0] fft_out_data,
    input  logic [7:0]  fft_out_position,
    input  logic [3:0]  fft_out_tag,

    // Output buffer
    output logic        out_buf_write_enable,
    output logic [7:0]  out_buf_write_addr,
    output logic [31:0] out_buf_write_data,
    output logic        out_buf_read_enable,
    output logic [7:0]  out_buf_read_addr,
    input  logic [31:0] out_buf_read_data,

    // Cancellation samples
    output logic [15:0] canc_i,
    output logic [15:0] canc_q,
    output logic        canc_valid
);

    logic [7:0] sample;
    logic [5:0] phase;
    logic       ahead;
    logic       due;
    logic [9:0] offset;
    logic       offset_hit;
    logic       first_hop_seen;
    logic       streaming;
    logic       armed;
    logic       armed_half;
    logic       hop_fresh;
    logic       previous_fresh;
    logic       armed_fresh;
    logic       block_fresh;
    logic       block_start;
    logic       output_started;
    logic       sending;
    logic       half;
    logic [6:0] index;
    logic       index_clk;
    logic       read_enable;
    logic [1:0] ahead_pipe;
    logic [1:0] read_pipe;
    logic       canc_clk;

    // ----------------------------------------------------------------
    // Buffer writes
    // ----------------------------------------------------------------

    // Frame 3 time samples 128 to 255 sit at the odd positions; hop parity selects
    // the half.
    assign sample = {<<{fft_out_position}};

    assign out_buf_write_enable = fft_out_valid && fft_out_tag[1:0] == 2'd3 && sample[7];
    assign out_buf_write_addr   = {fft_out_tag[3], sample[6:0]};
    assign out_buf_write_data   = fft_out_data;

    // ----------------------------------------------------------------
    // Cadence
    // ----------------------------------------------------------------

    // Strobes fall where the multiframe counter modulo 55 is 2, 9, 16, ... 51. The
    // read is issued three cycles ahead, for the read latency and the output
    // register. A strobe is dropped if lane_sysref moved the counter meanwhile.
    assign phase = mf_count >= 7'd55 ? 6'(mf_count - 7'd55) : 6'(mf_count);

    always_comb begin
        case (phase)
            6'd6, 6'd13, 6'd20, 6'd27, 6'd34, 6'd41, 6'd48, 6'd54: ahead = 1'b1;
            default:                                               ahead = 1'b0;
        endcase
        case (phase)
            6'd1, 6'd8, 6'd15, 6'd22, 6'd29, 6'd36, 6'd43, 6'd50:  due = 1'b1;
            default:                                               due = 1'b0;
        endcase
    end

    // Output from the end of the first hop
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_hop_seen <= 1'b0;
            streaming      <= 1'b0;
        end else begin
            if (hop_start) begin
                first_hop_seen <= 1'b1;
            end
            if (first_hop_seen && hop_cycle == 10'd0) begin
                streaming <= 1'b1;
            end
        end
    end

    // ----------------------------------------------------------------
    // Block reads
    // ----------------------------------------------------------------

    // Block start
    // The block of the previous hop starts at the first strobe at or after hop cycle
    // CANC_OFFSET, with offsets below 400 taken as 400 and above 879 as 879.
    always_comb begin
        offset = canc_offset;
        if (canc_offset < 10'd400) begin
            offset = 10'd400;
        end
        if (canc_offset > 10'd879) begin
            offset = 10'd879;
        end
    end

    // The comparison is registered one cycle early to keep the adder off the read
    // address path.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            offset_hit <= 1'b0;
        end else begin
            offset_hit <= streaming && hop_cycle + 10'd4 == offset;
        end
    end

    assign block_start = ahead && (armed || offset_hit);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed      <= 1'b0;
            armed_half <= 1'b0;
        end else if (block_start) begin
            armed <= 1'b0;
        end else if (offset_hit) begin
            armed      <= 1'b1;
            armed_half <= !hop_parity;
        end
    end

    // Fresh blocks
    // A block carries samples only if the frame 1 window of its hop was fresh and
    // the link has run since that snapshot. The flag of hop h is taken at its
    // snapshot, moves on at the snapshot of hop h + 1 and is held from the offset
    // on, since the block of CANC_OFFSET 879 can start after the next snapshot.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hop_fresh      <= 1'b0;
            previous_fresh <= 1'b0;
            armed_fresh    <= 1'b0;
            block_fresh    <= 1'b0;
        end else if (!link_running) begin
            hop_fresh      <= 1'b0;
            previous_fresh <= 1'b0;
            armed_fresh    <= 1'b0;
            block_fresh    <= 1'b0;
        end else begin
            if (frame1_start) begin
                hop_fresh      <= ref_fresh;
                previous_fresh <= hop_fresh;
            end
            if (offset_hit && !block_start) begin
                armed_fresh <= previous_fresh;
            end
            if (block_start) begin
                block_fresh <= armed ? armed_fresh : previous_fresh;
            end
        end
    end

    // The stream starts with the first block
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            output_started <= 1'b0;
        end else if (block_start) begin
            output_started <= 1'b1;
        end
    end

    // Sample index
    assign read_enable = ahead && (block_start || sending);

    clock_gate index_gate (
        .clk         (clk),
        .enable      (read_enable),
        .test_enable (test_mode),
        .gated_clk   (index_clk)
    );

    always_ff @(posedge index_clk or negedge rst_n) begin
        if (!rst_n) begin
            index   <= '0;
            half    <= 1'b0;
            sending <= 1'b0;
        end else if (block_start) begin
            index   <= 7'd1;
            half    <= armed ? armed_half : !hop_parity;
            sending <= 1'b1;
        end else begin
            index   <= index + 7'd1;
            sending <= index != 7'd127;
        end
    end

    assign out_buf_read_enable = read_enable;
    assign out_buf_read_addr   = block_start ? {armed ? armed_half : !hop_parity, 7'd0} : {half, index};

    // ----------------------------------------------------------------
    // Output registers
    // ----------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ahead_pipe <= '0;
            read_pipe  <= '0;
            canc_valid <= 1'b0;
        end else begin
            ahead_pipe <= {ahead_pipe[0], ahead};
            read_pipe  <= {read_pipe[0], read_enable};
            canc_valid <= ahead_pipe[1] && due && output_started;
        end
    end

    clock_gate canc_gate (
        .clk         (clk),
        .enable      (ahead_pipe[1]),
        .test_enable (test_mode),
        .gated_clk   (canc_clk)
    );

    always_ff @(posedge canc_clk or negedge rst_n) begin
        if (!rst_n) begin
            canc_i <= '0;
            canc_q <= '0;
        end else if (read_pipe[1] && canc_enable && link_running && block_fresh) begin
            canc_i <= out_buf_read_data[31:16];
            canc_q <= out_buf_read_data[15:0];
        end else begin
            canc_i <= '0;
            canc_q <= '0;
        end
    end

    // ----------------------------------------------------------------
    // Checks
    // ----------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(out_buf_write_enable && out_buf_read_enable && out_buf_write_addr == out_buf_read_addr));
        end
    end

endmodule
