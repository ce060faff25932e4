// ----------------------------------------------------------------
// rx_path_model.sv: leakage, analog canceller and receive front end
// ----------------------------------------------------------------

`timescale 1ns/1ps

module rx_path_model (
    input  logic        core_clk,
    input  logic        canc_valid,
    input  logic [15:0] canc_i,
    input  logic [15:0] canc_q,
    output logic [11:0] res_i,
    output logic [11:0] res_q,
    output logic        res_valid
);

    import sobralia_tb_pkg::*;

    localparam int POWER_HOPS = 4096;

    // Settings from the test
    int  latency       = 2180;
    int  canc_offset   = 400;
    real noise_lsb     = 0.5;
    bit  check_cadence = 1'b0;
    bit  expect_zero   = 1'b0;
    bit  require_canc  = 1'b0;
    int  extra_cycle   = -1;

    // Cancellation samples by reference index
    int  canc_re  [HISTORY_DEPTH];
    int  canc_im  [HISTORY_DEPTH];
    int  canc_tag [HISTORY_DEPTH];
    bit  block_pending  = 1'b0;
    int  block_hop      = 0;
    int  block_newest   = 0;
    int  block_position = 128;
    int  canc_samples   = 0;
    bit  grid_previous  = 1'b0;
    int  grid_settled   = 0;
    int  missing_canc   = 0;

    // Blocks that must be sent as 0, and the nonzero samples of each block
    bit  check_fresh    = 1'b1;
    int  zero_checked   = 0;
    int  stale_checked  = 0;
    int  block_nonzero [64];
    int  block_sent    [64];
    int  block_stale   [64];

    // Every residual sample driven, with the cycle in which it was driven
    localparam int RESIDUAL_LOG = 4096;

    int  residual_log_re    [RESIDUAL_LOG];
    int  residual_log_im    [RESIDUAL_LOG];
    int  residual_log_cycle [RESIDUAL_LOG];
    int  residual_log_count = 0;

    // Residual bookkeeping
    int  residual_cycle [HISTORY_DEPTH];
    int  residual_tag   [HISTORY_DEPTH];
    real hop_residual   [POWER_HOPS];
    real hop_leak       [POWER_HOPS];
    int  hop_count      [POWER_HOPS];
    int  hop_cleared    = -1;
    int  residuals_sent = 0;
    int  saturated      = 0;
    bit  trace_power    = 1'b0;

    initial begin
        trace_power = $test$plusargs("power_trace");
        res_i     = 12'd0;
        res_q     = 12'd0;
        res_valid = 1'b0;
        for (int i = 0; i < HISTORY_DEPTH; i++) begin
            canc_tag[i]     = -1;
            residual_tag[i] = -1;
        end
    end

    function automatic int effective_offset();
        if (canc_offset < 400) begin
            return 400;
        end
        return (canc_offset > 879) ? 879 : canc_offset;
    endfunction

    function automatic int saturate12(input real value);
        real rounded;
        rounded = $floor(value + 0.5);
        if (rounded > 2047.0) begin
            saturated++;
            return 2047;
        end
        if (rounded < -2048.0) begin
            saturated++;
            return -2048;
        end
        return int'(rounded);
    endfunction

    function automatic void log_residual(input int cycle, input int value_re, input int value_im);
        residual_log_re[residual_log_count % RESIDUAL_LOG]    = value_re;
        residual_log_im[residual_log_count % RESIDUAL_LOG]    = value_im;
        residual_log_cycle[residual_log_count % RESIDUAL_LOG] = cycle;
        residual_log_count++;
    endfunction

    // Mean residual and leakage power over hops [first, last)
    function automatic real residual_power(input int first, input int last);
        real sum;
        int  count;
        sum   = 0.0;
        count = 0;
        for (int hop = first; hop < last; hop++) begin
            sum   += hop_residual[hop % POWER_HOPS];
            count += hop_count[hop % POWER_HOPS];
        end
        return (count > 0) ? sum / real'(count) : 0.0;
    endfunction

    function automatic real leak_power(input int first, input int last);
        real sum;
        int  count;
        sum   = 0.0;
        count = 0;
        for (int hop = first; hop < last; hop++) begin
            sum   += hop_leak[hop % POWER_HOPS];
            count += hop_count[hop % POWER_HOPS];
        end
        return (count > 0) ? sum / real'(count) : 0.0;
    endfunction

    // ------------------------------------------------------------
    // Cancellation stream
    // ------------------------------------------------------------
    always @(negedge core_clk) begin
        int cycle;
        cycle = core_cycle;

        // Blocks restart whenever lane_sysref sets up the hop grid again
        if (hop_grid_known != grid_previous) begin
            block_pending  = 1'b0;
            block_position = 128;
            grid_settled   = cycle + 3 * HOP_CYCLES;
        end
        grid_previous = hop_grid_known;
        if (hop_grid_known && modulo(cycle, HOP_CYCLES) == effective_offset()) begin
            block_pending = 1'b1;
            block_hop     = cycle / HOP_CYCLES - 1;
        end
        if (check_cadence && hop_grid_known && cycle >= grid_settled &&
            canc_valid != is_output_offset(modulo(cycle, 55))) begin
            fail($sformatf("canc_valid is %0b at multiframe count %0d", canc_valid, modulo(cycle, MULTIFRAME_CYCLES)));
        end
        if (canc_valid) begin
            int index;
            canc_samples++;
            if (expect_zero && (canc_i != 16'd0 || canc_q != 16'd0)) begin
                fail($sformatf("cancellation sample %04h %04h where 0 is expected", canc_i, canc_q));
            end
            if (block_pending) begin
                block_pending  = 1'b0;
                block_position = 0;
                block_newest   = hop_newest[block_hop % 64];
                block_nonzero[block_hop % 64] = 0;
                block_sent[block_hop % 64]    = 0;
                block_stale[block_hop % 64]   = 0;
            end
            if (block_position < 128) begin
                block_sent[block_hop % 64]++;
                if (canc_i != 16'd0 || canc_q != 16'd0) begin
                    block_nonzero[block_hop % 64]++;
                end

                // Stale window or a stop since the snapshot: the block goes out as 0
                if (check_fresh && hop_grid_known && cycle >= grid_settled &&
                    (!hop_fresh[block_hop % 64] || link_stop_cycle >= block_hop * HOP_CYCLES || !link_seen_running)) begin
                    zero_checked++;
                    stale_checked += int'(link_seen_running);
                    if (canc_i != 16'd0 || canc_q != 16'd0) begin
                        block_stale[block_hop % 64]++;
                    end
                    if ((canc_i != 16'd0 || canc_q != 16'd0) && block_stale[block_hop % 64] == 1) begin
                        fail($sformatf("cancellation sample %0d of the block of hop %0d is %04h %04h, the first nonzero one where 0 is due: %s",
                                       block_position, block_hop, canc_i, canc_q,
                                       !link_seen_running ? "the link is stopped" :
                                       !hop_fresh[block_hop % 64] ?
                                       $sformatf("its frame 1 window held %0d of the %0d reference samples written since the release that a fresh window needs",
                                                 hop_written[block_hop % 64], FRESH_SAMPLES) :
                                       $sformatf("the link stopped in cycle %0d, after the frame 1 snapshot", link_stop_cycle)));
                    end
                end
                index = block_newest - 127 + block_position;
                if (index >= 0) begin
                    canc_re[index % HISTORY_DEPTH]  = int'($signed(canc_i));
                    canc_im[index % HISTORY_DEPTH]  = int'($signed(canc_q));
                    canc_tag[index % HISTORY_DEPTH] = index;
                end
                block_position++;
            end else if (check_cadence && hop_grid_known && cycle >= grid_settled) begin
                fail("more than 128 cancellation samples in one block");
            end
        end
    end

    // ------------------------------------------------------------
    // Residual stream
    // ------------------------------------------------------------
    // A residual slot repeats the reference cadence delayed by the receive latency,
    // so at most one sample falls in any six cycles.
    always @(negedge core_clk) begin
        int cycle;
        int hop;
        cycle = core_cycle;
        hop   = cycle / HOP_CYCLES;
        if (hop != hop_cleared) begin
            if (trace_power && hop_cleared >= 0 && hop_count[hop_cleared % POWER_HOPS] > 0) begin
                note($sformatf("hop %0d: residual %0.1f dB below leakage, %0d saturated, taps %05h %05h %05h %05h",
                               hop_cleared, 10.0 * $log10(hop_leak[hop_cleared % POWER_HOPS] /
                                                           (hop_residual[hop_cleared % POWER_HOPS] + 1.0)),
                               saturated, tap_word[0], tap_word[1], tap_word[2], tap_word[3]));
            end
            hop_residual[hop % POWER_HOPS] = 0.0;
            hop_leak[hop % POWER_HOPS]     = 0.0;
            hop_count[hop % POWER_HOPS]    = 0;
            hop_cleared = hop;
        end
        res_valid <= 1'b0;

        // One extra sample in a chosen cycle, with the regular slots near it left out
        if (cycle == extra_cycle) begin
            res_i     <= 12'h123;
            res_q     <= 12'hEDC;
            res_valid <= 1'b1;
            log_residual(cycle, 32'h123, 32'hFFFF_FEDC);
        end
        if (hop_grid_known && cycle > latency && (cycle > extra_cycle + 5 || cycle < extra_cycle - 5) &&
            is_first_sample_offset(modulo(cycle - latency - release_phase, 55))) begin
            int  index;
            real leak_re;
            real leak_im;
            real total_re;
            real total_im;
            index    = reference_at[(cycle - latency) % CYCLE_DEPTH] - 1;
            total_re = 0.0;
            total_im = 0.0;
            if (index >= 0) begin
                path_model::residual(index, leak_re, leak_im, total_re, total_im);

                // Digital cancellation, matched in time by the front end
                if (canc_tag[index % HISTORY_DEPTH] == index) begin
                    total_re -= real'(canc_re[index % HISTORY_DEPTH]);
                    total_im -= real'(canc_im[index % HISTORY_DEPTH]);
                end else begin
                    missing_canc++;
                    if (require_canc) begin
                        fail($sformatf("no cancellation sample for reference %0d when its residual is due", index));
                    end
                end
                hop_residual[hop % POWER_HOPS] += total_re * total_re + total_im * total_im;
                hop_leak[hop % POWER_HOPS]     += leak_re * leak_re + leak_im * leak_im;
                hop_count[hop % POWER_HOPS]++;
                residual_cycle[index % HISTORY_DEPTH] = cycle;
                residual_tag[index % HISTORY_DEPTH]   = index;
            end
            begin
                int value_re;
                int value_im;
                value_re = saturate12(total_re / 16.0 + noise_lsb * gaussian());
                value_im = saturate12(total_im / 16.0 + noise_lsb * gaussian());
                res_i     <= value_re[11:0];
                res_q     <= value_im[11:0];
                res_valid <= 1'b1;
                residuals_sent++;
                log_residual(cycle, value_re, value_im);
            end
        end
    end

endmodule
