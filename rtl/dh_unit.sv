// ----------------------------------------------------------------
// dh_unit.sv: per-bin update dH through an exact pipelined reciprocal
// ----------------------------------------------------------------

module dh_unit (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        advance,
    input  logic        slot,
    input  logic        in_valid,
    input  logic [19:0] in_sxe_re,
    input  logic [19:0] in_sxe_im,
    input  logic [23:0] in_sxx,
    input  logic [15:0] mu,
    input  logic [23:0] sxx_floor,
    output logic        out_valid,
    output logic [15:0] out_dh_re,
    output logic [15:0] out_dh_im
);

    // Items enter in cycles with slot = 0, at most one every two advancing cycles,
    // and every later stage holds an item for two cycles. Twelve divider stages
    // make one restoring step in each cycle, the gain stage forms MU R in two
    // halves, and the product stage forms Sxe G for the real part and then the
    // imaginary part.
    localparam int STAGES = 12;

    logic [23:0] floor_limit;

    logic        gain_valid;
    logic [39:0] gain_sxe;
    logic        gain_below;
    logic        gain_clk;
    logic        gain_phase;
    logic        product_phase;
    logic        operand_clk;
    logic [11:0] gain_multiplier;
    logic [11:0] gain_high;
    logic [15:0] gain_addend;
    logic [16:0] gain_multiplicand;
    logic [28:0] gain_rows [9];
    logic [28:0] gain_sum;
    logic [28:0] gain_carry;
    logic [28:0] gain_total;

    logic        product_valid;
    logic [23:0] product_gain;
    logic [39:0] product_sxe;
    logic        product_below;
    logic        product_clk;
    logic [19:0] product_multiplier;
    logic [44:0] product_rows [12];
    logic [44:0] product_sum;
    logic [44:0] product_carry;
    logic        pair_part;
    logic        pair_below;
    logic [44:0] pair_sum;
    logic [44:0] pair_carry;
    logic        pair_clk;
    logic [15:0] rounded;
    logic [15:0] staged_re;
    logic        staged_clk;
    logic        output_clk;

    assign floor_limit = (sxx_floor < 24'd256) ? 24'd256 : sxx_floor;

    // ------------------------------------------------------------
    // Reciprocal R = floor(2^31 / Sxx)
    // ------------------------------------------------------------

    // Stage s makes the steps for quotient bits 23 - 2s and 22 - 2s. The partial
    // remainder before the step for bit j is at most 2^(31 - j), so a step needs
    // only min(25, 32 - j) bits, and its quotient bit is 0 whenever Sxx has a
    // bit at or above 32 - j. Remainders are kept doubled, ready for the next step.
    for (genvar s = 0; s < STAGES; s++) begin : divider
        localparam int WIDTH      = (10 + 2 * s < 25) ? 10 + 2 * s : 25;
        localparam int KEEP       = (11 + 2 * s < 25) ? 11 + 2 * s : 25;
        localparam int FIRST_TOP  = 9 + 2 * s;
        localparam int SECOND_TOP = 10 + 2 * s;

        logic             phase;
        logic             carry_valid;
        logic [23:0]      carry_divisor;
        logic [39:0]      carry_sxe;
        logic             carry_below;
        logic [KEEP-1:0]  remainder;
        logic             first_bit;
        logic [WIDTH-1:0] source;
        logic             wide;
        logic [WIDTH:0]   difference;
        logic             taken;
        logic [2*s+1:0]   next_quotient;
        logic             step_clk;

        // Item of this stage
        if (s == 0) begin : first
            logic entry_clk;

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    carry_valid <= 1'b0;
                end else if (advance && !slot) begin
                    carry_valid <= in_valid;
                end
            end

            clock_gate entry_gate (
                .clk         (clk),
                .enable      (advance & ~slot & in_valid),
                .test_enable (test_mode),
                .gated_clk   (entry_clk)
            );

            always_ff @(posedge entry_clk) begin
                carry_divisor <= in_sxx;
                carry_sxe     <= {in_sxe_re, in_sxe_im};
                carry_below   <= in_sxx < floor_limit;
            end
        end else begin : later
            logic [2*s-1:0] carry_quotient;
            logic           carry_clk;

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    carry_valid <= 1'b0;
                end else if (advance && !slot) begin
                    carry_valid <= divider[s-1].carry_valid;
                end
            end

            clock_gate carry_gate (
                .clk         (clk),
                .enable      (advance & ~slot & divider[s-1].carry_valid),
                .test_enable (test_mode),
                .gated_clk   (carry_clk)
            );

            always_ff @(posedge carry_clk) begin
                carry_divisor  <= divider[s-1].carry_divisor;
                carry_quotient <= divider[s-1].next_quotient;
                carry_sxe      <= divider[s-1].carry_sxe;
                carry_below    <= divider[s-1].carry_below;
            end
        end

        // Each stage keeps its own copy of slot, reset and toggled like it, because
        // slot would otherwise select across every stage's full width
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                phase <= 1'b0;
            end else if (advance) begin
                phase <= ~phase;
            end
        end

        // Step: the stage before in the first cycle, its own remainder in the second
        if (s == 0) begin : origin
            assign source = phase ? WIDTH'(256) : WIDTH'(remainder);
        end else begin : chain
            assign source = phase ? WIDTH'(divider[s-1].remainder) : WIDTH'(remainder);
        end

        if (SECOND_TOP >= 24) begin : fits
            assign wide = phase && FIRST_TOP < 24 && carry_divisor[23];
        end else begin : narrow
            assign wide = phase ? |carry_divisor[23:FIRST_TOP] : |carry_divisor[23:SECOND_TOP];
        end

        assign difference = (WIDTH+1)'(borrow_difference(25'(source), 25'(WIDTH'(carry_divisor))));
        assign taken      = !wide && !difference[WIDTH];

        clock_gate step_gate (
            .clk         (clk),
            .enable      (advance & carry_valid),
            .test_enable (test_mode),
            .gated_clk   (step_clk)
        );

        always_ff @(posedge step_clk) begin
            if (taken) begin
                remainder <= KEEP'({difference[WIDTH-1:0], 1'b0});
            end else begin
                remainder <= KEEP'({source, 1'b0});
            end
            if (phase) begin
                first_bit <= taken;
            end
        end

        // Quotient bits handed on with the second step
        if (s == 0) begin : top_bits
            assign next_quotient = {first_bit, taken};
        end else begin : more_bits
            assign next_quotient = {later.carry_quotient, first_bit, taken};
        end
    end

    // ------------------------------------------------------------
    // Gain G = rs(MU R, 15, 25)
    // ------------------------------------------------------------

    // The first cycle forms MU R[11:0] + 2^14, the second MU R[23:12] plus the high
    // part of the first; the low twelve bits of MU R never carry into G, so
    // G = (MU R[23:12] + ((MU R[11:0] + 2^14) >> 12)) >> 3.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gain_valid <= 1'b0;
        end else if (advance && !slot) begin
            gain_valid <= divider[STAGES-1].carry_valid;
        end
    end

    clock_gate gain_gate (
        .clk         (clk),
        .enable      (advance & ~slot & divider[STAGES-1].carry_valid),
        .test_enable (test_mode),
        .gated_clk   (gain_clk)
    );

    always_ff @(posedge gain_clk) begin
        gain_sxe   <= divider[STAGES-1].carry_sxe;
        gain_below <= divider[STAGES-1].carry_below;
    end

    // Local copies of slot for the two product stages, as in the divider stages
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gain_phase    <= 1'b0;
            product_phase <= 1'b0;
        end else if (advance) begin
            gain_phase    <= ~gain_phase;
            product_phase <= ~product_phase;
        end
    end

    // Multiplier half and addend of each cycle
    // Both are registered in the form that the cycle uses, so that no select lies
    // in front of the Booth rows: the low half with 2^14 when an item enters, the
    // high half with the high part of the low product in the cycle after.
    clock_gate operand_gate (
        .clk         (clk),
        .enable      (advance & (gain_phase ? gain_valid : divider[STAGES-1].carry_valid)),
        .test_enable (test_mode),
        .gated_clk   (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
        if (gain_phase) begin
            gain_multiplier <= gain_high;
            gain_addend     <= gain_total[27:12];
        end else begin
            gain_multiplier <= divider[STAGES-1].next_quotient[11:0];
            gain_high       <= divider[STAGES-1].next_quotient[23:12];
            gain_addend     <= 16'h4000;
        end
    end

    assign gain_multiplicand = {1'b0, mu};

    booth_rows #(
        .A_WIDTH  (17),
        .B_WIDTH  (12),
        .B_SIGNED (0),
        .WIDTH    (29)
    ) gain_booth (
        .a      (gain_multiplicand),
        .b      (gain_multiplier),
        .negate (1'b0),
        .rows   (gain_rows[0:7])
    );

    assign gain_rows[8] = {13'd0, gain_addend};

    carry_save_tree #(
        .WIDTH (29),
        .ROWS  (9)
    ) gain_tree (
        .rows  (gain_rows),
        .sum   (gain_sum),
        .carry (gain_carry)
    );

    assign gain_total = gain_sum + gain_carry;

    // ------------------------------------------------------------
    // dH = rs(Sxe G, 15) per part, zero below the floor
    // ------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
        end else if (advance && !slot) begin
            product_valid <= gain_valid;
        end
    end

    clock_gate product_gate (
        .clk         (clk),
        .enable      (advance & ~slot & gain_valid),
        .test_enable (test_mode),
        .gated_clk   (product_clk)
    );

    always_ff @(posedge product_clk) begin
        product_gain  <= gain_total[26:3];
        product_sxe   <= gain_sxe;
        product_below <= gain_below;
    end

    assign product_multiplier = product_phase ? product_sxe[39:20] : product_sxe[19:0];

    booth_rows #(
        .A_WIDTH  (25),
        .B_WIDTH  (20),
        .B_SIGNED (1),
        .WIDTH    (45)
    ) product_booth (
        .a      ({1'b0, product_gain}),
        .b      (product_multiplier),
        .negate (1'b0),
        .rows   (product_rows[0:10])
    );

    assign product_rows[11] = 45'd16384;

    carry_save_tree #(
        .WIDTH (45),
        .ROWS  (12)
    ) product_tree (
        .rows  (product_rows),
        .sum   (product_sum),
        .carry (product_carry)
    );

    clock_gate pair_gate (
        .clk         (clk),
        .enable      (advance & product_valid),
        .test_enable (test_mode),
        .gated_clk   (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
        pair_part  <= slot;
        pair_below <= product_below;
        pair_sum   <= product_sum;
        pair_carry <= product_carry;
    end

    assign rounded = pair_below ? 16'd0 : round_dh(pair_sum + pair_carry);

    // Real part staged, both parts out together
    clock_gate staged_gate (
        .clk         (clk),
        .enable      (advance & product_valid & ~slot & pair_part),
        .test_enable (test_mode),
        .gated_clk   (staged_clk)
    );

    always_ff @(posedge staged_clk) begin
        staged_re <= rounded;
    end

    logic imaginary_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            imaginary_ready <= 1'b0;
            out_valid       <= 1'b0;
        end else if (advance) begin
            imaginary_ready <= product_valid & ~slot;
            out_valid       <= imaginary_ready;
        end
    end

    clock_gate output_gate (
        .clk         (clk),
        .enable      (advance & imaginary_ready),
        .test_enable (test_mode),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
        out_dh_re <= staged_re;
        out_dh_im <= rounded;
    end

    // The top bit of the result is the borrow.
    function automatic logic [25:0] borrow_difference(input logic [24:0] minuend, input logic [24:0] subtrahend);
        return {1'b0, minuend} - {1'b0, subtrahend};
    endfunction

    // sat16(value >> 15), the rounding term already added
    function automatic logic [15:0] round_dh(input logic [44:0] value);
        if (value[44] && !(&value[43:30])) begin
            return 16'h8000;
        end
        if (!value[44] && (|value[43:30])) begin
            return 16'h7fff;
        end
        return value[30:15];
    endfunction

endmodule
