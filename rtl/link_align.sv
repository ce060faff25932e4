// ----------------------------------------------------------------
// link_align.sv: lane release, read cadence and DAC path
// ----------------------------------------------------------------

module link_align (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        lane_sysref,
    input  logic        link_enable,
    input  logic [6:0]  release_phase,
    input  logic [3:0]  lane_rst_n,
    input  logic [19:0] wr_gray,
    input  logic [3:0]  lane_active,
    input  logic [63:0] lane_error_gray,
    input  logic [3:0]  lane_overflow_toggle,
    input  logic [67:0] rd_word,
    output logic [19:0] rd_gray,
    output logic [15:0] rd_addr,
    output logic [6:0]  mf_count,
    output logic [9:0]  hop_cycle,
    output logic        hop_zero,
    output logic        link_running,
    output logic        ref_valid,
    output logic [31:0] ref_sample,
    output logic [15:0] dac_i,
    output logic [15:0] dac_q,
    output logic        dac_valid,
    output logic        late_lane,
    output logic [3:0]  status_active,
    output logic [3:0]  status_overflow,
    output logic [3:0]  status_underflow,
    output logic [63:0] status_error_count
);

    localparam logic [6:0] MULTIFRAME_LAST = 7'd109;
    localparam logic [5:0] CADENCE_LAST    = 6'd54;

    logic        pointer_clear;
    logic        pointer_live;
    logic [3:0]  ready;
    logic [3:0]  armed;
    logic [3:0]  armed_previous;
    logic [3:0]  in_reset;
    logic [3:0]  active;
    logic [3:0]  underflow;
    logic [67:0] words;

    logic [2:0]  mf_index;
    logic        sysref_moves;
    logic        sysref_seen;
    logic [6:0]  release_target;
    logic        phase;
    logic        all_ready;
    logic        release_now;
    logic        release_missed;
    logic        arrival_pending;
    logic        running;
    logic [5:0]  cadence;
    logic        cadence_read;
    logic        read;
    logic        stop;
    logic        stop_seen;
    logic        checked;
    logic [3:0]  flags;
    logic        flags_disagree;
    logic [3:0]  pair_pending;
    logic        load_first;
    logic        load_second;
    logic        dac_clk;
    logic        ref_clk;

    // Read pointer hold after a core reset
    reset_hold #(.CYCLES(48)) pointer_hold (
        .clk   (clk),
        .rst_n (rst_n),
        .clear (pointer_clear),
        .live  (pointer_live)
    );

    // Read sides
    ebuf_read ebuf_read0 (
        .clk                  (clk),
        .rst_n                (rst_n),
        .test_mode            (test_mode),
        .lane_rst_n           (lane_rst_n[0]),
        .pointer_clear        (pointer_clear),
        .pointer_live         (pointer_live),
        .wr_gray              (wr_gray[4:0]),
        .lane_active          (lane_active[0]),
        .lane_error_gray      (lane_error_gray[15:0]),
        .lane_overflow_toggle (lane_overflow_toggle[0]),
        .rd_word              (rd_word[16:0]),
        .rd_gray              (rd_gray[4:0]),
        .rd_addr              (rd_addr[3:0]),
        .running              (running),
        .read                 (read),
        .stop                 (stop),
        .release_missed       (release_missed),
        .release_phase        (phase),
        .ready                (ready[0]),
        .armed                (armed[0]),
        .in_reset             (in_reset[0]),
        .active               (active[0]),
        .underflow            (underflow[0]),
        .status_active        (status_active[0]),
        .status_overflow      (status_overflow[0]),
        .status_underflow     (status_underflow[0]),
        .error_count          (status_error_count[15:0]),
        .word                 (words[16:0])
    );

    ebuf_read ebuf_read1 (
        .clk                  (clk),
        .rst_n                (rst_n),
        .test_mode            (test_mode),
        .lane_rst_n           (lane_rst_n[1]),
        .pointer_clear        (pointer_clear),
        .pointer_live         (pointer_live),
        .wr_gray              (wr_gray[9:5]),
        .lane_active          (lane_active[1]),
        .lane_error_gray      (lane_error_gray[31:16]),
        .lane_overflow_toggle (lane_overflow_toggle[1]),
        .rd_word              (rd_word[33:17]),
        .rd_gray              (rd_gray[9:5]),
        .rd_addr              (rd_addr[7:4]),
        .running              (running),
        .read                 (read),
        .stop                 (stop),
        .release_missed       (release_missed),
        .release_phase        (phase),
        .ready                (ready[1]),
        .armed                (armed[1]),
        .in_reset             (in_reset[1]),
        .active               (active[1]),
        .underflow            (underflow[1]),
        .status_active        (status_active[1]),
        .status_overflow      (status_overflow[1]),
        .status_underflow     (status_underflow[1]),
        .error_count          (status_error_count[31:16]),
        .word                 (words[33:17])
    );

    ebuf_read ebuf_read2 (
        .clk                  (clk),
        .rst_n                (rst_n),
        .test_mode            (test_mode),
        .lane_rst_n           (lane_rst_n[2]),
        .pointer_clear        (pointer_clear),
        .pointer_live         (pointer_live),
        .wr_gray              (wr_gray[14:10]),
        .lane_active          (lane_active[2]),
        .lane_error_gray      (lane_error_gray[47:32]),
        .lane_overflow_toggle (lane_overflow_toggle[2]),
        .rd_word              (rd_word[50:34]),
        .rd_gray              (rd_gray[14:10]),
        .rd_addr              (rd_addr[11:8]),
        .running              (running),
        .read                 (read),
        .stop                 (stop),
        .release_missed       (release_missed),
        .release_phase        (phase),
        .ready                (ready[2]),
        .armed                (armed[2]),
        .in_reset             (in_reset[2]),
        .active               (active[2]),
        .underflow            (underflow[2]),
        .status_active        (status_active[2]),
        .status_overflow      (status_overflow[2]),
        .status_underflow     (status_underflow[2]),
        .error_count          (status_error_count[47:32]),
        .word                 (words[50:34])
    );

    ebuf_read ebuf_read3 (
        .clk                  (clk),
        .rst_n                (rst_n),
        .test_mode            (test_mode),
        .lane_rst_n           (lane_rst_n[3]),
        .pointer_clear        (pointer_clear),
        .pointer_live         (pointer_live),
        .wr_gray              (wr_gray[19:15]),
        .lane_active          (lane_active[3]),
        .lane_error_gray      (lane_error_gray[63:48]),
        .lane_overflow_toggle (lane_overflow_toggle[3]),
        .rd_word              (rd_word[67:51]),
        .rd_gray              (rd_gray[19:15]),
        .rd_addr              (rd_addr[15:12]),
        .running              (running),
        .read                 (read),
        .stop                 (stop),
        .release_missed       (release_missed),
        .release_phase        (phase),
        .ready                (ready[3]),
        .armed                (armed[3]),
        .in_reset             (in_reset[3]),
        .active               (active[3]),
        .underflow            (underflow[3]),
        .status_active        (status_active[3]),
        .status_overflow      (status_overflow[3]),
        .status_underflow     (status_underflow[3]),
        .error_count          (status_error_count[63:48]),
        .word                 (words[67:51])
    );

    // Multiframe counter and hop cycle
    // The sysref port feeds the counters without a register, so that they read 0
    // in the cycle after the pulse. A pulse in the last cycle of a multiframe
    // moves nothing, so it leaves the multiframe index counting. The hop cycle is
    // kept in a counter of its own, with a registered flag for its cycle 0, so that
    // the hop grid reaches the schedule from flip-flops.
    assign sysref_moves = lane_sysref && mf_count != MULTIFRAME_LAST;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mf_count    <= '0;
            mf_index    <= '0;
            hop_cycle   <= '0;
            hop_zero    <= 1'b1;
            sysref_seen <= 1'b0;
        end else begin
            if (lane_sysref) begin
                sysref_seen <= 1'b1;
            end
            if (sysref_moves) begin
                mf_count  <= '0;
                mf_index  <= '0;
                hop_cycle <= '0;
                hop_zero  <= 1'b1;
            end else if (mf_count == MULTIFRAME_LAST) begin
                mf_count  <= '0;
                mf_index  <= mf_index + 3'd1;
                hop_cycle <= (mf_index == 3'd7) ? 10'd0 : hop_cycle + 10'd1;
                hop_zero  <= mf_index == 3'd7;
            end else begin
                mf_count  <= mf_count + 7'd1;
                hop_cycle <= hop_cycle + 10'd1;
                hop_zero  <= 1'b0;
            end
        end
    end

    // Release
    // RELEASE above the last counter value is limited in a register of its own, so
    // that the phase compare stays as short as the plain equality.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_target <= '0;
        end else if (release_phase > MULTIFRAME_LAST) begin
            release_target <= MULTIFRAME_LAST;
        end else begin
            release_target <= release_phase;
        end
    end

    assign phase       = (mf_count == release_target);
    assign all_ready   = &ready;
    assign release_now = !running && phase && sysref_seen && link_enable && all_ready;

    // A RELEASE phase that passes without a release, whatever the cause, sends
    // every armed lane back to wait for a new ILAS. Their words are then
    // discarded, so that no buffer overflows while the link is held back.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed_previous  <= '0;
            arrival_pending <= 1'b0;
            late_lane       <= 1'b0;
            release_missed  <= 1'b0;
        end else begin
            armed_previous <= armed;
            late_lane      <= !running && arrival_pending && phase && !all_ready;
            release_missed <= !running && phase && (|armed) && !release_now;
            if (running || phase) begin
                arrival_pending <= 1'b0;
            end else if (|(armed & ~armed_previous)) begin
                arrival_pending <= 1'b1;
            end
        end
    end

    // Read cadence, eight reads in 55 cycles
    always_comb begin
        case (cadence)
            6'd0, 6'd6, 6'd13, 6'd20, 6'd27, 6'd34, 6'd41, 6'd48: cadence_read = running;
            default:                                               cadence_read = 1'b0;
        endcase
    end

    assign read = release_now || cadence_read;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cadence <= '0;
        end else if (release_now) begin
            cadence <= 6'd1;
        end else if (cadence == CADENCE_LAST) begin
            cadence <= '0;
        end else begin
            cadence <= cadence + 6'd1;
        end
    end

    // Stop conditions
    assign flags = {words[67], words[50], words[33], words[16]};
    assign flags_disagree = checked && (flags != 4'b0000) && (flags != 4'b1111);

    assign stop = running
               && (|in_reset
                || !(&active)
                || !link_enable
                || |underflow
                || flags_disagree);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            checked <= 1'b0;
        end else begin
            running <= (running && !stop) || release_now;
            checked <= read && !stop;
        end
    end

    // Sample timing
    // A word read in cycle r sends its first sample in r + 3 and its second in r + 6.
    // The word registers hold both samples until the next read.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_pending <= '0;
        end else if (stop || !running) begin
            pair_pending <= '0;
        end else begin
            pair_pending <= {pair_pending[2:0], checked && (flags == 4'b1111)};
        end
    end

    // Loads follow the pending flags alone and the outputs are cleared in the cycle
    // after a stop, so that no lane status lies in front of the output registers.
    // Only a stop without data cause (lane reset, lane inactive, link_enable) can
    // meet a load; its sample then leaves as if the stop had come one cycle later.
    assign load_first  = pair_pending[0];
    assign load_second = pair_pending[3];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stop_seen <= 1'b0;
        end else begin
            stop_seen <= stop;
        end
    end

    // DAC path
    // Both output gates open while the reset is asserted, so that a reset held low
    // from power-up still clears the outputs.
    clock_gate dac_gate (
        .clk         (clk),
        .enable      (load_first || load_second || stop_seen || !rst_n),
        .test_enable (test_mode),
        .gated_clk   (dac_clk)
    );

    always_ff @(posedge dac_clk or negedge rst_n) begin
        if (!rst_n) begin
            dac_i <= '0;
            dac_q <= '0;
        end else if (load_first) begin
            dac_i <= {words[15:8], words[32:25]};
            dac_q <= {words[49:42], words[66:59]};
        end else if (load_second) begin
            dac_i <= {words[7:0], words[24:17]};
            dac_q <= {words[41:34], words[58:51]};
        end else begin
            dac_i <= '0;
            dac_q <= '0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dac_valid    <= 1'b0;
            ref_valid    <= 1'b0;
            link_running <= 1'b0;
        end else begin
            dac_valid    <= load_first || load_second;
            ref_valid    <= load_first;
            link_running <= (link_running && running && !stop) || load_first;
        end
    end

    // Reference sample
    clock_gate ref_gate (
        .clk         (clk),
        .enable      (load_first || stop_seen || !rst_n),
        .test_enable (test_mode),
        .gated_clk   (ref_clk)
    );

    always_ff @(posedge ref_clk or negedge rst_n) begin
        if (!rst_n) begin
            ref_sample <= '0;
        end else if (load_first) begin
            ref_sample <= {words[15:8], words[32:25], words[49:42], words[66:59]};
        end else begin
            ref_sample <= '0;
        end
    end

endmodule
