// ----------------------------------------------------------------
// fft_bf2ii.sv: second butterfly with the -j rotation
// ----------------------------------------------------------------

module fft_bf2ii #(
    parameter int LOG2_DEPTH = 6
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    input  logic [31:0] in_data,
    input  logic [7:0]  in_position,
    input  logic        in_inverse,
    input  logic [3:0]  in_tag,
    input  logic        in_live,
    input  logic        in_rotate,
    input  logic [31:0] delay_head,
    output logic        delay_advance,
    output logic [31:0] delay_store,
    output logic        out_valid,
    output logic [31:0] out_data,
    output logic [7:0]  out_position,
    output logic        out_inverse,
    output logic [3:0]  out_tag,
    output logic        out_live
);

    localparam logic [7:0] DEPTH = 8'(1 << LOG2_DEPTH);

    logic               compute;
    logic               rotate;
    logic               same_frame;
    logic signed [15:0] x_re;
    logic signed [15:0] x_im;
    logic signed [15:0] y_re;
    logic signed [15:0] y_im;
    logic signed [15:0] term_re;
    logic signed [15:0] term_im;
    logic               negate_re;
    logic               negate_im;
    logic [31:0]        sum;
    logic [31:0]        difference;
    logic               last_inverse;
    logic [3:0]         last_tag;
    logic               last_live;

    // Rotation
    // The last quarter of a block is turned by -j (+j in an inverse transform). The
    // negated part is saturated, which is folded into each adder as an inverted
    // operand and a carry that drops out for -32768. The first butterfly decodes
    // the last quarter from the position, in_rotate.
    assign compute = in_position[LOG2_DEPTH];
    assign rotate  = in_rotate;
    assign x_re    = in_data[31:16];
    assign x_im    = in_data[15:0];
    assign y_re    = delay_head[31:16];
    assign y_im    = delay_head[15:0];

    always_comb begin
        term_re   = x_re;
        term_im   = x_im;
        negate_re = 1'b0;
        negate_im = 1'b0;
        if (rotate) begin
            term_re   = x_im;
            term_im   = x_re;
            negate_re = in_inverse;
            negate_im = !in_inverse;
        end
    end

    // Butterfly
    assign sum        = {add_term(y_re, term_re, negate_re, 1'b0), add_term(y_im, term_im, negate_im, 1'b0)};
    assign difference = {add_term(y_re, term_re, negate_re, 1'b1), add_term(y_im, term_im, negate_im, 1'b1)};

    assign delay_advance = in_valid;
    assign delay_store   = compute ? difference : in_data;

    // Frame of the emerging sample
    assign same_frame = in_position >= DEPTH;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_inverse <= 1'b0;
            last_tag     <= '0;
            last_live    <= 1'b0;
        end else if (in_valid && in_position == 8'hff) begin
            last_inverse <= in_inverse;
            last_tag     <= in_tag;
            last_live    <= in_live;
        end
    end

    // Output register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        out_data     <= compute ? sum : delay_head;
        out_position <= in_position - DEPTH;
        out_inverse  <= same_frame ? in_inverse : last_inverse;
        out_tag      <= same_frame ? in_tag : last_tag;
        out_live     <= same_frame ? in_live : last_live;
    end

    // y + t or y - t, with t = z or t = sat(-z), as one adder
    function automatic logic [15:0] add_term(
        input logic signed [15:0] y,
        input logic signed [15:0] z,
        input logic               negate,
        input logic               subtract
    );
        logic               invert;
        logic               carry;
        logic signed [16:0] operand;
        logic signed [16:0] total;
        invert  = negate ^ subtract;
        carry   = negate ? (subtract ? (z == 16'sh8000) : (z != 16'sh8000)) : subtract;
        operand = invert ? ~17'(z) : 17'(z);
        total   = 17'(y) + operand + 17'(carry);
        if (total[16] != total[15]) begin
            return total[16] ? 16'h8000 : 16'h7fff;
        end
        return total[15:0];
    endfunction

endmodule
