// ----------------------------------------------------------------
// comma_align.sv: K28.5 search and word boundary alignment
// ----------------------------------------------------------------

module comma_align (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [19:0] data,
    input  logic        search,
    input  logic        realign,
    output logic [19:0] word,
    output logic        lock,
    output logic        lock_disparity,
    output logic        skip_flip
);

    localparam logic [9:0] COMMA_NEGATIVE = 10'b0011111010;
    localparam logic [9:0] COMMA_POSITIVE = 10'b1100000101;

    logic [19:0] current;
    logic [19:0] previous;
    logic        current_valid;
    logic        previous_valid;
    logic [39:0] window;
    logic [19:0] offset;
    logic [19:0] offset_next;
    logic [19:0] found_negative;
    logic [19:0] found_positive;
    logic [19:0] match;
    logic [19:0] earliest;
    logic        found;
    logic        found_disparity;
    logic [19:0] aligned;
    logic [18:0] prefix_parity;
    logic [9:0]  character_even;

    // Input registers
    // The search waits until both words of the window were received after the
    // reset, so that the first word searched is the one of the third lane_clk
    // cycle after the release, and no bit sampled during the reset is taken.
    always_ff @(posedge clk) begin
        current  <= data;
        previous <= current;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current_valid  <= 1'b0;
            previous_valid <= 1'b0;
        end else begin
            current_valid  <= 1'b1;
            previous_valid <= current_valid;
        end
    end

    assign window = {previous, current};

    // Comma search at every offset
    for (genvar position = 0; position < 20; position++) begin : candidate
        assign found_negative[position] = (window[39-position -: 10] == COMMA_NEGATIVE);
        assign found_positive[position] = (window[39-position -: 10] == COMMA_POSITIVE);
    end

    // The lowest offset with a comma wins. Offsets are kept one-hot, so that the
    // word is taken by an AND-OR select rather than a shifter behind the search.
    assign match = (found_negative | found_positive) & {20{previous_valid}};
    assign found = |match;

    always_comb begin
        for (int position = 0; position < 20; position++) begin
            earliest[position] = match[position] && !(|(match & ((20'd1 << position) - 20'd1)));
        end
    end

    assign found_disparity = |(earliest & found_positive);

    // Offset control
    // A realignment moves the boundary by one character, ten positions around.
    always_comb begin
        if (search && found) begin
            offset_next = earliest;
        end else if (realign) begin
            offset_next = {offset[9:0], offset[19:10]};
        end else begin
            offset_next = offset;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            offset         <= 20'd1;
            lock           <= 1'b0;
            lock_disparity <= 1'b0;
        end else begin
            offset         <= offset_next;
            lock           <= search && found;
            lock_disparity <= found_disparity;
        end
    end

    // Character passed over
    // From an offset below ten the realignment moves the boundary forward and the
    // character after /R/ never reaches the word. A valid code group with an even
    // number of ones (four or six) is unbalanced and flips the running disparity,
    // so only the parity of the skipped character is taken, from running parities
    // of the window.
    assign prefix_parity[0] = window[39];

    for (genvar bit_index = 1; bit_index < 19; bit_index++) begin : parity_chain
        assign prefix_parity[bit_index] = prefix_parity[bit_index-1] ^ window[39-bit_index];
    end

    assign character_even[0] = !prefix_parity[9];

    for (genvar position = 1; position < 10; position++) begin : parity_select
        assign character_even[position] = !(prefix_parity[position+9] ^ prefix_parity[position-1]);
    end

    assign skip_flip = realign && |(offset[9:0] & character_even);

    // Aligned word
    always_comb begin
        aligned = '0;
        for (int position = 0; position < 20; position++) begin
            aligned = aligned | ({20{offset_next[position]}} & window[39-position -: 20]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word <= '0;
        end else begin
            word <= aligned;
        end
    end

endmodule
