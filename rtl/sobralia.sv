// ----------------------------------------------------------------
// sobralia.sv: top of the self-interference canceller block
// ----------------------------------------------------------------

module sobralia #(
    parameter int FIT_MACS = 2
) (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        lane_sysref,
    input  logic        lane_clk0,
    input  logic        lane_clk1,
    input  logic        lane_clk2,
    input  logic        lane_clk3,
    input  logic        lane0_rst_n,
    input  logic        lane1_rst_n,
    input  logic        lane2_rst_n,
    input  logic        lane3_rst_n,
    input  logic [19:0] lane0_data,
    input  logic [19:0] lane1_data,
    input  logic [19:0] lane2_data,
    input  logic [19:0] lane3_data,
    input  logic [11:0] res_i,
    input  logic [11:0] res_q,
    input  logic        res_valid,
    output logic [15:0] canc_i,
    output logic [15:0] canc_q,
    output logic        canc_valid,
    output logic [15:0] dac_i,
    output logic [15:0] dac_q,
    output logic        dac_valid,
    output logic [19:0] acan_tap0,
    output logic [19:0] acan_tap1,
    output logic [19:0] acan_tap2,
    output logic [19:0] acan_tap3,
    output logic        acan_strobe,
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic [7:0]  ring_in_data,
    input  logic        ring_in_frame,
    output logic [7:0]  ring_out_data,
    output logic        ring_out_frame,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [12:0] scan_in,
    output logic [12:0] scan_out
);

    // ----------------------------------------------------------------
    // Nets
    // ----------------------------------------------------------------

    logic [11:0]  rst_n;

    // Lanes to link
    logic [19:0]  wr_gray;
    logic [19:0]  rd_gray;
    logic [15:0]  rd_addr;
    logic [67:0]  rd_word;
    logic [3:0]   lane_active;
    logic [63:0]  lane_error_gray;
    logic [3:0]   lane_overflow_toggle;

    // Link
    logic [6:0]   mf_count;
    logic [9:0]   hop_cycle;
    logic         hop_zero;
    logic         link_running;
    logic         ref_valid;
    logic [31:0]  ref_sample;
    logic         late_lane;
    logic [3:0]   status_active;
    logic [3:0]   status_overflow;
    logic [3:0]   status_underflow;
    logic [63:0]  status_error_count;

    // Ring to register file
    logic         ring_req;
    logic         ring_write;
    logic [7:0]   ring_addr;
    logic [31:0]  ring_wdata;
    logic         ring_ack;
    logic [31:0]  ring_rdata;
    logic         ring_overrun_toggle;

    // Registers
    logic         link_enable;
    logic         adapt_enable;
    logic         canc_enable;
    logic [6:0]   release_phase;
    logic [9:0]   canc_offset;
    logic [3:0]   set_d;
    logic [3:0]   set_settle;
    logic [2:0]   set_lambda;
    logic [15:0]  set_mu;
    logic [23:0]  set_sxx_floor;
    logic [31:0]  set_energy_min;
    logic [15:0]  set_delta;
    logic [39:0]  set_theta;
    logic [511:0] set_p;
    logic         commit_pending;

    // Hop schedule
    logic         hop_start;
    logic         hop_parity;
    logic [9:0]   hop_span;
    logic         frame1_start;
    logic         frame1_done;
    logic         ref_hop_taken;
    logic         res_snapshot;
    logic         e_done;
    logic         res_granted;
    logic         weights_busy;
    logic         ref_bins_busy;
    logic         weights_read_start;
    logic         weights_read_done;
    logic         ref_frame_start;
    logic         res_frame_start;
    logic         res_capture;

    // Capture
    logic         ref_read;
    logic         ref_read_first;
    logic         ref_read_last;
    logic         res_read;
    logic         res_read_first;
    logic         res_read_last;
    logic         capture_res_enable;
    logic         capture_res_write;
    logic [7:0]   capture_res_addr;
    logic [31:0]  capture_res_wdata;
    logic         ref_write;
    logic         ref_fresh;
    logic [7:0]   res_age;

    // Transform engine
    logic         fft_in_valid;
    logic [31:0]  fft_in_data;
    logic         fft_in_inverse;
    logic [3:0]   fft_in_tag;
    logic         fft_in_first;
    logic         fft_out_valid;
    logic [31:0]  fft_out_data;
    logic [7:0]   fft_out_position;
    logic         fft_out_inverse;
    logic [3:0]   fft_out_tag;

    // Bin multiply
    logic         mult_weights_enable;
    logic [7:0]   mult_weights_addr;
    logic         mult_weights_first;
    logic         mult_weights_last;
    logic         mult_bins_enable;
    logic [7:0]   mult_bins_addr;
    logic [63:0]  mult_bins_wdata;
    logic [63:0]  mult_bins_wmask;
    logic         mult_y_done;

    // Adaptation loop
    logic         clear_done;
    logic         ref_hop_mark;
    logic         res_hop_mark;
    logic         res_claim;
    logic         res_release;
    logic         loop_weights_enable;
    logic         loop_weights_write;
    logic [7:0]   loop_weights_addr;
    logic [31:0]  loop_weights_wdata;
    logic         loop_ref_bins_enable;
    logic [7:0]   loop_ref_bins_addr;
    logic         loop_res_enable;
    logic         loop_res_write;
    logic [7:0]   loop_res_addr;
    logic [31:0]  loop_res_wdata;
    logic         commit_take;
    logic [31:0]  loops;
    logic [15:0]  recursion;
    logic         loop_running;
    logic         estimator_start;
    logic [1:0]   estimator_mode;
    logic         estimator_done;
    logic         energy_low;
    logic         e_read_done;
    logic [2:0]   loop_lambda;
    logic [15:0]  loop_mu;
    logic [23:0]  loop_sxx_floor;
    logic [31:0]  loop_energy_min;
    logic         estimator_res_enable;
    logic [7:0]   estimator_res_addr;
    logic         dh_start;
    logic         dh_valid;
    logic [15:0]  dh_re;
    logic [15:0]  dh_im;
    logic         dh_advance;
    logic         fitter_start;
    logic [3:0]   fitter_op;
    logic         fitter_done;
    logic [39:0]  loop_theta;
    logic [39:0]  loop_theta_old;
    logic [511:0] loop_p;
    logic [15:0]  loop_delta;
    logic [127:0] taps;
    logic         fitter_res_enable;
    logic         fitter_res_write;
    logic [7:0]   fitter_res_addr;
    logic [31:0]  fitter_res_wdata;

    // Memory ports
    logic         ref_window_enable;
    logic         ref_window_write;
    logic [7:0]   ref_window_addr;
    logic [31:0]  ref_window_wdata;
    logic [31:0]  ref_window_wmask;
    logic [31:0]  ref_window_rdata;
    logic         res_window_enable;
    logic         res_window_write;
    logic [7:0]   res_window_addr;
    logic [31:0]  res_window_wdata;
    logic [31:0]  res_window_wmask;
    logic [31:0]  res_window_rdata;
    logic         weights_enable;
    logic         weights_write;
    logic [7:0]   weights_addr;
    logic [31:0]  weights_wdata;
    logic [31:0]  weights_wmask;
    logic [31:0]  weights_rdata;
    logic         ref_bins_enable;
    logic         ref_bins_write;
    logic [7:0]   ref_bins_addr;
    logic [63:0]  ref_bins_wdata;
    logic [63:0]  ref_bins_wmask;
    logic [63:0]  ref_bins_rdata;
    logic         spectra_enable;
    logic         spectra_write;
    logic [7:0]   spectra_addr;
    logic [63:0]  spectra_wdata;
    logic [63:0]  spectra_wmask;
    logic [63:0]  spectra_rdata;
    logic         dl0_write_enable;
    logic [7:0]   dl0_write_addr;
    logic [31:0]  dl0_write_data;
    logic         dl0_read_enable;
    logic [7:0]   dl0_read_addr;
    logic [31:0]  dl0_read_data;
    logic         dl1_write_enable;
    logic [7:0]   dl1_write_addr;
    logic [31:0]  dl1_write_data;
    logic         dl1_read_enable;
    logic [7:0]   dl1_read_addr;
    logic [31:0]  dl1_read_data;
    logic         dl2_write_enable;
    logic [7:0]   dl2_write_addr;
    logic [31:0]  dl2_write_data;
    logic         dl2_read_enable;
    logic [7:0]   dl2_read_addr;
    logic [31:0]  dl2_read_data;
    logic         out_buf_write_enable;
    logic [7:0]   out_buf_write_addr;
    logic [31:0]  out_buf_write_data;
    logic         out_buf_read_enable;
    logic [7:0]   out_buf_read_addr;
    logic [31:0]  out_buf_read_data;

    // ----------------------------------------------------------------
    // Core reset
    // ----------------------------------------------------------------

    // One synchronized copy of the reset for each unit, and one more for each of
    // the two banks of loop settings, which hold most of the resettable flip-flops
    localparam int RESET_LINK          = 0;
    localparam int RESET_CAPTURE       = 1;
    localparam int RESET_HOP_SEQ       = 2;
    localparam int RESET_ENGINE        = 3;
    localparam int RESET_BIN_MULT      = 4;
    localparam int RESET_OUT_STREAM    = 5;
    localparam int RESET_LOOP_SEQ      = 6;
    localparam int RESET_ESTIMATOR     = 7;
    localparam int RESET_FITTER        = 8;
    localparam int RESET_REGFILE       = 9;
    localparam int RESET_REGFILE_BANK  = 10;
    localparam int RESET_LOOP_SEQ_BANK = 11;

    reset_sync #(
        .COPIES (12)
    ) core_reset (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (rst_n)
    );

    // ----------------------------------------------------------------
    // Link receive
    // ----------------------------------------------------------------

    lane_rx lane_rx0 (
        .lane_clk        (lane_clk0),
        .lane_rst_n      (lane0_rst_n),
        .core_rst_n      (core_rst_n),
        .test_mode       (test_mode),
        .data            (lane0_data),
        .wr_gray         (wr_gray[4:0]),
        .active          (lane_active[0]),
        .rd_word         (rd_word[16:0]),
        .rd_addr         (rd_addr[3:0]),
        .rd_gray         (rd_gray[4:0]),
        .error_gray      (lane_error_gray[15:0]),
        .overflow_toggle (lane_overflow_toggle[0])
    );

    lane_rx lane_rx1 (
        .lane_clk        (lane_clk1),
        .lane_rst_n      (lane1_rst_n),
        .core_rst_n      (core_rst_n),
        .test_mode       (test_mode),
        .data            (lane1_data),
        .wr_gray         (wr_gray[9:5]),
        .active          (lane_active[1]),
        .rd_word         (rd_word[33:17]),
        .rd_addr         (rd_addr[7:4]),
        .rd_gray         (rd_gray[9:5]),
        .error_gray      (lane_error_gray[31:16]),
        .overflow_toggle (lane_overflow_toggle[1])
    );

    lane_rx lane_rx2 (
        .lane_clk        (lane_clk2),
        .lane_rst_n      (lane2_rst_n),
        .core_rst_n      (core_rst_n),
        .test_mode       (test_mode),
        .data            (lane2_data),
        .wr_gray         (wr_gray[14:10]),
        .active          (lane_active[2]),
        .rd_word         (rd_word[50:34]),
        .rd_addr         (rd_addr[11:8]),
        .rd_gray         (rd_gray[14:10]),
        .error_gray      (lane_error_gray[47:32]),
        .overflow_toggle (lane_overflow_toggle[2])
    );

    lane_rx lane_rx3 (
        .lane_clk        (lane_clk3),
        .lane_rst_n      (lane3_rst_n),
        .core_rst_n      (core_rst_n),
        .test_mode       (test_mode),
        .data            (lane3_data),
        .wr_gray         (wr_gray[19:15]),
        .active          (lane_active[3]),
        .rd_word         (rd_word[67:51]),
        .rd_addr         (rd_addr[15:12]),
        .rd_gray         (rd_gray[19:15]),
        .error_gray      (lane_error_gray[63:48]),
        .overflow_toggle (lane_overflow_toggle[3])
    );

    link_align link_align (
        .clk                  (core_clk),
        .rst_n                (rst_n[RESET_LINK]),
        .test_mode            (test_mode),
        .lane_sysref          (lane_sysref),
        .link_enable          (link_enable),
        .release_phase        (release_phase),
        .lane_rst_n           ({lane3_rst_n, lane2_rst_n, lane1_rst_n, lane0_rst_n}),
        .wr_gray              (wr_gray),
        .lane_active          (lane_active),
        .lane_error_gray      (lane_error_gray),
        .lane_overflow_toggle (lane_overflow_toggle),
        .rd_word              (rd_word),
        .rd_gray              (rd_gray),
        .rd_addr              (rd_addr),
        .mf_count             (mf_count),
        .hop_cycle            (hop_cycle),
        .hop_zero             (hop_zero),
        .link_running         (link_running),
        .ref_valid            (ref_valid),
        .ref_sample           (ref_sample),
        .dac_i                (dac_i),
        .dac_q                (dac_q),
        .dac_valid            (dac_valid),
        .late_lane            (late_lane),
        .status_active        (status_active),
        .status_overflow      (status_overflow),
        .status_underflow     (status_underflow),
        .status_error_count   (status_error_count)
    );

    // ----------------------------------------------------------------
    // Capture, transform and output
    // ----------------------------------------------------------------

    sample_capture capture (
        .clk                (core_clk),
        .rst_n              (rst_n[RESET_CAPTURE]),
        .test_mode          (test_mode),
        .link_running       (link_running),
        .ref_valid          (ref_valid),
        .ref_sample         (ref_sample),
        .res_valid          (res_valid),
        .res_i              (res_i),
        .res_q              (res_q),
        .res_capture        (res_capture),
        .ref_frame_start    (ref_frame_start),
        .res_frame_start    (res_frame_start),
        .ref_read           (ref_read),
        .ref_read_first     (ref_read_first),
        .ref_read_last      (ref_read_last),
        .res_read           (res_read),
        .res_read_first     (res_read_first),
        .res_read_last      (res_read_last),
        .ref_window_enable  (ref_window_enable),
        .ref_window_write   (ref_window_write),
        .ref_window_addr    (ref_window_addr),
        .ref_window_wdata   (ref_window_wdata),
        .ref_window_wmask   (ref_window_wmask),
        .capture_res_enable (capture_res_enable),
        .capture_res_write  (capture_res_write),
        .capture_res_addr   (capture_res_addr),
        .capture_res_wdata  (capture_res_wdata),
        .ref_write          (ref_write),
        .ref_fresh          (ref_fresh),
        .res_age            (res_age)
    );

    hop_seq hop_seq (
        .clk                  (core_clk),
        .rst_n                (rst_n[RESET_HOP_SEQ]),
        .test_mode            (test_mode),
        .hop_zero             (hop_zero),
        .clear_done           (clear_done),
        .hop_start            (hop_start),
        .hop_parity           (hop_parity),
        .hop_span             (hop_span),
        .ref_hop_mark         (ref_hop_mark),
        .res_hop_mark         (res_hop_mark),
        .res_claim            (res_claim),
        .res_release          (res_release),
        .frame1_start         (frame1_start),
        .frame1_done          (frame1_done),
        .ref_hop_taken        (ref_hop_taken),
        .res_snapshot         (res_snapshot),
        .e_done               (e_done),
        .res_granted          (res_granted),
        .weights_busy         (weights_busy),
        .ref_bins_busy        (ref_bins_busy),
        .weights_read_start   (weights_read_start),
        .weights_read_done    (weights_read_done),
        .ref_frame_start      (ref_frame_start),
        .res_frame_start      (res_frame_start),
        .res_capture          (res_capture),
        .ref_read             (ref_read),
        .ref_read_first       (ref_read_first),
        .ref_read_last        (ref_read_last),
        .ref_fresh            (ref_fresh),
        .res_read             (res_read),
        .res_read_first       (res_read_first),
        .res_read_last        (res_read_last),
        .capture_res_enable   (capture_res_enable),
        .capture_res_write    (capture_res_write),
        .capture_res_addr     (capture_res_addr),
        .capture_res_wdata    (capture_res_wdata),
        .mult_weights_enable  (mult_weights_enable),
        .mult_weights_addr    (mult_weights_addr),
        .mult_weights_first   (mult_weights_first),
        .mult_weights_last    (mult_weights_last),
        .mult_bins_enable     (mult_bins_enable),
        .mult_bins_addr       (mult_bins_addr),
        .mult_bins_wdata      (mult_bins_wdata),
        .mult_bins_wmask      (mult_bins_wmask),
        .mult_y_done          (mult_y_done),
        .loop_weights_enable  (loop_weights_enable),
        .loop_weights_write   (loop_weights_write),
        .loop_weights_addr    (loop_weights_addr),
        .loop_weights_wdata   (loop_weights_wdata),
        .loop_ref_bins_enable (loop_ref_bins_enable),
        .loop_ref_bins_addr   (loop_ref_bins_addr),
        .loop_res_enable      (loop_res_enable),
        .loop_res_write       (loop_res_write),
        .loop_res_addr        (loop_res_addr),
        .loop_res_wdata       (loop_res_wdata),
        .fft_in_valid         (fft_in_valid),
        .fft_in_data          (fft_in_data),
        .fft_in_inverse       (fft_in_inverse),
        .fft_in_tag           (fft_in_tag),
        .fft_in_first         (fft_in_first),
        .fft_out_valid        (fft_out_valid),
        .fft_out_data         (fft_out_data),
        .fft_out_position     (fft_out_position),
        .fft_out_tag          (fft_out_tag),
        .ref_window_rdata     (ref_window_rdata),
        .res_window_rdata     (res_window_rdata),
        .ref_bins_rdata       (ref_bins_rdata),
        .res_window_enable    (res_window_enable),
        .res_window_write     (res_window_write),
        .res_window_addr      (res_window_addr),
        .res_window_wdata     (res_window_wdata),
        .res_window_wmask     (res_window_wmask),
        .weights_enable       (weights_enable),
        .weights_write        (weights_write),
        .weights_addr         (weights_addr),
        .weights_wdata        (weights_wdata),
        .weights_wmask        (weights_wmask),
        .ref_bins_enable      (ref_bins_enable),
        .ref_bins_write       (ref_bins_write),
        .ref_bins_addr        (ref_bins_addr),
        .ref_bins_wdata       (ref_bins_wdata),
        .ref_bins_wmask       (ref_bins_wmask)
    );

    fft_engine fft (
        .clk              (core_clk),
        .rst_n            (rst_n[RESET_ENGINE]),
        .test_mode        (test_mode),
        .in_valid         (fft_in_valid),
        .in_data          (fft_in_data),
        .in_inverse       (fft_in_inverse),
        .in_tag           (fft_in_tag),
        .in_first         (fft_in_first),
        .out_valid        (fft_out_valid),
        .out_data         (fft_out_data),
        .out_position     (fft_out_position),
        .out_inverse      (fft_out_inverse),
        .out_tag          (fft_out_tag),
        .dl0_write_enable (dl0_write_enable),
        .dl0_write_addr   (dl0_write_addr),
        .dl0_write_data   (dl0_write_data),
        .dl0_read_enable  (dl0_read_enable),
        .dl0_read_addr    (dl0_read_addr),
        .dl0_read_data    (dl0_read_data),
        .dl1_write_enable (dl1_write_enable),
        .dl1_write_addr   (dl1_write_addr),
        .dl1_write_data   (dl1_write_data),
        .dl1_read_enable  (dl1_read_enable),
        .dl1_read_addr    (dl1_read_addr),
        .dl1_read_data    (dl1_read_data),
        .dl2_write_enable (dl2_write_enable),
        .dl2_write_addr   (dl2_write_addr),
        .dl2_write_data   (dl2_write_data),
        .dl2_read_enable  (dl2_read_enable),
        .dl2_read_addr    (dl2_read_addr),
        .dl2_read_data    (dl2_read_data)
    );

    bin_mult bin_mult (
        .clk              (core_clk),
        .rst_n            (rst_n[RESET_BIN_MULT]),
        .fft_out_valid    (fft_out_valid),
        .fft_out_data     (fft_out_data),
        .fft_out_position (fft_out_position),
        .fft_out_tag      (fft_out_tag),
        .weights_enable   (mult_weights_enable),
        .weights_addr     (mult_weights_addr),
        .weights_rdata    (weights_rdata),
        .weights_first    (mult_weights_first),
        .weights_last     (mult_weights_last),
        .bins_enable      (mult_bins_enable),
        .bins_addr        (mult_bins_addr),
        .bins_wdata       (mult_bins_wdata),
        .bins_wmask       (mult_bins_wmask),
        .y_done           (mult_y_done)
    );

    out_stream out_stream (
        .clk                  (core_clk),
        .rst_n                (rst_n[RESET_OUT_STREAM]),
        .test_mode            (test_mode),
        .hop_start            (hop_start),
        .hop_cycle            (hop_cycle),
        .hop_parity           (hop_parity),
        .mf_count             (mf_count),
        .canc_enable          (canc_enable),
        .canc_offset          (canc_offset),
        .link_running         (link_running),
        .frame1_start         (frame1_start),
        .ref_fresh            (ref_fresh),
        .fft_out_valid        (fft_out_valid),
        .fft_out_data         (fft_out_data),
        .fft_out_position     (fft_out_position),
        .fft_out_tag          (fft_out_tag),
        .out_buf_write_enable (out_buf_write_enable),
        .out_buf_write_addr   (out_buf_write_addr),
        .out_buf_write_data   (out_buf_write_data),
        .out_buf_read_enable  (out_buf_read_enable),
        .out_buf_read_addr    (out_buf_read_addr),
        .out_buf_read_data    (out_buf_read_data),
        .canc_i               (canc_i),
        .canc_q               (canc_q),
        .canc_valid           (canc_valid)
    );

    // ----------------------------------------------------------------
    // Adaptation loop
    // ----------------------------------------------------------------

    loop_seq loop_seq (
        .clk                  (core_clk),
        .rst_n                (rst_n[RESET_LOOP_SEQ]),
        .settings_rst_n       (rst_n[RESET_LOOP_SEQ_BANK]),
        .test_mode            (test_mode),
        .hop_start            (hop_start),
        .frame1_start         (frame1_start),
        .frame1_done          (frame1_done),
        .ref_hop_taken        (ref_hop_taken),
        .ref_write            (ref_write),
        .res_snapshot         (res_snapshot),
        .res_age              (res_age),
        .e_done               (e_done),
        .res_granted          (res_granted),
        .weights_read_start   (weights_read_start),
        .weights_read_done    (weights_read_done),
        .clear_done           (clear_done),
        .ref_hop_mark         (ref_hop_mark),
        .res_hop_mark         (res_hop_mark),
        .res_claim            (res_claim),
        .res_release          (res_release),
        .link_running         (link_running),
        .adapt_enable         (adapt_enable),
        .commit_pending       (commit_pending),
        .set_d                (set_d),
        .set_settle           (set_settle),
        .set_lambda           (set_lambda),
        .set_mu               (set_mu),
        .set_sxx_floor        (set_sxx_floor),
        .set_energy_min       (set_energy_min),
        .set_delta            (set_delta),
        .set_theta            (set_theta),
        .set_p                (set_p),
        .commit_take          (commit_take),
        .loops                (loops),
        .recursion            (recursion),
        .loop_running         (loop_running),
        .acan_tap0            (acan_tap0),
        .acan_tap1            (acan_tap1),
        .acan_tap2            (acan_tap2),
        .acan_tap3            (acan_tap3),
        .acan_strobe          (acan_strobe),
        .estimator_start      (estimator_start),
        .estimator_mode       (estimator_mode),
        .estimator_done       (estimator_done),
        .energy_low           (energy_low),
        .e_read_done          (e_read_done),
        .lambda               (loop_lambda),
        .mu                   (loop_mu),
        .sxx_floor            (loop_sxx_floor),
        .energy_min           (loop_energy_min),
        .fitter_start         (fitter_start),
        .fitter_op            (fitter_op),
        .fitter_done          (fitter_done),
        .theta                (loop_theta),
        .theta_old            (loop_theta_old),
        .p                    (loop_p),
        .delta                (loop_delta),
        .taps                 (taps),
        .estimator_res_enable (estimator_res_enable),
        .estimator_res_addr   (estimator_res_addr),
        .fitter_res_enable    (fitter_res_enable),
        .fitter_res_write     (fitter_res_write),
        .fitter_res_addr      (fitter_res_addr),
        .fitter_res_wdata     (fitter_res_wdata),
        .loop_res_enable      (loop_res_enable),
        .loop_res_write       (loop_res_write),
        .loop_res_addr        (loop_res_addr),
        .loop_res_wdata       (loop_res_wdata)
    );

    estimator #(
        .FIT_MACS (FIT_MACS)
    ) estimator (
        .clk                  (core_clk),
        .rst_n                (rst_n[RESET_ESTIMATOR]),
        .test_mode            (test_mode),
        .advance              (dh_advance),
        .start                (estimator_start),
        .mode                 (estimator_mode),
        .done                 (estimator_done),
        .energy_low           (energy_low),
        .e_read_done          (e_read_done),
        .lambda               (loop_lambda),
        .mu                   (loop_mu),
        .sxx_floor            (loop_sxx_floor),
        .energy_min           (loop_energy_min),
        .ref_bins_busy        (ref_bins_busy),
        .loop_ref_bins_enable (loop_ref_bins_enable),
        .loop_ref_bins_addr   (loop_ref_bins_addr),
        .ref_bins_rdata       (ref_bins_rdata),
        .res_read_enable      (estimator_res_enable),
        .res_read_addr        (estimator_res_addr),
        .res_window_rdata     (res_window_rdata),
        .spectra_enable       (spectra_enable),
        .spectra_write        (spectra_write),
        .spectra_addr         (spectra_addr),
        .spectra_wdata        (spectra_wdata),
        .spectra_wmask        (spectra_wmask),
        .spectra_rdata        (spectra_rdata),
        .dh_start             (dh_start),
        .dh_valid             (dh_valid),
        .dh_re                (dh_re),
        .dh_im                (dh_im)
    );

    fitter #(
        .FIT_MACS (FIT_MACS)
    ) fitter (
        .clk                 (core_clk),
        .rst_n               (rst_n[RESET_FITTER]),
        .test_mode           (test_mode),
        .start               (fitter_start),
        .op                  (fitter_op),
        .done                (fitter_done),
        .theta               (loop_theta),
        .theta_old           (loop_theta_old),
        .p                   (loop_p),
        .delta               (loop_delta),
        .taps                (taps),
        .dh_start            (dh_start),
        .dh_valid            (dh_valid),
        .dh_re               (dh_re),
        .dh_im               (dh_im),
        .advance             (dh_advance),
        .weights_busy        (weights_busy),
        .loop_weights_enable (loop_weights_enable),
        .loop_weights_write  (loop_weights_write),
        .loop_weights_addr   (loop_weights_addr),
        .loop_weights_wdata  (loop_weights_wdata),
        .weights_rdata       (weights_rdata),
        .res_enable          (fitter_res_enable),
        .res_write           (fitter_res_write),
        .res_addr            (fitter_res_addr),
        .res_wdata           (fitter_res_wdata),
        .res_window_rdata    (res_window_rdata)
    );

    // ----------------------------------------------------------------
    // Register ring
    // ----------------------------------------------------------------

    ring_node ring_node (
        .ring_clk            (ring_clk),
        .ring_rst_n          (ring_rst_n),
        .core_rst_n          (core_rst_n),
        .test_mode           (test_mode),
        .ring_in_data        (ring_in_data),
        .ring_in_frame       (ring_in_frame),
        .ring_out_data       (ring_out_data),
        .ring_out_frame      (ring_out_frame),
        .req                 (ring_req),
        .write               (ring_write),
        .addr                (ring_addr),
        .wdata               (ring_wdata),
        .ack                 (ring_ack),
        .rdata               (ring_rdata),
        .ring_overrun_toggle (ring_overrun_toggle)
    );

    regfile regfile (
        .clk                 (core_clk),
        .rst_n               (rst_n[RESET_REGFILE]),
        .settings_rst_n      (rst_n[RESET_REGFILE_BANK]),
        .test_mode           (test_mode),
        .ring_rst_n          (ring_rst_n),
        .req                 (ring_req),
        .write               (ring_write),
        .addr                (ring_addr),
        .wdata               (ring_wdata),
        .ack                 (ring_ack),
        .rdata               (ring_rdata),
        .ring_overrun_toggle (ring_overrun_toggle),
        .link_running        (link_running),
        .late_lane           (late_lane),
        .lane_active         (status_active),
        .lane_overflow       (status_overflow),
        .lane_underflow      (status_underflow),
        .lane_error_count    (status_error_count),
        .loop_running        (loop_running),
        .commit_take         (commit_take),
        .loops               (loops),
        .recursion           (recursion),
        .hop_span            (hop_span),
        .acan_tap0           (acan_tap0),
        .acan_tap1           (acan_tap1),
        .acan_tap2           (acan_tap2),
        .acan_tap3           (acan_tap3),
        .link_enable         (link_enable),
        .adapt_enable        (adapt_enable),
        .canc_enable         (canc_enable),
        .release_phase       (release_phase),
        .canc_offset         (canc_offset),
        .set_d               (set_d),
        .set_settle          (set_settle),
        .set_lambda          (set_lambda),
        .set_mu              (set_mu),
        .set_sxx_floor       (set_sxx_floor),
        .set_energy_min      (set_energy_min),
        .set_delta           (set_delta),
        .set_theta           (set_theta),
        .set_p               (set_p),
        .commit_pending      (commit_pending)
    );

    // ----------------------------------------------------------------
    // Memories
    // ----------------------------------------------------------------

    sram_1p_256x32 ref_window (
        .clk       (core_clk),
        .enable    (ref_window_enable),
        .write     (ref_window_write),
        .addr      (ref_window_addr),
        .wdata     (ref_window_wdata),
        .wmask     (ref_window_wmask),
        .rdata     (ref_window_rdata),
        .test_mode (test_mode)
    );

    sram_1p_256x32 res_window (
        .clk       (core_clk),
        .enable    (res_window_enable),
        .write     (res_window_write),
        .addr      (res_window_addr),
        .wdata     (res_window_wdata),
        .wmask     (res_window_wmask),
        .rdata     (res_window_rdata),
        .test_mode (test_mode)
    );

    sram_1p_256x32 weights (
        .clk       (core_clk),
        .enable    (weights_enable),
        .write     (weights_write),
        .addr      (weights_addr),
        .wdata     (weights_wdata),
        .wmask     (weights_wmask),
        .rdata     (weights_rdata),
        .test_mode (test_mode)
    );

    sram_1p_256x64 ref_bins (
        .clk       (core_clk),
        .enable    (ref_bins_enable),
        .write     (ref_bins_write),
        .addr      (ref_bins_addr),
        .wdata     (ref_bins_wdata),
        .wmask     (ref_bins_wmask),
        .rdata     (ref_bins_rdata),
        .test_mode (test_mode)
    );

    sram_1p_256x64 spectra (
        .clk       (core_clk),
        .enable    (spectra_enable),
        .write     (spectra_write),
        .addr      (spectra_addr),
        .wdata     (spectra_wdata),
        .wmask     (spectra_wmask),
        .rdata     (spectra_rdata),
        .test_mode (test_mode)
    );

    sram_2p_256x32 fft_dl0 (
        .clk          (core_clk),
        .write_enable (dl0_write_enable),
        .write_addr   (dl0_write_addr),
        .write_data   (dl0_write_data),
        .read_enable  (dl0_read_enable),
        .read_addr    (dl0_read_addr),
        .read_data    (dl0_read_data),
        .test_mode    (test_mode)
    );

    sram_2p_256x32 fft_dl1 (
        .clk          (core_clk),
        .write_enable (dl1_write_enable),
        .write_addr   (dl1_write_addr),
        .write_data   (dl1_write_data),
        .read_enable  (dl1_read_enable),
        .read_addr    (dl1_read_addr),
        .read_data    (dl1_read_data),
        .test_mode    (test_mode)
    );

    sram_2p_256x32 fft_dl2 (
        .clk          (core_clk),
        .write_enable (dl2_write_enable),
        .write_addr   (dl2_write_addr),
        .write_data   (dl2_write_data),
        .read_enable  (dl2_read_enable),
        .read_addr    (dl2_read_addr),
        .read_data    (dl2_read_data),
        .test_mode    (test_mode)
    );

    sram_2p_256x32 out_buf (
        .clk          (core_clk),
        .write_enable (out_buf_write_enable),
        .write_addr   (out_buf_write_addr),
        .write_data   (out_buf_write_data),
        .read_enable  (out_buf_read_enable),
        .read_addr    (out_buf_read_addr),
        .read_data    (out_buf_read_data),
        .test_mode    (test_mode)
    );

    // ----------------------------------------------------------------
    // Scan
    // ----------------------------------------------------------------

    // The chains are stitched after synthesis. Until then scan_out is held at 0,
    // its functional-mode value.
    assign scan_out = '0;

endmodule
