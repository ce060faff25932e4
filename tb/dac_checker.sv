// ----------------------------------------------------------------
// dac_checker.sv: DAC path against the transmitted sample stream
// ----------------------------------------------------------------

`timescale 1ns/1ps

module dac_checker (
    input logic        core_clk,
    input logic        dac_valid,
    input logic [15:0] dac_i,
    input logic [15:0] dac_q,
    input logic [19:0] acan_tap0,
    input logic [19:0] acan_tap1,
    input logic [19:0] acan_tap2,
    input logic [19:0] acan_tap3
);

    import sobralia_tb_pkg::*;

    bit     running          = 1'b0;
    bit     check_values     = 1'b1;
    bit     check_phase      = 1'b1;
    int     release_cycle    = 0;
    int     last_valid_cycle = 0;
    int     session          = -1;
    longint expected         = 0;
    longint session_first    = 0;
    int     releases         = 0;
    longint samples_checked  = 0;
    int     last_latency     = 0;
    real    last_release_launch = 0.0;

    // Newest session whose first buffered ILAS word was sent before the release
    function automatic int release_session(input int release_at);
        for (int index = session_count - 1; index >= 0 && index >= session_count - SESSIONS; index--) begin
            if (tx_word_cycle(session_data_word[index % SESSIONS] - 48) < real'(release_at)) begin
                return index;
            end
        end
        return -1;
    endfunction

    // Where each wrong octet of a sample last appeared in the stream, for diagnosis
    function automatic string origin(input logic [31:0] seen, input logic [31:0] wanted);
        string text;
        text = "";
        for (int lane = 0; lane < LANES; lane++) begin
            logic [7:0] octet;
            octet = lane_octet(seen, lane);
            if (octet != lane_octet(wanted, lane)) begin
                int found;
                found = 0;
                for (int back = 1; back <= 64 && found == 0; back++) begin
                    if (expected - back >= session_first && lane_octet(tx_stream::sample(expected - back), lane) == octet) begin
                        found = back;
                    end
                end
                text = {text, $sformatf(" lane %0d octet %02h (%0d samples back)", lane, octet, found)};
            end
        end
        return text;
    endfunction

    // Until the first core reset has acted the outputs hold the flip-flops'
    // power-up values, which a gate-level run draws at random.
    bit armed = 1'b0;

    always @(negedge core_clk) if (armed) begin
        int  cycle;
        int  offset;
        bit  slot;
        cycle = core_cycle;
        reference_at[cycle % CYCLE_DEPTH] = 0;

        // Release
        if (dac_valid && !running) begin
            running       = 1'b1;
            release_cycle = cycle - ILAS_READ_CYCLES - SAMPLE_DELAY;
            session       = release_session(release_cycle);
            releases++;
            if (check_phase) begin
                expect_true(modulo(release_cycle - release_phase, MULTIFRAME_CYCLES) == 0,
                            $sformatf("first DAC sample in cycle %0d implies a release at multiframe count %0d, RELEASE is %0d",
                                      cycle, modulo(release_cycle, MULTIFRAME_CYCLES), release_phase));
            end
            if (session < 0) begin
                fail("DAC samples before any transmitted data");
                session_first = 0;
            end else begin
                session_first       = session_base[session % SESSIONS];
                last_release_launch = tx_word_cycle(session_data_word[session % SESSIONS]);
                last_latency        = cycle - int'(last_release_launch);
            end
            expected          = session_first;
            release_reference = reference_count;
            link_seen_running = 1'b1;
        end

        // Cadence
        if (running) begin
            offset = modulo(cycle - release_cycle, 55);
            slot   = is_sample_offset(offset);
            if (dac_valid && !slot) begin
                fail($sformatf("dac_valid at offset %0d from release, outside the sample cadence", offset));
            end
            if (!dac_valid && slot) begin
                running           = 1'b0;
                link_seen_running = 1'b0;
                link_stop_cycle   = cycle;
            end
        end

        // Sample
        if (dac_valid && running) begin
            int unsigned wanted;
            wanted = tx_stream::sample(expected);
            if (check_values && !sample_ignore[int'(expected % SAMPLE_DEPTH)]) begin
                if ({dac_i, dac_q} != wanted) begin
                    fail($sformatf("DAC sample %0d of release %0d is %08h, transmitted %08h%s",
                                   expected - session_first, releases, {dac_i, dac_q}, wanted,
                                   origin({dac_i, dac_q}, wanted)));
                end else begin
                    pass_check();
                end
            end
            samples_checked++;
            if ((expected - session_first) % 2 == 0) begin
                int index;
                index = reference_count % HISTORY_DEPTH;
                history_re[index]     = int'($signed(dac_i));
                history_im[index]     = int'($signed(dac_q));
                history_cycle[index]  = cycle;
                history_tap[index][0] = int'(acan_tap0);
                history_tap[index][1] = int'(acan_tap1);
                history_tap[index][2] = int'(acan_tap2);
                history_tap[index][3] = int'(acan_tap3);
                history_epoch[index]  = analog_epoch;
                reference_at[cycle % CYCLE_DEPTH] = reference_count + 1;
                reference_count++;
            end
            expected++;
            last_valid_cycle = cycle;
        end

        // Frame 1 window: samples written up to and including hop cycle 0
        if (hop_grid_known && modulo(cycle, HOP_CYCLES) == 0) begin
            int hop;
            hop = (cycle / HOP_CYCLES) % 64;
            hop_newest[hop]  = reference_count - 1;
            hop_written[hop] = running ? reference_count - release_reference : 0;
            hop_fresh[hop]   = running && hop_written[hop] >= FRESH_SAMPLES;
        end

        // Stopped link
        if (!running && !dac_valid && (dac_i != 16'd0 || dac_q != 16'd0) && cycle - last_valid_cycle > 4) begin
            fail($sformatf("dac_i, dac_q are %04h, %04h while the link is stopped", dac_i, dac_q));
        end
    end

endmodule
