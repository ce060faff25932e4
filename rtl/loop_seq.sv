// ----------------------------------------------------------------
// loop_seq.sv: adaptation loop control, settings latch and taps
// ----------------------------------------------------------------

module loop_seq (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         settings_rst_n,
    input  logic         test_mode,

    // Hop schedule
    input  logic         hop_start,
    input  logic         frame1_start,
    input  logic         frame1_done,
    input  logic         ref_hop_taken,
    input  logic         ref_write,
    input  logic         res_snapshot,
    input  logic [7:0]   res_age,
    input  logic         e_done,
    input  logic         res_granted,
    input  logic         weights_read_start,
    input  logic         weights_read_done,
    output logic         clear_done,
    output logic         ref_hop_mark,
    output logic         res_hop_mark,
    output logic         res_claim,
    output logic         res_release,

    // Link and register file
    input  logic         link_running,
    input  logic         adapt_enable,
    input  logic         commit_pending,
    input  logic [3:0]   set_d,
    input  logic [3:0]   set_settle,
    input  logic [2:0]   set_lambda,
    input  logic [15:0]  set_mu,
    input  logic [23:0]  set_sxx_floor,
    input  logic [31:0]  set_energy_min,
    input  logic [15:0]  set_delta,
    input  logic [39:0]  set_theta,
    input  logic [511:0] set_p,
    output logic         commit_take,
    output logic [31:0]  loops,
    output logic [15:0]  recursion,
    output logic         loop_running,
    output logic [19:0]  acan_tap0,
    output logic [19:0]  acan_tap1,
    output logic [19:0]  acan_tap2,
    output logic [19:0]  acan_tap3,
    output logic         acan_strobe,

    // Estimator
    output logic         estimator_start,
    output logic [1:0]   estimator_mode,
    input  logic         estimator_done,
    input  logic         energy_low,
    input  logic         e_read_done,
    output logic [2:0]   lambda,
    output logic [15:0]  mu,
    output logic [23:0]  sxx_floor,
    output logic [31:0]  energy_min,

    // Fitter
    output logic         fitter_start,
    output logic [3:0]   fitter_op,
    input  logic         fitter_done,
    output logic [39:0]  theta,
    output logic [39:0]  theta_old,
    output logic [511:0] p,
    output logic [15:0]  delta,
    input  logic [127:0] taps,

    // Residual window requests
    input  logic         estimator_res_enable,
    input  logic [7:0]   estimator_res_addr,
    input  logic         fitter_res_enable,
    input  logic         fitter_res_write,
    input  logic [7:0]   fitter_res_addr,
    input  logic [31:0]  fitter_res_wdata,
    output logic         loop_res_enable,
    output logic         loop_res_write,
    output logic [7:0]   loop_res_addr,
    output logic [31:0]  loop_res_wdata
);

    localparam logic [1:0] MODE_ESTIMATE    = 2'd0;
    localparam logic [1:0] MODE_RECONSTRUCT = 2'd1;
    localparam logic [1:0] MODE_CLEAR       = 2'd2;

    localparam logic [3:0] OP_PROJECT = 4'd0;
    localparam logic [3:0] OP_GATHER  = 4'd1;
    localparam logic [3:0] OP_STEP    = 4'd2;
    localparam logic [3:0] OP_CSTEP   = 4'd3;
    localparam logic [3:0] OP_RECON   = 4'd4;
    localparam logic [3:0] OP_FOLD    = 4'd5;
    localparam logic [3:0] OP_CORRECT = 4'd6;
    localparam logic [3:0] OP_APPLY   = 4'd7;
    localparam logic [3:0] OP_CLEAR   = 4'd8;

    typedef enum logic [4:0] {
        S_RESET,
        S_CLEAR,
        S_IDLE,
        S_START,
        S_FOLD_CLAIM,
        S_FOLD,
        S_GATHER,
        S_CSTEP,
        S_CORRECT_CLAIM,
        S_CORRECT,
        S_APPLY_HOP,
        S_APPLY_FRAME,
        S_APPLY_STROBE,
        S_APPLY_GAP,
        S_APPLY,
        S_WAIT_REF,
        S_WAIT_RES,
        S_WAIT_E,
        S_ESTIMATE,
        S_STEP,
        S_RECONSTRUCT,
        S_IN_USE
    } state_t;

    state_t       state;
    logic        committed;
    logic        correct_pending;
    logic        estimator_seen;
    logic        fitter_seen;
    logic        use_pending;
    logic [3:0]  hops_since_use;
    logic [3:0]  hops_since_ref;
    logic [3:0]  settle;
    logic [3:0]  d;
    logic [3:0]  residual_distance;
    logic        latch;
    logic        theta_changed;
    logic        setting_changed;
    logic        tap_load;
    logic        step_taps;
    logic        loop_end;
    logic        in_use;
    logic        timing;
    logic [15:0] elapsed;
    logic        settings_clk;
    logic        tap_clk;

    // ------------------------------------------------------------
    // Settings latch
    // ------------------------------------------------------------

    // A loop takes a committed set at its start, and the fold uses the steering of
    // the set before it.
    assign latch = state == S_START && commit_pending;

    // The comparisons are registered. Settings change only by ring writes, which
    // are many cycles apart, and the loop's copy only at a latch, so both sides are
    // stable in the cycle before any loop start and the registered result is exact.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            theta_changed   <= 1'b0;
            setting_changed <= 1'b0;
        end else begin
            theta_changed   <= set_theta != theta;
            setting_changed <= set_theta != theta || set_p != p || set_delta != delta;
        end
    end

    clock_gate settings_gate (
        .clk         (clk),
        .enable      (latch),
        .test_enable (test_mode),
        .gated_clk   (settings_clk)
    );

    always_ff @(posedge settings_clk or negedge settings_rst_n) begin
        if (!settings_rst_n) begin
            d          <= 4'd2;
            settle     <= 4'd1;
            lambda     <= 3'd2;
            mu         <= 16'h8000;
            sxx_floor  <= 24'h000100;
            energy_min <= 32'h00000100;
            delta      <= 16'h1000;
            theta      <= '0;
            theta_old  <= '0;
            p          <= '0;
        end else begin
            d          <= set_d;
            settle     <= set_settle;
            lambda     <= set_lambda;
            mu         <= set_mu;
            sxx_floor  <= set_sxx_floor;
            energy_min <= set_energy_min;
            delta      <= set_delta;
            theta      <= set_theta;
            theta_old  <= theta;
            p          <= set_p;
        end
    end

    assign residual_distance = (d == 4'd0) ? 4'd1 : d;

    // ------------------------------------------------------------
    // Loop sequence
    // ------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state           <= S_RESET;
            clear_done      <= 1'b0;
            committed       <= 1'b0;
            correct_pending <= 1'b0;
            estimator_seen  <= 1'b0;
            fitter_seen     <= 1'b0;
            estimator_start <= 1'b0;
            estimator_mode  <= MODE_ESTIMATE;
            fitter_start    <= 1'b0;
            fitter_op       <= OP_PROJECT;
            res_claim       <= 1'b0;
            res_release     <= 1'b0;
            commit_take     <= 1'b0;
            step_taps       <= 1'b0;
        end else begin
            estimator_start <= 1'b0;
            fitter_start    <= 1'b0;
            res_claim       <= 1'b0;
            res_release     <= 1'b0;
            commit_take     <= latch;
            step_taps       <= 1'b0;
            if (estimator_done) begin
                estimator_seen <= 1'b1;
            end
            if (fitter_done) begin
                fitter_seen <= 1'b1;
            end
            case (state)
                // Weights, spectra and taps are cleared once after reset
                S_RESET: begin
                    estimator_start <= 1'b1;
                    estimator_mode  <= MODE_CLEAR;
                    fitter_start    <= 1'b1;
                    fitter_op       <= OP_CLEAR;
                    estimator_seen  <= 1'b0;
                    fitter_seen     <= 1'b0;
                    state           <= S_CLEAR;
                end
                S_CLEAR: begin
                    if (estimator_seen && fitter_seen) begin
                        clear_done <= 1'b1;
                        state      <= S_IDLE;
                    end
                end

                // A loop starts only while the link runs
                S_IDLE: begin
                    if (adapt_enable && (committed || commit_pending) && link_running) begin
                        state <= S_START;
                    end
                end

                // Loop start: fold if THETA changed, then a correction if THETA, P or
                // DELTA changed or every sixteenth loop
                S_START: begin
                    committed       <= 1'b1;
                    correct_pending <= (latch && setting_changed) || loops[3:0] == 4'd0;
                    if (latch && theta_changed) begin
                        res_claim <= 1'b1;
                        state     <= S_FOLD_CLAIM;
                    end else if ((latch && setting_changed) || loops[3:0] == 4'd0) begin
                        fitter_start <= 1'b1;
                        fitter_op    <= OP_GATHER;
                        state        <= S_GATHER;
                    end else begin
                        state <= S_WAIT_REF;
                    end
                end

                // Fold: dW = A a with the old steering into the residual window
                S_FOLD_CLAIM: begin
                    if (res_granted) begin
                        fitter_start <= 1'b1;
                        fitter_op    <= OP_FOLD;
                        state        <= S_FOLD;
                    end
                end
                S_FOLD: begin
                    if (fitter_done) begin
                        state        <= S_APPLY_HOP;
                    end
                end

                // Correction: g from the weights, the step, then dW = -A da
                S_GATHER: begin
                    if (fitter_done) begin
                        fitter_start <= 1'b1;
                        fitter_op    <= OP_CSTEP;
                        state        <= S_CSTEP;
                    end
                end
                S_CSTEP: begin
                    if (fitter_done) begin
                        res_claim <= 1'b1;
                        state     <= S_CORRECT_CLAIM;
                    end
                end
                S_CORRECT_CLAIM: begin
                    if (res_granted) begin
                        fitter_start <= 1'b1;
                        fitter_op    <= OP_CORRECT;
                        state        <= S_CORRECT;
                    end
                end
                S_CORRECT: begin
                    if (fitter_done) begin
                        correct_pending <= 1'b0;
                        state           <= S_APPLY_HOP;
                    end
                end

                // Atomic apply in hop m, the first hop that starts after dW is complete
                S_APPLY_HOP: begin
                    if (hop_start) begin
                        state <= S_APPLY_FRAME;
                    end
                end
                S_APPLY_FRAME: begin
                    if (frame1_start) begin
                        state <= S_APPLY_STROBE;
                    end
                end
                S_APPLY_STROBE: begin
                    if (ref_write || frame1_done) begin
                        state <= S_APPLY_GAP;
                    end
                end
                S_APPLY_GAP: begin
                    if (weights_read_done) begin
                        fitter_start <= 1'b1;
                        fitter_op    <= OP_APPLY;
                        state        <= S_APPLY;
                    end
                end
                S_APPLY: begin
                    if (fitter_done) begin
                        res_release <= 1'b1;
                        if (correct_pending) begin
                            fitter_start <= 1'b1;
                            fitter_op    <= OP_GATHER;
                            state        <= S_GATHER;
                        end else begin
                            state <= S_WAIT_REF;
                        end
                    end
                end

                // Reference hop h, the first marked hop with a fresh frame 1 window,
                // and residual hop c = h + D
                S_WAIT_REF: begin
                    if (ref_hop_taken) begin
                        state <= S_WAIT_RES;
                    end
                end
                S_WAIT_RES: begin
                    if (hop_start && res_hop_mark) begin
                        state <= S_WAIT_E;
                    end
                end
                S_WAIT_E: begin
                    if (e_done) begin
                        estimator_start <= 1'b1;
                        estimator_mode  <= MODE_ESTIMATE;
                        fitter_start    <= 1'b1;
                        fitter_op       <= OP_PROJECT;
                        estimator_seen  <= 1'b0;
                        fitter_seen     <= 1'b0;
                        state           <= S_ESTIMATE;
                    end
                end

                // Estimator with the projection, then the step
                S_ESTIMATE: begin
                    if (e_read_done) begin
                        res_release <= 1'b1;
                    end
                    if ((estimator_seen || estimator_done) && (fitter_seen || fitter_done)) begin
                        if (energy_low) begin
                            state <= S_IDLE;
                        end else begin
                            fitter_start <= 1'b1;
                            fitter_op    <= OP_STEP;
                            state        <= S_STEP;
                        end
                    end
                end
                S_STEP: begin
                    if (fitter_done) begin
                        step_taps       <= 1'b1;
                        estimator_start <= 1'b1;
                        estimator_mode  <= MODE_RECONSTRUCT;
                        fitter_start    <= 1'b1;
                        fitter_op       <= OP_RECON;
                        estimator_seen  <= 1'b0;
                        fitter_seen     <= 1'b0;
                        state           <= S_RECONSTRUCT;
                    end
                end
                S_RECONSTRUCT: begin
                    if ((estimator_seen || estimator_done) && (fitter_seen || fitter_done)) begin
                        state <= S_IN_USE;
                    end
                end
                S_IN_USE: begin
                    if (in_use) begin
                        state <= S_IDLE;
                    end
                end
                default: begin
                    state <= S_IDLE;
                end
            endcase
        end
    end

    assign loop_running = state != S_RESET && state != S_CLEAR && state != S_IDLE;

    // ------------------------------------------------------------
    // Hop marks
    // ------------------------------------------------------------

    // New weights are in use at the first output-path read after their last write.
    // Every hop that starts at least SETTLE hops later is marked until one with a
    // fresh frame 1 window is taken as the reference hop.
    assign in_use = use_pending && weights_read_start;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            use_pending    <= 1'b0;
            hops_since_use <= 4'hf;
            hops_since_ref <= '0;
        end else begin
            if ((state == S_APPLY && fitter_done)
                || (state == S_RECONSTRUCT && (estimator_seen || estimator_done) && (fitter_seen || fitter_done))) begin
                use_pending <= 1'b1;
            end else if (in_use) begin
                use_pending <= 1'b0;
            end
            if (in_use) begin
                hops_since_use <= '0;
            end else if (hop_start && hops_since_use != 4'hf) begin
                hops_since_use <= hops_since_use + 4'd1;
            end
            if (state == S_WAIT_REF) begin
                hops_since_ref <= '0;
            end else if (hop_start && hops_since_ref != 4'hf) begin
                hops_since_ref <= hops_since_ref + 4'd1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ref_hop_mark <= 1'b0;
            res_hop_mark <= 1'b0;
        end else begin
            ref_hop_mark <= state == S_WAIT_REF && !(hop_start && ref_hop_mark) && !use_pending
                            && !in_use && hops_since_use >= settle;
            res_hop_mark <= state == S_WAIT_RES && !(hop_start && res_hop_mark)
                            && (hops_since_ref + (hop_start ? 4'd1 : 4'd0)) == residual_distance - 4'd1;
        end
    end

    // ------------------------------------------------------------
    // Recursion and loop count
    // ------------------------------------------------------------

    // The count starts at t0, res_age cycles before the snapshot, and stops when
    // the new weights are in use; their taps are always strobed before that.
    assign loop_end = (state == S_ESTIMATE && (estimator_seen || estimator_done) && (fitter_seen || fitter_done)
                       && energy_low) || (state == S_IN_USE && in_use);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            timing <= 1'b0;
        end else if (state == S_WAIT_E && res_snapshot) begin
            timing <= 1'b1;
        end else if (loop_end) begin
            timing <= 1'b0;
        end
    end

    gated_register #(
        .WIDTH (16)
    ) elapsed_counter (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .load      ((state == S_WAIT_E && res_snapshot) || (timing && elapsed != 16'hffff)),
        .d         ((state == S_WAIT_E && res_snapshot) ? 16'(res_age) + 16'd1 : elapsed + 16'd1),
        .q         (elapsed)
    );

    gated_register #(
        .WIDTH (16)
    ) recursion_register (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .load      (state == S_IN_USE && in_use && elapsed > recursion),
        .d         (elapsed),
        .q         (recursion)
    );

    gated_register #(
        .WIDTH (32)
    ) loop_counter (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .load      (loop_end),
        .d         (loops + 32'd1),
        .q         (loops)
    );

    // ------------------------------------------------------------
    // Tap words, rs(a, 6, 10) per part
    // ------------------------------------------------------------

    // A step's taps go out in the cycle after the step, when the fitter holds them.
    // A fold or correction changes them with the first reference sample of frame 1
    // in hop m, or at the end of frame 1 if the link is stopped.
    assign tap_load = step_taps || (state == S_APPLY_STROBE && (ref_write || frame1_done));

    clock_gate tap_gate (
        .clk         (clk),
        .enable      (tap_load),
        .test_enable (test_mode),
        .gated_clk   (tap_clk)
    );

    always_ff @(posedge tap_clk or negedge rst_n) begin
        if (!rst_n) begin
            acan_tap0 <= '0;
            acan_tap1 <= '0;
            acan_tap2 <= '0;
            acan_tap3 <= '0;
        end else begin
            acan_tap0 <= tap_word(taps[31:0]);
            acan_tap1 <= tap_word(taps[63:32]);
            acan_tap2 <= tap_word(taps[95:64]);
            acan_tap3 <= tap_word(taps[127:96]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acan_strobe <= 1'b0;
        end else begin
            acan_strobe <= tap_load;
        end
    end

    // ------------------------------------------------------------
    // Residual window requests
    // ------------------------------------------------------------

    assign loop_res_enable = estimator_res_enable || fitter_res_enable;
    assign loop_res_write  = fitter_res_write && !estimator_res_enable;
    assign loop_res_addr   = estimator_res_enable ? estimator_res_addr : fitter_res_addr;
    assign loop_res_wdata  = fitter_res_wdata;

    function automatic logic [19:0] tap_word(input logic [31:0] tap);
        return {round_10(tap[31:16]), round_10(tap[15:0])};
    endfunction

    function automatic logic [9:0] round_10(input logic [15:0] value);
        logic signed [10:0] shifted;
        shifted = 11'((17'($signed(value)) + 17'sd32) >>> 6);
        if (shifted > 11'sd511) begin
            return 10'h1ff;
        end
        return shifted[9:0];
    endfunction

endmodule
