// ----------------------------------------------------------------
// lcu_brent_kung.v: Brent-Kung carry network for synthesis
// ----------------------------------------------------------------

(* techmap_celltype = "$lcu" *)
module _80_lcu_brent_kung (P, G, CI, CO);
    parameter WIDTH = 2;

    (* force_downto *)
    input  [WIDTH-1:0] P;
    (* force_downto *)
    input  [WIDTH-1:0] G;
    input              CI;
    (* force_downto *)
    output [WIDTH-1:0] CO;

    wire [1023:0] _TECHMAP_DO_ = "proc; opt -fast";

    integer level;
    integer bit;
    (* force_downto *)
    reg [WIDTH-1:0] propagate;
    (* force_downto *)
    reg [WIDTH-1:0] generate_;

    always @* begin
        propagate = P;
        generate_ = G;
        generate_[0] = G[0] | (P[0] & CI);

        // Up tree
        for (level = 1; level <= $clog2(WIDTH); level = level + 1) begin
            for (bit = (1 << level) - 1; bit < WIDTH; bit = bit + (1 << level)) begin
                generate_[bit] = generate_[bit] | (propagate[bit] & generate_[bit - (1 << (level - 1))]);
                propagate[bit] = propagate[bit] & propagate[bit - (1 << (level - 1))];
            end
        end

        // Down tree
        for (level = $clog2(WIDTH) - 1; level >= 1; level = level - 1) begin
            for (bit = (1 << level) + (1 << (level - 1)) - 1; bit < WIDTH; bit = bit + (1 << level)) begin
                generate_[bit] = generate_[bit] | (propagate[bit] & generate_[bit - (1 << (level - 1))]);
                propagate[bit] = propagate[bit] & propagate[bit - (1 << (level - 1))];
            end
        end
    end

    assign CO = generate_;
endmodule
