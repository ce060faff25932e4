// ----------------------------------------------------------------
// reset_sync.sv: asynchronous assert, synchronous release
// ----------------------------------------------------------------

module reset_sync #(
    parameter int COPIES = 1
) (
    input  logic              clk,
    input  logic              rst_n_in,
    input  logic              test_mode,
    output logic [COPIES-1:0] rst_n_out
);

    logic stage1;
    logic stage2;

    always_ff @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            stage1 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            stage2 <= 1'b0;
        end else begin
            stage2 <= stage1;
        end
    end

    // Scan bypass
    // In test mode the reset pin drives the domain directly, so the tester controls it.
    if (COPIES == 1) begin : single
        assign rst_n_out = test_mode ? rst_n_in : stage2;
    end else begin : copies
        // Release copies
        // Each copy drives the reset of one region of the block. The copies take the
        // second stage, never the first, so they all release in the same cycle, one
        // cycle after it. They are kept apart so that synthesis does not merge them.
        for (genvar i = 0; i < COPIES; i++) begin : copy
            logic release_copy;

            (* keep *)
            always_ff @(posedge clk or negedge rst_n_in) begin
                if (!rst_n_in) begin
                    release_copy <= 1'b0;
                end else begin
                    release_copy <= stage2;
                end
            end

            assign rst_n_out[i] = test_mode ? rst_n_in : release_copy;
        end
    end

endmodule
