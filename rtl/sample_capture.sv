// ----------------------------------------------------------------
// sample_capture.sv: reference and residual windows, engine reads
// ----------------------------------------------------------------

module sample_capture (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    // Samples
    input  logic        link_running,
    input  logic        ref_valid,
    input  logic [31:0] ref_sample,
    input  logic        res_valid,
    input  logic [11:0] res_i,
    input  logic [11:0] res_q,
    input  logic        res_capture,

    // Window reads for the engine
    input  logic        ref_frame_start,
    input  logic        res_frame_start,
    output logic        ref_read,
    output logic        ref_read_first,
    output logic        ref_read_last,
    output logic        res_read,
    output logic        res_read_first,
    output logic        res_read_last,

    // Reference window port
    output logic        ref_window_enable,
    output logic        ref_window_write,
    output logic [7:0]  ref_window_addr,
    output logic [31:0] ref_window_wdata,
    output logic [31:0] ref_window_wmask,

    // Residual window request
    output logic        capture_res_enable,
    output logic        capture_res_write,
    output logic [7:0]  capture_res_addr,
    output logic [31:0] capture_res_wdata,

    // Loop timing
    output logic        ref_write,
    output logic        ref_fresh,
    output logic [7:0]  res_age
);

    logic        ref_pointer_clk;
    logic [7:0]  ref_pointer;
    logic        ref_reading;
    logic        ref_read_clk;
    logic [7:0]  ref_count;
    logic [7:0]  ref_next_addr;
    logic [7:0]  ref_read_addr;
    logic [8:0]  fresh_count;
    logic        fresh_load;

    logic        res_valid_q;
    logic        res_valid_stall;
    logic [31:0] res_word_q;
    logic        res_store;
    logic        res_pointer_clk;
    logic [7:0]  res_pointer;
    logic        res_reading;
    logic        res_read_clk;
    logic [6:0]  res_count;
    logic [7:0]  res_next_addr;
    logic [7:0]  res_read_addr;

    // ----------------------------------------------------------------
    // Reference window
    // ----------------------------------------------------------------

    // Sample writes
    assign ref_write = ref_valid;

    clock_gate ref_pointer_gate (
        .clk         (clk),
        .enable      (ref_valid),
        .test_enable (test_mode),
        .gated_clk   (ref_pointer_clk)
    );

    always_ff @(posedge ref_pointer_clk or negedge rst_n) begin
        if (!rst_n) begin
            ref_pointer <= '0;
        end else begin
            ref_pointer <= ref_pointer + 8'd1;
        end
    end

    // Samples since the release
    // The count stops at 256 and is cleared while the link is stopped. A frame 1
    // whose first read finds it at 256 reads no sample of before the release.
    assign fresh_load = link_running ? ref_valid && !fresh_count[8] : fresh_count != 9'd0;

    gated_register #(
        .WIDTH (9)
    ) fresh_counter (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .load      (fresh_load),
        .d         (link_running ? fresh_count + 9'd1 : 9'd0),
        .q         (fresh_count)
    );

    assign ref_fresh = fresh_count[8];

    // Frame reads
    // A read waits while a sample is written. The first read takes the write pointer,
    // which then addresses the oldest of the 256 samples.
    assign ref_read       = (ref_reading || ref_frame_start) && !ref_valid;
    assign ref_read_first = ref_read && ref_count == 8'd0;
    assign ref_read_last  = ref_read && ref_count == 8'd255;
    assign ref_read_addr  = ref_read_first ? ref_pointer : ref_next_addr;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ref_reading <= 1'b0;
        end else if (ref_read_last) begin
            ref_reading <= 1'b0;
        end else if (ref_frame_start) begin
            ref_reading <= 1'b1;
        end
    end

    clock_gate ref_read_gate (
        .clk         (clk),
        .enable      (ref_read),
        .test_enable (test_mode),
        .gated_clk   (ref_read_clk)
    );

    always_ff @(posedge ref_read_clk or negedge rst_n) begin
        if (!rst_n) begin
            ref_count     <= '0;
            ref_next_addr <= '0;
        end else begin
            ref_count     <= ref_count + 8'd1;
            ref_next_addr <= ref_read_addr + 8'd1;
        end
    end

    // Port
    assign ref_window_enable = ref_valid || ref_read;
    assign ref_window_write  = ref_valid;
    assign ref_window_addr   = ref_valid ? ref_pointer : ref_read_addr;
    assign ref_window_wdata  = ref_sample;
    assign ref_window_wmask  = '1;

    // ----------------------------------------------------------------
    // Residual window
    // ----------------------------------------------------------------

    // Port register
    // The strobe is registered twice, once for the write side and once for the
    // stall of the frame reads, which fans out to the schedule and the loop.
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_valid_q <= 1'b0;
        end else begin
            res_valid_q <= res_valid;
        end
    end

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_valid_stall <= 1'b0;
        end else begin
            res_valid_stall <= res_valid;
        end
    end

    always_ff @(posedge clk) begin
        res_word_q <= {res_i, 4'd0, res_q, 4'd0};
    end

    // Sample writes
    assign res_store = res_valid_q && res_capture;

    clock_gate res_pointer_gate (
        .clk         (clk),
        .enable      (res_store),
        .test_enable (test_mode),
        .gated_clk   (res_pointer_clk)
    );

    always_ff @(posedge res_pointer_clk or negedge rst_n) begin
        if (!rst_n) begin
            res_pointer <= '0;
        end else begin
            res_pointer <= res_pointer + 8'd1;
        end
    end

    // Age of the newest stored sample
    // The sample written in cycle n was at the port in cycle n - 1, so the age is 2
    // in the cycle after the write.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_age <= 8'hff;
        end else if (res_store) begin
            res_age <= 8'd2;
        end else begin
            res_age <= res_age + 8'(res_age != 8'hff);
        end
    end

    // Frame reads
    // The window is the 128 samples below the write pointer at the first read.
    assign res_read       = (res_reading || res_frame_start) && !(res_valid_stall && res_capture);
    assign res_read_first = res_read && res_count == 7'd0;
    assign res_read_last  = res_read && res_count == 7'd127;
    assign res_read_addr  = res_read_first ? res_pointer - 8'd128 : res_next_addr;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_reading <= 1'b0;
        end else if (res_read_last) begin
            res_reading <= 1'b0;
        end else if (res_frame_start) begin
            res_reading <= 1'b1;
        end
    end

    clock_gate res_read_gate (
        .clk         (clk),
        .enable      (res_read),
        .test_enable (test_mode),
        .gated_clk   (res_read_clk)
    );

    always_ff @(posedge res_read_clk or negedge rst_n) begin
        if (!rst_n) begin
            res_count     <= '0;
            res_next_addr <= '0;
        end else begin
            res_count     <= res_count + 7'd1;
            res_next_addr <= res_read_addr + 8'd1;
        end
    end

    // Request
    assign capture_res_enable = res_store || res_read;
    assign capture_res_write  = res_store;
    assign capture_res_addr   = res_store ? res_pointer : res_read_addr;
    assign capture_res_wdata  = res_word_q;

    // ----------------------------------------------------------------
    // Checks
    // ----------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(ref_valid && ref_read));
            assert (!(res_store && res_read));
        end
    end

endmodule
