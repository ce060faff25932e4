// ----------------------------------------------------------------
// hop_seq.sv: hop schedule, engine input and memory port plan
// ----------------------------------------------------------------

module hop_seq (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    // Hop grid
    input  logic        hop_zero,
    input  logic        clear_done,
    output logic        hop_start,
    output logic        hop_parity,
    output logic [9:0]  hop_span,

    // Loop control
    input  logic        ref_hop_mark,
    input  logic        res_hop_mark,
    input  logic        res_claim,
    input  logic        res_release,
    output logic        frame1_start,
    output logic        frame1_done,
    output logic        ref_hop_taken,
    output logic        res_snapshot,
    output logic        e_done,
    output logic        res_granted,
    output logic        weights_busy,
    output logic        ref_bins_busy,
    output logic        weights_read_start,
    output logic        weights_read_done,

    // Sample capture
    output logic        ref_frame_start,
    output logic        res_frame_start,
    output logic        res_capture,
    input  logic        ref_read,
    input  logic        ref_read_first,
    input  logic        ref_read_last,
    input  logic        ref_fresh,
    input  logic        res_read,
    input  logic        res_read_first,
    input  logic        res_read_last,
    input  logic        capture_res_enable,
    input  logic        capture_res_write,
    input  logic [7:0]  capture_res_addr,
    input  logic [31:0] capture_res_wdata,

    // Bin multiply
    input  logic        mult_weights_enable,
    input  logic [7:0]  mult_weights_addr,
    input  logic        mult_weights_first,
    input  logic        mult_weights_last,
    input  logic        mult_bins_enable,
    input  logic [7:0]  mult_bins_addr,
    input  logic [63:0] mult_bins_wdata,
    input  logic [63:0] mult_bins_wmask,
    input  logic        mult_y_done,

    // Loop requests
    input  logic        loop_weights_enable,
    input  logic        loop_weights_write,
    input  logic [7:0]  loop_weights_addr,
    input  logic [31:0] loop_weights_wdata,
    input  logic        loop_ref_bins_enable,
    input  logic [7:0]  loop_ref_bins_addr,
    input  logic        loop_res_enable,
    input  logic        loop_res_write,
    input  logic [7:0]  loop_res_addr,
    input  logic [31:0] loop_res_wdata,

    // Engine
    output logic        fft_in_valid,
    output logic [31:0] fft_in_data,
    output logic        fft_in_inverse,
    output logic [3:0]  fft_in_tag,
    output logic        fft_in_first,
    input  logic        fft_out_valid,
    input  logic [31:0] fft_out_data,
    input  logic [7:0]  fft_out_position,
    input  logic [3:0]  fft_out_tag,

    // Memory read data
    input  logic [31:0] ref_window_rdata,
    input  logic [31:0] res_window_rdata,
    input  logic [63:0] ref_bins_rdata,

    // Residual window port
    output logic        res_window_enable,
    output logic        res_window_write,
    output logic [7:0]  res_window_addr,
    output logic [31:0] res_window_wdata,
    output logic [31:0] res_window_wmask,

    // Weights port
    output logic        weights_enable,
    output logic        weights_write,
    output logic [7:0]  weights_addr,
    output logic [31:0] weights_wdata,
    output logic [31:0] weights_wmask,

    // Reference bins port
    output logic        ref_bins_enable,
    output logic        ref_bins_write,
    output logic [7:0]  ref_bins_addr,
    output logic [63:0] ref_bins_wdata,
    output logic [63:0] ref_bins_wmask
);

    // Engine input sources
    localparam logic [1:0] SOURCE_ZERO = 2'd0;
    localparam logic [1:0] SOURCE_REF  = 2'd1;
    localparam logic [1:0] SOURCE_RES  = 2'd2;
    localparam logic [1:0] SOURCE_BINS = 2'd3;

    // Frame kinds in the tag
    localparam logic [1:0] KIND_REF      = 2'd1;
    localparam logic [1:0] KIND_RESIDUAL = 2'd2;
    localparam logic [1:0] KIND_WEIGHTED = 2'd3;

    typedef enum logic [2:0] {
        PHASE_IDLE,
        PHASE_REF,
        PHASE_ZEROS,
        PHASE_RESIDUAL,
        PHASE_WAIT,
        PHASE_BINS
    } phase_t;

    typedef enum logic [1:0] {
        OWNER_CAPTURE,
        OWNER_HALT,
        OWNER_CLAIM,
        OWNER_LOOP
    } owner_t;

    phase_t      phase;
    owner_t      owner;
    logic        parity_now;
    logic        ref_mark_now;
    logic        ref_mark;
    logic        res_mark;
    logic        window_mode;
    logic        y_seen;
    logic        count_clk;
    logic        count_enable;
    logic [7:0]  count;
    logic        count_last;
    logic        zero_token;
    logic        bins_read;

    logic        token_valid;
    logic        token_first;
    logic [1:0]  token_source;
    logic [1:0]  token_kind;
    logic        token_mark;
    logic [1:0]  pipe_valid;
    logic        pipe_first  [2];
    logic [1:0]  pipe_source [2];
    logic [3:0]  pipe_tag    [2];

    logic        span_running;
    logic        span_enable;
    logic        span_clk;
    logic [9:0]  span;
    logic        span_end;
    logic        record_clk;
    logic        record;

    logic        e_marked;
    logic        claim_pending;
    logic        e_write;
    logic        e_last;
    logic        res_access_pending;
    logic        grant;

    // ----------------------------------------------------------------
    // Hop grid
    // ----------------------------------------------------------------

    // A hop whose cycle 0 finds the previous schedule still running is skipped;
    // this only follows a lane_sysref that moves the multiframe counter.
    assign hop_start = clear_done && phase == PHASE_IDLE && hop_zero;

    // The first frame 1 read can fall in the hop_start cycle, so its token takes
    // the new parity and mark before they are registered.
    assign parity_now   = hop_start ? !hop_parity : hop_parity;
    assign ref_mark_now = hop_start ? ref_hop_mark : ref_mark;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hop_parity <= 1'b1;
            ref_mark   <= 1'b0;
            res_mark   <= 1'b0;
        end else if (hop_start) begin
            hop_parity <= parity_now;
            ref_mark   <= ref_mark_now;
            res_mark   <= res_hop_mark;
        end
    end

    // ----------------------------------------------------------------
    // Frame schedule
    // ----------------------------------------------------------------

    // Phases
    // Frame 1 reads the reference window, frame 2 is 128 zero tokens and the
    // residual window (or zeros when the loop owns it as frame 2 starts), and
    // frame 3 reads the Y half of the reference bins after the last Y write.
    assign count_last = phase == PHASE_BINS ? count == 8'd255 : count == 8'd127;
    assign zero_token = phase == PHASE_ZEROS || (phase == PHASE_RESIDUAL && !window_mode);
    assign bins_read  = phase == PHASE_BINS;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase           <= PHASE_IDLE;
            window_mode     <= 1'b0;
            e_marked        <= 1'b0;
            res_frame_start <= 1'b0;
        end else begin
            res_frame_start <= 1'b0;
            case (phase)
                PHASE_IDLE: begin
                    if (hop_start) begin
                        phase <= PHASE_REF;
                    end
                end
                PHASE_REF: begin
                    if (ref_read_last) begin
                        phase       <= PHASE_ZEROS;
                        window_mode <= owner == OWNER_CAPTURE;
                        e_marked    <= owner == OWNER_CAPTURE && res_mark;
                    end
                end
                PHASE_ZEROS: begin
                    if (count_last) begin
                        phase           <= PHASE_RESIDUAL;
                        res_frame_start <= window_mode;
                    end
                end
                PHASE_RESIDUAL: begin
                    if (window_mode ? res_read_last : count_last) begin
                        phase <= PHASE_WAIT;
                    end
                end
                PHASE_WAIT: begin
                    if (y_seen || mult_y_done) begin
                        phase <= PHASE_BINS;
                    end
                end
                default: begin
                    if (count_last) begin
                        phase <= PHASE_IDLE;
                    end
                end
            endcase
        end
    end

    // Token counter for zeros and bin reads
    assign count_enable = zero_token || bins_read || (phase == PHASE_REF && ref_read_last);

    clock_gate count_gate (
        .clk         (clk),
        .enable      (count_enable),
        .test_enable (test_mode),
        .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= '0;
        end else if (count_last || phase == PHASE_REF) begin
            count <= '0;
        end else begin
            count <= count + 8'd1;
        end
    end

    // Last Y write of the hop
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            y_seen <= 1'b0;
        end else if (hop_start) begin
            y_seen <= 1'b0;
        end else if (mult_y_done) begin
            y_seen <= 1'b1;
        end
    end

    // Capture handshakes
    assign ref_frame_start = hop_start;
    assign frame1_start    = ref_read_first;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame1_done <= 1'b0;
        end else begin
            frame1_done <= ref_read_last;
        end
    end

    // A marked hop becomes the loop's reference hop only if its frame 1 window holds
    // no sample of before the last release. Otherwise its X write is overwritten
    // by a later marked hop before the loop reads it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ref_hop_taken <= 1'b0;
        end else begin
            ref_hop_taken <= ref_read_first && ref_mark_now && ref_fresh;
        end
    end

    // ----------------------------------------------------------------
    // Engine input
    // ----------------------------------------------------------------

    // Tokens
    // Every engine input is a token issued two cycles ahead, in step with the
    // read latency of the memories, so zeros and reads keep their order.
    always_comb begin
        token_valid  = 1'b0;
        token_first  = 1'b0;
        token_source = SOURCE_ZERO;
        token_kind   = KIND_REF;
        token_mark   = 1'b0;
        if (ref_read) begin
            token_valid  = 1'b1;
            token_first  = ref_read_first;
            token_source = SOURCE_REF;
            token_kind   = KIND_REF;
            token_mark   = ref_mark_now;
        end else if (zero_token) begin
            token_valid  = 1'b1;
            token_first  = phase == PHASE_ZEROS && count == 8'd0;
            token_source = SOURCE_ZERO;
            token_kind   = KIND_RESIDUAL;
            token_mark   = e_marked;
        end else if (res_read) begin
            token_valid  = 1'b1;
            token_source = SOURCE_RES;
            token_kind   = KIND_RESIDUAL;
            token_mark   = e_marked;
        end else if (bins_read) begin
            token_valid  = 1'b1;
            token_first  = count == 8'd0;
            token_source = SOURCE_BINS;
            token_kind   = KIND_WEIGHTED;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pipe_valid <= '0;
        end else begin
            pipe_valid <= {pipe_valid[0], token_valid};
        end
    end

    always_ff @(posedge clk) begin
        pipe_first[0]  <= token_first;
        pipe_source[0] <= token_source;
        pipe_tag[0]    <= {parity_now, token_mark, token_kind};
        pipe_first[1]  <= pipe_first[0];
        pipe_source[1] <= pipe_source[0];
        pipe_tag[1]    <= pipe_tag[0];
    end

    // Input mux
    assign fft_in_valid   = pipe_valid[1];
    assign fft_in_first   = pipe_first[1];
    assign fft_in_tag     = pipe_tag[1];
    assign fft_in_inverse = pipe_source[1] == SOURCE_BINS;

    always_comb begin
        case (pipe_source[1])
            SOURCE_REF:  fft_in_data = ref_window_rdata;
            SOURCE_RES:  fft_in_data = res_window_rdata;
            SOURCE_BINS: fft_in_data = ref_bins_rdata[63:32];
            default:     fft_in_data = '0;
        endcase
    end

    // ----------------------------------------------------------------
    // Hop span
    // ----------------------------------------------------------------

    // Span
    // Counted in cycles from the first frame 1 token to the last frame 3 token,
    // both included; the engine inputs follow both by the same two cycles.
    assign span_end = bins_read && count_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            span_running <= 1'b0;
        end else if (ref_read_first) begin
            span_running <= 1'b1;
        end else if (span_end) begin
            span_running <= 1'b0;
        end
    end

    assign span_enable = ref_read_first || (span_running && span != 10'h3ff);

    clock_gate span_gate (
        .clk         (clk),
        .enable      (span_enable),
        .test_enable (test_mode),
        .gated_clk   (span_clk)
    );

    always_ff @(posedge span_clk or negedge rst_n) begin
        if (!rst_n) begin
            span <= '0;
        end else if (ref_read_first) begin
            span <= 10'd2;
        end else begin
            span <= span + 10'd1;
        end
    end

    // Longest span
    assign record = span_end && span > hop_span;

    clock_gate record_gate (
        .clk         (clk),
        .enable      (record),
        .test_enable (test_mode),
        .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk or negedge rst_n) begin
        if (!rst_n) begin
            hop_span <= '0;
        end else begin
            hop_span <= span;
        end
    end

    // ----------------------------------------------------------------
    // Residual window ownership
    // ----------------------------------------------------------------

    // Owner
    // Capture stops at the snapshot of a marked hop, and the loop owns the window
    // from the cycle after the last E write. A claim stops capture at once and is
    // granted when no frame read of the window is pending; a claim that meets a
    // marked frame 2 is granted with its last E write.
    assign res_capture        = owner == OWNER_CAPTURE;
    assign res_snapshot       = res_read_first && e_marked;
    assign res_access_pending = window_mode && (phase == PHASE_ZEROS || phase == PHASE_RESIDUAL);
    assign grant              = (owner == OWNER_CLAIM && !res_snapshot && !res_access_pending)
                             || (owner == OWNER_HALT && e_last && claim_pending);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            owner         <= OWNER_CAPTURE;
            claim_pending <= 1'b0;
            res_granted   <= 1'b0;
        end else begin
            res_granted <= grant;
            if (owner == OWNER_LOOP) begin
                claim_pending <= 1'b0;
            end else if (res_claim) begin
                claim_pending <= 1'b1;
            end
            case (owner)
                OWNER_CAPTURE: begin
                    if (res_snapshot) begin
                        owner <= OWNER_HALT;
                    end else if (res_claim) begin
                        owner <= OWNER_CLAIM;
                    end
                end
                OWNER_CLAIM: begin
                    if (res_snapshot) begin
                        owner <= OWNER_HALT;
                    end else if (grant) begin
                        owner <= OWNER_LOOP;
                    end
                end
                OWNER_HALT: begin
                    if (e_last) begin
                        owner <= OWNER_LOOP;
                    end
                end
                default: begin
                    if (res_release) begin
                        owner <= OWNER_CAPTURE;
                    end
                end
            endcase
        end
    end

    // E writes
    // Frame 2 of a marked hop writes E[k] at address k as it leaves the engine.
    assign e_write = fft_out_valid && fft_out_tag[2:0] == {1'b1, KIND_RESIDUAL};
    assign e_last  = e_write && fft_out_position == 8'd255;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            e_done <= 1'b0;
        end else begin
            e_done <= e_last;
        end
    end

    // Port mux
    always_comb begin
        res_window_enable = capture_res_enable;
        res_window_write  = capture_res_write;
        res_window_addr   = capture_res_addr;
        res_window_wdata  = capture_res_wdata;
        if (owner == OWNER_LOOP) begin
            res_window_enable = loop_res_enable;
            res_window_write  = loop_res_write;
            res_window_addr   = loop_res_addr;
            res_window_wdata  = loop_res_wdata;
        end else if (e_write) begin
            res_window_enable = 1'b1;
            res_window_write  = 1'b1;
            res_window_addr   = {<<{fft_out_position}};
            res_window_wdata  = fft_out_data;
        end
    end

    assign res_window_wmask = '1;

    // ----------------------------------------------------------------
    // Weights and reference bins
    // ----------------------------------------------------------------

    // Busy windows
    // Both rise after the last frame 1 read, about 25 cycles before the first X
    // leaves the engine; weights_busy falls after the last weight read and
    // ref_bins_busy after the last frame 3 read.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            weights_busy      <= 1'b0;
            ref_bins_busy     <= 1'b0;
            weights_read_done <= 1'b0;
        end else begin
            weights_read_done <= mult_weights_last;
            if (ref_read_last) begin
                weights_busy <= 1'b1;
            end else if (mult_weights_last) begin
                weights_busy <= 1'b0;
            end
            if (ref_read_last) begin
                ref_bins_busy <= 1'b1;
            end else if (span_end) begin
                ref_bins_busy <= 1'b0;
            end
        end
    end

    assign weights_read_start = mult_weights_first;

    // Weights port mux
    always_comb begin
        weights_enable = loop_weights_enable;
        weights_write  = loop_weights_write;
        weights_addr   = loop_weights_addr;
        if (mult_weights_enable) begin
            weights_enable = 1'b1;
            weights_write  = 1'b0;
            weights_addr   = mult_weights_addr;
        end
    end

    assign weights_wdata = loop_weights_wdata;
    assign weights_wmask = '1;

    // Reference bins port mux
    always_comb begin
        ref_bins_enable = loop_ref_bins_enable;
        ref_bins_write  = 1'b0;
        ref_bins_addr   = loop_ref_bins_addr;
        ref_bins_wmask  = mult_bins_wmask;
        if (mult_bins_enable) begin
            ref_bins_enable = 1'b1;
            ref_bins_write  = 1'b1;
            ref_bins_addr   = mult_bins_addr;
        end else if (bins_read) begin
            ref_bins_enable = 1'b1;
            ref_bins_addr   = count;
        end
    end

    assign ref_bins_wdata = mult_bins_wdata;

    // ----------------------------------------------------------------
    // Checks
    // ----------------------------------------------------------------

    // One requester per single-port memory and cycle
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(capture_res_enable && e_write));
            assert (!(loop_res_enable && (capture_res_enable || e_write)));
            assert (!loop_res_enable || owner == OWNER_LOOP);
            assert (!(mult_weights_enable && loop_weights_enable));
            assert (!(mult_bins_enable && bins_read));
            assert (!(loop_ref_bins_enable && (mult_bins_enable || bins_read)));
        end
    end

endmodule
