// ----------------------------------------------------------------
// lane_tx.sv: one 8b/10b lane transmitter with line and CDR model
// ----------------------------------------------------------------

`timescale 1ns/1ps

module lane_tx #(
    parameter int LANE = 0
) (
    output logic        lane_clk,
    output logic [19:0] lane_data
);

    import sobralia_tb_pkg::*;

    typedef enum int {
        STATE_CGS,
        STATE_ILAS,
        STATE_DATA
    } tx_state_t;

    logic [19:0] words [256];
    bit          disparity     = 1'b0;
    tx_state_t   state         = STATE_CGS;
    longint      ilas_word     = 64'h7fff_ffff_ffff;
    longint      data_word     = 64'h7fff_ffff_ffff;
    longint      base          = 0;
    logic [7:0]  last_octet    = 8'h00;
    bit          last_valid    = 1'b0;
    bit          last_replaced = 1'b0;
    int          error_spacing = 0;

    // ------------------------------------------------------------
    // Character coding
    // ------------------------------------------------------------
    function automatic logic [9:0] encode(input logic [7:0] octet, input bit control);
        logic [10:0] result;
        result    = line_code::encode_8b10b(octet, control, disparity);
        disparity = result[10];
        return result[9:0];
    endfunction

    // Invalid 6b sub-block with the legal disparity, so only a code error is seen
    function automatic logic [9:0] invalid_code();
        return disparity ? 10'b000011_1011 : 10'b111100_0100;
    endfunction

    function automatic logic [7:0] config_octet(input int index);
        logic [7:0] octets [14];
        logic [7:0] sum;
        octets[0]  = 8'h5A;
        octets[1]  = 8'h00;
        octets[2]  = 8'(LANE);
        octets[3]  = 8'h03;
        octets[4]  = 8'h00;
        octets[5]  = 8'h1F;
        octets[6]  = 8'h01;
        octets[7]  = 8'h0F;
        octets[8]  = 8'h2F;
        octets[9]  = 8'h20;
        octets[10] = 8'h80;
        octets[11] = 8'h00;
        octets[12] = 8'h00;
        sum = 8'h00;
        for (int i = 0; i < 13; i++) begin
            sum += octets[i];
        end
        octets[13] = sum;
        return octets[index];
    endfunction

    function automatic logic [9:0] ilas_character(input int position);
        int multiframe;
        int frame;
        multiframe = position / 32;
        frame      = position % 32;
        if (frame == 0) begin
            return encode(K28_0, 1'b1);
        end
        if (frame == 31) begin
            return encode(K28_3, 1'b1);
        end
        if (position == 1 && ilas_second_octet >= 0) begin
            return encode(8'(ilas_second_octet), 1'b0);
        end
        if (multiframe == 1 && frame == 1) begin
            return encode(K28_4, 1'b1);
        end
        if (multiframe == 1 && frame < 16) begin
            return encode(config_octet(frame - 2), 1'b0);
        end
        return encode(8'(position), 1'b0);
    endfunction

    function automatic logic [9:0] data_character(input longint word, input int half);
        longint     sample_index;
        logic [7:0] octet;
        bit         multiframe_end;
        sample_index   = base + 2 * (word - data_word) + half;
        octet          = lane_octet(tx_stream::sample(sample_index), LANE);
        multiframe_end = (modulo(2 * word + half, 32) == 31);

        // Error injection
        if (inject_burst[LANE] > 0) begin
            sample_ignore[int'(sample_index % SAMPLE_DEPTH)] = 1'b1;
            last_valid = 1'b0;
            injected_code[LANE]++;
            return invalid_code();
        end
        if (half == 0 && error_spacing == 0 && inject_code[LANE] > 0) begin
            inject_code[LANE]--;
            injected_code[LANE]++;
            error_spacing = 9;
            sample_ignore[int'(sample_index % SAMPLE_DEPTH)] = 1'b1;
            last_valid = 1'b0;
            return invalid_code();
        end
        if (half == 0 && error_spacing == 0 && inject_disparity[LANE] > 0 && line_code::unbalanced_6b(octet[4:0])) begin
            logic [10:0] result;
            inject_disparity[LANE]--;
            injected_disparity[LANE]++;
            error_spacing = 9;
            sample_ignore[int'(sample_index % SAMPLE_DEPTH)] = 1'b1;
            last_valid = 1'b0;
            result    = line_code::encode_8b10b(octet, 1'b0, !disparity);
            disparity = result[10];
            return result[9:0];
        end

        // Character replacement
        if (last_valid && octet == last_octet && !last_replaced) begin
            last_replaced = 1'b1;
            last_octet    = octet;
            return encode(multiframe_end ? K28_3 : K28_7, 1'b1);
        end
        last_replaced = 1'b0;
        last_valid    = 1'b1;
        last_octet    = octet;
        return encode(octet, 1'b0);
    endfunction

    function automatic logic [19:0] make_word(input longint word);
        logic [9:0] characters [2];
        if (tx_pending[LANE] && word >= tx_cgs_word[LANE]) begin
            tx_pending[LANE] = 1'b0;
            state     = STATE_CGS;
            ilas_word = tx_ilas_word[LANE];
            data_word = tx_ilas_word[LANE] + ILAS_WORDS;
            base      = tx_base[LANE];
        end
        if (state == STATE_CGS && word >= ilas_word) begin
            state = STATE_ILAS;
        end
        if (state == STATE_ILAS && word >= data_word) begin
            state         = STATE_DATA;
            last_valid    = 1'b0;
            last_replaced = 1'b0;
        end
        for (int half = 0; half < 2; half++) begin
            case (state)
                STATE_CGS: begin
                    if (LANE == cgs_tail_lane && word == ilas_word - 1 && cgs_tail_other[half]) begin
                        characters[half] = encode(K28_7, 1'b1);
                    end else begin
                        characters[half] = encode(K28_5, 1'b1);
                    end
                end
                STATE_ILAS: characters[half] = ilas_character(int'(2 * (word - ilas_word)) + half);
                default:    characters[half] = data_character(word, half);
            endcase
        end
        if (state == STATE_DATA) begin
            if (inject_burst[LANE] > 0) begin
                inject_burst[LANE]--;
            end
            if (error_spacing > 0) begin
                error_spacing--;
            end
        end
        return {characters[0], characters[1]};
    endfunction

    // ------------------------------------------------------------
    // Transmitter word clock
    // ------------------------------------------------------------
    initial begin
        longint word;
        wait (timebase_ready);
        word = 0;
        forever begin
            real wait_ns;
            wait_ns = tx_word_time(word) - $realtime;
            if (wait_ns > 0.0) begin
                #(wait_ns);
            end
            words[int'(word % 256)] = make_word(word);
            word++;
        end
    end

    // ------------------------------------------------------------
    // Line and recovered clock
    // ------------------------------------------------------------
    // The deserializer presents the 20 most recent whole bits that have reached it,
    // so delay, clock phase and change time together set a random word boundary.
    function automatic logic [19:0] line_word(input real change_time);
        longint     newest;
        logic [19:0] result;
        real        position;
        position = (change_time - lane_delay_ns[LANE] - cycle_time(real'(tx_phase_cycles))) / bit_period_ns;
        newest   = longint'($floor(position)) - 1;
        for (int i = 0; i < 20; i++) begin
            longint bit_index;
            bit_index = newest - 19 + i;
            if (bit_index < 0) begin
                result[19 - i] = 1'b0;
            end else begin
                result[19 - i] = words[int'((bit_index / 20) % 256)][19 - int'(bit_index % 20)];
            end
        end
        return result;
    endfunction

    initial begin
        real rise;
        real next_rise;
        real phase;
        lane_clk  = 1'b0;
        lane_data = 20'd0;
        wait (timebase_ready);
        phase     = lane_phase_ns[LANE];
        next_rise = phase;
        while (next_rise < $realtime + 1.0) begin
            next_rise += lane_period_ns;
        end
        forever begin
            #(next_rise - $realtime);
            lane_clk = 1'b1;
            rise     = next_rise;
            #(lane_change_ns[LANE]);
            lane_data = line_word(rise + lane_change_ns[LANE]);
            #(lane_period_ns / 2.0 - lane_change_ns[LANE]);
            lane_clk = 1'b0;

            // Next edge, stretched for a stall or a new phase, never shortened
            next_rise = rise + lane_period_ns;
            if (lane_stall_words[LANE] > 0) begin
                next_rise += real'(lane_stall_words[LANE]) * lane_period_ns;
                lane_stall_words[LANE] = 0;
            end
            if (lane_phase_ns[LANE] != phase) begin
                phase = lane_phase_ns[LANE];
                next_rise = phase + lane_period_ns * $ceil((next_rise - phase) / lane_period_ns);
            end
        end
    end

endmodule
