// ----------------------------------------------------------------
// sobralia_tb.sv: self-checking top-level testbench of sobralia
// ----------------------------------------------------------------

`timescale 1ns/1ps

module sobralia_tb;

    import sobralia_tb_pkg::*;
    import sobralia_model_pkg::bins_t;
    import sobralia_model_pkg::taps_t;
    import sobralia_model_pkg::exact_model;
    import sobralia_model_pkg::tap_output_word;
    import sobralia_model_pkg::rs;
    import sobralia_model_pkg::saturate_to;

    // ------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------
    localparam logic [7:0] REG_ID          = 8'h00;
    localparam logic [7:0] REG_CONTROL     = 8'h01;
    localparam logic [7:0] REG_STATUS      = 8'h02;
    localparam logic [7:0] REG_RELEASE     = 8'h03;
    localparam logic [7:0] REG_CANC_OFFSET = 8'h04;
    localparam logic [7:0] REG_LOOP        = 8'h05;
    localparam logic [7:0] REG_MU          = 8'h06;
    localparam logic [7:0] REG_SXX_FLOOR   = 8'h07;
    localparam logic [7:0] REG_ENERGY_MIN  = 8'h08;
    localparam logic [7:0] REG_DELTA       = 8'h09;
    localparam logic [7:0] REG_COMMIT      = 8'h0A;
    localparam logic [7:0] REG_THETA0      = 8'h0C;
    localparam logic [7:0] REG_P00         = 8'h10;
    localparam logic [7:0] REG_TAP0        = 8'h20;
    localparam logic [7:0] REG_LOOPS       = 8'h24;
    localparam logic [7:0] REG_RECURSION   = 8'h25;
    localparam logic [7:0] REG_HOP_SPAN    = 8'h26;
    localparam logic [7:0] REG_LANE_ERR0   = 8'h28;

    localparam logic [31:0] ID_VALUE = 32'h534F4231;

    localparam logic [31:0] CONTROL_LINK  = 32'h1;
    localparam logic [31:0] CONTROL_ADAPT = 32'h2;
    localparam logic [31:0] CONTROL_CANC  = 32'h4;

    localparam logic [31:0] STATUS_RUNNING     = 32'h0000_0001;
    localparam logic [31:0] STATUS_LATE_LANE   = 32'h0000_0002;
    localparam logic [31:0] STATUS_OVERRUN     = 32'h0000_0004;
    localparam logic [31:0] STATUS_CODE        = 32'h0000_00F0;
    localparam logic [31:0] STATUS_OVERFLOW    = 32'h0000_0F00;
    localparam logic [31:0] STATUS_UNDERFLOW   = 32'h0000_F000;
    localparam logic [31:0] STATUS_ACTIVE      = 32'h000F_0000;
    localparam logic [31:0] STATUS_LOOP        = 32'h0010_0000;
    localparam logic [31:0] STATUS_STICKY      = 32'h0000_FFFE;

    localparam real CORE_RESET_NS = 500.0;
    localparam real LANE_RESET_NS = 200.0;
    localparam real RING_RESET_NS = 400.0;

    // ------------------------------------------------------------
    // Ports and models
    // ------------------------------------------------------------
    logic        core_clk;
    logic        core_rst_n;
    logic        lane_sysref;
    logic [3:0]  lane_clk;
    logic [3:0]  lane_rst_n;
    logic [19:0] lane_data [4];
    logic [11:0] res_i;
    logic [11:0] res_q;
    logic        res_valid;
    logic [15:0] canc_i;
    logic [15:0] canc_q;
    logic        canc_valid;
    logic [15:0] dac_i;
    logic [15:0] dac_q;
    logic        dac_valid;
    logic [19:0] acan_tap0;
    logic [19:0] acan_tap1;
    logic [19:0] acan_tap2;
    logic [19:0] acan_tap3;
    logic        acan_strobe;
    logic        ring_clk;
    logic        ring_rst_n;
    logic [7:0]  ring_in_data;
    logic        ring_in_frame;
    logic [7:0]  ring_out_data;
    logic        ring_out_frame;
    logic        scan_en   = 1'b0;
    logic        test_mode = 1'b0;
    logic [12:0] scan_in   = 13'd0;
    logic [12:0] scan_out;

    core_clock_gen clocks (
        .core_clk    (core_clk),
        .lane_sysref (lane_sysref)
    );

    lane_tx #(.LANE(0)) lane0 (.lane_clk(lane_clk[0]), .lane_data(lane_data[0]));
    lane_tx #(.LANE(1)) lane1 (.lane_clk(lane_clk[1]), .lane_data(lane_data[1]));
    lane_tx #(.LANE(2)) lane2 (.lane_clk(lane_clk[2]), .lane_data(lane_data[2]));
    lane_tx #(.LANE(3)) lane3 (.lane_clk(lane_clk[3]), .lane_data(lane_data[3]));

    rx_path_model receive (
        .core_clk   (core_clk),
        .canc_valid (canc_valid),
        .canc_i     (canc_i),
        .canc_q     (canc_q),
        .res_i      (res_i),
        .res_q      (res_q),
        .res_valid  (res_valid)
    );

    ring_master ring (
        .ring_clk       (ring_clk),
        .ring_in_data   (ring_in_data),
        .ring_in_frame  (ring_in_frame),
        .ring_out_data  (ring_out_data),
        .ring_out_frame (ring_out_frame)
    );

    dac_checker dac (
        .core_clk  (core_clk),
        .dac_valid (dac_valid),
        .dac_i     (dac_i),
        .dac_q     (dac_q),
        .acan_tap0 (acan_tap0),
        .acan_tap1 (acan_tap1),
        .acan_tap2 (acan_tap2),
        .acan_tap3 (acan_tap3)
    );

    tap_monitor taps (
        .core_clk    (core_clk),
        .core_rst_n  (core_rst_n),
        .acan_tap0   (acan_tap0),
        .acan_tap1   (acan_tap1),
        .acan_tap2   (acan_tap2),
        .acan_tap3   (acan_tap3),
        .acan_strobe (acan_strobe)
    );

    sobralia dut (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .lane_sysref    (lane_sysref),
        .lane_clk0      (lane_clk[0]),
        .lane_clk1      (lane_clk[1]),
        .lane_clk2      (lane_clk[2]),
        .lane_clk3      (lane_clk[3]),
        .lane0_rst_n    (lane_rst_n[0]),
        .lane1_rst_n    (lane_rst_n[1]),
        .lane2_rst_n    (lane_rst_n[2]),
        .lane3_rst_n    (lane_rst_n[3]),
        .lane0_data     (lane_data[0]),
        .lane1_data     (lane_data[1]),
        .lane2_data     (lane_data[2]),
        .lane3_data     (lane_data[3]),
        .res_i          (res_i),
        .res_q          (res_q),
        .res_valid      (res_valid),
        .canc_i         (canc_i),
        .canc_q         (canc_q),
        .canc_valid     (canc_valid),
        .dac_i          (dac_i),
        .dac_q          (dac_q),
        .dac_valid      (dac_valid),
        .acan_tap0      (acan_tap0),
        .acan_tap1      (acan_tap1),
        .acan_tap2      (acan_tap2),
        .acan_tap3      (acan_tap3),
        .acan_strobe    (acan_strobe),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_data   (ring_in_data),
        .ring_in_frame  (ring_in_frame),
        .ring_out_data  (ring_out_data),
        .ring_out_frame (ring_out_frame),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // ------------------------------------------------------------
    // Loop settings
    // ------------------------------------------------------------
    typedef struct {
        int  d;
        int  settle;
        int  lambda;
        int  mu;
        int  sxx_floor;
        int  energy_min;
        int  delta;
        int  theta [TAPS];
        int  p [16];
        int  canc_offset;
    } settings_t;

    settings_t settings;
    int        receive_s2       = 0;
    int        frame1_stalls    = 0;
    string     test_name        = "workload";
    longint    max_cycles       = 64'd4_000_000;
    logic [31:0] control_value  = 32'd0;

    // Spectrum seen by the bench, for the set of bins that adapt
    real spectrum_average [256];
    bit  spectrum_adapted [256];
    bit  spectrum_enable  = 1'b0;

    // ------------------------------------------------------------
    // Small helpers
    // ------------------------------------------------------------
    task automatic wait_cycles(input int count);
        repeat (count) @(negedge core_clk);
    endtask

    task automatic wait_until_cycle(input int cycle);
        while (core_cycle < cycle) begin
            @(negedge core_clk);
        end
    endtask

    task automatic wait_hop_cycle(input int hop_cycle);
        @(negedge core_clk);
        while (modulo(core_cycle, HOP_CYCLES) != hop_cycle) begin
            @(negedge core_clk);
        end
    endtask

    function automatic real db(input real ratio);
        return (ratio > 0.0) ? 10.0 * $log10(ratio) : -999.0;
    endfunction

    function automatic real tap_value(input int tap, input bit imaginary);
        logic [19:0] word;
        word = tap_word[tap][19:0];
        return real'(signed10(imaginary ? word[9:0] : word[19:10])) / 128.0;
    endfunction

    // ------------------------------------------------------------
    // Leakage scenarios
    // ------------------------------------------------------------
    function automatic void set_leakage(input int theta [TAPS], input real gain_re [TAPS], input real gain_im [TAPS]);
        for (int t = 0; t < TAPS; t++) begin
            leak_gain_re[t] = gain_re[t];
            leak_gain_im[t] = gain_im[t];
            path_model::set_leak_delay(t, real'(theta[t]) / 4.0);
        end
        digital_gain_re[0] = 0.06;
        digital_gain_im[0] = -0.03;
        digital_delay[0]   = 18;
        digital_gain_re[1] = 0.0;
        digital_gain_im[1] = -0.04;
        digital_delay[1]   = 24;
    endfunction

    function automatic void set_analog(input int theta [TAPS]);
        real delay [TAPS];
        for (int t = 0; t < TAPS; t++) begin
            delay[t] = real'(theta[t]) / 4.0;
        end
        path_model::set_analog_delays(delay);
    endfunction

    function automatic void default_settings(input int d, input int canc_offset);
        int  theta [TAPS];
        real gain_re [TAPS];
        real gain_im [TAPS];
        theta   = '{66, 71, 78, 89};
        gain_re = '{0.55, -0.30, 0.18, 0.10};
        gain_im = '{0.25, 0.20, -0.12, 0.08};
        settings.d           = d;
        settings.settle      = 0;
        settings.lambda      = 0;
        settings.mu          = 32'hC000;
        settings.sxx_floor   = 17000;
        settings.energy_min  = 10000;
        settings.delta       = 32'h0800;
        settings.theta       = theta;
        settings.canc_offset = canc_offset;
        path_model::make_p(settings.theta, real'(settings.delta) / 256.0, settings.p);
        set_leakage(theta, gain_re, gain_im);
        set_analog(theta);
    endfunction

    // The receive latency that puts the window of hop c - D just ahead of the
    // residual read of hop c, from the sample cadence and the stall rule.
    task automatic plan_receive();
        bit write [HOP_CYCLES];
        int newest_gap;
        int reads;
        int cycle;
        int last_read;
        for (int h = 0; h < HOP_CYCLES; h++) begin
            write[h] = is_first_sample_offset(modulo(h - release_phase, 55));
        end
        newest_gap = 0;
        while (!write[modulo(-newest_gap, HOP_CYCLES)]) begin
            newest_gap++;
        end
        reads         = 0;
        cycle         = 0;
        last_read     = 0;
        frame1_stalls = 0;
        while (reads < 256) begin
            if (write[cycle % HOP_CYCLES]) begin
                frame1_stalls++;
            end else begin
                reads++;
                last_read = cycle;
            end
            cycle++;
        end
        receive_s2            = last_read + 129;
        receive.latency       = HOP_CYCLES * settings.d + receive_s2 - 3 + newest_gap;
        receive.canc_offset   = settings.canc_offset;
        note($sformatf("receive path: latency %0d cycles, D %0d, CANC_OFFSET %0d, frame 2 read at hop cycle %0d",
                       receive.latency, settings.d, settings.canc_offset, receive_s2));
    endtask

    // ------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------
    task automatic reset_all(input real length_ns);
        hop_grid_known = 1'b0;
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        lane_rst_n = 4'b0000;
        #(length_ns);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        lane_rst_n = 4'b1111;
        ring_rst_n = 1'b1;
    endtask

    // Asserts the core reset now and releases it on a falling edge. With a
    // nonzero access_edge the release is placed so that rising edge access_edge
    // after it ends a hop, and a lane_sysref pulse and a residual sample are
    // driven for that edge. The reset ends at the third edge, so only a fourth
    // edge finds the core out of reset.
    task automatic core_reset(input real length_ns, input int access_edge);
        int release_cycle;
        hop_grid_known = 1'b0;
        core_rst_n = 1'b0;
        #(length_ns);
        @(negedge core_clk);
        if (access_edge > 0) begin
            release_cycle = core_cycle;
            while (modulo(release_cycle + access_edge, HOP_CYCLES) != 0) begin
                release_cycle++;
            end
            clocks.sysref_at    = release_cycle + access_edge - 1;
            receive.extra_cycle = release_cycle + access_edge - 1;
            wait_until_cycle(release_cycle);
        end
        core_rst_n = 1'b1;
    endtask

    task automatic lane_reset(input int lane, input real length_ns);
        lane_rst_n[lane] = 1'b0;
        #(length_ns);
        @(negedge lane_clk[lane]);
        lane_rst_n[lane] = 1'b1;
    endtask

    // Releases a lane reset on a falling edge so that the first ILAS bit reaches
    // the receiver in the word sampled at rising edge ilas_edge after the release
    task automatic lane_reset_before_ilas(input int lane, input int ilas_edge);
        real ilas_ready;
        lane_rst_n[lane] = 1'b0;
        #(LANE_RESET_NS);
        ilas_ready = cycle_time(real'(tx_phase_cycles)) + lane_delay_ns[lane] +
                     real'(20 * tx_ilas_word[lane] + 1) * bit_period_ns - lane_change_ns[lane];
        @(negedge lane_clk[lane]);
        while (ilas_ready - ($realtime - lane_period_ns / 2.0) > real'(ilas_edge - 1) * lane_period_ns) begin
            @(negedge lane_clk[lane]);
        end
        lane_rst_n[lane] = 1'b1;
    endtask

    // A frame that the node was sending when its reset came is cut short. The
    // release comes on a falling edge, and a read of CONTROL is queued so that its
    // first byte is sampled at rising edge first_edge after the release.
    task automatic ring_reset(input real length_ns, input int first_edge, output int first_id);
        ring.tolerate_frames = 1'b1;
        ring_rst_n = 1'b0;
        #(length_ns);
        @(negedge ring_clk);
        ring.access.forget_all();
        ring.last_start      = ring.ring_cycle - 16;
        ring.next_not_before = ring.ring_cycle + first_edge;
        first_id = ring.access.queue_packet(ring.access.make_packet(2'b00, 0, REG_CONTROL, 32'd0), 16, first_edge < 3);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        @(negedge ring_clk);
        @(negedge ring_clk);
        ring.tolerate_frames = 1'b0;
    endtask

    // ------------------------------------------------------------
    // Link control
    // ------------------------------------------------------------
    task automatic sysref_now();
        clocks.sysref_request = 1'b1;
        while (clocks.sysref_request) begin
            @(negedge core_clk);
        end
        @(negedge core_clk);
        hop_grid_known = 1'b1;
    endtask

    task automatic start_link(input int cgs_multiframes, input int late_lane, input int late_words,
                              input logic [3:0] lanes = 4'b1111);
        longint cgs_word;
        longint ilas_word;
        cgs_word  = tx_word_now() + 2;
        ilas_word = ((cgs_word + WORDS_PER_MF * cgs_multiframes) / WORDS_PER_MF + 1) * WORDS_PER_MF;
        schedule_link(cgs_word, ilas_word, late_lane, late_words, lanes);
    endtask

    // New ILAS without waiting for samples, for a link that is held back
    task automatic restart_link_unchecked();
        start_link(3, -1, 0);
        wait_cycles(12 * 8);
        randomize_lanes(4.0);
        wait_cycles(8 * MULTIFRAME_CYCLES);
    endtask

    task automatic wait_running(input int timeout_cycles, input string what);
        int start;
        start = core_cycle;
        while (!dac.running && core_cycle - start < timeout_cycles) begin
            @(negedge core_clk);
        end
        expect_true(dac.running, $sformatf("link not running %0d cycles after %s", timeout_cycles, what));
    endtask

    // The lanes take their new phase and skew once the transmitter is back in CGS,
    // as a CDR relock would, so no data word is received misaligned.
    task automatic restart_link(input real skew_words, input string what);
        start_link(3, -1, 0);
        wait_cycles(12 * 8);
        randomize_lanes(skew_words);
        wait_cycles(4 * MULTIFRAME_CYCLES);
        wait_running(12 * MULTIFRAME_CYCLES, what);
    endtask

    // ------------------------------------------------------------
    // Register programming
    // ------------------------------------------------------------
    // Settings written while a commit is pending would be refused
    task automatic write_settings();
        ring.access.check_register(REG_COMMIT, 32'h1, 32'h0, "no commit pending before the settings are written");
        ring.access.post_write(REG_RELEASE, 32'(release_phase));
        ring.access.post_write(REG_CANC_OFFSET, 32'(settings.canc_offset));
        ring.access.post_write(REG_LOOP, 32'(settings.d | (settings.settle << 4) | (settings.lambda << 8)));
        ring.access.post_write(REG_MU, 32'(settings.mu));
        ring.access.post_write(REG_SXX_FLOOR, 32'(settings.sxx_floor));
        ring.access.post_write(REG_ENERGY_MIN, 32'(settings.energy_min));
        ring.access.post_write(REG_DELTA, 32'(settings.delta));
        for (int t = 0; t < TAPS; t++) begin
            ring.access.post_write(REG_THETA0 + 8'(t), 32'(settings.theta[t]));
        end
        for (int e = 0; e < 16; e++) begin
            ring.access.post_write(REG_P00 + 8'(e), 32'(settings.p[e]));
        end
        ring.access.post_write(REG_COMMIT, 32'd1);
        ring.access.drain();
    endtask

    task automatic wait_commit_taken(input int limit_hops, input string what);
        logic [31:0] value;
        int          start;
        start = core_cycle;
        value = 32'd1;
        while (value[0] && core_cycle - start < limit_hops * HOP_CYCLES) begin
            wait_cycles(HOP_CYCLES / 4);
            ring.access.read_register(REG_COMMIT, value);
        end
        expect_true(!value[0], $sformatf("commit still pending %0d hops before %s", limit_hops, what));
    endtask

    task automatic write_control(input logic [31:0] value);
        control_value = value;
        ring.access.write_register(REG_CONTROL, value);
        receive.expect_zero = !value[2];
    endtask

    task automatic read_status(output logic [31:0] value);
        ring.access.read_register(REG_STATUS, value);
    endtask

    task automatic check_reset_values(input string what, input logic [31:0] status_ignored);
        ring.access.check_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, what);
        ring.access.check_register(REG_CONTROL, 32'hFFFF_FFFF, 32'h0, what);
        ring.access.check_register(REG_STATUS, ~(STATUS_ACTIVE | STATUS_RUNNING | status_ignored), 32'h0, what);
        ring.access.check_register(REG_RELEASE, 32'hFFFF_FFFF, 32'h3C, what);
        ring.access.check_register(REG_CANC_OFFSET, 32'hFFFF_FFFF, 32'h190, what);
        ring.access.check_register(REG_LOOP, 32'hFFFF_FFFF, 32'h212, what);
        ring.access.check_register(REG_MU, 32'hFFFF_FFFF, 32'h8000, what);
        ring.access.check_register(REG_SXX_FLOOR, 32'hFFFF_FFFF, 32'h100, what);
        ring.access.check_register(REG_ENERGY_MIN, 32'hFFFF_FFFF, 32'h100, what);
        ring.access.check_register(REG_DELTA, 32'hFFFF_FFFF, 32'h1000, what);
        ring.access.check_register(REG_COMMIT, 32'hFFFF_FFFF, 32'h0, what);
        for (int t = 0; t < TAPS; t++) begin
            ring.access.check_register(REG_THETA0 + 8'(t), 32'hFFFF_FFFF, 32'h0, what);
            ring.access.check_register(REG_TAP0 + 8'(t), 32'hFFFF_FFFF, 32'h0, what);
        end
        ring.access.check_register(REG_P00, 32'hFFFF_FFFF, 32'h0, what);
        ring.access.check_register(REG_P00 + 8'd15, 32'hFFFF_FFFF, 32'h0, what);
        ring.access.check_register(REG_LOOPS, 32'hFFFF_FFFF, 32'h0, what);
        ring.access.check_register(REG_RECURSION, 32'hFFFF_FFFF, 32'h0, what);
    endtask

    // Resets everything, programs the loop and brings the link up
    task automatic bring_up(input logic [31:0] control, input real skew_words);
        reset_all(CORE_RESET_NS);
        wait_cycles(300);
        sysref_now();
        clocks.sysref_periodic = 1'b1;
        ring.access.check_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after reset");
        write_settings();
        write_control(control);
        randomize_lanes(skew_words);
        start_link(2, -1, 0);
        wait_running(16 * MULTIFRAME_CYCLES, "bring-up");
        receive.check_cadence = 1'b1;
    endtask

    // ------------------------------------------------------------
    // First output block after a core reset
    // ------------------------------------------------------------
    // CANC_OFFSET values written since the core reset, taken from the ring input
    int          offsets_written [$];
    logic [47:0] ring_bytes        = '0;
    int          ring_byte_count   = 0;
    int          core_release      = -1;
    bit          first_block_due   = 1'b0;
    int          first_blocks_seen = 0;

    always @(negedge ring_clk) begin
        if (ring_in_frame) begin
            ring_bytes = {ring_bytes[39:0], ring_in_data};
            ring_byte_count++;
            if (ring_byte_count == 6 && ring_bytes[47:40] == 8'h40 && ring_bytes[39:32] == REG_CANC_OFFSET) begin
                offsets_written.push_back(int'(ring_bytes[9:0]));
            end
        end else begin
            ring_byte_count = 0;
        end
    end

    function automatic int effective_offset(input int offset);
        return (offset < 400) ? 400 : (offset > 879) ? 879 : offset;
    endfunction

    function automatic int strobe_at_or_after(input int cycle);
        int strobe;
        strobe = cycle;
        while (!is_output_offset(modulo(strobe, 55))) begin
            strobe++;
        end
        return strobe;
    endfunction

    // canc_valid stays low until the first strobe of the block of the first hop.
    // That hop starts after the reset and the 256-cycle clear, and the next one
    // no earlier than 880 cycles later, or 768 when a lane_sysref moved the grid
    // meanwhile (its frames complete first). The block starts at CANC_OFFSET (at
    // least 400) into that next hop. With the grid known, the first strobe must
    // be the first one at or after CANC_OFFSET of a hop that starts in time, for
    // the reset value of CANC_OFFSET or a value written since the reset.
    always @(negedge core_clk) begin
        if (core_rst_n === 1'b0) begin
            first_block_due = 1'b1;
            core_release    = -1;
            offsets_written.delete();
        end else if (core_rst_n === 1'b1 && first_block_due) begin
            if (core_release < 0) begin
                core_release = core_cycle;
            end
            if (canc_valid) begin
                int  earliest;
                bit  matched;
                int  offsets [$];
                string listed;
                first_block_due = 1'b0;
                first_blocks_seen++;
                earliest = core_release + 3 + 256 + HOP_CYCLES + 400;
                if (hop_grid_known) begin
                    int next_hop;
                    int smallest;
                    next_hop = core_release + 3 + 256 + 768;
                    next_hop = ((next_hop + HOP_CYCLES - 1) / HOP_CYCLES) * HOP_CYCLES;
                    smallest = 400;
                    foreach (offsets_written[i]) begin
                        smallest = (effective_offset(offsets_written[i]) < smallest) ? effective_offset(offsets_written[i]) :
                                                                                       smallest;
                    end
                    earliest = strobe_at_or_after(next_hop + smallest);
                end
                if (core_cycle < earliest) begin
                    fail($sformatf("canc_valid in cycle %0d, %0d cycles after the core reset, before the first output block can start (cycle %0d); canc_valid must stay low until the first strobe of the first block",
                                   core_cycle, core_cycle - core_release, earliest));
                end else if (hop_grid_known) begin
                    offsets.push_back(400);
                    foreach (offsets_written[i]) begin
                        if (effective_offset(offsets_written[i]) != offsets[offsets.size() - 1]) begin
                            offsets.push_back(effective_offset(offsets_written[i]));
                        end
                    end
                    matched = 1'b0;
                    listed  = "";
                    foreach (offsets[i]) begin
                        for (int hop = core_cycle / HOP_CYCLES - 1; hop <= core_cycle / HOP_CYCLES; hop++) begin
                            if (strobe_at_or_after(hop * HOP_CYCLES + offsets[i]) == core_cycle) begin
                                matched = 1'b1;
                            end
                        end
                        listed = {listed, $sformatf(" %0d", offsets[i])};
                    end
                    if (!matched) begin
                        fail($sformatf("first canc_valid after the core reset at hop cycle %0d, not the first output strobe at or after CANC_OFFSET (%s); canc_valid must stay low until the first strobe of the first block",
                                       modulo(core_cycle, HOP_CYCLES), listed.substr(1, listed.len() - 1)));
                    end else begin
                        pass_check();
                    end
                end else begin
                    pass_check();
                end
            end
        end
    end

    // ------------------------------------------------------------
    // Spectrum of the reference, once per hop
    // ------------------------------------------------------------
    always @(negedge core_clk) begin
        if (spectrum_enable && hop_grid_known && modulo(core_cycle, HOP_CYCLES) == 1 && reference_count > 256) begin
            real x_re [256];
            real x_im [256];
            real power [256];
            for (int n = 0; n < 256; n++) begin
                x_re[n] = real'(history_part(reference_count - 256 + n, 1'b0));
                x_im[n] = real'(history_part(reference_count - 256 + n, 1'b1));
            end
            fourier::spectrum(x_re, x_im, power);
            for (int k = 0; k < 256; k++) begin
                spectrum_average[k] += (power[k] / 128.0 - spectrum_average[k]) / real'(1 << settings.lambda);
                if (spectrum_average[k] >= real'(settings.sxx_floor)) begin
                    spectrum_adapted[k] = 1'b1;
                end
            end
        end
    end

    function automatic void clear_spectrum();
        for (int k = 0; k < 256; k++) begin
            spectrum_average[k] = 0.0;
            spectrum_adapted[k] = 1'b0;
        end
    endfunction

    function automatic int adapted_bins();
        int count;
        count = 0;
        for (int k = 0; k < 256; k++) begin
            count += int'(spectrum_adapted[k]);
        end
        return count;
    endfunction

    // Compares the driven tap words with the expected fit. The taps converge with
    // the total response, so their allowed error follows the residual amplitude
    // that the loop has reached, plus four tap-word steps.
    real residual_ratio = 1.0;

    function automatic void check_fit(input string what);
        real fit_re [TAPS];
        real fit_im [TAPS];
        path_model::expected_fit(settings.theta, real'(settings.delta) / 256.0, spectrum_adapted, fit_re, fit_im);
        for (int t = 0; t < TAPS; t++) begin
            real tolerance;
            real error;
            real size;
            size      = $sqrt(fit_re[t] * fit_re[t] + fit_im[t] * fit_im[t]);
            tolerance = 4.0 / 128.0 + ((1.5 * residual_ratio > 0.03) ? 1.5 * residual_ratio : 0.03) * size;
            error     = $sqrt((tap_value(t, 1'b0) - fit_re[t]) ** 2 + (tap_value(t, 1'b1) - fit_im[t]) ** 2);
            note($sformatf("%s: tap %0d is %7.4f %7.4fj, fit %7.4f %7.4fj (error %6.4f, tolerance %6.4f)",
                           what, t, tap_value(t, 1'b0), tap_value(t, 1'b1), fit_re[t], fit_im[t], error, tolerance));
            expect_true(error <= tolerance, $sformatf("%s: tap %0d is %0.4f away from the fit", what, t, error));
        end
    endfunction

    // ------------------------------------------------------------
    // Recursion check against the port events
    // ------------------------------------------------------------
    int recursion_value     = 0;
    int recursion_updates   = 0;
    int recursion_by_strobe = 0;
    int weights_phase       = -1;
    int poll_previous_sent  = 0;

    function automatic int window_end(input int hop);
        return hop * HOP_CYCLES + receive_s2 - 3;
    endfunction

    // A new RECURSION value must lead back to the end of one residual window
    task automatic poll_recursion();
        int          id;
        int          sent;
        int          answered;
        logic [31:0] value;
        id = ring.access.queue_packet(ring.access.make_packet(2'b00, 0, REG_RECURSION, 32'd0), 16, 1'b0);
        ring.access.wait_result(id, "RECURSION poll");
        sent     = ring.sent_cycle[id];
        answered = ring.result_cycle[id];
        value    = ring.result_data[id] & 32'hFFFF;
        if (int'(value) < recursion_value) begin
            fail($sformatf("RECURSION fell from %0d to %0d", recursion_value, value));
        end
        if (int'(value) > recursion_value) begin
            int found;
            int candidates;
            int index;
            candidates = 0;
            found      = -1;
            for (int hop = (poll_previous_sent - int'(value)) / HOP_CYCLES - 1;
                 hop <= (answered - int'(value)) / HOP_CYCLES + 1; hop++) begin
                int t0;
                t0 = window_end(hop);
                if (t0 > poll_previous_sent - int'(value) - 8 && t0 <= answered - int'(value)) begin
                    candidates++;
                    found = t0;
                end
            end
            recursion_updates++;
            if (candidates != 1) begin
                fail($sformatf("RECURSION %0d, read in cycles %0d to %0d, matches %0d residual window ends",
                               value, poll_previous_sent, answered, candidates));
            end else begin
                int in_use;
                in_use = found + int'(value);
                index  = taps.strobe_before(in_use);
                if (index >= 0 && taps.strobe_cycle[index % 4096] == in_use) begin
                    recursion_by_strobe++;
                    note($sformatf("RECURSION %0d: t0 in cycle %0d, ends at the tap strobe", value, found));
                end else begin
                    note($sformatf("RECURSION %0d: t0 in cycle %0d, ends at hop cycle %0d (first read of the new weights)",
                                   value, found, modulo(in_use, HOP_CYCLES)));
                    if (weights_phase >= 0 && modulo(in_use, HOP_CYCLES) != weights_phase) begin
                        fail($sformatf("new weights first read at hop cycle %0d, earlier at %0d",
                                       modulo(in_use, HOP_CYCLES), weights_phase));
                    end
                    weights_phase = modulo(in_use, HOP_CYCLES);
                end
                expect_true(receive.residual_cycle[hop_newest[(found / HOP_CYCLES - settings.d) % 64] % HISTORY_DEPTH] == found,
                            "the residual of the newest window sample was not accepted at t0");
            end
            recursion_value = int'(value);
        end
        poll_previous_sent = sent;
    endtask

    // ------------------------------------------------------------
    // Sustained adaptation
    // ------------------------------------------------------------
    task automatic adapt_for_loops(input int loops, input int limit_hops);
        logic [31:0] value;
        int          start;
        start = core_cycle;
        value = 32'd0;
        while (int'(value) < loops && core_cycle - start < limit_hops * HOP_CYCLES) begin
            wait_cycles(HOP_CYCLES / 2);
            ring.access.read_register(REG_LOOPS, value);
        end
        expect_true(int'(value) >= loops, $sformatf("LOOPS reached %0d of %0d in %0d hops", value, loops, limit_hops));
    endtask

    // The uncancelled level is the leakage itself over the same hops
    task automatic check_residual(input int first_hop, input int last_hop, input real margin_db, input string what);
        real final_power;
        real leak;
        final_power = receive.residual_power(first_hop, last_hop);
        leak        = receive.leak_power(first_hop, last_hop);
        if (leak > 0.0) begin
            residual_ratio = $sqrt(final_power / leak);
        end
        note($sformatf("%s: residual %0.1f dB below the uncancelled level", what, db(leak / final_power)));
        expect_true(final_power > 0.0 && db(leak / final_power) >= margin_db,
                    $sformatf("%s: residual only %0.1f dB below the uncancelled level, %0.1f dB required",
                              what, db(leak / final_power), margin_db));
    endtask

    // A fold or a correction keeps the total response, so no hop after the commit
    // may lose more than 6 dB of the cancellation of the three hops before it
    task automatic check_atomic(input int commit_hop, input int last_hop, input string what);
        real before_db;
        real worst_db;
        int  worst_hop;
        before_db = db(receive.leak_power(commit_hop - 3, commit_hop) / receive.residual_power(commit_hop - 3, commit_hop));
        worst_db  = 999.0;
        worst_hop = commit_hop;
        for (int hop = commit_hop; hop < last_hop; hop++) begin
            real hop_db;
            hop_db = db(receive.leak_power(hop, hop + 1) / receive.residual_power(hop, hop + 1));
            if (hop_db < worst_db) begin
                worst_db  = hop_db;
                worst_hop = hop;
            end
        end
        note($sformatf("%s: cancellation %0.1f dB before the commit, at least %0.1f dB after (hop %0d)",
                       what, before_db, worst_db, worst_hop));
        expect_true(worst_db >= before_db - 6.0,
                    $sformatf("%s: cancellation fell from %0.1f dB to %0.1f dB in hop %0d", what, before_db, worst_db,
                              worst_hop));
    endtask

    // The first hop of residual after the link starts carries no cancellation yet
    task automatic check_uncancelled();
        int first_hop;
        wait_cycles(receive.latency);
        wait_hop_cycle(0);
        first_hop = core_cycle / HOP_CYCLES;
        wait_cycles(HOP_CYCLES + 1);
        note($sformatf("first residual hop %0.1f dB, leakage %0.1f dB",
                       db(receive.residual_power(first_hop, first_hop + 1)), db(receive.leak_power(first_hop, first_hop + 1))));
        expect_true(receive.hop_count[first_hop % 4096] > 100 &&
                    db(receive.residual_power(first_hop, first_hop + 1) / receive.leak_power(first_hop, first_hop + 1)) > -1.0,
                    "the first residual hop is already cancelled");
        receive.require_canc = 1'b1;
    endtask

    task automatic check_hop_span();
        logic [31:0] value;
        ring.access.read_register(REG_HOP_SPAN, value);
        $display("FIGURE hop_cycles %0d", value & 32'h3FF);
        expect_true((value & 32'h3FF) <= HOP_CYCLES, $sformatf("HOP_SPAN %0d is over %0d", value & 32'h3FF, HOP_CYCLES));
        expect_true((value & 32'h3FF) >= 768 + frame1_stalls,
                    $sformatf("HOP_SPAN %0d is shorter than three frames and the frame-1 stalls (%0d)",
                              value & 32'h3FF, 768 + frame1_stalls));
    endtask

    bit poll_stop = 1'b0;

    task automatic poll_until_stopped();
        while (!poll_stop) begin
            poll_recursion();
        end
    endtask

    task automatic test_workload(input int d, input int canc_offset, input int loops, input real margin_db);
        int          hop;
        int          loops_at_start;
        logic [31:0] value;
        default_settings(d, canc_offset);
        plan_receive();
        clear_spectrum();
        spectrum_enable = 1'b1;
        bring_up(CONTROL_LINK | CONTROL_ADAPT | CONTROL_CANC, 4.0);
        fork
            poll_until_stopped();
        join_none
        ring.access.read_register(REG_LOOPS, value);
        loops_at_start = int'(value);
        check_uncancelled();

        adapt_for_loops(loops_at_start + loops, 30 * loops);
        poll_stop = 1'b1;
        wait_cycles(400);
        hop = core_cycle / HOP_CYCLES;
        check_residual(hop - 4, hop, margin_db, test_name);
        check_fit(test_name);
        ring.access.read_register(REG_LOOPS, value);
        note($sformatf("%0d loops after the link started, %0d RECURSION updates, %0d ended at a strobe",
                       int'(value) - loops_at_start, recursion_updates, recursion_by_strobe));
        expect_true(recursion_updates > 0, "RECURSION never changed");
        ring.access.read_register(REG_RECURSION, value);
        $display("FIGURE recursion_cycles %0d", value & 32'hFFFF);
        if ((value & 32'hFFFF) > 3400) begin
            note($sformatf("recursion delay %0d cycles is over the 3,400-cycle target", value & 32'hFFFF));
        end
        check_hop_span();
        ring.access.check_register(REG_STATUS, STATUS_LATE_LANE | STATUS_OVERRUN | STATUS_OVERFLOW | STATUS_UNDERFLOW |
                                   STATUS_RUNNING | STATUS_LOOP, STATUS_RUNNING | STATUS_LOOP, "status after the workload");
    endtask

    // ------------------------------------------------------------
    // Link restarts
    // ------------------------------------------------------------
    task automatic test_restart();
        int latency [$];
        int smallest;
        int largest;
        logic [31:0] value;
        default_settings(2, 400);
        plan_receive();
        bring_up(CONTROL_LINK, 4.0);
        wait_cycles(2 * HOP_CYCLES);
        latency.push_back(dac.last_latency);

        for (int restart = 1; restart <= 20; restart++) begin
            if (restart == 11) begin
                // Core reset between restarts: no release before a new lane_sysref
                clocks.sysref_periodic = 1'b0;
                core_reset(CORE_RESET_NS, 0);
                wait_cycles(20);
                ring.access.forget_all();
                write_settings();
                write_control(CONTROL_LINK);
                restart_link_unchecked();
                read_status(value);
                expect_true((value & (STATUS_RUNNING | STATUS_ACTIVE)) == STATUS_ACTIVE,
                            $sformatf("status %08h: lanes active and the link held without lane_sysref", value));
                expect_true(!dac.running, "DAC samples without lane_sysref after a core reset");
                sysref_now();
                clocks.sysref_periodic = 1'b1;
                ring.access.write_register(REG_STATUS, STATUS_STICKY);
                restart_link(4.0, "lane_sysref after a core reset");
            end else begin
                restart_link(4.0, $sformatf("restart %0d", restart));
            end
            wait_cycles(HOP_CYCLES);
            latency.push_back(dac.last_latency);
            note($sformatf("restart %0d: transmitter to dac_valid %0d cycles", restart, dac.last_latency));
        end
        smallest = latency[0];
        largest  = latency[0];
        foreach (latency[i]) begin
            smallest = (latency[i] < smallest) ? latency[i] : smallest;
            largest  = (latency[i] > largest) ? latency[i] : largest;
        end
        $display("FIGURE restart_spread_cycles %0d", largest - smallest);
        ring.access.check_register(REG_STATUS, STATUS_LATE_LANE | STATUS_OVERFLOW | STATUS_UNDERFLOW, 32'h0,
                                   "status after the restarts");

        // Late lane: lane 3 begins its ILAS one multiframe after the others
        dac.check_values = 1'b0;
        start_link(3, 3, WORDS_PER_MF);
        wait_cycles(12 * MULTIFRAME_CYCLES);
        read_status(value);
        expect_true((value & STATUS_LATE_LANE) != 0, $sformatf("STATUS.late_lane not set by a late lane (%08h)", value));
        ring.access.write_register(REG_STATUS, STATUS_STICKY);
        ring.access.check_register(REG_STATUS, STATUS_LATE_LANE, 32'h0, "late_lane after W1C");

        // An /F/ between the CGS and the /R/ of lane 3 clears its count, so the lane
        // misses that ILAS and is late. The /F/ takes either half of the last CGS
        // word, as the lane's word boundary may fall on either character.
        for (int trial = 0; trial < 4; trial++) begin
            cgs_tail_lane     = 3;
            cgs_tail_other[0] = (trial % 2 == 0);
            cgs_tail_other[1] = 1'b1;
            start_link(3, -1, 0);
            wait_cycles(12 * 8);
            randomize_lanes(4.0);
            wait_cycles(12 * MULTIFRAME_CYCLES);
            read_status(value);
            expect_true((value & (STATUS_LATE_LANE | STATUS_RUNNING | 32'h0008_0000)) == STATUS_LATE_LANE,
                        $sformatf("status %08h after an /F/ ahead of the ILAS /R/ of lane 3, late lane 3 expected", value));
            ring.access.write_register(REG_STATUS, STATUS_STICKY);
        end
        cgs_tail_lane = -1;

        // Normal link again, with the values checked
        start_link(3, -1, 0);
        wait_cycles(12 * 8);
        randomize_lanes(4.0);
        wait_cycles(2 * MULTIFRAME_CYCLES);
        dac.check_values = 1'b1;
        wait_running(14 * MULTIFRAME_CYCLES, "restart after the late lane");
        wait_cycles(2 * HOP_CYCLES);
        ring.access.check_register(REG_STATUS, STATUS_LATE_LANE | STATUS_RUNNING, STATUS_RUNNING, "status after recovery");
    endtask

    // ------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------
    task automatic check_core_registers(input string what);
        ring.access.check_register(REG_CONTROL, 32'hFFFF_FFFF, 32'h0, what);
        ring.access.check_register(REG_RELEASE, 32'hFFFF_FFFF, 32'h3C, what);
        ring.access.check_register(REG_LOOP, 32'hFFFF_FFFF, 32'h212, what);
        ring.access.check_register(REG_LOOPS, 32'hFFFF_FFFF, 32'h0, what);
    endtask

    task automatic test_resets();
        logic [31:0] value;
        logic [31:0] previous_mu;
        default_settings(2, 400);
        plan_receive();
        bring_up(CONTROL_LINK | CONTROL_ADAPT | CONTROL_CANC, 4.0);
        adapt_for_loops(2, 40);

        // Each lane reset alone, swept over one lane word in core-cycle steps
        for (int step = 0; step < 7; step++) begin
            int lane;
            lane = step % LANES;
            @(posedge lane_clk[lane]);
            #(real'(step) * period_ns + 1.0);
            lane_reset(lane, LANE_RESET_NS);
            wait_cycles(20);
            expect_true(!dac.running, $sformatf("link still running after a reset of lane %0d", lane));
            ring.access.check_register(REG_LANE_ERR0 + 8'(lane), 32'hFFFF, 32'h0, $sformatf("error count after lane %0d reset", lane));
            read_status(value);
            expect_true((value & (32'h1 << (16 + lane))) == 0, $sformatf("lane %0d still active after its reset", lane));
            restart_link(4.0, $sformatf("lane %0d reset, step %0d", lane, step));
            wait_cycles(HOP_CYCLES / 4);
        end

        // Lane reset released when the CGS has one word left: the words of the
        // first two edges come while the lane is in reset, so it must miss this
        // ILAS and stay inactive
        start_link(4, -1, 0);
        wait_cycles(12 * 8);
        randomize_lanes(4.0);
        wait_cycles(MULTIFRAME_CYCLES);
        lane_reset_before_ilas(2, 4);
        wait_cycles(8 * MULTIFRAME_CYCLES);
        read_status(value);
        expect_true((value & (32'h1 << 18)) == 0,
                    $sformatf("lane 2 took part in an ILAS whose CGS ended in its reset release (status %08h)", value));
        expect_true(!dac.running, "link released with lane 2 synchronized on CGS words sent during its reset");
        ring.access.write_register(REG_STATUS, STATUS_STICKY);

        // Released four words ahead of the ILAS, the lane must sync on the CGS
        // words from the third edge on
        start_link(4, -1, 0);
        wait_cycles(12 * 8);
        randomize_lanes(4.0);
        wait_cycles(MULTIFRAME_CYCLES);
        lane_reset_before_ilas(1, 7);
        wait_running(14 * MULTIFRAME_CYCLES, "lane reset released four words ahead of the ILAS");
        wait_cycles(HOP_CYCLES / 2);

        // Ring reset alone, swept over the bytes and the handshake of a register write.
        // A packet whose first byte comes at the first or second edge after the
        // release starts while the node is still in reset and is not received. One
        // that starts at the third edge is answered.
        ring.access.read_register(REG_MU, previous_mu);
        for (int step = 3; step < 11; step++) begin
            logic [31:0] wanted;
            logic [31:0] control_now;
            int          id;
            wanted = 32'h1000 + 32'(step);
            @(negedge ring_clk);
            id = ring.access.queue_packet(ring.access.make_packet(2'b01, 0, REG_MU, wanted), 16, 1'b1);
            while (ring.sending == 0) begin
                @(negedge ring_clk);
            end
            repeat (step) @(posedge ring_clk);
            #(13.0);
            ring_reset(RING_RESET_NS, 1 + step % 3, id);
            if (step % 3 != 2) begin
                ring.access.drain();
                expect_true(ring.result_dropped[id],
                            $sformatf("packet whose first byte came at edge %0d of a ring reset release was answered",
                                      1 + step % 3));
            end else begin
                ring.access.wait_result(id, "read in the first cycle after a ring reset");
                expect_true(!ring.result_dropped[id] && ring.result_data[id] == control_value,
                            "read in the first cycle after a ring reset not answered with CONTROL");
            end
            ring.access.read_register(REG_MU, value);
            expect_true(value == previous_mu || value == wanted,
                        $sformatf("MU reads %08h after a ring reset in cycle %0d of its write (%08h or %08h)",
                                  value, step, previous_mu, wanted));
            previous_mu = value;
            ring.access.read_register(REG_CONTROL, control_now);
            expect_true(control_now == control_value, "CONTROL changed by a ring reset");
            ring.access.check_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a ring reset");
        end
        ring.access.check_register(REG_DELTA, 32'hFFFF_FFFF, 32'(settings.delta), "DELTA after the ring resets");
        ring.access.write_register(REG_MU, 32'(settings.mu));
        ring.access.write_register(REG_COMMIT, 32'd1);

        // Core reset alone, over a lane word and over a ring request. The first
        // lane_sysref pulse and residual sample come at one of the first four
        // rising edges after the release. The first three find the core still in
        // reset, so the link must wait for a later pulse.
        // A residual sample in that cycle leaves no trace at the ports, because the
        // first loop after a core reset begins with a correction that rewrites
        // res_window. Only the lane_sysref pulse is judged.
        for (int step = 0; step < 8; step++) begin
            int access_edge;
            access_edge = 1 + step % 4;
            if (step < LANES) begin
                @(posedge lane_clk[step]);
                #(real'(step) * period_ns * 3.3 + 0.5);
            end else begin
                void'(ring.access.queue_packet(ring.access.make_packet(2'b00, 0, REG_DELTA, 32'd0), 16, 1'b1));
                while (ring.sending == 0) begin
                    @(negedge ring_clk);
                end
                repeat (3 * step - 5) @(posedge ring_clk);
                #(29.0);
            end
            clocks.sysref_periodic = 1'b0;
            core_reset(CORE_RESET_NS, access_edge);
            @(negedge core_clk);
            expect_true(dac_valid == 1'b0 && dac_i == 16'd0 && dac_q == 16'd0, "DAC path not quiet after a core reset");
            ring.access.drain();
            ring.access.forget_all();
            check_core_registers($sformatf("core reset step %0d", step));
            expect_true({acan_tap0, acan_tap1, acan_tap2, acan_tap3} == 80'd0, "taps not cleared by a core reset");
            ring.access.write_register(REG_RELEASE, 32'(release_phase));
            write_control(CONTROL_LINK | CONTROL_CANC);
            if (access_edge < 4) begin
                restart_link_unchecked();
                read_status(value);
                expect_true((value & (STATUS_RUNNING | STATUS_ACTIVE)) == STATUS_ACTIVE,
                            $sformatf("status %08h after a lane_sysref at edge %0d of a core reset release", value, access_edge));
                expect_true(!dac.running, $sformatf("link released on a lane_sysref at edge %0d of a core reset release",
                                                    access_edge));
                sysref_now();
                restart_link(4.0, $sformatf("a later lane_sysref, core reset step %0d", step));
            end else begin
                hop_grid_known = 1'b1;
                restart_link(4.0, $sformatf("core reset step %0d", step));
            end
            clocks.sysref_periodic = 1'b1;
            wait_cycles(HOP_CYCLES / 2);
        end

        // Every reset together from a random state
        repeat ($urandom % 2000) @(negedge core_clk);
        void'(ring.access.queue_packet(ring.access.make_packet(2'b01, 0, REG_MU, $urandom), 16, 1'b1));
        void'(ring.access.queue_packet(ring.access.make_packet(2'b00, 3, 8'($urandom), $urandom), 16, 1'b1));
        repeat ($urandom % 300) @(negedge core_clk);
        clocks.sysref_periodic = 1'b0;
        ring.tolerate_frames = 1'b1;
        ring.access.cancel_unsent();
        reset_all(CORE_RESET_NS);
        wait_cycles(4);
        ring.tolerate_frames = 1'b0;
        expect_true(dac_valid == 1'b0 && canc_valid == 1'b0, "outputs not quiet after all resets");
        ring.access.drain();
        sysref_now();
        clocks.sysref_periodic = 1'b1;

        // The lanes restart on a live data stream, where a comma-like pattern can
        // lock one at a wrong offset and count code errors, so those flags are not
        // compared with their reset value.
        check_reset_values("all resets", STATUS_CODE);
        expect_true({acan_tap0, acan_tap1, acan_tap2, acan_tap3} == 80'd0, "taps not cleared by all resets");
        write_settings();
        write_control(CONTROL_LINK | CONTROL_ADAPT | CONTROL_CANC);
        restart_link(4.0, "all resets");
        adapt_for_loops(2, 40);
    endtask

    // ------------------------------------------------------------
    // Lane errors
    // ------------------------------------------------------------
    task automatic read_lane_errors(input int lane, output int count);
        logic [31:0] value;
        ring.access.read_register(REG_LANE_ERR0 + 8'(lane), value);
        count = int'(value & 32'hFFFF);
    endtask

    // One lane four words ahead of the others, with a fixed phase and change time,
    // so that the arrival cycles do not depend on the seed
    function automatic void place_lane_ahead(input int first);
        for (int lane = 0; lane < LANES; lane++) begin
            lane_phase_ns[lane]  = 0.3 * lane_period_ns;
            lane_change_ns[lane] = 10.0;
            lane_delay_ns[lane]  = (lane == first) ? 1.0 : 1.0 + 4.0 * lane_period_ns;
        end
    endfunction

    task automatic test_lane_errors();
        logic [31:0] value;
        longint      ilas_word;
        int          count;
        int          start [LANES];
        default_settings(2, 400);
        plan_receive();
        bring_up(CONTROL_LINK | CONTROL_CANC, 4.0);
        wait_cycles(HOP_CYCLES);
        ring.access.write_register(REG_STATUS, STATUS_STICKY);
        ring.access.check_register(REG_STATUS, STATUS_STICKY, 32'h0, "status before the error cases");
        for (int lane = 0; lane < LANES; lane++) begin
            read_lane_errors(lane, start[lane]);
            note($sformatf("lane %0d counted %0d errors while it locked", lane, start[lane]));
        end
        wait_cycles(HOP_CYCLES);
        for (int lane = 0; lane < LANES; lane++) begin
            read_lane_errors(lane, count);
            expect_true(count == start[lane], $sformatf("lane %0d counted %0d errors on a clean link", lane, count - start[lane]));
        end
        ring.access.check_register(REG_STATUS, STATUS_STICKY, 32'h0, "status on a clean link");

        // Isolated code and disparity errors in data
        inject_code[1]      = 5;
        inject_disparity[2] = 4;
        wait_cycles(HOP_CYCLES);
        expect_true(inject_code[1] == 0 && inject_disparity[2] == 0, "errors were not all injected");
        expect_true(dac.running, "isolated character errors stopped the link");
        read_lane_errors(1, count);
        expect_true(count - start[1] == injected_code[1],
                    $sformatf("lane 1 counted %0d code errors, %0d sent", count - start[1], injected_code[1]));
        read_lane_errors(2, count);
        expect_true(count - start[2] >= injected_disparity[2] && count - start[2] <= 2 * injected_disparity[2],
                    $sformatf("lane 2 counted %0d disparity errors, %0d sent", count - start[2], injected_disparity[2]));
        read_lane_errors(0, count);
        expect_true(count == start[0], $sformatf("lane 0 counted %0d errors", count - start[0]));
        read_status(value);
        expect_true((value & STATUS_CODE) == 32'h0000_0060, $sformatf("code error flags %08h, lanes 1 and 2 expected", value));
        ring.access.write_register(REG_STATUS, 32'h0000_0020);
        ring.access.check_register(REG_STATUS, STATUS_CODE, 32'h0000_0040, "W1C of one code error flag");

        // Errors while the flag is cleared: the new event wins
        inject_code[3] = 40;
        wait_cycles(80);
        ring.access.write_register(REG_STATUS, 32'h0000_0080);
        wait_until_cycle(core_cycle + 20);
        while (inject_code[3] > 0) begin
            @(negedge core_clk);
        end
        ring.access.check_register(REG_STATUS, 32'h0000_0080, 32'h0000_0080, "code error flag after errors during its clear");
        read_lane_errors(3, count);
        expect_true(count - start[3] == injected_code[3],
                    $sformatf("lane 3 counted %0d code errors, %0d sent", count - start[3], injected_code[3]));

        // Lane reset clears its count
        lane_reset(1, LANE_RESET_NS);
        wait_cycles(20);
        read_lane_errors(1, count);
        expect_true(count == 0, $sformatf("lane 1 error count %0d after its reset", count));
        restart_link(4.0, "lane 1 reset");
        wait_cycles(HOP_CYCLES);

        // Three error words in a row leave each lane in sync
        for (int lane = 1; lane < LANES; lane++) begin
            read_lane_errors(lane, start[lane]);
            inject_burst[lane] = 3;
            wait_cycles(200);
            expect_true(dac.running, $sformatf("three error words in a row on lane %0d stopped the link", lane));
            read_lane_errors(lane, count);
            expect_true(count - start[lane] == 6, $sformatf("lane %0d counted %0d errors for 6 bad characters", lane,
                                                            count - start[lane]));
        end

        // Comma loss: four error words in a row send lane 0 back to SEARCH
        read_lane_errors(0, start[0]);
        inject_burst[0] = 4;
        wait_cycles(200);
        expect_true(!dac.running, "four error words did not stop the link");
        read_status(value);
        expect_true((value & 32'h0001_0000) == 0, $sformatf("lane 0 still active after comma loss (%08h)", value));
        read_lane_errors(0, count);
        expect_true(count - start[0] >= 8, $sformatf("lane 0 counted %0d errors for 8 bad characters", count - start[0]));
        restart_link(4.0, "comma loss");
        wait_cycles(HOP_CYCLES);

        // Comma loss by a bit slip of lane 2; its words decode to garbage until the lane gives up
        dac.check_values = 1'b0;
        lane_delay_ns[2] += 3.0 * bit_period_ns;
        wait_cycles(300);
        expect_true(!dac.running, "a bit slip did not stop the link");
        dac.check_values = 1'b1;
        restart_link(4.0, "bit slip");
        wait_cycles(HOP_CYCLES);

        // Active lanes with the link disabled wait for a new ILAS, their words
        // discarded, so no buffer overflows
        ring.access.write_register(REG_STATUS, STATUS_STICKY);
        write_control(CONTROL_CANC);
        wait_cycles(100);
        expect_true(!dac.running, "link running with link_enable 0");
        randomize_lanes(4.0);
        start_link(3, -1, 0);
        wait_cycles(12 * MULTIFRAME_CYCLES);
        expect_true(!dac.running, "link released with link_enable 0");
        read_status(value);
        expect_true((value & STATUS_OVERFLOW) == 0,
                    $sformatf("overflow flags %08h with the link disabled at the RELEASE phase; the lanes must wait for a new ILAS with their words discarded",
                              value));
        ring.access.write_register(REG_STATUS, STATUS_STICKY);
        write_control(CONTROL_LINK | CONTROL_CANC);
        restart_link(4.0, "overflow");
        wait_cycles(HOP_CYCLES);

        // Overflow: the lanes arrive just after the RELEASE phase, so the link
        // is released one multiframe later, when lane 0, four words ahead of the
        // others, has buffered 15 or 16 words. Its read pointer reaches the lane
        // too late to free room for the next words, so lane 0 alone drops words,
        // then disagrees with the others on the DATA flag and the link stops.
        // Lane 0 is seen active about 22 cycles after the multiframe boundary at
        // which the transmitter sends the first buffered word, so the phase is
        // set 5 cycles ahead of that.
        dac.check_values = 1'b0;
        release_phase    = 17;
        ring.access.write_register(REG_RELEASE, 32'(release_phase));
        start_link(3, -1, 0);
        wait_cycles(12 * 8);
        place_lane_ahead(0);
        wait_cycles(3 * MULTIFRAME_CYCLES);
        ring.access.write_register(REG_STATUS, STATUS_STICKY);
        ilas_word = tx_ilas_word[0];
        wait_until_cycle(int'(tx_word_cycle(ilas_word)) + 4 * MULTIFRAME_CYCLES + 1500);
        check_status_exact(STATUS_ACTIVE | 32'h0000_0100,
                           "lanes arriving just after the RELEASE phase, lane 0 four words ahead (lane 0 overflow, link stopped)");
        ring.access.write_register(REG_STATUS, STATUS_STICKY);
        release_phase = 80;
        ring.access.write_register(REG_RELEASE, 32'(release_phase));
        dac.check_values = 1'b1;
        restart_link(4.0, "the overflow of lane 0");
        wait_cycles(HOP_CYCLES);

        // Lanes across the RELEASE phase: with the same arrival, RELEASE 43 falls
        // between lane 0, armed about 20 cycles before it, and lanes 1 to 3, active
        // about 7 cycles after it. Lane 0 makes them late. Their activation belongs
        // to the ILAS that missed the phase, so their words are discarded and no
        // buffer overflows before the next phase.
        dac.check_values = 1'b0;
        release_phase    = 43;
        ring.access.write_register(REG_RELEASE, 32'(release_phase));
        start_link(3, -1, 0);
        wait_cycles(12 * 8);
        place_lane_ahead(0);
        wait_cycles(3 * MULTIFRAME_CYCLES);
        ring.access.write_register(REG_STATUS, STATUS_STICKY);
        ilas_word = tx_ilas_word[0];
        wait_until_cycle(int'(tx_word_cycle(ilas_word)) + MULTIFRAME_CYCLES + release_phase + 1500);
        check_status_exact(STATUS_ACTIVE | STATUS_LATE_LANE,
                           "1,500 cycles after a RELEASE phase between lane 0, armed, and lanes 1 to 3, active a few cycles later (late lane, no overflow)");
        ring.access.write_register(REG_STATUS, STATUS_STICKY);
        release_phase = 80;
        ring.access.write_register(REG_RELEASE, 32'(release_phase));
        dac.check_values = 1'b1;
        restart_link(4.0, "lanes 1 to 3 active just after a missed RELEASE phase");
        wait_cycles(HOP_CYCLES);
        ring.access.check_register(REG_STATUS, STATUS_OVERFLOW | STATUS_UNDERFLOW | STATUS_LATE_LANE | STATUS_RUNNING,
                                   STATUS_RUNNING, "status after a new ILAS that follows a late lane");

        // The transmitter restarts two words into the buffered part of an ILAS,
        // so every lane becomes active and then inactive again before the
        // RELEASE phase. The link must release on the next ILAS with its data
        // intact, and no buffer may overflow.
        ring.access.write_register(REG_STATUS, STATUS_STICKY);
        start_link(3, -1, 0);
        ilas_word = tx_ilas_word[0];
        while (tx_word_now() < ilas_word + 1) begin
            @(negedge core_clk);
        end
        schedule_link(ilas_word + WORDS_PER_MF + 2, ilas_word + 5 * WORDS_PER_MF, -1, 0);
        wait_running(16 * MULTIFRAME_CYCLES, "a transmitter restart inside the buffered part of an ILAS");
        wait_cycles(HOP_CYCLES);
        read_status(value);
        expect_true((value & (STATUS_OVERFLOW | STATUS_UNDERFLOW | STATUS_RUNNING)) == STATUS_RUNNING,
                    $sformatf("status %08h after a transmitter restart inside the buffered part of an ILAS", value));
        ring.access.write_register(REG_STATUS, STATUS_STICKY);

        // After a stop a lane joins the next release only with a new ILAS. Lanes 0
        // to 2 restart while lane 3 keeps sending data, so the link stays down.
        write_control(CONTROL_CANC);
        wait_cycles(100);
        write_control(CONTROL_LINK | CONTROL_CANC);
        start_link(3, -1, 0, 4'b0111);
        wait_cycles(12 * MULTIFRAME_CYCLES);
        expect_true(!dac.running, "link released with lane 3 still sending the data of the stopped link");
        restart_link(4.0, "every lane restarted after a stop");
        wait_cycles(HOP_CYCLES);

        // Underflow: lane 3 clock pauses for ten words
        ring.access.write_register(REG_STATUS, STATUS_STICKY);
        lane_stall_words[3] = 10;
        wait_cycles(200);
        expect_true(!dac.running, "underflow did not stop the link");
        read_status(value);
        expect_true((value & STATUS_UNDERFLOW) == 32'h0000_8000, $sformatf("underflow flags %08h, lane 3 expected", value));
        expect_true((value & STATUS_OVERFLOW) == 0, $sformatf("overflow flags %08h after an underflow", value));
        ring.access.write_register(REG_STATUS, STATUS_STICKY);
        restart_link(4.0, "underflow");
        wait_cycles(2 * HOP_CYCLES);
        ring.access.check_register(REG_STATUS, STATUS_OVERFLOW | STATUS_UNDERFLOW | STATUS_LATE_LANE | STATUS_RUNNING,
                                   STATUS_RUNNING, "status after recovery");
    endtask

    // ------------------------------------------------------------
    // Settings changes
    // ------------------------------------------------------------
    task automatic test_settings();
        int          theta_new [TAPS];
        int          p_new [16];
        int          hop;
        logic [31:0] value;
        int          commit_hop;
        default_settings(2, 256);
        plan_receive();
        clear_spectrum();
        spectrum_enable = 1'b1;
        bring_up(CONTROL_LINK | CONTROL_ADAPT | CONTROL_CANC, 4.0);
        check_uncancelled();
        adapt_for_loops(9, 120);
        hop = core_cycle / HOP_CYCLES;
        check_residual(hop - 3, hop, 10.0, "settings, first set");
        check_fit("settings, first set");

        // Garbage P written and never committed while loops run
        ring.access.read_register(REG_LOOPS, value);
        for (int e = 0; e < 16; e++) begin
            ring.access.write_register(REG_P00 + 8'(e), (e % 2 == 0) ? 32'h7FFF_8001 : 32'h8000_7FFF);
        end
        adapt_for_loops(int'(value) + 2, 40);
        check_fit("settings, uncommitted P");

        // New THETA and P written one at a time while loops run, COMMIT last
        theta_new = '{64, 70, 80, 90};
        path_model::make_p(theta_new, real'(settings.delta) / 256.0, p_new);
        for (int t = 0; t < TAPS; t++) begin
            ring.access.write_register(REG_THETA0 + 8'(t), 32'(theta_new[t]));
        end
        for (int e = 0; e < 16; e++) begin
            ring.access.write_register(REG_P00 + 8'(e), 32'(p_new[e]));
        end
        check_fit("settings, before COMMIT");

        // The canceller's delay lines follow the new steering at the fold, when the taps read 0
        fork
            begin
                int seen;
                seen = taps.strobes;
                forever begin
                    @(negedge core_clk);
                    if (taps.strobes != seen) begin
                        seen = taps.strobes;
                        if ({acan_tap0, acan_tap1, acan_tap2, acan_tap3} == 80'd0) begin
                            set_analog(theta_new);
                            break;
                        end
                    end
                end
            end
        join_none
        commit_hop = core_cycle / HOP_CYCLES;
        ring.access.write_register(REG_COMMIT, 32'd1);
        settings.theta = theta_new;
        settings.p     = p_new;
        ring.access.read_register(REG_LOOPS, value);
        adapt_for_loops(int'(value) + 3, 40);
        expect_true(analog_delay[analog_epoch % 2][0] == real'(theta_new[0]) / 4.0,
                    "no fold strobe with all taps at 0 after the THETA change");
        hop = core_cycle / HOP_CYCLES;
        check_atomic(commit_hop, hop, "settings, fold and correction");
        check_residual(hop - 3, hop, 10.0, "settings, second set");
        check_fit("settings, second set");

        // DELTA and its P changed together
        settings.delta = 32'h2000;
        path_model::make_p(settings.theta, real'(settings.delta) / 256.0, settings.p);
        ring.access.write_register(REG_DELTA, 32'(settings.delta));
        for (int e = 0; e < 16; e++) begin
            ring.access.write_register(REG_P00 + 8'(e), 32'(settings.p[e]));
        end
        commit_hop = core_cycle / HOP_CYCLES;
        ring.access.write_register(REG_COMMIT, 32'd1);

        // A write right behind the COMMIT, while loops run, is refused if the
        // commit is still pending after it
        ring.access.write_register(REG_MU, 32'h0001);
        ring.access.read_register(REG_COMMIT, value);
        if (value[0]) begin
            ring.access.check_register(REG_MU, 32'hFFFF_FFFF, 32'(settings.mu), "MU written behind a pending COMMIT");
        end else begin
            note("the COMMIT was taken before the MU write behind it");
            ring.access.write_register(REG_MU, 32'(settings.mu));
        end
        ring.access.read_register(REG_LOOPS, value);
        adapt_for_loops(int'(value) + 2, 40);
        hop = core_cycle / HOP_CYCLES;
        check_atomic(commit_hop, hop, "settings, correction");
        check_residual(hop - 3, hop, 10.0, "settings, new DELTA");
        check_fit("settings, new DELTA");
    endtask

    // ------------------------------------------------------------
    // Idle transmitter and band-limited reference
    // ------------------------------------------------------------
    task automatic test_idle_gap();
        real  converged;
        real  resumed;
        int   hop;
        int   strobes;
        logic [31:0] value;
        logic [79:0] held;
        default_settings(2, 400);
        plan_receive();
        source_mode = SOURCE_WHITE;
        clear_spectrum();
        spectrum_enable = 1'b1;
        bring_up(CONTROL_LINK | CONTROL_ADAPT | CONTROL_CANC, 4.0);
        check_uncancelled();

        // Full band first, so every bin holds a weight
        adapt_for_loops(7, 100);
        hop = core_cycle / HOP_CYCLES;
        converged = receive.residual_power(hop - 2, hop);
        check_residual(hop - 2, hop, 8.0, "full band");
        check_fit("full band");

        // Band-limited reference with 47 empty bins, and averaged spectra, so that
        // stale averages in the empty bins would move the weights
        settings.lambda = 2;
        ring.access.write_register(REG_LOOP, 32'(settings.d | (settings.settle << 4) | (settings.lambda << 8)));
        ring.access.write_register(REG_COMMIT, 32'd1);
        source_mode = SOURCE_WIFI;
        ring.access.read_register(REG_LOOPS, value);
        adapt_for_loops(int'(value) + 3, 50);
        hop = core_cycle / HOP_CYCLES;
        check_residual(hop - 2, hop, 8.0, "band-limited");
        check_fit("band-limited");

        // Idle transmitter for 10 hops: no change of taps once the loops whose
        // reference came before the gap have finished
        source_mode = SOURCE_ZERO;
        wait_cycles(6 * HOP_CYCLES);
        held    = {acan_tap0, acan_tap1, acan_tap2, acan_tap3};
        strobes = taps.strobes;
        wait_cycles(10 * HOP_CYCLES);
        expect_true({acan_tap0, acan_tap1, acan_tap2, acan_tap3} == held, "taps changed while the transmitter was idle");
        note($sformatf("%0d tap strobes during the idle gap", taps.strobes - strobes));

        // Full band again: the first hops show weights that held in every bin
        source_mode = SOURCE_WHITE;
        wait_cycles(receive.latency + HOP_CYCLES);
        hop     = core_cycle / HOP_CYCLES;
        resumed = receive.residual_power(hop - 1, hop);
        note($sformatf("residual after the gap %0.1f dB against %0.1f dB before the band limit",
                       db(resumed), db(converged)));
        expect_true(db(resumed / converged) <= 3.0,
                    $sformatf("residual rose by %0.1f dB across the band limit and the gap", db(resumed / converged)));
        check_fit("after the gap");
    endtask

    // ------------------------------------------------------------
    // Bit-exact first loop and output blocks
    // ------------------------------------------------------------
    // Frame 1 of a hop: the 256 newest reference samples at hop cycle 0, as bins
    function automatic void reference_bins(input int hop, output bins_t x_re, output bins_t x_im);
        bins_t samples_re;
        bins_t samples_im;
        for (int n = 0; n < 256; n++) begin
            samples_re[n] = longint'(history_part(hop_newest[hop % 64] - 255 + n, 1'b0));
            samples_im[n] = longint'(history_part(hop_newest[hop % 64] - 255 + n, 1'b1));
        end
        exact_model::transform(samples_re, samples_im, 1'b0, x_re, x_im);
    endfunction

    // Frame 2 of a hop: 128 zeros, then the 128 newest residual samples up to the
    // end of the window, shifted left by four
    function automatic void residual_bins(input int hop, output bins_t e_re, output bins_t e_im);
        bins_t samples_re;
        bins_t samples_im;
        int    newest;
        newest = receive.residual_log_count - 1;
        while (newest >= 0 && receive.residual_log_cycle[newest % receive.RESIDUAL_LOG] > window_end(hop)) begin
            newest--;
        end
        for (int n = 0; n < 256; n++) begin
            samples_re[n] = 0;
            samples_im[n] = 0;
            if (n >= 128 && newest - 255 + n >= 0) begin
                samples_re[n] = 16 * longint'(receive.residual_log_re[(newest - 255 + n) % receive.RESIDUAL_LOG]);
                samples_im[n] = 16 * longint'(receive.residual_log_im[(newest - 255 + n) % receive.RESIDUAL_LOG]);
            end
        end
        exact_model::transform(samples_re, samples_im, 1'b0, e_re, e_im);
    endfunction

    // A reference that repeats every 128 samples has only even bins. With Y
    // saturated in the bins k = a + 32 mod 64 and tuned in the bins k = a mod 64,
    // or the other way round, frame 3 reaches its 64-point stage with -32752 in the
    // imaginary part of the rotated difference at position a + 32, one step from
    // the value whose negation saturates. Only the weights decide which group a can
    // get there.
    localparam real EDGE_DRIVE = 34000.0;

    // Window of one candidate, and the two sums of the first stage pair that
    // meet in that difference
    function automatic void edge_trial(input bins_t w_re, input bins_t w_im, input int group, input real level,
                                       input bit swap, output bins_t x_re, output bins_t x_im, output longint tuned,
                                       output longint partner);
        real    drive_re [8];
        real    drive_im [8];
        int     bin [8];
        bins_t  spectrum_re;
        bins_t  spectrum_im;
        longint y_im [8];
        for (int i = 0; i < 8; i++) begin
            real size;
            bin[i]      = group + 32 * i;
            size        = ((i % 2 == 0) != swap) ? level : EDGE_DRIVE;
            size        = (i % 2 == 0) ? -size : size;
            drive_re[i] = (w_im[bin[i]] < 0) ? -size : size;
            drive_im[i] = (w_re[bin[i]] < 0) ? -size : size;
        end
        for (int n = 0; n < 256; n++) begin
            real sum_re;
            real sum_im;
            sum_re = 0.0;
            sum_im = 0.0;
            for (int i = 0; i < 8; i++) begin
                real angle;
                angle   = 2.0 * PI * real'((bin[i] * n) % 256) / 256.0;
                sum_re += drive_re[i] * $cos(angle) - drive_im[i] * $sin(angle);
                sum_im += drive_re[i] * $sin(angle) + drive_im[i] * $cos(angle);
            end
            x_re[n] = longint'(clip16(sum_re / 16.0));
            x_im[n] = longint'(clip16(sum_im / 16.0));
        end
        exact_model::transform(x_re, x_im, 1'b0, spectrum_re, spectrum_im);
        for (int i = 0; i < 8; i++) begin
            y_im[i] = rs(w_re[bin[i]] * spectrum_im[bin[i]] + w_im[bin[i]] * spectrum_re[bin[i]], 13, 16);
        end
        tuned   = saturate_to(rs(y_im[0] + y_im[4], 1, 16) + rs(y_im[2] + y_im[6], 1, 16), 16);
        partner = saturate_to(rs(y_im[1] + y_im[5], 1, 16) + rs(y_im[3] + y_im[7], 1, 16), 16);
    endfunction

    // Source index minus reference index, from the newest 16 reference samples
    function automatic longint source_offset();
        int newest;
        newest = reference_count - 1;
        for (longint offset = sources_made - 1 - newest; offset > sources_made - REF_DEPTH + 16 - newest; offset--) begin
            bit same;
            same = 1'b1;
            for (int j = 0; j < 16; j++) begin
                if (source_re[int'((newest - j + offset) % REF_DEPTH)] != history_re[(newest - j) % HISTORY_DEPTH] ||
                    source_im[int'((newest - j + offset) % REF_DEPTH)] != history_im[(newest - j) % HISTORY_DEPTH]) begin
                    same = 1'b0;
                end
            end
            if (same) begin
                return offset;
            end
        end
        return -1;
    endfunction

    // Finds a group, a half to tune and a level for the weights, other than the
    // earlier windows', and queues the window so that it fills frame 1 of hop
    localparam int EDGE_WINDOWS = 5;

    bit edge_used [8][2];
    int edge_hop [WINDOWS];

    function automatic bit add_edge_window(input int hop, input int known_hop, input bins_t w_re, input bins_t w_im);
        bins_t  x_re;
        bins_t  x_im;
        longint tuned;
        longint partner;
        longint offset;
        longint rotated;
        offset = source_offset();
        if (offset < 0) begin
            note("no source index matches the newest reference samples");
            return 1'b0;
        end
        for (int choice = 0; choice < 16; choice++) begin
            int  group;
            bit  edge_swap;
            real low;
            real high;
            group     = 16 + 2 * (choice % 8);
            edge_swap = choice >= 8;
            if (edge_used[choice % 8][edge_swap]) begin
                continue;
            end
            edge_trial(w_re, w_im, group, EDGE_DRIVE, edge_swap, x_re, x_im, tuned, partner);
            if (edge_swap ? (tuned == -32768 && partner >= 32737) : (partner == 32767 && tuned <= -32738)) begin
                low  = 0.0;
                high = EDGE_DRIVE;
                repeat (40) begin
                    edge_trial(w_re, w_im, group, (low + high) / 2.0, edge_swap, x_re, x_im, tuned, partner);
                    if (edge_swap ? partner < 32737 : tuned > -32738) begin
                        low = (low + high) / 2.0;
                    end else begin
                        high = (low + high) / 2.0;
                    end
                end
                for (real level = low - 20.0; level < high + 20.0; level += 0.05) begin
                    edge_trial(w_re, w_im, group, level, edge_swap, x_re, x_im, tuned, partner);
                    rotated = rs(tuned - partner, 1, 16);
                    if (rotated == -32752 && (edge_swap ? tuned == -32768 : partner == 32767)) begin
                        for (int n = 0; n < 128; n++) begin
                            window_re[window_count][n] = int'(x_re[n]);
                            window_im[window_count][n] = int'(x_im[n]);
                        end
                        window_start[window_count] = longint'(hop_newest[known_hop % 64]) + 128 * (hop - known_hop) - 255 +
                                                     offset;
                        edge_hop[window_count] = hop;
                        edge_used[choice % 8][edge_swap] = 1'b1;
                        window_count++;
                        note($sformatf("edge window for hop %0d: bins %0d mod 32, %0s tuned to %0.2f", hop, group,
                                       edge_swap ? "partner" : "first half", level));
                        return 1'b1;
                    end
                end
            end
        end
        note("no bin group of these weights reaches the saturation edge of the inverse transform");
        return 1'b0;
    endfunction

    // Frame 1 of each window's hop must hold that window
    function automatic bit edge_windows_in_place();
        for (int i = 0; i < window_count; i++) begin
            for (int n = 0; n < 256; n++) begin
                if (history_re[(hop_newest[edge_hop[i] % 64] - 255 + n) % HISTORY_DEPTH] != window_re[i][n % 128] ||
                    history_im[(hop_newest[edge_hop[i] % 64] - 255 + n) % HISTORY_DEPTH] != window_im[i][n % 128]) begin
                    return 1'b0;
                end
            end
        end
        return 1'b1;
    endfunction

    // Cancellation blocks of hops first_hop to last_hop - 1 against the output
    // blocks computed from the reference and the given weights
    task automatic compare_blocks(input int first_hop, input int last_hop, input bins_t w_re, input bins_t w_im,
                                  inout int compared);
        for (int hop = first_hop; hop < last_hop; hop++) begin
            bins_t x_re;
            bins_t x_im;
            bins_t y_re;
            bins_t y_im;
            int    errors;
            wait_until_cycle((hop + 2) * HOP_CYCLES + 600);
            reference_bins(hop, x_re, x_im);
            exact_model::output_block(x_re, x_im, w_re, w_im, y_re, y_im);
            errors = 0;
            for (int n = 0; n < 128; n++) begin
                int index;
                index = (hop_newest[hop % 64] - 127 + n) % HISTORY_DEPTH;
                if (receive.canc_tag[index] != hop_newest[hop % 64] - 127 + n ||
                    longint'(receive.canc_re[index]) != y_re[128 + n] || longint'(receive.canc_im[index]) != y_im[128 + n]) begin
                    if (errors == 0) begin
                        fail($sformatf("block of hop %0d, sample %0d: %0d %0d, computed %0d %0d", hop, 128 + n,
                                       receive.canc_re[index], receive.canc_im[index], y_re[128 + n], y_im[128 + n]));
                    end
                    errors++;
                end else begin
                    compared++;
                end
            end
            expect_true(errors == 0, $sformatf("%0d samples of the block of hop %0d differ", errors, hop));
        end
    endtask

    // After a core reset the first loop starts from cleared spectra, weights and
    // taps, so its taps and weights follow exactly from the two frames it used.
    // A long SETTLE keeps those weights for 15 hops, in which every cancellation
    // sample is compared with the output block computed from them.
    task automatic test_exact(input bit windows);
        bins_t       w_re;
        bins_t       w_im;
        logic [79:0] words;
        int          strobe_hop;
        int          matching_hops;
        int          compared;
        default_settings(2, 400);
        settings.settle = 15;
        settings.lambda = 1;

        // Three times the usual leakage, under a smaller reference so that the
        // residual does not clip, gives first-loop weights large enough for the
        // windows of the inverse transform's saturation edge
        if (windows) begin
            for (int t = 0; t < TAPS; t++) begin
                leak_gain_re[t] *= 3.0;
                leak_gain_im[t] *= 3.0;
            end
        end
        plan_receive();
        // A reference near full scale, clipped at times, drives the transforms and
        // products into their saturation paths
        source_mode = SOURCE_WHITE;
        source_rms  = windows ? 6000.0 : 16000.0;
        bring_up(CONTROL_LINK | CONTROL_ADAPT | CONTROL_CANC, 4.0);

        // First step of the taps
        wait_cycles(1);
        while ({acan_tap3, acan_tap2, acan_tap1, acan_tap0} == 80'd0 && core_cycle < 60 * HOP_CYCLES) begin
            @(negedge core_clk);
        end
        words      = {acan_tap3, acan_tap2, acan_tap1, acan_tap0};
        strobe_hop = core_cycle / HOP_CYCLES;
        expect_true(words != 80'd0, "no tap step within 60 hops");

        // The residual hop of the first loop, among the hops before the step
        matching_hops = 0;
        for (int hop = strobe_hop - 4; hop <= strobe_hop; hop++) begin
            bins_t x_re;
            bins_t x_im;
            bins_t e_re;
            bins_t e_im;
            bins_t fit_w_re;
            bins_t fit_w_im;
            taps_t tap_re;
            taps_t tap_im;
            logic [79:0] predicted;
            reference_bins(hop - settings.d, x_re, x_im);
            residual_bins(hop, e_re, e_im);
            if (exact_model::first_update(x_re, x_im, e_re, e_im, settings.lambda, settings.mu, settings.sxx_floor,
                                          settings.energy_min, settings.theta, settings.p, fit_w_re, fit_w_im,
                                          tap_re, tap_im)) begin
                for (int t = 0; t < TAPS; t++) begin
                    predicted[20 * t +: 20] = tap_output_word(tap_re[t], tap_im[t]);
                end
                if (predicted == words) begin
                    matching_hops++;
                    w_re = fit_w_re;
                    w_im = fit_w_im;
                    note($sformatf("first loop: residual hop %0d, taps %020h match", hop, words));
                end
            end
        end
        expect_true(matching_hops == 1, $sformatf("taps %020h after the first loop match %0d candidate residual hops",
                                            words, matching_hops));

        // Output blocks with those weights, white at first and then with the
        // reference that takes the 64-point stage to the edge of saturation in the
        // forward transform, or with windows that take it there in the inverse
        // transform. Each window fills one hop alone, since the next one follows
        // 128 samples later.
        compared = 0;
        if (matching_hops == 1) begin
            fork
                begin
                    if (windows) begin
                        wait_until_cycle((strobe_hop + 5) * HOP_CYCLES);
                        for (int i = 0; i < EDGE_WINDOWS; i++) begin
                            void'(add_edge_window(strobe_hop + 12 + 2 * i, strobe_hop + 4, w_re, w_im));
                        end
                        source_mode = SOURCE_WINDOW;
                    end else begin
                        wait_until_cycle((strobe_hop + 9) * HOP_CYCLES);
                        source_mode = SOURCE_EDGE;
                    end
                end
            join_none
            compare_blocks(strobe_hop + 4, strobe_hop + 12, w_re, w_im, compared);
        end
        note($sformatf("%0d cancellation samples equal to the computed blocks", compared));
        expect_true(compared == 8 * 128, "fewer than eight blocks compared");

        compared = 0;
        if (matching_hops == 1) begin
            compare_blocks(strobe_hop + 12, strobe_hop + (windows ? 21 : 18), w_re, w_im, compared);
            expect_true(edge_windows_in_place(), "an edge window is not the frame 1 window of its hop");
        end
        note($sformatf("%0d cancellation samples of the edge %0s equal to the computed blocks", compared,
                       windows ? $sformatf("windows (%0d sent)", window_count) : "reference"));
        expect_true(compared == (windows ? 9 : 6) * 128, "too few blocks of the edge reference compared");
    endtask

    // ------------------------------------------------------------
    // Register ring
    // ------------------------------------------------------------
    task automatic check_read_write(input logic [7:0] address, input logic [31:0] mask);
        logic [31:0] pattern;
        pattern = $urandom;
        ring.access.write_register(address, pattern);
        ring.access.check_register(address, 32'hFFFF_FFFF, pattern & mask, $sformatf("read-back of %02h", address));
        ring.access.write_register(address, ~pattern);
        ring.access.check_register(address, 32'hFFFF_FFFF, ~pattern & mask, $sformatf("read-back of %02h", address));
    endtask

    task automatic test_ring();
        logic [7:0]  unlisted [6];
        logic [31:0] value;
        int          ids [$];
        int          drops;
        default_settings(2, 400);
        plan_receive();
        reset_all(CORE_RESET_NS);
        wait_cycles(300);
        sysref_now();
        clocks.sysref_periodic = 1'b1;

        // Reset values, including addresses that are not listed
        unlisted = '{8'h0B, 8'h27, 8'h2C, 8'h40, 8'h9A, 8'hFF};
        check_reset_values("reset values", 32'h0);
        foreach (unlisted[i]) begin
            ring.access.check_register(unlisted[i], 32'hFFFF_FFFF, 32'h0, "unlisted address");
        end

        // Read-write fields and ignored bits
        check_read_write(REG_RELEASE, 32'h7F);
        check_read_write(REG_CANC_OFFSET, 32'h3FF);
        check_read_write(REG_LOOP, 32'h7FF);
        check_read_write(REG_MU, 32'hFFFF);
        check_read_write(REG_SXX_FLOOR, 32'hFF_FFFF);
        check_read_write(REG_ENERGY_MIN, 32'hFFFF_FFFF);
        check_read_write(REG_DELTA, 32'hFFFF);
        check_read_write(REG_THETA0 + 8'd2, 32'h3FF);
        check_read_write(REG_P00 + 8'd7, 32'hFFFF_FFFF);
        ring.access.write_register(REG_ID, 32'h0);
        ring.access.check_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
        ring.access.write_register(REG_TAP0, 32'hFFFFF);
        ring.access.check_register(REG_TAP0, 32'hFFFF_FFFF, 32'h0, "TAP0 after a write");
        ring.access.write_register(REG_LOOPS, 32'h55);
        ring.access.check_register(REG_LOOPS, 32'hFFFF_FFFF, 32'h0, "LOOPS after a write");
        ring.access.write_register(8'h40, 32'h1234);
        ring.access.check_register(8'h40, 32'hFFFF_FFFF, 32'h0, "unlisted address after a write");

        // Settings writes are refused while a commit is pending, and the first
        // loop takes the committed set
        write_settings();
        ring.access.check_register(REG_COMMIT, 32'h1, 32'h1, "commit pending");
        ring.access.write_register(REG_MU, 32'h1234);
        ring.access.write_register(REG_THETA0 + 8'd1, 32'h155);
        ring.access.write_register(REG_P00 + 8'd6, 32'h1234_5678);
        ring.access.check_register(REG_MU, 32'hFFFF_FFFF, 32'(settings.mu), "MU written while a commit is pending");
        ring.access.check_register(REG_THETA0 + 8'd1, 32'hFFFF_FFFF, 32'(settings.theta[1]),
                                   "THETA1 written while a commit is pending");
        ring.access.check_register(REG_P00 + 8'd6, 32'hFFFF_FFFF, 32'(settings.p[6]), "P12 written while a commit is pending");
        ring.access.write_register(REG_CANC_OFFSET, 32'h1F0);
        ring.access.check_register(REG_CANC_OFFSET, 32'hFFFF_FFFF, 32'h1F0, "CANC_OFFSET written while a commit is pending");
        ring.access.write_register(REG_CANC_OFFSET, 32'(settings.canc_offset));

        // Now the link and loop, so the ring runs beside real traffic
        write_control(CONTROL_LINK | CONTROL_ADAPT | CONTROL_CANC);
        randomize_lanes(4.0);
        start_link(2, -1, 0);
        wait_running(16 * MULTIFRAME_CYCLES, "ring test bring-up");
        wait_commit_taken(8, "the first loop");
        ring.access.write_register(REG_MU, 32'h1234);
        ring.access.check_register(REG_MU, 32'hFFFF, 32'h1234, "MU written after the commit was taken");
        ring.access.write_register(REG_MU, 32'(settings.mu));

        // Forwarding: other nodes' requests and responses, mixed with ours, order kept
        for (int i = 0; i < 24; i++) begin
            int kind;
            kind = $urandom % 4;
            case (kind)
                0: ids.push_back(ring.access.queue_packet(ring.access.make_packet(2'b00, 1 + $urandom % 63, 8'($urandom), $urandom), 16, 1'b0));
                1: ids.push_back(ring.access.queue_packet(ring.access.make_packet(2'b01, 1 + $urandom % 63, 8'($urandom), $urandom), 16, 1'b0));
                2: ids.push_back(ring.access.queue_packet(ring.access.make_packet(2'b10, $urandom % 64, 8'($urandom), $urandom), 16, 1'b0));
                default: ids.push_back(ring.access.queue_packet(ring.access.make_packet(2'b00, 0, REG_ID, 32'd0), 16, 1'b0));
            endcase
        end
        ring.access.drain();
        foreach (ids[i]) begin
            expect_true(ring.result_done[ids[i]] && !ring.result_dropped[ids[i]], "forwarded packet lost");
        end
        ring.access.check_register(REG_STATUS, STATUS_OVERRUN, 32'h0, "no overrun at the stated spacing");

        // Colliding requests: a second packet while ours waits for the core
        drops = 0;
        for (int spacing = 8; spacing < 16; spacing += 2) begin
            int first;
            int second;
            int dropped_before;
            logic [31:0] wanted;
            ring.access.write_register(REG_STATUS, STATUS_OVERRUN);
            ring.access.read_register(REG_ENERGY_MIN, value);
            wanted = value ^ 32'h00FF_0000;
            first  = ring.access.queue_packet(ring.access.make_packet(2'b00, 0, REG_ID, 32'd0), 16, 1'b0);
            second = ring.access.queue_packet(ring.access.make_packet(2'b01, 0, REG_ENERGY_MIN, wanted), spacing, 1'b1);
            ring.access.drain();
            ring.access.read_register(REG_ENERGY_MIN, value);
            if (ring.result_dropped[second]) begin
                drops++;
                expect_true(value != wanted, "a dropped write was executed");
                ring.access.check_register(REG_STATUS, STATUS_OVERRUN, STATUS_OVERRUN, "overrun flag after a dropped packet");
            end else begin
                expect_true(value == wanted, "an answered write was not executed");
                ring.access.check_register(REG_STATUS, STATUS_OVERRUN, 32'h0, "overrun flag without a dropped packet");
            end
        end
        note($sformatf("%0d of 4 close packets dropped", drops));
        expect_true(drops > 0, "a packet 8 cycles behind a local request was never dropped");

        // Two requests back to back at the minimum gap: the second is dropped
        ring.access.write_register(REG_STATUS, STATUS_OVERRUN);
        void'(ring.access.queue_packet(ring.access.make_packet(2'b00, 0, REG_ID, 32'd0), 16, 1'b0));
        void'(ring.access.queue_packet(ring.access.make_packet(2'b00, 0, REG_ID, 32'd0), 8, 1'b1));
        void'(ring.access.queue_packet(ring.access.make_packet(2'b00, 0, REG_ID, 32'd0), 8, 1'b1));
        ring.access.drain();
        ring.access.check_register(REG_STATUS, STATUS_OVERRUN, STATUS_OVERRUN, "overrun after packets 8 cycles apart");
        ring.access.write_register(REG_STATUS, STATUS_OVERRUN | 32'h1);
        ring.access.check_register(REG_STATUS, STATUS_OVERRUN | STATUS_RUNNING, STATUS_RUNNING,
                                   "W1C of ring_overrun leaves the read-only bits");

        // Registers that the core updates, read while they change
        for (int i = 0; i < 8; i++) begin
            ring.access.read_register(REG_HOP_SPAN, value);
            expect_true(value[31:10] == 0 && (value == 0 || value >= 768), $sformatf("HOP_SPAN reads %08h", value));
            ring.access.read_register(REG_LOOPS, value);
            ring.access.read_register(REG_RECURSION, value);
            expect_true(value[31:16] == 0, $sformatf("RECURSION reads %08h", value));
        end
        check_hop_span();
    endtask

    // ------------------------------------------------------------
    // Link stops while loops run
    // ------------------------------------------------------------
    // CANC_OFFSET 401 falls on a cadence strobe, so every block starts exactly
    // at the offset
    function automatic void stop_settings(input int d, input int settle);
        default_settings(d, 401);
        for (int t = 0; t < TAPS; t++) begin
            settings.theta[t] = $urandom % 1024;
        end
        settings.settle     = settle;
        settings.lambda     = 2;
        settings.energy_min = 0;
        settings.delta      = 32'h1000;
        path_model::make_p(settings.theta, real'(settings.delta) / 256.0, settings.p);
        set_analog(settings.theta);
        note($sformatf("THETA %0d %0d %0d %0d, SETTLE %0d", settings.theta[0], settings.theta[1], settings.theta[2],
                       settings.theta[3], settle));
    endfunction

    task automatic read_loops(output int count);
        logic [31:0] value;
        ring.access.read_register(REG_LOOPS, value);
        count = int'(value);
    endtask

    task automatic wait_strobe(input int limit_hops, input string what);
        int seen;
        int start;
        seen  = taps.strobes;
        start = core_cycle;
        while (taps.strobes == seen && core_cycle - start < limit_hops * HOP_CYCLES) begin
            @(negedge core_clk);
        end
        expect_true(taps.strobes != seen, $sformatf("no acan_strobe within %0d hops %s", limit_hops, what));
    endtask

    // First hop after the release whose frame 1 window is fresh
    task automatic wait_fresh_hop(output int hop);
        int start;
        start = core_cycle;
        wait_hop_cycle(1);
        while (!hop_fresh[(core_cycle / HOP_CYCLES) % 64] && core_cycle - start < 8 * HOP_CYCLES) begin
            wait_hop_cycle(1);
        end
        hop = core_cycle / HOP_CYCLES;
        expect_true(hop_fresh[hop % 64], "no fresh frame 1 window within 8 hops of the release");
    endtask

    // The block of the first fresh hop is the first that carries cancellation
    task automatic check_fresh_block(input int hop, input string what);
        wait_until_cycle(strobe_at_or_after((hop + 1) * HOP_CYCLES + effective_offset(settings.canc_offset)) + 900);
        note($sformatf("%s: first fresh hop %0d (%0d reference samples since the release), block with %0d of %0d samples nonzero",
                       what, hop, hop_written[hop % 64], receive.block_nonzero[hop % 64], receive.block_sent[hop % 64]));
        expect_true(receive.block_sent[hop % 64] == 128 && receive.block_nonzero[hop % 64] >= 64,
                    $sformatf("%s: the block of hop %0d, the first whose frame 1 window is fresh after the release, has %0d nonzero samples of %0d; it must carry the cancellation",
                              what, hop, receive.block_nonzero[hop % 64], receive.block_sent[hop % 64]));
    endtask

    // A loop whose reference hop comes after a release needs a fresh frame 1
    // window, so its step cannot come before its residual hop D hops later.
    // The weights were last changed long before, so without a correction ahead
    // of it the reference hop is the first fresh one, and the step then comes
    // two hops after the residual hop.
    task automatic check_step_after_release(input string what, input bit exact);
        int fresh_hop;
        int step_hop;
        wait_fresh_hop(fresh_hop);
        check_fresh_block(fresh_hop, what);
        wait_strobe(fresh_hop + settings.d + settings.settle + 12 - core_cycle / HOP_CYCLES, what);
        step_hop = core_cycle / HOP_CYCLES;
        note($sformatf("%s: first tap step in hop %0d, first fresh hop %0d, D %0d", what, step_hop, fresh_hop, settings.d));
        expect_true(step_hop >= fresh_hop + settings.d,
                    $sformatf("%s: first tap step after the release in hop %0d, before hop %0d; a loop's reference hop must have a fresh frame 1 window (first in hop %0d) and its residual hop follows D hops later",
                              what, step_hop, fresh_hop + settings.d, fresh_hop));
        if (exact) begin
            expect_true(step_hop == fresh_hop + settings.d + 2,
                        $sformatf("%s: first tap step after the release in hop %0d, not in hop %0d; the reference hop must be the first hop with a fresh frame 1 window (hop %0d), with the step two hops after the residual hop",
                                  what, step_hop, fresh_hop + settings.d + 2, fresh_hop));
        end
    endtask

    // Restart released at hop cycle 553 + shift, so that the 256th reference
    // sample after the release is written 2,086 cycles later at hop cycle 879,
    // 0 or 1, just before, in or just after the cycle of a frame 1 snapshot.
    // Lanes are delayed by two words more than usual, so the earliest one has
    // buffered no more than 12 words at RELEASE 3 to 5.
    task automatic restart_near_fresh_edge(input int shift, input string what);
        longint cgs_word;
        longint ilas_word;
        release_phase = 3 + shift;
        plan_receive();
        ring.access.write_register(REG_RELEASE, 32'(release_phase));
        cgs_word  = tx_word_now() + 2;
        ilas_word = ((cgs_word + WORDS_PER_MF * 3) / WORDS_PER_MF + 1) * WORDS_PER_MF;
        while ((ilas_word / WORDS_PER_MF) % 8 != 3) begin
            ilas_word += WORDS_PER_MF;
        end
        schedule_link(cgs_word, ilas_word, -1, 0);
        wait_cycles(12 * 8);
        randomize_lanes(4.0);
        for (int lane = 0; lane < LANES; lane++) begin
            lane_delay_ns[lane] += 2.0 * lane_period_ns;
        end
        wait_cycles(4 * MULTIFRAME_CYCLES);
        wait_running(20 * MULTIFRAME_CYCLES, what);
        expect_true(modulo(dac.release_cycle, HOP_CYCLES) == 553 + shift,
                    $sformatf("%s: released at hop cycle %0d, not %0d", what, modulo(dac.release_cycle, HOP_CYCLES),
                              553 + shift));
    endtask

    task automatic check_taps_read(input string what);
        logic [19:0] words [TAPS];
        words = '{acan_tap0, acan_tap1, acan_tap2, acan_tap3};
        for (int t = 0; t < TAPS; t++) begin
            ring.access.check_register(REG_TAP0 + 8'(t), 32'hFFFF_FFFF, 32'(words[t]), what);
        end
    endtask

    task automatic test_link_stop();
        int          loops_before;
        int          loops_after;
        int          strobes_before;
        int          interval;
        int          step_hop;
        int          stop_hop;
        int          fresh_hop;
        int          checked_before;
        logic [79:0] held;

        // Loop in progress when the link stops, D 6: the stop comes in the
        // hop after a loop's reference hop, found from the loop interval
        stop_settings(6, $urandom % 3);
        plan_receive();
        bring_up(CONTROL_LINK | CONTROL_CANC, 4.0);
        write_control(CONTROL_LINK | CONTROL_ADAPT | CONTROL_CANC);
        adapt_for_loops(2, 40);
        wait_strobe(20, "after two loops");
        step_hop = core_cycle / HOP_CYCLES;
        interval = step_hop - taps.strobe_cycle[(taps.strobes - 2) % 4096] / HOP_CYCLES;
        stop_hop = step_hop + interval - 5;
        note($sformatf("loop interval %0d hops, step in hop %0d, link stopped in hop %0d", interval, step_hop, stop_hop));
        wait_until_cycle(stop_hop * HOP_CYCLES + 100);
        write_control(CONTROL_ADAPT | CONTROL_CANC);
        read_loops(loops_before);
        strobes_before = taps.strobes;
        wait_cycles(24 * HOP_CYCLES);
        read_loops(loops_after);
        note($sformatf("link stopped 24 hops: LOOPS %0d to %0d, %0d tap strobes", loops_before, loops_after,
                       taps.strobes - strobes_before));
        expect_true(loops_after - loops_before == 1 && taps.strobes - strobes_before == 1,
                    $sformatf("LOOPS rose by %0d and acan_strobe came %0d times in 24 hops with the link stopped; only the loop past its reference hop completes (one loop, one strobe), and no loop starts while the link is stopped",
                              loops_after - loops_before, taps.strobes - strobes_before));
        check_taps_read("taps held while the link is stopped");
        write_control(CONTROL_LINK | CONTROL_ADAPT | CONTROL_CANC);
        restart_link(4.0, "the stop during a loop");
        check_step_after_release("release after a loop completed while stopped", loops_after % 16 != 0);

        // Loop waiting for its reference hop when the link stops, SETTLE 1 or 2.
        // The weights of the step's loop are in use in the next hop, where the
        // next loop starts, and its reference hop would start SETTLE hops after
        // that one. The stop is written in the hop before.
        settings.settle = 1 + $urandom % 2;
        ring.access.write_register(REG_LOOP, 32'(settings.d | (settings.settle << 4) | (settings.lambda << 8)));
        ring.access.write_register(REG_COMMIT, 32'd1);
        adapt_for_loops(loops_after + 2, 40);
        wait_strobe(20, "before the second stop");
        step_hop = core_cycle / HOP_CYCLES;
        wait_until_cycle((step_hop + settings.settle) * HOP_CYCLES + 400);
        write_control(CONTROL_ADAPT | CONTROL_CANC);
        expect_true(link_stop_cycle >= (step_hop + 1) * HOP_CYCLES + 400 &&
                    link_stop_cycle < (step_hop + settings.settle + 1) * HOP_CYCLES,
                    $sformatf("second stop in cycle %0d, not between the weights in use in hop %0d and the reference hop %0d",
                              link_stop_cycle, step_hop + 1, step_hop + settings.settle + 1));
        read_loops(loops_before);
        strobes_before = taps.strobes;
        held = {acan_tap3, acan_tap2, acan_tap1, acan_tap0};
        wait_cycles(8 * HOP_CYCLES);
        read_loops(loops_after);
        expect_true(taps.strobes == strobes_before && {acan_tap3, acan_tap2, acan_tap1, acan_tap0} == held &&
                    loops_after == loops_before,
                    $sformatf("%0d tap strobes and LOOPS up by %0d in 8 hops with the link stopped while a loop waits for its reference hop; that loop must wait for the next release",
                              taps.strobes - strobes_before, loops_after - loops_before));
        write_control(CONTROL_LINK | CONTROL_ADAPT | CONTROL_CANC);
        restart_link(4.0, "the stop before a reference hop");
        check_step_after_release("release with a loop waiting for its reference hop", 1'b1);

        // Stale windows after a release, D 3: adaptation stops while a loop
        // waits for its residual hop, and 8 hops later, once that loop has
        // completed, the link stops for 3 to 6 hops and restarts with a new
        // ILAS, each time with the 256th sample since the release one cycle
        // later against the snapshot. CANC_OFFSET 879 keeps the blocks of the
        // hops before a stop going out after a quick release.
        stop_settings(3, 0);
        settings.canc_offset = 879;
        plan_receive();
        bring_up(CONTROL_LINK | CONTROL_CANC, 4.0);
        write_control(CONTROL_LINK | CONTROL_ADAPT | CONTROL_CANC);
        wait_cycles(16 * HOP_CYCLES);
        for (int round = 0; round < 3; round++) begin
            int stop_hops;
            wait_strobe(12, "before adaptation is turned off");
            wait_cycles(2 * HOP_CYCLES);
            write_control(CONTROL_LINK | CONTROL_CANC);
            wait_cycles(8 * HOP_CYCLES);
            stop_hops = 3 + $urandom % 4;
            write_control(CONTROL_CANC);
            wait_cycles(stop_hops * HOP_CYCLES);
            checked_before = receive.stale_checked;
            write_control(CONTROL_LINK | CONTROL_CANC);
            restart_near_fresh_edge(round, $sformatf("stop %0d of %0d hops", round, stop_hops));
            wait_fresh_hop(fresh_hop);
            check_fresh_block(fresh_hop, $sformatf("restart %0d", round));
            expect_true(hop_written[fresh_hop % 64] == ((round < 2) ? 256 : 383) &&
                        hop_written[(fresh_hop - 1) % 64] == ((round < 2) ? 128 : 255),
                        $sformatf("restart %0d: %0d and %0d reference samples at the last stale and the first fresh snapshot",
                                  round, hop_written[(fresh_hop - 1) % 64], hop_written[fresh_hop % 64]));
            note($sformatf("restart %0d: %0d samples of stale windows checked for 0 after the release", round,
                           receive.stale_checked - checked_before));
            expect_true(receive.stale_checked - checked_before >= 128,
                        $sformatf("restart %0d: only %0d cancellation samples of stale windows were checked", round,
                                  receive.stale_checked - checked_before));
            write_control(CONTROL_LINK | CONTROL_ADAPT | CONTROL_CANC);
        end

        // A stop right after a fresh snapshot, with a release before that
        // hop's block ends: the block is sent as 0 after the release
        write_control(CONTROL_LINK | CONTROL_CANC);
        wait_cycles(3 * HOP_CYCLES);
        wait_hop_cycle(10);
        stop_hop = core_cycle / HOP_CYCLES;
        write_control(CONTROL_CANC);
        write_control(CONTROL_LINK | CONTROL_CANC);
        checked_before = receive.stale_checked;
        start_link(1, -1, 0);
        wait_running(12 * MULTIFRAME_CYCLES, "a quick restart");
        wait_until_cycle((stop_hop + 2) * HOP_CYCLES + 879);
        note($sformatf("quick restart: link stopped in hop %0d, released again in cycle %0d, %0d samples checked for 0",
                       stop_hop, dac.release_cycle, receive.stale_checked - checked_before));
        expect_true(receive.stale_checked - checked_before >= 64,
                    $sformatf("quick restart: only %0d samples of blocks from before the stop were checked after the release",
                              receive.stale_checked - checked_before));
        wait_fresh_hop(fresh_hop);
        check_fresh_block(fresh_hop, "quick restart");
    endtask

    // ------------------------------------------------------------
    // Release phase, late lanes and the lane receiver
    // ------------------------------------------------------------
    task automatic check_status_exact(input logic [31:0] wanted, input string what);
        logic [31:0] value;
        read_status(value);
        expect_true(value == wanted, $sformatf("%s: STATUS %08h, expected %08h", what, value, wanted));
    endtask

    task automatic check_no_release(input string what);
        wait_cycles(4 * MULTIFRAME_CYCLES);
        expect_true(!dac.running, $sformatf("link released %s without a new ILAS; every lane must wait for a new ILAS as after a stop", what));
    endtask

    task automatic test_link_release();
        logic [31:0] value;
        longint      ilas_word;
        int          first_word_cycle;
        default_settings(2, 400);
        plan_receive();
        bring_up(CONTROL_LINK | CONTROL_CANC, 4.0);
        wait_cycles(HOP_CYCLES);

        // RELEASE 109, then 110 to 127, which act as 109
        release_phase = 109;
        ring.access.write_register(REG_RELEASE, 32'd109);
        restart_link(4.0, "a new ILAS with RELEASE 109");
        for (int written = 110; written < 128; written++) begin
            ring.access.write_register(REG_RELEASE, 32'(written));
            ring.access.check_register(REG_RELEASE, 32'hFFFF_FFFF, 32'(written), "RELEASE reads the value written");
            restart_link(4.0, $sformatf("a new ILAS with RELEASE %0d (a RELEASE above 109 acts as 109)", written));
        end
        release_phase = 80;
        ring.access.write_register(REG_RELEASE, 32'(release_phase));
        restart_link(4.0, "RELEASE back to 80");

        // Late lane: lane 3 starts its ILAS one multiframe after the others.
        // Every lane then waits for a new ILAS, so no buffer overflows.
        ring.access.write_register(REG_STATUS, STATUS_STICKY);
        start_link(3, 3, WORDS_PER_MF);
        ilas_word = tx_ilas_word[0];
        wait_until_cycle(int'(tx_word_cycle(ilas_word)) + MULTIFRAME_CYCLES + release_phase + 1500);
        check_status_exact(STATUS_LATE_LANE | STATUS_ACTIVE,
                           "1,500 cycles after the RELEASE phase that found lane 3 late (late lane, no overflow)");
        ring.access.write_register(REG_STATUS, STATUS_STICKY);
        restart_link(4.0, "a new ILAS after a late lane");

        // Lane 3 three multiframes late, so it is still inactive at the phase after
        // the one that found it late. Its ILAS is then a new one. Lanes 0 to 2
        // resend CGS after the missed phase and their ILAS together with lane 3,
        // and the link must release on that ILAS.
        ring.access.write_register(REG_STATUS, STATUS_STICKY);
        start_link(3, 3, 3 * WORDS_PER_MF);
        ilas_word = tx_ilas_word[0];
        wait_until_cycle(int'(tx_word_cycle(ilas_word + 2 * WORDS_PER_MF)) - 8);
        schedule_link(ilas_word + 2 * WORDS_PER_MF, ilas_word + 3 * WORDS_PER_MF, -1, 0, 4'b0111);
        wait_running(8 * MULTIFRAME_CYCLES, "lane 3 active two RELEASE phases after the one that found it late, with a new ILAS on lanes 0 to 2");
        wait_cycles(HOP_CYCLES);
        check_status_exact(STATUS_LATE_LANE | STATUS_ACTIVE | STATUS_RUNNING,
                           "lane 3 three multiframes late, then a new ILAS on lanes 0 to 2 beside its first one");
        ring.access.write_register(REG_STATUS, STATUS_STICKY);

        // Overflow before a release
        // A lane_sysref pulse at count 62 of the multiframe that starts with the
        // first buffered word delays the RELEASE phase by 63 cycles. Lane 3, four
        // words ahead, overflows 4 cycles before it, while lanes 0 to 2 hold about
        // 13 words there (pulses at counts 58 to 66 give the same result). The
        // lane phase change sets code error flags, so the check leaves them out.
        clocks.sysref_periodic = 1'b0;
        ring.access.write_register(REG_STATUS, STATUS_STICKY);
        start_link(3, -1, 0);
        ilas_word        = tx_ilas_word[0];
        first_word_cycle = int'(tx_word_cycle(ilas_word)) + MULTIFRAME_CYCLES;
        clocks.sysref_at = first_word_cycle + 62;
        wait_cycles(12 * 8);
        place_lane_ahead(3);
        wait_until_cycle(first_word_cycle + 62);
        hop_grid_known = 1'b0;
        wait_until_cycle(first_word_cycle + 143 + 1500);
        read_status(value);
        expect_true((value & ~STATUS_CODE) == (STATUS_ACTIVE | STATUS_LATE_LANE | 32'h0000_0800),
                    $sformatf("1,500 cycles after a RELEASE phase that lane_sysref delayed by 63 cycles, lane 3 four words ahead: STATUS %08h, expected %08h apart from the code error flags (lane 3 overflow before the release, no release, late lane)",
                              value, STATUS_ACTIVE | STATUS_LATE_LANE | 32'h0000_0800));
        check_no_release("after lane 3 overflowed before the RELEASE phase");
        ring.access.write_register(REG_STATUS, STATUS_STICKY);
        sysref_now();
        clocks.sysref_periodic = 1'b1;
        restart_link(4.0, "a new ILAS after lane 3 overflowed before a release");
        wait_cycles(HOP_CYCLES);

        // link_enable 0 at the RELEASE phase with every lane active
        write_control(CONTROL_CANC);
        wait_cycles(100);
        ring.access.write_register(REG_STATUS, STATUS_STICKY);
        start_link(3, -1, 0);
        ilas_word = tx_ilas_word[0];
        wait_until_cycle(int'(tx_word_cycle(ilas_word)) + MULTIFRAME_CYCLES + release_phase + 1500);
        check_status_exact(STATUS_ACTIVE, "1,500 cycles after a RELEASE phase with link_enable 0 (no overflow)");
        write_control(CONTROL_LINK | CONTROL_CANC);
        check_no_release("once link_enable is 1");
        restart_link(4.0, "a new ILAS after link_enable 0 at the RELEASE phase");

        // No lane_sysref since the core reset at the RELEASE phase
        clocks.sysref_periodic = 1'b0;
        core_reset(CORE_RESET_NS, 0);
        wait_cycles(20);
        ring.access.forget_all();
        ring.access.write_register(REG_RELEASE, 32'(release_phase));
        write_control(CONTROL_LINK | CONTROL_CANC);
        start_link(3, -1, 0);
        ilas_word = tx_ilas_word[0];
        wait_until_cycle(int'(tx_word_cycle(ilas_word)) + 2 * MULTIFRAME_CYCLES + 1500);
        check_status_exact(STATUS_ACTIVE, "1,500 cycles after a RELEASE phase with no lane_sysref since the core reset (no overflow)");
        sysref_now();
        clocks.sysref_periodic = 1'b1;
        check_no_release("once lane_sysref has come");
        restart_link(4.0, "a new ILAS after lane_sysref");
        wait_cycles(HOP_CYCLES);

        // First output block after a core reset at CANC_OFFSET 600 without the
        // link and 879 with it
        for (int trial = 0; trial < 2; trial++) begin
            int seen;
            clocks.sysref_periodic = 1'b0;
            core_reset(CORE_RESET_NS, 0);
            wait_cycles(20);
            ring.access.forget_all();
            seen = first_blocks_seen;
            sysref_now();
            clocks.sysref_periodic = 1'b1;
            settings.canc_offset = (trial == 0) ? 600 : 879;
            receive.canc_offset  = settings.canc_offset;
            ring.access.write_register(REG_CANC_OFFSET, 32'(settings.canc_offset));
            if (trial == 1) begin
                ring.access.write_register(REG_RELEASE, 32'(release_phase));
                write_control(CONTROL_LINK | CONTROL_CANC);
                restart_link(4.0, "core reset with CANC_OFFSET 879");
            end
            wait_cycles(4 * HOP_CYCLES);
            expect_true(first_blocks_seen == seen + 1,
                        $sformatf("no canc_valid within four hops of a core reset with CANC_OFFSET %0d", settings.canc_offset));
        end

        // Lock offsets 0 to 9 with /R/ as the later character of a word and
        // D20.0 after it: no character errors, data delivered unchanged
        ilas_second_octet = 8'h14;
        for (int trial = 0; trial < 10; trial++) begin
            int offset [LANES];
            int count;
            start_link(6, -1, 0);
            wait_cycles(12 * 8);
            lane_rst_n = 4'b0000;
            for (int lane = 0; lane < LANES; lane++) begin
                real delay;
                offset[lane] = (trial + 3 * lane) % 10;
                delay = lane_phase_ns[lane] + lane_change_ns[lane] - cycle_time(real'(tx_phase_cycles)) -
                        (real'(10 - offset[lane]) + 0.5) * bit_period_ns;
                lane_delay_ns[lane] = delay - lane_period_ns * $floor((delay - 1.0) / lane_period_ns);
            end
            #(LANE_RESET_NS);
            fork
                begin @(negedge lane_clk[0]); lane_rst_n[0] = 1'b1; end
                begin @(negedge lane_clk[1]); lane_rst_n[1] = 1'b1; end
                begin @(negedge lane_clk[2]); lane_rst_n[2] = 1'b1; end
                begin @(negedge lane_clk[3]); lane_rst_n[3] = 1'b1; end
            join
            wait_cycles(8 * 8);
            ring.access.write_register(REG_STATUS, STATUS_STICKY);
            wait_running(16 * MULTIFRAME_CYCLES, $sformatf("lane resets in CGS, offsets %0d %0d %0d %0d", offset[0],
                                                          offset[1], offset[2], offset[3]));
            wait_cycles(HOP_CYCLES / 2);
            for (int lane = 0; lane < LANES; lane++) begin
                read_lane_errors(lane, count);
                expect_true(count == 0,
                            $sformatf("lane %0d counted %0d errors on an error-free stream, locked with character boundaries at bit offset %0d, /R/ the later character of its word and D20.0 after it",
                                      lane, count, offset[lane]));
            end
            read_status(value);
            expect_true((value & STATUS_CODE) == 0,
                        $sformatf("code error flags %08h on an error-free stream, /R/ the later character of its word (offsets %0d %0d %0d %0d)",
                                  value & STATUS_CODE, offset[0], offset[1], offset[2], offset[3]));
        end
        ilas_second_octet = -1;
    endtask

    // ------------------------------------------------------------
    // Watchdog
    // ------------------------------------------------------------
    initial begin
        longint limit;
        limit = max_cycles;
        if ($value$plusargs("max_cycles=%d", limit)) begin
            max_cycles = limit;
        end
        wait (core_cycle >= 0);
        while (longint'(core_cycle) < max_cycles) begin
            #(1000.0 * period_ns);
        end
        $display("BENCH FAIL watchdog after %0d cycles in test %s", core_cycle, test_name);
        $finish;
    end

    // ------------------------------------------------------------
    // Test selection
    // ------------------------------------------------------------
    initial begin
        int seed;
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        lane_rst_n = 4'b0000;

        // Until the first reset has acted the ring outputs hold the flip-flops'
        // power-up values, which a gate-level run draws at random.
        ring.tolerate_frames = 1'b1;
        fork
            begin
                @(posedge ring_rst_n);
                ring.tolerate_frames = 1'b0;
            end
            begin
                @(posedge core_rst_n);
                dac.armed = 1'b1;
            end
        join_none
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        seed = 1;
        foreach (test_name[i]) begin
            seed = seed * 31 + int'(test_name[i]);
        end
        if ($value$plusargs("seed=%d", seed)) begin
        end
        void'($urandom(seed));
        release_phase = 80;
        for (int lane = 0; lane < LANES; lane++) begin
            lane_stall_words[lane] = 0;
            tx_pending[lane]       = 1'b0;
        end
        randomize_lanes(4.0);
        wait (timebase_ready);
        note($sformatf("test %s, seed %0d, core period %0.3f ns", test_name, seed, period_ns));
        case (test_name)
            "workload":      test_workload(2, 400, 20, 20.0);
            "workload_far": begin
                // A lane_sysref every multiframe keeps the phase, so the hop grid
                // must not move
                clocks.sysref_interval = MULTIFRAME_CYCLES;
                test_workload(15, 1023, 5, 5.0);
            end
            "restart":       test_restart();
            "resets":        test_resets();
            "lane_errors":   test_lane_errors();
            "settings":      test_settings();
            "idle_gap":      test_idle_gap();
            "ring":          test_ring();
            "link_stop":     test_link_stop();
            "link_release":  test_link_release();
            "exact": begin
                // The same lane_sysref, under output blocks that are compared exactly
                clocks.sysref_interval = MULTIFRAME_CYCLES;
                test_exact(1'b0);
            end
            "exact_edge": begin
                clocks.sysref_interval = MULTIFRAME_CYCLES;
                test_exact(1'b1);
            end
            default:         fail($sformatf("unknown test %s", test_name));
        endcase
        note($sformatf("%0d checks, %0d failed, %0d DAC samples compared, %0d releases, %0d cancellation samples",
                       check_count, error_count, dac.samples_checked, dac.releases, receive.canc_samples));
        if (receive.missing_canc > 0) begin
            note($sformatf("%0d residual samples had no cancellation sample yet, all before the checks needed one",
                           receive.missing_canc));
        end
        if (taps.idle_strobes > 0) begin
            note($sformatf("acan_strobe came %0d times with no tap word changed", taps.idle_strobes));
        end
        expect_true(dac.samples_checked > 1000, "too few DAC samples compared");
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d checks failed", error_count);
        end
        $finish;
    end

endmodule
