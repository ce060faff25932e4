// ----------------------------------------------------------------
// fitter.sv: projection, tap step, weight reconstruction and corrections
// ----------------------------------------------------------------

module fitter #(
    parameter int FIT_MACS = 2
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,

    // Operation control
    input  logic         start,
    input  logic [3:0]   op,
    output logic         done,

    // Loop settings
    input  logic [39:0]  theta,
    input  logic [39:0]  theta_old,
    input  logic [511:0] p,
    input  logic [15:0]  delta,

    // Taps a in Q2.13, tap t in bits 32t+31:32t, {re, im}
    output logic [127:0] taps,

    // dH stream from the estimator
    input  logic         dh_start,
    input  logic         dh_valid,
    input  logic [15:0]  dh_re,
    input  logic [15:0]  dh_im,
    output logic         advance,

    // Weights
    input  logic         weights_busy,
    output logic         loop_weights_enable,
    output logic         loop_weights_write,
    output logic [7:0]   loop_weights_addr,
    output logic [31:0]  loop_weights_wdata,
    input  logic [31:0]  weights_rdata,

    // Residual window, dW of a fold or correction
    output logic         res_enable,
    output logic         res_write,
    output logic [7:0]   res_addr,
    output logic [31:0]  res_wdata,
    input  logic [31:0]  res_window_rdata
);

    localparam logic [3:0] OP_PROJECT = 4'd0;
    localparam logic [3:0] OP_GATHER  = 4'd1;
    localparam logic [3:0] OP_STEP    = 4'd2;
    localparam logic [3:0] OP_CSTEP   = 4'd3;
    localparam logic [3:0] OP_RECON   = 4'd4;
    localparam logic [3:0] OP_FOLD    = 4'd5;
    localparam logic [3:0] OP_CORRECT = 4'd6;
    localparam logic [3:0] OP_APPLY   = 4'd7;
    localparam logic [3:0] OP_CLEAR   = 4'd8;

    localparam logic [2:0] FEED_ZERO   = 3'd0;
    localparam logic [2:0] FEED_SUM    = 3'd1;
    localparam logic [2:0] FEED_SCALED = 3'd2;
    localparam logic [2:0] FEED_CHAIN  = 3'd3;

    localparam logic [1:0] ROUND_NONE = 2'd0;
    localparam logic [1:0] ROUND_8    = 2'd1;
    localparam logic [1:0] ROUND_14   = 2'd2;
    localparam logic [1:0] ROUND_18   = 2'd3;

    // Taps served by each unit, one tap per cycle
    localparam int TAPS_PER = 4 / FIT_MACS;

    // Cycles from the estimator's dh_start to its dh_valid. A bin is launched into
    // the steering three cycles before its multiply-accumulate inputs; the
    // projection launches so that dH meets the steering values, the reconstruction
    // so that the tap sum of the last unit is rounded and final when dH arrives.
    localparam int DH_LATENCY    = 30;
    localparam int STEER_LATENCY = 3;
    localparam int PROJECT_LEAD  = STEER_LATENCY;
    localparam int RECON_LEAD    = STEER_LATENCY + 7;
    localparam int RECON_READ    = 3;
    localparam int DRAIN         = STEER_LATENCY + 3;

    // Step phases
    localparam logic [2:0] PHASE_IDLE    = 3'd0;
    localparam logic [2:0] PHASE_PREPARE = 3'd1;
    localparam logic [2:0] PHASE_DELTA   = 3'd2;
    localparam logic [2:0] PHASE_MAIN    = 3'd3;
    localparam logic [2:0] PHASE_WAIT    = 3'd4;
    localparam logic [2:0] PHASE_UPDATE  = 3'd5;

    localparam int MAIN_COUNT = 8 * TAPS_PER;

    logic       op_active;
    logic [3:0] op_code;
    logic       per_bin_op;
    logic       group_op;
    logic       stall_active;
    logic       x_from_weight;
    logic       x_from_change;
    logic       x_from_taps;

    logic [DH_LATENCY:1] dh_line;
    logic                bin_trigger;
    logic                bin_busy;
    logic [1:0]          bin_step;
    logic [8:0]          launch_bin;
    logic                launch;
    logic                launch_last;
    logic [2:0]          drain;
    logic [8:0]          read_bin;
    logic [8:0]          final_bin;

    logic        weights_read;
    logic        weights_write;
    logic [1:0]  capture_pending;
    logic [1:0]  capture_parity;
    logic [31:0] captured_weight [2];

    logic [2:0]  phase;
    logic [2:0]  phase_next;
    logic [2:0]  phase_step;
    logic        phase_delta;
    logic        phase_main;
    logic [5:0]  phase_count;
    logic        step_issue;
    logic [5:0]  phase_count_next;
    logic [5:0]  step_count_next;
    logic [5:0]  count_up;
    logic [5:0]  select_count;
    logic        step_restart;
    logic        step_delta_next;
    logic [1:0]  step_tap;
    logic        step_half;
    logic [1:0]  step_j;
    logic [1:0]  step_tap_next;
    logic        step_half_next;
    logic [1:0]  step_j_next;
    logic        delta_issue;
    logic        delta_read;
    logic        update_read;
    logic        prepare_read;
    logic        bg_shift;
    logic [24:0] bg_re [4];
    logic [24:0] bg_im [4];
    logic [24:0] bg_next_re;
    logic [24:0] bg_next_im;
    logic        bg_clk;

    logic [15:0] a_re [4];
    logic [15:0] a_im [4];
    logic [15:0] da_re [4];
    logic [15:0] da_im [4];
    logic        clear_taps;
    logic        adding;
    logic [1:0]  adding_tap;
    logic [15:0] added_re;
    logic [15:0] added_im;

    logic [1:0]  read_tap;
    logic [1:0]  read_shift;
    logic [1:0]  read_width;
    logic [43:0] read_re;
    logic [43:0] read_im;
    logic [23:0] rounded_re;
    logic [23:0] rounded_im;

    logic [4:1]  group_line;
    logic [4:1]  group_parity;
    logic        read_load;
    logic [23:0] held_re;
    logic [23:0] held_im;
    logic        held_clk;
    logic        prepare_load;
    logic        delta_load;
    logic        change_load;
    logic [1:0]  change_tap;
    logic        final_load;
    logic        final_parity;
    logic [31:0] final_weight;
    logic [15:0] final_re;
    logic [15:0] final_im;
    logic [15:0] term_re;
    logic [15:0] term_im;
    logic        use_weight;
    logic        use_corr;
    logic        negate_corr;
    logic        use_dh;
    logic        use_dw;
    logic [1:0]  final_line;
    logic        final_clk;

    logic       apply_read;
    logic [3:1] apply_line;
    logic [3:1] apply_parity;
    logic       apply_phase;
    logic       clear_write;

    logic [TAPS_PER*44-1:0] unit_acc_re [FIT_MACS];
    logic [TAPS_PER*44-1:0] unit_acc_im [FIT_MACS];

    // ------------------------------------------------------------
    // Operation control
    // ------------------------------------------------------------

    // The operation's classes and operand sources are decoded once, at its start,
    // so that the stall that holds every pipeline of the unit, and the operand
    // selects, come from flip-flops.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            op_active     <= 1'b0;
            op_code       <= OP_PROJECT;
            x_from_weight <= 1'b0;
            x_from_change <= 1'b0;
            x_from_taps   <= 1'b0;
            per_bin_op    <= 1'b1;
            group_op      <= 1'b0;
            stall_active  <= 1'b0;
        end else if (start) begin
            op_active     <= 1'b1;
            op_code       <= op;
            x_from_weight <= op == OP_GATHER;
            x_from_change <= op == OP_RECON || op == OP_CORRECT;
            x_from_taps   <= op == OP_FOLD;
            per_bin_op    <= op == OP_PROJECT || op == OP_GATHER || op == OP_RECON || op == OP_FOLD || op == OP_CORRECT;
            group_op      <= op == OP_RECON || op == OP_FOLD || op == OP_CORRECT;
            stall_active  <= op == OP_GATHER || op == OP_RECON || op == OP_APPLY || op == OP_CLEAR;
        end else if (done) begin
            op_active     <= 1'b0;
            stall_active  <= 1'b0;
        end
    end

    // Every pipeline of the loop stands still while the output path owns the
    // weights, so that a read-modify-write never straddles its reads.
    assign advance = !(stall_active && weights_busy);

    // ------------------------------------------------------------
    // Bin launch
    // ------------------------------------------------------------

    gated_register #(
        .WIDTH (DH_LATENCY)
    ) dh_line_register (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .load      (advance),
        .d         ({dh_line[DH_LATENCY-1:1], dh_start}),
        .q         (dh_line)
    );

    always_comb begin
        case (op_code)
            OP_PROJECT: bin_trigger = dh_line[DH_LATENCY - PROJECT_LEAD];
            OP_RECON: bin_trigger = dh_line[DH_LATENCY - RECON_LEAD];
            default: bin_trigger = 1'b1;
        endcase
    end

    assign launch      = op_active && per_bin_op && advance && !launch_bin[8] && (bin_trigger || bin_busy);
    assign launch_last = bin_step == 2'(TAPS_PER - 1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_busy <= 1'b0;
            bin_step <= '0;
        end else if (start) begin
            bin_busy <= 1'b0;
            bin_step <= '0;
        end else if (launch) begin
            bin_busy <= !launch_last;
            bin_step <= launch_last ? 2'd0 : bin_step + 2'd1;
        end
    end

    gated_register #(
        .WIDTH (9)
    ) launch_counter (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .load      (start | (launch & launch_last)),
        .d         (start ? 9'd0 : launch_bin + 9'd1),
        .q         (launch_bin)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain <= '0;
        end else if (start) begin
            drain <= '0;
        end else if (advance) begin
            if (launch && launch_last && launch_bin == 9'd255) begin
                drain <= 3'(DRAIN);
            end else if (drain != 3'd0) begin
                drain <= drain - 3'd1;
            end
        end
    end

    // ------------------------------------------------------------
    // Weights reads and the captured read data
    // ------------------------------------------------------------

    // The output path reads the weights while the loop stands still, and a stall
    // can fall between a read and the use of its data. The data is therefore
    // captured two cycles after each read regardless of the stall, in one of two
    // registers chosen by the bin's parity; at most two reads are ever waiting.
    always_comb begin
        case (op_code)
            OP_GATHER: weights_read = launch && bin_step == 2'd0;
            OP_RECON: weights_read = advance && dh_line[DH_LATENCY - RECON_READ];
            OP_APPLY: weights_read = apply_read;
            default: weights_read = 1'b0;
        endcase
        weights_read = weights_read && op_active;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_pending <= '0;
            capture_parity  <= '0;
        end else begin
            capture_pending <= {capture_pending[0], weights_read};
            capture_parity  <= {capture_parity[0], read_bin[0]};
        end
    end

    for (genvar i = 0; i < 2; i++) begin : capture
        logic        capture_clk;
        logic [31:0] weight;

        clock_gate capture_gate (
            .clk         (clk),
            .enable      (capture_pending[1] & (capture_parity[1] == 1'(i))),
            .test_enable (test_mode),
            .gated_clk   (capture_clk)
        );

        always_ff @(posedge capture_clk) begin
            weight <= weights_rdata;
        end

        assign captured_weight[i] = weight;
    end

    // ------------------------------------------------------------
    // Multiply-accumulate units with their steering generators
    // ------------------------------------------------------------

    // Unit u serves taps u TAPS_PER to u TAPS_PER + TAPS_PER - 1. A tap sum over
    // the taps of one bin runs through the units in turn: at two units the second
    // starts TAPS_PER cycles later and adds its products to the sum of the first.
    for (genvar u = 0; u < FIT_MACS; u++) begin : unit
        localparam bit CHAINED = u > 0;

        logic        unit_launch;
        logic [7:0]  unit_bin;
        logic [1:0]  unit_step;
        logic        unit_first;
        logic [1:0]  steer_tap;
        logic [9:0]  steer_theta;
        logic        steer_valid;
        logic [15:0] steer_re;
        logic [15:0] steer_im;
        logic [STEER_LATENCY:1] lane_valid;
        logic [1:0]  lane_step [STEER_LATENCY:1];
        logic [STEER_LATENCY:1] lane_first;
        logic [STEER_LATENCY:1] lane_parity;
        logic        lane_clk;
        logic [1:0]  lane_tap;
        logic [31:0] step_entry;
        logic [15:0] step_tap_re;
        logic [15:0] step_tap_im;
        logic        mac_valid;
        logic [1:0]  mac_index;
        logic [2:0]  mac_feed;
        logic [1:0]  mac_round;
        logic [15:0] mac_coef_re;
        logic [15:0] mac_coef_im;
        logic [15:0] mac_x_re;
        logic [15:0] mac_x_im;
        logic [43:0] chain_re;
        logic [43:0] chain_im;

        // Launch of this unit, late by TAPS_PER cycles in a chained tap sum
        if (CHAINED) begin : late
            logic [TAPS_PER:1] late_launch;
            logic [7:0]        late_bin [TAPS_PER:1];
            logic [1:0]        late_step [TAPS_PER:1];
            logic              late_clk;

            clock_gate late_gate (
                .clk         (clk),
                .enable      (advance),
                .test_enable (test_mode),
                .gated_clk   (late_clk)
            );

            always_ff @(posedge late_clk or negedge rst_n) begin
                if (!rst_n) begin
                    late_launch <= '0;
                    for (int i = 1; i <= TAPS_PER; i++) begin
                        late_bin[i]  <= '0;
                        late_step[i] <= '0;
                    end
                end else begin
                    late_launch  <= {late_launch[TAPS_PER-1:1], launch};
                    late_bin[1]  <= launch_bin[7:0];
                    late_step[1] <= bin_step;
                    for (int i = 2; i <= TAPS_PER; i++) begin
                        late_bin[i]  <= late_bin[i-1];
                        late_step[i] <= late_step[i-1];
                    end
                end
            end

            assign unit_launch = group_op ? late_launch[TAPS_PER] : launch;
            assign unit_bin    = group_op ? late_bin[TAPS_PER] : launch_bin[7:0];
            assign unit_step   = group_op ? late_step[TAPS_PER] : bin_step;
        end else begin : direct
            assign unit_launch = launch;
            assign unit_bin    = launch_bin[7:0];
            assign unit_step   = bin_step;
        end

        assign unit_first = unit_bin == 8'd0;

        // Steering
        assign steer_tap   = 2'(u * TAPS_PER) + unit_step;
        assign steer_theta = (op_code == OP_FOLD) ? theta_old[10*steer_tap +: 10] : theta[10*steer_tap +: 10];

        steering steer (
            .clk          (clk),
            .rst_n        (rst_n),
            .test_mode    (test_mode),
            .advance      (advance),
            .in_valid     (unit_launch),
            .in_bin       (unit_bin),
            .in_theta     (steer_theta),
            .in_conjugate (op_code == OP_PROJECT || op_code == OP_GATHER),
            .out_valid    (steer_valid),
            .out_re       (steer_re),
            .out_im       (steer_im)
        );

        // Launch control delayed to the multiply-accumulate inputs
        clock_gate lane_gate (
            .clk         (clk),
            .enable      (advance),
            .test_enable (test_mode),
            .gated_clk   (lane_clk)
        );

        always_ff @(posedge lane_clk or negedge rst_n) begin
            if (!rst_n) begin
                lane_valid  <= '0;
                lane_first  <= '0;
                lane_parity <= '0;
                for (int i = 1; i <= STEER_LATENCY; i++) begin
                    lane_step[i] <= '0;
                end
            end else begin
                lane_valid   <= {lane_valid[STEER_LATENCY-1:1], unit_launch};
                lane_first   <= {lane_first[STEER_LATENCY-1:1], unit_first};
                lane_parity  <= {lane_parity[STEER_LATENCY-1:1], unit_bin[0]};
                lane_step[1] <= unit_step;
                for (int i = 2; i <= STEER_LATENCY; i++) begin
                    lane_step[i] <= lane_step[i-1];
                end
            end
        end

        assign lane_tap = 2'(u * TAPS_PER) + lane_step[STEER_LATENCY];

        // Step operands: the P entry of tap u TAPS_PER + step_tap, column step_j, and
        // the tap of a delta product, both taken a cycle ahead from the next step
        // fields. P and the taps hold still through a step.
        // The wide selects take the incremented count from select_count, and the
        // late restart and phase decode only pick one of three words, because the
        // select through step_tap_next missed setup by 0.52 ns.
        always_ff @(posedge clk) begin
            if (step_restart) begin
                step_entry  <= p[32*(4*(u*TAPS_PER)) +: 32];
                step_tap_re <= a_re[0];
                step_tap_im <= a_im[0];
            end else if (step_delta_next) begin
                step_entry  <= p[32*(4*(u*TAPS_PER + 32'(select_count[2:1]))) +: 32];
                step_tap_re <= a_re[select_count[2:1]];
                step_tap_im <= a_im[select_count[2:1]];
            end else begin
                step_entry  <= p[32*(4*(u*TAPS_PER + 32'(select_count[4:3])) + 32'(select_count[1:0])) +: 32];
                step_tap_re <= a_re[select_count[4:3]];
                step_tap_im <= a_im[select_count[4:3]];
            end
        end

        // Multiply-accumulate inputs
        always_comb begin
            mac_valid   = 1'b0;
            mac_index   = 2'd0;
            mac_feed    = FEED_SUM;
            mac_round   = ROUND_NONE;
            mac_coef_re = steer_re;
            mac_coef_im = steer_im;
            mac_x_re    = dh_re;
            mac_x_im    = dh_im;
            if (phase_delta) begin
                mac_valid   = u == 0 && delta_issue;
                mac_feed    = step_half ? FEED_SCALED : FEED_ZERO;
                mac_round   = step_half ? ROUND_8 : ROUND_NONE;
                mac_coef_re = step_tap_re;
                mac_coef_im = step_tap_im;
                mac_x_re    = step_half ? {7'd0, delta[8:0]} : {9'd0, delta[15:9]};
                mac_x_im    = 16'd0;
            end else if (phase_main) begin
                mac_valid   = step_issue;
                mac_index   = step_tap;
                mac_feed    = (step_j != 2'd0) ? FEED_SUM : step_half ? FEED_SCALED : FEED_ZERO;
                mac_round   = (step_j == 2'd0 && step_half) ? ROUND_18 : ROUND_NONE;
                mac_coef_re = step_entry[31:16];
                mac_coef_im = step_entry[15:0];
                mac_x_re    = step_half ? {7'd0, bg_re[0][8:0]} : bg_re[0][24:9];
                mac_x_im    = step_half ? {7'd0, bg_im[0][8:0]} : bg_im[0][24:9];
            end else begin
                mac_valid = steer_valid && lane_valid[STEER_LATENCY];
                if (group_op) begin
                    if (lane_step[STEER_LATENCY] != 2'd0) begin
                        mac_feed = FEED_SUM;
                    end else if (CHAINED) begin
                        mac_feed = FEED_CHAIN;
                    end else begin
                        mac_feed  = FEED_ZERO;
                        mac_round = ROUND_14;
                    end
                end else begin
                    mac_index = lane_step[STEER_LATENCY];
                    if (lane_first[STEER_LATENCY]) begin
                        mac_feed  = FEED_ZERO;
                        mac_round = ROUND_14;
                    end
                end
                if (x_from_weight) begin
                    mac_x_re = captured_weight[lane_parity[STEER_LATENCY]][31:16];
                    mac_x_im = captured_weight[lane_parity[STEER_LATENCY]][15:0];
                end else if (x_from_change) begin
                    mac_x_re = da_re[lane_tap];
                    mac_x_im = da_im[lane_tap];
                end else if (x_from_taps) begin
                    mac_x_re = a_re[lane_tap];
                    mac_x_im = a_im[lane_tap];
                end
            end
        end

        if (CHAINED) begin : link
            assign chain_re = unit_acc_re[u-1][43:0];
            assign chain_im = unit_acc_im[u-1][43:0];
        end else begin : origin
            assign chain_re = '0;
            assign chain_im = '0;
        end

        mac_unit #(
            .TAPS (TAPS_PER)
        ) mac (
            .clk        (clk),
            .rst_n      (rst_n),
            .test_mode  (test_mode),
            .advance    (advance),
            .in_valid   (mac_valid),
            .in_index   (mac_index),
            .in_feed    (mac_feed),
            .in_round   (mac_round),
            .in_coef_re (mac_coef_re),
            .in_coef_im (mac_coef_im),
            .in_x_re    (mac_x_re),
            .in_x_im    (mac_x_im),
            .chain_re   (chain_re),
            .chain_im   (chain_im),
            .acc_re     (unit_acc_re[u]),
            .acc_im     (unit_acc_im[u])
        );
    end

    // ------------------------------------------------------------
    // Accumulator reads, rounded by shift and saturation
    // ------------------------------------------------------------

    // Every sum is started with the rounding term of its shift, so a read is a
    // shift and a saturation: b and g rs(., 14, 24), DELTA a rs(., 8, 24),
    // da rs(., 18), the tap sums rs(., 14, 18) or rs(., 14).
    always_comb begin
        read_tap   = 2'(FIT_MACS - 1) << $clog2(TAPS_PER);
        read_shift = 2'd1;
        read_width = 2'd1;
        case (phase)
            PHASE_PREPARE: begin
                read_tap   = phase_count[1:0];
                read_width = 2'd2;
            end
            PHASE_DELTA: begin
                read_tap   = 2'd0;
                read_shift = 2'd0;
                read_width = 2'd2;
            end
            PHASE_UPDATE: begin
                read_tap   = phase_count[1:0];
                read_shift = 2'd2;
                read_width = 2'd0;
            end
            default: begin
                read_width = (op_code == OP_RECON) ? 2'd1 : 2'd0;
            end
        endcase
        read_re = unit_acc_re[32'(read_tap) / TAPS_PER][44*(32'(read_tap) % TAPS_PER) +: 44];
        read_im = unit_acc_im[32'(read_tap) / TAPS_PER][44*(32'(read_tap) % TAPS_PER) +: 44];
    end

    assign rounded_re = round_read(read_re, read_shift, read_width);
    assign rounded_im = round_read(read_im, read_shift, read_width);

    // ------------------------------------------------------------
    // Step: b or g, then da = rs(P b, 18) and a' = sat16(a + da)
    // ------------------------------------------------------------

    // The four b or g values rotate through a ring, so that the step always takes
    // the one in the first place: prepare shifts them in, a correction subtracts
    // rs(DELTA a, 8, 24) as each passes, and every step product moves the ring on.
    // Each tap takes four products of the high halves of b, then four of the low
    // halves, starting from the high sum times 2^9.

    // Next phase of a running step
    always_comb begin
        phase_step = phase;
        case (phase)
            PHASE_PREPARE: begin
                if (phase_count == 6'd4) begin
                    phase_step = (op_code == OP_CSTEP) ? PHASE_DELTA : PHASE_MAIN;
                end
            end
            PHASE_DELTA: begin
                if (phase_count == 6'd11) begin
                    phase_step = PHASE_MAIN;
                end
            end
            PHASE_MAIN: begin
                if (phase_count == 6'(MAIN_COUNT - 1)) begin
                    phase_step = PHASE_WAIT;
                end
            end
            PHASE_WAIT: begin
                if (phase_count == 6'd1) begin
                    phase_step = PHASE_UPDATE;
                end
            end
            PHASE_UPDATE: begin
                if (phase_count == 6'd5) begin
                    phase_step = PHASE_IDLE;
                end
            end
            default: begin
                phase_step = phase;
            end
        endcase
    end

    assign phase_next = start ? ((op == OP_STEP || op == OP_CSTEP) ? PHASE_PREPARE : PHASE_IDLE) : phase_step;

    // The count restarts with every phase and stays at zero while idle.
    assign count_up         = phase_count + 6'd1;
    assign step_restart     = phase_step != phase || phase == PHASE_IDLE;
    assign step_count_next  = step_restart ? 6'd0 : count_up;
    assign phase_count_next = start ? 6'd0 : step_count_next;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_count <= '0;
        end else begin
            phase_count <= phase_count_next;
        end
    end

    // A copy of phase_count + 1 for the operand selects. Its 1,000 loads pull
    // it beside the P registers, which the placer keeps by the register file,
    // 550 um from phase_count.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_count <= 6'd1;
        end else begin
            select_count <= phase_count_next + 6'd1;
        end
    end

    // The two phases that feed the multiply-accumulate units are also kept as
    // flags, so that their operand selects hang on flip-flops.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase       <= PHASE_IDLE;
            phase_delta <= 1'b0;
            phase_main  <= 1'b0;
        end else begin
            phase       <= phase_next;
            phase_delta <= phase_next == PHASE_DELTA;
            phase_main  <= phase_next == PHASE_MAIN;
        end
    end

    // Delta products: tap t high half at 2t, low half at 2t + 1; its sum is read at 2t + 4
    assign delta_issue = phase_delta && phase_count < 6'd8;
    assign delta_read  = phase_delta && phase_count >= 6'd4 && phase_count <= 6'd10 && !phase_count[0];

    // Step fields, registered from the next phase and count. They leave out the
    // start, which comes while idle and then gives the same fields, so that the
    // operand selects of the units do not wait for the loop's start.
    assign step_issue = phase_main;

    assign step_delta_next = phase_step == PHASE_DELTA;

    always_comb begin
        if (step_delta_next) begin
            step_tap_next  = step_count_next[2:1];
            step_half_next = step_count_next[0];
            step_j_next    = 2'd0;
        end else begin
            step_tap_next  = 2'(step_count_next[5:3]);
            step_half_next = step_count_next[2];
            step_j_next    = step_count_next[1:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_tap  <= '0;
            step_half <= 1'b0;
            step_j    <= '0;
        end else begin
            step_tap  <= step_tap_next;
            step_half <= step_half_next;
            step_j    <= step_j_next;
        end
    end

    assign prepare_read = phase == PHASE_PREPARE && !phase_count[2];
    assign update_read  = phase == PHASE_UPDATE && !phase_count[2];
    assign bg_shift     = prepare_load || delta_load || step_issue;

    always_comb begin
        if (prepare_load) begin
            bg_next_re = 25'($signed(held_re));
            bg_next_im = 25'($signed(held_im));
        end else if (delta_load) begin
            bg_next_re = carry_sum(bg_re[0], ~25'($signed(held_re)), 1'b1);
            bg_next_im = carry_sum(bg_im[0], ~25'($signed(held_im)), 1'b1);
        end else begin
            bg_next_re = bg_re[0];
            bg_next_im = bg_im[0];
        end
    end

    clock_gate bg_gate (
        .clk         (clk),
        .enable      (bg_shift),
        .test_enable (test_mode),
        .gated_clk   (bg_clk)
    );

    for (genvar t = 0; t < 4; t++) begin : ring
        logic [24:0] value_re;
        logic [24:0] value_im;

        if (t == 3) begin : entry
            always_ff @(posedge bg_clk) begin
                value_re <= bg_next_re;
                value_im <= bg_next_im;
            end
        end else begin : shift
            always_ff @(posedge bg_clk) begin
                value_re <= bg_re[t+1];
                value_im <= bg_im[t+1];
            end
        end

        assign bg_re[t] = value_re;
        assign bg_im[t] = value_im;
    end

    // da and the new taps: da is taken at the read of its tap, and the tap adds it
    // in the next cycle; a fold clears the taps
    assign clear_taps = done && op_code == OP_FOLD;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            adding     <= 1'b0;
            adding_tap <= '0;
        end else begin
            adding     <= change_load;
            adding_tap <= change_tap;
        end
    end

    assign added_re = saturate_16(carry_sum({{9{a_re[adding_tap][15]}}, a_re[adding_tap]},
                                             {{9{da_re[adding_tap][15]}}, da_re[adding_tap]}, 1'b0));
    assign added_im = saturate_16(carry_sum({{9{a_im[adding_tap][15]}}, a_im[adding_tap]},
                                             {{9{da_im[adding_tap][15]}}, da_im[adding_tap]}, 1'b0));

    for (genvar t = 0; t < 4; t++) begin : tap
        logic        change_clk;
        logic        taps_clk;
        logic [15:0] value_re;
        logic [15:0] value_im;
        logic [15:0] change_re;
        logic [15:0] change_im;

        clock_gate change_gate (
            .clk         (clk),
            .enable      (change_load & (change_tap == 2'(t))),
            .test_enable (test_mode),
            .gated_clk   (change_clk)
        );

        always_ff @(posedge change_clk or negedge rst_n) begin
            if (!rst_n) begin
                change_re <= '0;
                change_im <= '0;
            end else begin
                change_re <= held_re[15:0];
                change_im <= held_im[15:0];
            end
        end

        clock_gate taps_gate (
            .clk         (clk),
            .enable      ((adding & (adding_tap == 2'(t))) | clear_taps),
            .test_enable (test_mode),
            .gated_clk   (taps_clk)
        );

        always_ff @(posedge taps_clk or negedge rst_n) begin
            if (!rst_n) begin
                value_re <= '0;
                value_im <= '0;
            end else if (clear_taps) begin
                value_re <= '0;
                value_im <= '0;
            end else begin
                value_re <= added_re;
                value_im <= added_im;
            end
        end

        assign a_re[t]  = value_re;
        assign a_im[t]  = value_im;
        assign da_re[t] = change_re;
        assign da_im[t] = change_im;
        assign taps[32*t +: 32] = {value_re, value_im};
    end

    // ------------------------------------------------------------
    // Tap sums of the reconstruction, fold and correction
    // ------------------------------------------------------------

    // The last unit's sum of a bin is complete two cycles after its last input;
    // it is rounded and held in the next cycle and made final in the one after.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_line   <= '0;
            group_parity <= '0;
        end else if (advance) begin
            group_line   <= {group_line[3:1], op_active && group_op && unit[FIT_MACS-1].mac_valid
                                              && unit[FIT_MACS-1].lane_step[STEER_LATENCY] == 2'(TAPS_PER - 1)};
            group_parity <= {group_parity[3:1], unit[FIT_MACS-1].lane_parity[STEER_LATENCY]};
        end
    end

    // Every read is held for one cycle before its use, also the rounded tap sum
    assign read_load = group_line[3] || prepare_read || delta_read || update_read;

    clock_gate held_gate (
        .clk         (clk),
        .enable      (advance & read_load),
        .test_enable (test_mode),
        .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
        held_re <= rounded_re;
        held_im <= rounded_im;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prepare_load <= 1'b0;
            delta_load   <= 1'b0;
            change_load  <= 1'b0;
            change_tap   <= '0;
        end else begin
            prepare_load <= prepare_read;
            delta_load   <= delta_read;
            change_load  <= update_read;
            change_tap   <= phase_count[1:0];
        end
    end

    // ------------------------------------------------------------
    // Final values and writes
    // ------------------------------------------------------------

    // One sum serves every final value: sat16(W + term - corr) for a
    // reconstruction (term dH), sat16(W + dW) for an apply, and rs(sum, 14) or
    // sat16(-rs(sum, 14)) for a fold or correction.
    always_comb begin
        case (op_code)
            OP_RECON: final_load = advance && group_line[4];
            OP_FOLD, OP_CORRECT: final_load = advance && group_line[4];
            OP_APPLY: final_load = advance && apply_line[3];
            default: final_load = 1'b0;
        endcase
        final_load = final_load && op_active;
    end

    // Operand choice of the final sum, decoded once per operation
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            use_weight  <= 1'b0;
            use_corr    <= 1'b0;
            negate_corr <= 1'b0;
            use_dh      <= 1'b0;
            use_dw      <= 1'b0;
        end else if (start) begin
            use_weight  <= op == OP_RECON || op == OP_APPLY;
            use_corr    <= op == OP_RECON || op == OP_FOLD || op == OP_CORRECT;
            negate_corr <= op != OP_FOLD;
            use_dh      <= op == OP_RECON;
            use_dw      <= op == OP_APPLY;
        end
    end

    assign final_parity = use_dw ? apply_parity[3] : group_parity[4];
    assign final_weight = captured_weight[final_parity];
    assign term_re      = use_dh ? dh_re : use_dw ? res_window_rdata[31:16] : 16'd0;
    assign term_im      = use_dh ? dh_im : use_dw ? res_window_rdata[15:0] : 16'd0;

    // The reconstruction's dH meets its tap sum here
    always_ff @(posedge clk) begin
        if (op_active && op_code == OP_RECON && final_load) begin
            recon_aligned: assert (dh_valid);
        end
    end

    clock_gate final_gate (
        .clk         (clk),
        .enable      (final_load),
        .test_enable (test_mode),
        .gated_clk   (final_clk)
    );

    always_ff @(posedge final_clk) begin
        final_re <= final_sum(use_weight ? final_weight[31:16] : 16'd0, term_re, use_corr ? held_re[17:0] : 18'd0,
                              negate_corr);
        final_im <= final_sum(use_weight ? final_weight[15:0] : 16'd0, term_im, use_corr ? held_im[17:0] : 18'd0,
                              negate_corr);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            final_line <= '0;
        end else if (advance) begin
            final_line <= {final_line[0], final_load};
        end
    end

    // Apply of dW, one bin every two cycles. Reads fall in even cycles and writes,
    // two cycles after the final value, in odd ones.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            apply_phase  <= 1'b0;
            apply_line   <= '0;
            apply_parity <= '0;
        end else if (start) begin
            apply_phase  <= 1'b0;
            apply_line   <= '0;
            apply_parity <= '0;
        end else if (advance) begin
            apply_phase  <= ~apply_phase;
            apply_line   <= {apply_line[2:1], apply_read};
            apply_parity <= {apply_parity[2:1], read_bin[0]};
        end
    end

    assign apply_read  = op_active && op_code == OP_APPLY && advance && !apply_phase && !read_bin[8];
    assign clear_write = op_active && op_code == OP_CLEAR && advance && !final_bin[8];

    assign weights_write = op_active && advance && ((final_line[1] && use_weight) || clear_write);

    // Bin counters of reads and of final writes
    gated_register #(
        .WIDTH (9)
    ) read_counter (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .load      (start | (weights_read & advance)),
        .d         (start ? 9'd0 : read_bin + 9'd1),
        .q         (read_bin)
    );

    gated_register #(
        .WIDTH (9)
    ) final_counter (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .load      (start | weights_write | res_write),
        .d         (start ? 9'd0 : final_bin + 9'd1),
        .q         (final_bin)
    );

    // Weights port
    assign loop_weights_enable = (weights_read && advance) || weights_write;
    assign loop_weights_write  = weights_write;
    assign loop_weights_addr   = weights_write ? final_bin[7:0] : read_bin[7:0];
    assign loop_weights_wdata  = clear_write ? 32'd0 : {final_re, final_im};

    // Residual window port
    assign res_write  = op_active && advance && final_line[1] && (op_code == OP_FOLD || op_code == OP_CORRECT);
    assign res_enable = res_write || apply_read;
    assign res_addr   = res_write ? final_bin[7:0] : read_bin[7:0];
    assign res_wdata  = {final_re, final_im};

    // Completion
    always_comb begin
        case (op_code)
            OP_PROJECT, OP_GATHER: done = op_active && launch_bin[8] && drain == 3'd1 && advance;
            OP_STEP, OP_CSTEP: done = op_active && phase == PHASE_UPDATE && phase_count == 6'd5;
            default: done = op_active && final_bin[8];
        endcase
    end

    // ------------------------------------------------------------
    // Arithmetic
    // ------------------------------------------------------------

    // rs(value, shift, width) of a sum that already holds its rounding term, with
    // shift 8, 14 or 18 and width 16, 18 or 24, sign-extended to 24 bits
    function automatic logic [23:0] round_read(input logic [43:0] value, input logic [1:0] shift,
                                               input logic [1:0] width);
        logic [35:0] shifted;
        logic        sign;
        logic        fits;
        case (shift)
            2'd0: shifted = value[43:8];
            2'd1: shifted = {{6{value[43]}}, value[43:14]};
            default: shifted = {{10{value[43]}}, value[43:18]};
        endcase
        sign = shifted[35];
        case (width)
            2'd0: fits = shifted[35:15] == {21{sign}};
            2'd1: fits = shifted[35:17] == {19{sign}};
            default: fits = shifted[35:23] == {13{sign}};
        endcase
        if (!fits) begin
            case (width)
                2'd0: return sign ? 24'hff8000 : 24'h007fff;
                2'd1: return sign ? 24'hfe0000 : 24'h01ffff;
                default: return sign ? 24'h800000 : 24'h7fffff;
            endcase
        end
        case (width)
            2'd0: return {{8{shifted[15]}}, shifted[15:0]};
            2'd1: return {{6{shifted[17]}}, shifted[17:0]};
            default: return shifted[23:0];
        endcase
    endfunction

    // sat16(weight + term -/+ corr), the three terms reduced by one carry-save level
    function automatic logic [15:0] final_sum(input logic [15:0] weight, input logic [15:0] term,
                                              input logic [17:0] corr, input logic negate);
        logic [18:0] first;
        logic [18:0] second;
        logic [18:0] third;
        logic [18:0] total;
        first  = {{3{weight[15]}}, weight};
        second = {{3{term[15]}}, term};
        third  = {corr[17] ^ negate, corr ^ {18{negate}}};
        total  = 19'(carry_sum({6'd0, first ^ second ^ third},
                                {6'd0, ((first & second) | (first & third) | (second & third)) << 1}, negate));
        return saturate_16({{6{total[18]}}, total});
    endfunction

    function automatic logic [24:0] carry_sum(input logic [24:0] left, input logic [24:0] right,
                                              input logic carry_in);
        return left + right + 25'(carry_in);
    endfunction

    function automatic logic [15:0] saturate_16(input logic [24:0] value);
        if (!value[24] && (|value[23:15])) begin
            return 16'h7fff;
        end
        if (value[24] && !(&value[23:15])) begin
            return 16'h8000;
        end
        return value[15:0];
    endfunction

endmodule
