// ----------------------------------------------------------------
// sobralia_tb_pkg.sv: shared bench state, line code and models
// ----------------------------------------------------------------

`timescale 1ns/1ps

package sobralia_tb_pkg;

    // ------------------------------------------------------------
    // Link and hop constants
    // ------------------------------------------------------------
    localparam int HOP_CYCLES        = 880;
    localparam int MULTIFRAME_CYCLES = 110;
    localparam int LANES             = 4;
    localparam int TAPS              = 4;
    localparam int WORDS_PER_MF      = 16;
    localparam int ILAS_WORDS        = 64;
    localparam int ILAS_READ_CYCLES  = 330;
    localparam int SAMPLE_DELAY      = 3;

    localparam logic [7:0] K28_0 = 8'h1C;
    localparam logic [7:0] K28_3 = 8'h7C;
    localparam logic [7:0] K28_4 = 8'h9C;
    localparam logic [7:0] K28_5 = 8'hBC;
    localparam logic [7:0] K28_7 = 8'hFC;

    localparam real PI = 3.14159265358979323846;

    // ------------------------------------------------------------
    // Check bookkeeping
    // ------------------------------------------------------------
    int error_count = 0;
    int check_count = 0;

    function automatic void fail(input string message);
        error_count++;
        if (error_count <= 60) begin
            $display("[%0.1f ns] CHECK FAILED: %s", $realtime, message);
        end
    endfunction

    function automatic void pass_check();
        check_count++;
    endfunction

    function automatic void expect_true(input bit condition, input string message);
        if (condition) begin
            pass_check();
        end else begin
            fail(message);
        end
    endfunction

    function automatic void note(input string message);
        $display("[%0.1f ns] %s", $realtime, message);
    endfunction

    // ------------------------------------------------------------
    // Time base
    // ------------------------------------------------------------
    // Lane clocks share the core reference, so a lane word lasts exactly 55/8 core
    // periods; 16 words then span one 110-cycle multiframe with no drift.
    real period_ns      = 7.272;
    real lane_period_ns = 7.272 * 55.0 / 8.0;
    real bit_period_ns  = 7.272 * 55.0 / 160.0;
    real core_edge0_ns  = 20.0;
    bit  timebase_ready = 1'b0;
    int  core_cycle     = -1;

    int  tx_phase_cycles = 0;
    int  release_phase   = 60;

    function automatic real cycle_time(input real cycle);
        return core_edge0_ns + cycle * period_ns;
    endfunction

    function automatic real tx_word_cycle(input longint word);
        return real'(tx_phase_cycles) + 55.0 * real'(word) / 8.0;
    endfunction

    function automatic real tx_word_time(input longint word);
        return cycle_time(tx_word_cycle(word));
    endfunction

    function automatic longint tx_word_now();
        real position;
        position = ($realtime - cycle_time(real'(tx_phase_cycles))) / lane_period_ns;
        if (position < 0.0) begin
            return 0;
        end
        return longint'($floor(position));
    endfunction

    function automatic int modulo(input longint value, input int divisor);
        longint remainder;
        remainder = value % divisor;
        if (remainder < 0) begin
            remainder += divisor;
        end
        return int'(remainder);
    endfunction

    // Cycles from release, modulo 55, that carry samples
    function automatic bit is_sample_offset(input int offset);
        case (offset)
            3, 6, 9, 12, 16, 19, 23, 26, 30, 33, 37, 40, 44, 47, 51, 54: return 1'b1;
            default: return 1'b0;
        endcase
    endfunction

    function automatic bit is_first_sample_offset(input int offset);
        case (offset)
            3, 9, 16, 23, 30, 37, 44, 51: return 1'b1;
            default: return 1'b0;
        endcase
    endfunction

    function automatic bit is_output_offset(input int offset);
        case (offset)
            2, 9, 16, 23, 30, 37, 44, 51: return 1'b1;
            default: return 1'b0;
        endcase
    endfunction

    // ------------------------------------------------------------
    // 8b/10b encoder
    // ------------------------------------------------------------
    // Codes are written {a,b,c,d,e,i,f,g,h,j} with a in bit 9, as sent on the lane.
    class line_code;

        static function automatic logic [5:0] code_5b6b(input logic [4:0] value);
            case (value)
                5'd0:  return 6'b100111;
                5'd1:  return 6'b011101;
                5'd2:  return 6'b101101;
                5'd3:  return 6'b110001;
                5'd4:  return 6'b110101;
                5'd5:  return 6'b101001;
                5'd6:  return 6'b011001;
                5'd7:  return 6'b111000;
                5'd8:  return 6'b111001;
                5'd9:  return 6'b100101;
                5'd10: return 6'b010101;
                5'd11: return 6'b110100;
                5'd12: return 6'b001101;
                5'd13: return 6'b101100;
                5'd14: return 6'b011100;
                5'd15: return 6'b010111;
                5'd16: return 6'b011011;
                5'd17: return 6'b100011;
                5'd18: return 6'b010011;
                5'd19: return 6'b110010;
                5'd20: return 6'b001011;
                5'd21: return 6'b101010;
                5'd22: return 6'b011010;
                5'd23: return 6'b111010;
                5'd24: return 6'b110011;
                5'd25: return 6'b100110;
                5'd26: return 6'b010110;
                5'd27: return 6'b110110;
                5'd28: return 6'b001110;
                5'd29: return 6'b101110;
                5'd30: return 6'b011110;
                default: return 6'b101011;
            endcase
        endfunction

        static function automatic logic [3:0] code_3b4b(input logic [2:0] value);
            case (value)
                3'd0: return 4'b1011;
                3'd1: return 4'b1001;
                3'd2: return 4'b0101;
                3'd3: return 4'b1100;
                3'd4: return 4'b1101;
                3'd5: return 4'b1010;
                3'd6: return 4'b0110;
                default: return 4'b1110;
            endcase
        endfunction

        static function automatic int ones(input logic [5:0] value);
            int count;
            count = 0;
            for (int i = 0; i < 6; i++) begin
                count += int'(value[i]);
            end
            return count;
        endfunction

        static function automatic bit unbalanced_6b(input logic [4:0] value);
            return ones(code_5b6b(value)) != 3;
        endfunction

        // Returns {new running disparity, code}; disparity 1 is RD+.
        static function automatic logic [10:0] encode_8b10b(input logic [7:0] octet, input bit control,
                                                            input bit disparity);
            logic [4:0] low;
            logic [2:0] high;
            logic [5:0] six;
            logic [3:0] four;
            bit         running;
            bit         alternate;
            int         weight;

            low     = octet[4:0];
            high    = octet[7:5];
            running = disparity;

            // 5b/6b sub-block
            if (control) begin
                six = running ? 6'b110000 : 6'b001111;
            end else begin
                six = code_5b6b(low);
                if (running && (ones(six) != 3 || low == 5'd7)) begin
                    six = ~six;
                end
            end
            weight = ones(six);
            if (weight > 3) begin
                running = 1'b1;
            end else if (weight < 3) begin
                running = 1'b0;
            end

            // 3b/4b sub-block
            alternate = (!running && (low == 5'd17 || low == 5'd18 || low == 5'd20)) ||
                        (running && (low == 5'd11 || low == 5'd13 || low == 5'd14)) ||
                        control;
            if (high == 3'd7 && alternate) begin
                four = 4'b0111;
            end else begin
                four = code_3b4b(high);
            end
            if (running && (high == 3'd0 || high == 3'd3 || high == 3'd4 || high == 3'd7)) begin
                four = ~four;
            end
            if (control && !running && (high == 3'd1 || high == 3'd2 || high == 3'd5 || high == 3'd6)) begin
                four = ~four;
            end
            weight = int'(four[0]) + int'(four[1]) + int'(four[2]) + int'(four[3]);
            if (weight > 2) begin
                running = 1'b1;
            end else if (weight < 2) begin
                running = 1'b0;
            end

            return {running, six, four};
        endfunction
    endclass

    // ------------------------------------------------------------
    // Transmit schedule, shared by the four lane transmitters
    // ------------------------------------------------------------
    real    lane_phase_ns    [LANES];
    real    lane_delay_ns    [LANES];
    real    lane_change_ns   [LANES];
    int     lane_stall_words [LANES];

    bit     tx_pending       [LANES];
    longint tx_cgs_word      [LANES];
    longint tx_ilas_word     [LANES];
    longint tx_base          [LANES];

    int     inject_code      [LANES];
    int     inject_disparity [LANES];
    int     inject_burst     [LANES];

    // The last CGS word before the ILAS of one lane, with another character
    // in place of a /K/ where cgs_tail_other is set
    int     cgs_tail_lane      = -1;
    bit     cgs_tail_other [2] = '{1'b0, 1'b0};

    // Octet of the second ILAS frame, after the first /R/, or -1 for the ramp
    int     ilas_second_octet  = -1;
    int     injected_code      [LANES];
    int     injected_disparity [LANES];

    localparam int SESSIONS = 256;
    longint session_data_word [SESSIONS];
    longint session_base      [SESSIONS];
    int     session_count = 0;

    function automatic void randomize_lanes(input real skew_words);
        for (int lane = 0; lane < LANES; lane++) begin
            lane_phase_ns[lane]  = lane_period_ns * (real'($urandom % 10000) / 10000.0);
            lane_delay_ns[lane]  = 1.0 + skew_words * lane_period_ns * (real'($urandom % 10000) / 10000.0);
            lane_change_ns[lane] = 2.0 + 20.0 * (real'($urandom % 10000) / 10000.0);
        end
    endfunction

    // Sends CGS from word cgs_word, ILAS from the multiframe at ilas_word, then data
    // that continues the sample stream where the previous session stopped. Lanes
    // left out of lanes keep sending what they sent before.
    function automatic void schedule_link(input longint cgs_word, input longint ilas_word,
                                          input int late_lane, input int late_words,
                                          input logic [3:0] lanes = 4'b1111);
        longint base;
        int     last;
        if (session_count == 0) begin
            base = 0;
        end else begin
            last = (session_count - 1) % SESSIONS;
            base = session_base[last];
            if (cgs_word > session_data_word[last]) begin
                base += 2 * (cgs_word - session_data_word[last]);
            end
        end
        for (int lane = 0; lane < LANES; lane++) begin
            tx_cgs_word[lane]  = cgs_word;
            tx_ilas_word[lane] = ilas_word + ((lane == late_lane) ? late_words : 0);
            tx_base[lane]      = base;
            tx_pending[lane]   = lanes[lane];
        end
        session_data_word[session_count % SESSIONS] = ilas_word + ILAS_WORDS;
        session_base[session_count % SESSIONS]      = base;
        session_count++;
    endfunction

    // ------------------------------------------------------------
    // Transmit sample source
    // ------------------------------------------------------------
    typedef enum int {
        SOURCE_WIFI,
        SOURCE_WHITE,
        SOURCE_EDGE,
        SOURCE_WINDOW,
        SOURCE_ZERO
    } source_t;

    source_t source_mode = SOURCE_WIFI;
    real     source_rms  = 3000.0;

    // Windows of 128 samples, each repeated from its first source index on
    localparam int WINDOWS = 8;

    int      window_re [WINDOWS][128];
    int      window_im [WINDOWS][128];
    longint  window_start [WINDOWS];
    int      window_count = 0;

    localparam int SAMPLE_DEPTH = 1 << 20;
    localparam int REF_DEPTH    = 1 << 12;

    int unsigned sample_store  [SAMPLE_DEPTH];
    bit          sample_ignore [SAMPLE_DEPTH];
    longint      samples_made = 0;

    int     source_re [REF_DEPTH];
    int     source_im [REF_DEPTH];
    longint sources_made = 0;

    real ofdm_re [80];
    real ofdm_im [80];
    int  ofdm_position = 80;

    function automatic real uniform();
        return (real'($urandom) + 0.5) / 4294967296.0;
    endfunction

    function automatic real gaussian();
        return $sqrt(-2.0 * $ln(uniform())) * $cos(2.0 * PI * uniform());
    endfunction

    function automatic int clip16(input real value);
        real rounded;
        rounded = $floor(value + 0.5);
        if (rounded > 32767.0) begin
            return 32767;
        end
        if (rounded < -32768.0) begin
            return -32768;
        end
        return int'(rounded);
    endfunction

    // ------------------------------------------------------------
    // Discrete Fourier transform
    // ------------------------------------------------------------
    class fourier;

        // In-place radix-2 transform of the first points entries, exp(-j) forward
        // and exp(+j) inverse, without scaling
        static function automatic void transform(inout real re [256], inout real im [256], input int points,
                                                 input bit inverse);
            int bits;
            bits = $clog2(points);
            for (int n = 0; n < points; n++) begin
                int reversed;
                reversed = 0;
                for (int b = 0; b < bits; b++) begin
                    reversed |= ((n >> b) & 1) << (bits - 1 - b);
                end
                if (reversed > n) begin
                    real swap;
                    swap         = re[n];
                    re[n]        = re[reversed];
                    re[reversed] = swap;
                    swap         = im[n];
                    im[n]        = im[reversed];
                    im[reversed] = swap;
                end
            end
            for (int size = 2; size <= points; size *= 2) begin
                for (int start = 0; start < points; start += size) begin
                    for (int i = 0; i < size / 2; i++) begin
                        real angle;
                        real w_re;
                        real w_im;
                        real t_re;
                        real t_im;
                        int  top;
                        int  bottom;
                        angle  = (inverse ? 2.0 : -2.0) * PI * real'(i) / real'(size);
                        w_re   = $cos(angle);
                        w_im   = $sin(angle);
                        top    = start + i;
                        bottom = top + size / 2;
                        t_re   = re[bottom] * w_re - im[bottom] * w_im;
                        t_im   = re[bottom] * w_im + im[bottom] * w_re;
                        re[bottom] = re[top] - t_re;
                        im[bottom] = im[top] - t_im;
                        re[top]    = re[top] + t_re;
                        im[top]    = im[top] + t_im;
                    end
                end
            end
        endfunction

        // Power per bin of a reference window, as the engine scales it
        static function automatic void spectrum(input real x_re [256], input real x_im [256],
                                                output real power [256]);
            real a_re [256];
            real a_im [256];
            a_re = x_re;
            a_im = x_im;
            transform(a_re, a_im, 256, 1'b0);
            for (int k = 0; k < 256; k++) begin
                power[k] = (a_re[k] * a_re[k] + a_im[k] * a_im[k]) / 256.0;
            end
        endfunction

    endclass

    // ------------------------------------------------------------
    // Transmit sample stream
    // ------------------------------------------------------------
    class tx_stream;

        // One 20 Msps OFDM symbol: 52 used subcarriers of 64, cyclic prefix of 16
        static function automatic void make_ofdm_symbol();
            real carrier_re [256];
            real carrier_im [256];
            real scale;
            real level [4];
            level[0] = -3.0;
            level[1] = -1.0;
            level[2] = 1.0;
            level[3] = 3.0;
            for (int k = 0; k < 256; k++) begin
                carrier_re[k] = 0.0;
                carrier_im[k] = 0.0;
            end
            for (int k = -26; k <= 26; k++) begin
                if (k != 0) begin
                    if (k == -21 || k == -7 || k == 7 || k == 21) begin
                        carrier_re[(k + 64) % 64] = (($urandom % 2) == 0) ? 1.0 : -1.0;
                    end else begin
                        carrier_re[(k + 64) % 64] = level[$urandom % 4] / $sqrt(10.0);
                        carrier_im[(k + 64) % 64] = level[$urandom % 4] / $sqrt(10.0);
                    end
                end
            end
            fourier::transform(carrier_re, carrier_im, 64, 1'b1);
            scale = source_rms / $sqrt(26.0);
            for (int n = 0; n < 64; n++) begin
                ofdm_re[n + 16] = scale * carrier_re[n];
                ofdm_im[n + 16] = scale * carrier_im[n];
            end
            for (int n = 0; n < 16; n++) begin
                ofdm_re[n] = ofdm_re[n + 64];
                ofdm_im[n] = ofdm_im[n + 64];
            end
            ofdm_position = 0;
        endfunction

        static function automatic void make_sources(input longint upto);
            while (sources_made <= upto) begin
                int slot;
                slot = int'(sources_made % REF_DEPTH);
                case (source_mode)
                    SOURCE_WIFI: begin
                        if (ofdm_position >= 80) begin
                            make_ofdm_symbol();
                        end
                        source_re[slot] = clip16(ofdm_re[ofdm_position]);
                        source_im[slot] = clip16(ofdm_im[ofdm_position]);
                        ofdm_position++;
                    end
                    SOURCE_WHITE: begin
                        source_re[slot] = clip16(source_rms * gaussian());
                        source_im[slot] = clip16(source_rms * gaussian());
                    end
                    // Real parts of at most -16384 and of exactly 16368, 32 samples apart,
                    // make the rotated difference of the 64-point stage -32752, one step
                    // from the value whose negation saturates. Every frame gets eight such
                    // operands whatever its alignment.
                    SOURCE_EDGE: begin
                        int  position;
                        bit  low;
                        position = int'(sources_made % 64);
                        low      = (position < 32) ? (position % 2 == 0) : (position % 2 == 1);
                        source_re[slot] = low ? -16384 - int'($urandom % 16385) : 16368;
                        source_im[slot] = clip16(source_rms * gaussian());
                    end
                    // White until the first window starts
                    SOURCE_WINDOW: begin
                        int chosen;
                        int position;
                        chosen = -1;
                        for (int k = 0; k < window_count; k++) begin
                            if (sources_made >= window_start[k]) begin
                                chosen = k;
                            end
                        end
                        if (chosen < 0) begin
                            source_re[slot] = clip16(source_rms * gaussian());
                            source_im[slot] = clip16(source_rms * gaussian());
                        end else begin
                            position        = int'((sources_made - window_start[chosen]) % 128);
                            source_re[slot] = window_re[chosen][position];
                            source_im[slot] = window_im[chosen][position];
                        end
                    end
                    default: begin
                        source_re[slot] = 0;
                        source_im[slot] = 0;
                    end
                endcase
                sources_made++;
            end
        endfunction

        static function automatic int source_part(input longint index, input bit imaginary);
            if (index < 0) begin
                return 0;
            end
            return imaginary ? source_im[int'(index % REF_DEPTH)] : source_re[int'(index % REF_DEPTH)];
        endfunction

        // 40 Msps stream: even samples are the 20 Msps source, odd ones a half-band
        // interpolation of their neighbours.
        static function automatic int unsigned sample(input longint index);
            while (samples_made <= index) begin
                longint k;
                int     re;
                int     im;
                k = samples_made / 2;
                make_sources(k + 2);
                if (samples_made % 2 == 0) begin
                    re = source_part(k, 1'b0);
                    im = source_part(k, 1'b1);
                end else begin
                    re = clip16((9.0 * real'(source_part(k, 1'b0) + source_part(k + 1, 1'b0)) -
                                 real'(source_part(k - 1, 1'b0) + source_part(k + 2, 1'b0))) / 16.0);
                    im = clip16((9.0 * real'(source_part(k, 1'b1) + source_part(k + 1, 1'b1)) -
                                 real'(source_part(k - 1, 1'b1) + source_part(k + 2, 1'b1))) / 16.0);
                end
                sample_store[int'(samples_made % SAMPLE_DEPTH)]  = {re[15:0], im[15:0]};
                sample_ignore[int'(samples_made % SAMPLE_DEPTH)] = 1'b0;
                samples_made++;
            end
            return sample_store[int'(index % SAMPLE_DEPTH)];
        endfunction

    endclass

    function automatic logic [7:0] lane_octet(input int unsigned sample, input int lane);
        case (lane)
            0: return sample[31:24];
            1: return sample[23:16];
            2: return sample[15:8];
            default: return sample[7:0];
        endcase
    endfunction

    // ------------------------------------------------------------
    // Reference history as the block writes it, and hop snapshots
    // ------------------------------------------------------------
    localparam int HISTORY_DEPTH = 1 << 16;
    localparam int CYCLE_DEPTH   = 1 << 15;

    int     history_re    [HISTORY_DEPTH];
    int     history_im    [HISTORY_DEPTH];
    int     history_cycle [HISTORY_DEPTH];
    int     history_tap   [HISTORY_DEPTH][TAPS];
    int     history_epoch [HISTORY_DEPTH];
    int     reference_at  [CYCLE_DEPTH];
    int     reference_count = 0;

    int     tap_word [TAPS];
    int     hop_newest [64];
    bit     hop_grid_known = 1'b0;

    // Fresh windows: a frame 1 whose snapshot follows the 256th reference sample
    // written since the release, with the link running since then
    localparam int FRESH_SAMPLES = 256;

    bit     hop_fresh [64];
    int     hop_written [64];
    bit     link_seen_running = 1'b0;
    int     link_stop_cycle   = -1;
    int     release_reference = 0;

    function automatic int history_part(input int index, input bit imaginary);
        if (index < 0 || index <= reference_count - HISTORY_DEPTH) begin
            return 0;
        end
        return imaginary ? history_im[index % HISTORY_DEPTH] : history_re[index % HISTORY_DEPTH];
    endfunction

    function automatic int signed10(input logic [9:0] value);
        return int'($signed(value));
    endfunction

    // ------------------------------------------------------------
    // Leakage and analog canceller model
    // ------------------------------------------------------------
    // Each delay path is a Kaiser-windowed sinc of 33 taps, so fractional delays
    // follow the canceller's steering closely over the occupied band.
    localparam int FIR_HALF = 16;
    localparam int FIR_TAPS = 2 * FIR_HALF + 1;
    localparam int DIGITAL_PATHS = 2;

    real leak_gain_re  [TAPS];
    real leak_gain_im  [TAPS];
    real leak_delay    [TAPS];
    int  leak_first    [TAPS];
    real leak_fir      [TAPS][FIR_TAPS];

    real digital_gain_re [DIGITAL_PATHS];
    real digital_gain_im [DIGITAL_PATHS];
    int  digital_delay   [DIGITAL_PATHS];

    // The canceller's delay lines are retuned while its taps read 0. A sample
    // keeps the setting in force when it left, so two settings are held.
    real analog_delay  [2][TAPS];
    int  analog_first  [2][TAPS];
    real analog_fir    [2][TAPS][FIR_TAPS];
    int  analog_epoch  = 0;

    function automatic int signed_bin(input int k);
        return (k < 128) ? k : k - 256;
    endfunction

    function automatic real steering_angle(input int theta, input int k);
        return 2.0 * PI * real'(modulo(longint'(theta) * longint'(signed_bin(k)), 1024)) / 1024.0;
    endfunction

    // Path responses, the firmware's P matrix and the expected fit. A loop body
    // that calls another method of this class makes its calls first and sums
    // afterwards: Verilator 5.046 loses a local's update made in a loop ahead of
    // such a call, and reads the value from before the loop.
    class path_model;

        static function automatic real bessel_i0(input real x);
            real sum;
            real term;
            sum  = 1.0;
            term = 1.0;
            for (int k = 1; k < 30; k++) begin
                term = term * (x / (2.0 * real'(k))) * (x / (2.0 * real'(k)));
                sum += term;
            end
            return sum;
        endfunction

        static function automatic real windowed_sinc(input real x);
            real sinc;
            real position;
            real beta;
            beta = 7.0;
            if (x > -1.0e-9 && x < 1.0e-9) begin
                sinc = 1.0;
            end else begin
                sinc = $sin(PI * x) / (PI * x);
            end
            position = x / real'(FIR_HALF + 1);
            if (position >= 1.0 || position <= -1.0) begin
                return 0.0;
            end
            return sinc * bessel_i0(beta * $sqrt(1.0 - position * position)) / bessel_i0(beta);
        endfunction

        static function automatic void set_leak_delay(input int tap, input real delay);
            leak_delay[tap] = delay;
            leak_first[tap] = int'($floor(delay)) - FIR_HALF;
            for (int i = 0; i < FIR_TAPS; i++) begin
                leak_fir[tap][i] = windowed_sinc(real'(leak_first[tap] + i) - delay);
            end
        endfunction

        // Takes effect for the reference samples that leave after the call
        static function automatic void set_analog_delays(input real delay [TAPS]);
            int slot;
            slot = (analog_epoch + 1) % 2;
            for (int t = 0; t < TAPS; t++) begin
                analog_delay[slot][t] = delay[t];
                analog_first[slot][t] = int'($floor(delay[t])) - FIR_HALF;
                for (int i = 0; i < FIR_TAPS; i++) begin
                    analog_fir[slot][t][i] = windowed_sinc(real'(analog_first[slot][t] + i) - delay[t]);
                end
            end
            analog_epoch++;
        endfunction

        // Response of a path whose taps start at sample offset first
        static function automatic void fir_response(input int k, input int first, input real taps [FIR_TAPS],
                                                    output real re, output real im);
            real sum_re;
            real sum_im;
            sum_re = 0.0;
            sum_im = 0.0;
            for (int i = 0; i < FIR_TAPS; i++) begin
                real angle;
                angle = 2.0 * PI * real'(modulo(longint'(k) * longint'(first + i), 256)) / 256.0;
                sum_re += taps[i] * $cos(angle);
                sum_im -= taps[i] * $sin(angle);
            end
            re = sum_re;
            im = sum_im;
        endfunction


        static function automatic void leak_response(input int k, output real re, output real im);
            real sum_re;
            real sum_im;
            sum_re = 0.0;
            sum_im = 0.0;
            for (int t = 0; t < TAPS; t++) begin
                real path_re;
                real path_im;
                fir_response(k, leak_first[t], leak_fir[t], path_re, path_im);
                sum_re += leak_gain_re[t] * path_re - leak_gain_im[t] * path_im;
                sum_im += leak_gain_re[t] * path_im + leak_gain_im[t] * path_re;
            end
            for (int d = 0; d < DIGITAL_PATHS; d++) begin
                real angle;
                angle = 2.0 * PI * real'(modulo(longint'(k) * longint'(digital_delay[d]), 256)) / 256.0;
                sum_re += digital_gain_re[d] * $cos(angle) + digital_gain_im[d] * $sin(angle);
                sum_im += digital_gain_im[d] * $cos(angle) - digital_gain_re[d] * $sin(angle);
            end
            re = sum_re;
            im = sum_im;
        endfunction

        // Solves M x = v for a 4x4 complex system, partial pivoting
        static function automatic void solve4(input real m_re [TAPS][TAPS], input real m_im [TAPS][TAPS],
                                              input real v_re [TAPS], input real v_im [TAPS],
                                              output real x_re [TAPS], output real x_im [TAPS]);
            real a_re [TAPS][TAPS+1];
            real a_im [TAPS][TAPS+1];
            for (int r = 0; r < TAPS; r++) begin
                for (int c = 0; c < TAPS; c++) begin
                    a_re[r][c] = m_re[r][c];
                    a_im[r][c] = m_im[r][c];
                end
                a_re[r][TAPS] = v_re[r];
                a_im[r][TAPS] = v_im[r];
            end
            for (int col = 0; col < TAPS; col++) begin
                int  pivot;
                real best;
                real p_re;
                real p_im;
                real p_mag;
                pivot = col;
                best  = 0.0;
                for (int r = col; r < TAPS; r++) begin
                    real mag;
                    mag = a_re[r][col] * a_re[r][col] + a_im[r][col] * a_im[r][col];
                    if (mag > best) begin
                        best  = mag;
                        pivot = r;
                    end
                end
                for (int c = 0; c <= TAPS; c++) begin
                    real swap_re;
                    real swap_im;
                    swap_re = a_re[col][c];
                    swap_im = a_im[col][c];
                    a_re[col][c] = a_re[pivot][c];
                    a_im[col][c] = a_im[pivot][c];
                    a_re[pivot][c] = swap_re;
                    a_im[pivot][c] = swap_im;
                end
                p_mag = a_re[col][col] * a_re[col][col] + a_im[col][col] * a_im[col][col];
                p_re  = a_re[col][col] / p_mag;
                p_im  = -a_im[col][col] / p_mag;
                for (int c = 0; c <= TAPS; c++) begin
                    real t_re;
                    t_re         = a_re[col][c] * p_re - a_im[col][c] * p_im;
                    a_im[col][c] = a_re[col][c] * p_im + a_im[col][c] * p_re;
                    a_re[col][c] = t_re;
                end
                for (int r = 0; r < TAPS; r++) begin
                    if (r != col) begin
                        real f_re;
                        real f_im;
                        f_re = a_re[r][col];
                        f_im = a_im[r][col];
                        for (int c = 0; c <= TAPS; c++) begin
                            a_re[r][c] -= f_re * a_re[col][c] - f_im * a_im[col][c];
                            a_im[r][c] -= f_re * a_im[col][c] + f_im * a_re[col][c];
                        end
                    end
                end
            end
            for (int r = 0; r < TAPS; r++) begin
                x_re[r] = a_re[r][TAPS];
                x_im[r] = a_im[r][TAPS];
            end
        endfunction

        // P = (A^H A + delta I)^-1 over all 256 bins, in Q18, as firmware loads it
        static function automatic void make_p(input int theta [TAPS], input real delta, output int p_word [16]);
            real m_re [TAPS][TAPS];
            real m_im [TAPS][TAPS];
            for (int t = 0; t < TAPS; t++) begin
                for (int j = 0; j < TAPS; j++) begin
                    m_re[t][j] = (t == j) ? delta : 0.0;
                    m_im[t][j] = 0.0;
                    for (int k = 0; k < 256; k++) begin
                        real angle;
                        angle = steering_angle(theta[t], k) - steering_angle(theta[j], k);
                        m_re[t][j] += $cos(angle);
                        m_im[t][j] += $sin(angle);
                    end
                end
            end
            for (int c = 0; c < TAPS; c++) begin
                real e_re [TAPS];
                real e_im [TAPS];
                real x_re [TAPS];
                real x_im [TAPS];
                for (int r = 0; r < TAPS; r++) begin
                    e_re[r] = (r == c) ? 1.0 : 0.0;
                    e_im[r] = 0.0;
                end
                solve4(m_re, m_im, e_re, e_im, x_re, x_im);
                for (int r = 0; r < TAPS; r++) begin
                    int word_re;
                    int word_im;
                    word_re = clip16(x_re[r] * 262144.0);
                    word_im = clip16(x_im[r] * 262144.0);
                    p_word[4 * r + c] = {word_re[15:0], word_im[15:0]};
                end
            end
        endfunction

        // Tap values at which the loop settles: the total response W + A a follows the
        // leakage in the bins that adapt and keeps its cleared value elsewhere, and the
        // correction holds A^H W = delta a.
        static function automatic void expected_fit(input int theta [TAPS], input real delta, input bit adapted [256],
                                                    output real fit_re [TAPS], output real fit_im [TAPS]);
            real m_re [TAPS][TAPS];
            real m_im [TAPS][TAPS];
            real v_re [TAPS];
            real v_im [TAPS];
            real s_re [256][TAPS];
            real s_im [256][TAPS];
            real h_re [256];
            real h_im [256];
            for (int k = 0; k < 256; k++) begin
                leak_response(k, h_re[k], h_im[k]);
                for (int t = 0; t < TAPS; t++) begin
                    fir_response(k, analog_first[analog_epoch % 2][t], analog_fir[analog_epoch % 2][t], s_re[k][t],
                                 s_im[k][t]);
                end
            end
            for (int t = 0; t < TAPS; t++) begin
                v_re[t] = 0.0;
                v_im[t] = 0.0;
                for (int j = 0; j < TAPS; j++) begin
                    m_re[t][j] = (t == j) ? delta : 0.0;
                    m_im[t][j] = 0.0;
                end
            end
            for (int k = 0; k < 256; k++) begin
                for (int t = 0; t < TAPS; t++) begin
                    real c_re;
                    real c_im;
                    c_re = $cos(steering_angle(theta[t], k));
                    c_im = $sin(steering_angle(theta[t], k));
                    if (adapted[k]) begin
                        v_re[t] += c_re * h_re[k] - c_im * h_im[k];
                        v_im[t] += c_re * h_im[k] + c_im * h_re[k];
                    end
                    for (int j = 0; j < TAPS; j++) begin
                        real a_re;
                        real a_im;
                        if (adapted[k]) begin
                            a_re = s_re[k][j];
                            a_im = s_im[k][j];
                        end else begin
                            a_re = $cos(steering_angle(theta[j], k));
                            a_im = -$sin(steering_angle(theta[j], k));
                        end
                        m_re[t][j] += c_re * a_re - c_im * a_im;
                        m_im[t][j] += c_re * a_im + c_im * a_re;
                    end
                end
            end
            solve4(m_re, m_im, v_re, v_im, fit_re, fit_im);
        endfunction

        // Output of one delay path for reference sample index
        static function automatic void path_output(input int index, input int first, input real taps [FIR_TAPS],
                                                   output real re, output real im);
            real sum_re;
            real sum_im;
            sum_re = 0.0;
            sum_im = 0.0;
            for (int i = 0; i < FIR_TAPS; i++) begin
                sum_re += taps[i] * real'(history_part(index - first - i, 1'b0));
                sum_im += taps[i] * real'(history_part(index - first - i, 1'b1));
            end
            re = sum_re;
            im = sum_im;
        endfunction

        // Leakage and analog canceller output for reference sample index, with the
        // tap words in force when that sample left
        static function automatic void residual(input int index, output real leak_re, output real leak_im,
                                                output real total_re, output real total_im);
            real path_sum_re;
            real path_sum_im;
            real digital_re;
            real digital_im;
            real canceller_re;
            real canceller_im;
            int  slot;
            path_sum_re  = 0.0;
            path_sum_im  = 0.0;
            canceller_re = 0.0;
            canceller_im = 0.0;
            slot         = history_epoch[index % HISTORY_DEPTH] % 2;
            for (int t = 0; t < TAPS; t++) begin
                real leak_path_re;
                real leak_path_im;
                real analog_path_re;
                real analog_path_im;
                real tap_re;
                real tap_im;
                path_output(index, leak_first[t], leak_fir[t], leak_path_re, leak_path_im);
                path_output(index, analog_first[slot][t], analog_fir[slot][t], analog_path_re, analog_path_im);
                tap_re = real'(signed10(history_tap[index % HISTORY_DEPTH][t][19:10])) / 128.0;
                tap_im = real'(signed10(history_tap[index % HISTORY_DEPTH][t][9:0])) / 128.0;
                path_sum_re  += leak_gain_re[t] * leak_path_re - leak_gain_im[t] * leak_path_im;
                path_sum_im  += leak_gain_re[t] * leak_path_im + leak_gain_im[t] * leak_path_re;
                canceller_re += tap_re * analog_path_re - tap_im * analog_path_im;
                canceller_im += tap_re * analog_path_im + tap_im * analog_path_re;
            end
            digital_re = 0.0;
            digital_im = 0.0;
            for (int d = 0; d < DIGITAL_PATHS; d++) begin
                real x_re;
                real x_im;
                x_re = real'(history_part(index - digital_delay[d], 1'b0));
                x_im = real'(history_part(index - digital_delay[d], 1'b1));
                digital_re += digital_gain_re[d] * x_re - digital_gain_im[d] * x_im;
                digital_im += digital_gain_re[d] * x_im + digital_gain_im[d] * x_re;
            end
            leak_re  = path_sum_re + digital_re;
            leak_im  = path_sum_im + digital_im;
            total_re = leak_re - canceller_re;
            total_im = leak_im - canceller_im;
        endfunction

    endclass

endpackage
