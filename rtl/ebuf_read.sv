// ----------------------------------------------------------------
// ebuf_read.sv: elastic buffer read side of one lane
// ----------------------------------------------------------------

module ebuf_read (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        lane_rst_n,
    input  logic        pointer_clear,
    input  logic        pointer_live,
    input  logic [4:0]  wr_gray,
    input  logic        lane_active,
    input  logic [15:0] lane_error_gray,
    input  logic        lane_overflow_toggle,
    input  logic [16:0] rd_word,
    output logic [4:0]  rd_gray,
    output logic [3:0]  rd_addr,
    input  logic        running,
    input  logic        read,
    input  logic        stop,
    input  logic        release_missed,
    input  logic        release_phase,
    output logic        ready,
    output logic        armed,
    output logic        in_reset,
    output logic        active,
    output logic        underflow,
    output logic        status_active,
    output logic        status_overflow,
    output logic        status_underflow,
    output logic [15:0] error_count,
    output logic [16:0] word
);

    typedef enum logic [1:0] {
        STALE = 2'd0,
        WAIT  = 2'd1,
        ARMED = 2'd2,
        LATE  = 2'd3
    } state_t;

    function automatic logic [4:0] to_gray5(input logic [4:0] value);
        to_gray5 = value ^ (value >> 1);
    endfunction

    // Prefix parity in four doubling steps, each bit the parity of the bits above it
    function automatic logic [15:0] from_gray16(input logic [15:0] value);
        logic [15:0] parity;
        parity = value;
        for (int span = 1; span < 16; span = span * 2) begin
            parity = parity ^ (parity >> span);
        end
        return parity;
    endfunction

    logic        lane_released;
    logic [4:0]  wr_gray_synced;
    logic [4:0]  wr_gray_view;
    logic        active_synced;
    logic        overflow_synced;
    logic        overflow_previous;
    logic        overflow;
    logic [15:0] error_synced;
    state_t      state;
    logic [3:0]  rd_bin;
    logic [4:0]  rd_next;
    logic        empty;
    logic        discard;
    logic        take;
    logic        advance;
    logic        word_clk;

    // Lane side synchronizers
    // The lane reset and active synchronizers have no core reset. A core reset alone
    // then leaves the read pointer held for the full hold time, and a lane that
    // stays active through it is not taken for one that has restarted.
    sync_2ff #(.WIDTH(1)) lane_reset_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (lane_rst_n),
        .q     (lane_released)
    );

    sync_2ff #(.WIDTH(5)) wr_gray_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (wr_gray),
        .q     (wr_gray_synced)
    );

    sync_2ff #(.WIDTH(1)) active_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (lane_active),
        .q     (active_synced)
    );

    sync_2ff #(.WIDTH(1)) overflow_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (lane_overflow_toggle),
        .q     (overflow_synced)
    );

    sync_2ff #(.WIDTH(16)) error_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (lane_error_gray),
        .q     (error_synced)
    );

    // Lane status, cleared while the lane is in reset
    assign in_reset     = !lane_released;
    assign wr_gray_view = in_reset ? 5'd0 : wr_gray_synced;
    assign active       = !in_reset && active_synced;
    assign overflow     = !in_reset && (overflow_synced != overflow_previous);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overflow_previous <= 1'b0;
        end else begin
            overflow_previous <= !in_reset && overflow_synced;
        end
    end

    // Status for the register file
    // The copies are registered, and the error count is converted to binary in the
    // cycle after its synchronizer, so that the register file reads flip-flops only.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_active    <= 1'b0;
            status_overflow  <= 1'b0;
            status_underflow <= 1'b0;
            error_count      <= '0;
        end else begin
            status_active    <= active;
            status_overflow  <= overflow;
            status_underflow <= underflow;
            error_count      <= in_reset ? 16'd0 : from_gray16(error_synced);
        end
    end

    // Participation
    // A lane takes part in a release only after it has been seen inactive and then
    // active again. Until then its words are discarded. A lane still inactive at a
    // RELEASE phase that passes without a release is late. An activation before
    // the next phase belongs to the same ILAS and is discarded too (LATE), since a
    // lane left to arm then filled its buffer until that phase. A new ILAS takes
    // four multiframes, so a later activation is a new one.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STALE;
        end else if (in_reset) begin
            state <= STALE;
        end else begin
            case (state)
                STALE: begin
                    if (!active) begin
                        state <= WAIT;
                    end
                end
                WAIT: begin
                    if (release_missed) begin
                        state <= LATE;
                    end else if (active) begin
                        state <= ARMED;
                    end
                end
                LATE: begin
                    if (active) begin
                        state <= STALE;
                    end else if (release_phase) begin
                        state <= WAIT;
                    end
                end
                ARMED: begin
                    if (stop || release_missed) begin
                        state <= STALE;
                    end else if (!running && !active) begin
                        state <= WAIT;
                    end else if (!running && overflow) begin
                        state <= STALE;
                    end
                end
            endcase
        end
    end

    assign armed     = (state == ARMED);
    assign empty     = (rd_gray == wr_gray_view);
    assign ready     = armed && active && !empty;
    assign discard   = (state != ARMED) && !empty;
    assign take      = armed && read && !empty;
    assign underflow = armed && read && empty;
    assign advance   = pointer_live && (discard || take);

    // Read pointer
    // The pointer has no reset: it holds through the first cycles of a core reset
    // and is cleared by the hold logic once the lane side has stopped. Its top
    // binary bit equals the top Gray bit, so only the Gray register keeps it and
    // every flip-flop that launches the crossing is named rd_gray.
    assign rd_next = {rd_gray[4], rd_bin} + 5'd1;

    always_ff @(posedge clk) begin
        if (pointer_clear || in_reset) begin
            rd_bin  <= '0;
            rd_gray <= '0;
        end else if (advance) begin
            rd_bin  <= rd_next[3:0];
            rd_gray <= to_gray5(rd_next);
        end
    end

    assign rd_addr = rd_bin;

    // Word register
    clock_gate word_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (test_mode),
        .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
        word <= rd_word;
    end

endmodule
