// Pyramid cascade detector

module pcd_top #(
  parameter int LANES = 16,
  parameter bit EARLY_GATHER = 1'b0
) (
  // Clocks and resets
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  // Pixel stream
  input  logic [31:0] pix_tdata,
  input  logic        pix_tvalid,
  input  logic        pix_tlast,
  input  logic        pix_tuser,
  output logic        pix_tready,

  // Detection stream
  output logic [63:0] det_tdata,
  output logic        det_tvalid,
  output logic        det_tlast,
  input  logic        det_tready,

  // AHB-Lite subordinate
  input  logic        ahb_hsel,
  input  logic [13:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hwrite,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // Scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Reset synchronizers
  logic rst_n;
  logic hreset_core_n;
  logic core_reset_hclk_n;

  pcd_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  // Per-group copies of the core reset
  logic reg_rst_n;
  logic frontend_rst_n;
  logic compute_rst_n;
  logic control_rst_n;

  pcd_reset_pipe u_reg_reset (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .rst_n_out (reg_rst_n)
  );

  pcd_reset_pipe u_frontend_reset (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .rst_n_out (frontend_rst_n)
  );

  pcd_reset_pipe u_compute_reset (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .rst_n_out (compute_rst_n)
  );

  pcd_reset_pipe u_control_reset (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .rst_n_out (control_rst_n)
  );

  pcd_reset_sync u_hreset_core_sync (
    .clk       (core_clk),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_n_out (hreset_core_n)
  );

  pcd_reset_sync u_core_reset_hclk_sync (
    .clk       (hclk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_hclk_n)
  );

  // Register handshake between hclk and core_clk
  logic        request_toggle;
  logic [13:2] request_address;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        acknowledge_toggle;
  logic [31:0] acknowledge_rdata;
  logic        acknowledge_error;

  pcd_ahb_sub u_ahb_sub (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .core_reset_hclk_n  (core_reset_hclk_n),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hready         (ahb_hready),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .request_toggle     (request_toggle),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_wdata      (request_wdata),
    .acknowledge_toggle (acknowledge_toggle),
    .acknowledge_rdata  (acknowledge_rdata),
    .acknowledge_error  (acknowledge_error)
  );

  // Configuration and counters
  logic         cfg_en;
  logic         stripe_open;
  logic [11:0]  cfg_stripe_rows;
  logic [24:0]  cfg_shift;
  logic [31:0]  cfg_thresh_l2;
  logic [31:0]  cfg_thresh_l1;
  logic [31:0]  cfg_thresh_l0;
  logic         core_busy;
  logic         ev_beat;
  logic         ev_stall;
  logic         ev_row_error;
  logic [2:0]   ev_window;
  logic [2:0]   ev_positive;
  logic         ev_stripe;
  logic         wt_ce;
  logic         wt_we;
  logic [7:0]   wt_addr;
  logic [255:0] wt_wdata;
  logic [255:0] wt_rdata;
  logic         compute_busy;

  pcd_reg_core #(
    .LANES (LANES)
  ) u_reg_core (
    .clk                (core_clk),
    .rst_n              (reg_rst_n),
    .hreset_core_n      (hreset_core_n),
    .scan_en            (scan_en),
    .request_toggle     (request_toggle),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_wdata      (request_wdata),
    .acknowledge_toggle (acknowledge_toggle),
    .acknowledge_rdata  (acknowledge_rdata),
    .acknowledge_error  (acknowledge_error),
    .cfg_en             (cfg_en),
    .stripe_open        (stripe_open),
    .cfg_stripe_rows    (cfg_stripe_rows),
    .cfg_shift          (cfg_shift),
    .cfg_thresh_l2      (cfg_thresh_l2),
    .cfg_thresh_l1      (cfg_thresh_l1),
    .cfg_thresh_l0      (cfg_thresh_l0),
    .core_busy          (core_busy),
    .compute_busy       (compute_busy),
    .ev_beat            (ev_beat),
    .ev_stall           (ev_stall),
    .ev_row_error       (ev_row_error),
    .ev_window          (ev_window),
    .ev_positive        (ev_positive),
    .ev_stripe          (ev_stripe),
    .wt_ce              (wt_ce),
    .wt_we              (wt_we),
    .wt_addr            (wt_addr),
    .wt_wdata           (wt_wdata),
    .wt_rdata           (wt_rdata)
  );

  // Front end
  logic         input_done;
  logic         control_idle;
  logic [9:0]   l2_rows;
  logic [2:0]   l2_words;
  logic [9:0]   guard_row;
  logic         gth_valid;
  logic [1:0]   gth_level;
  logic [9:0]   gth_x;
  logic [11:0]  gth_y;
  logic         gth_buf;
  logic         gth_ready;
  logic [1:0]   gth_loaded;
  logic [511:0] window_buf0;
  logic [511:0] window_buf1;
  logic         frontend_busy;

  pcd_frontend u_frontend (
    .clk             (core_clk),
    .rst_n           (frontend_rst_n),
    .scan_en         (scan_en),
    .pix_tdata       (pix_tdata),
    .pix_tvalid      (pix_tvalid),
    .pix_tlast       (pix_tlast),
    .pix_tuser       (pix_tuser),
    .pix_tready      (pix_tready),
    .cfg_en          (cfg_en),
    .cfg_stripe_rows (cfg_stripe_rows),
    .stripe_open     (stripe_open),
    .input_done      (input_done),
    .control_idle    (control_idle),
    .l2_rows         (l2_rows),
    .l2_words        (l2_words),
    .guard_row       (guard_row),
    .gth_valid       (gth_valid),
    .gth_level       (gth_level),
    .gth_x           (gth_x),
    .gth_y           (gth_y),
    .gth_buf         (gth_buf),
    .gth_ready       (gth_ready),
    .gth_loaded      (gth_loaded),
    .window_buf0     (window_buf0),
    .window_buf1     (window_buf1),
    .ev_beat         (ev_beat),
    .ev_stall        (ev_stall),
    .ev_row_error    (ev_row_error),
    .frontend_busy   (frontend_busy)
  );

  // Dot-product array
  logic         start_valid;
  logic [1:0]   start_level;
  logic         start_buf;
  logic         start_ready;
  logic [1:0]   buf_release;
  logic         result_valid;
  logic [1:0]   result_level;
  logic [31:0]  result_score;

  pcd_compute #(
    .LANES (LANES)
  ) u_compute (
    .clk          (core_clk),
    .rst_n        (compute_rst_n),
    .scan_en      (scan_en),
    .start_valid  (start_valid),
    .start_level  (start_level),
    .start_buf    (start_buf),
    .start_ready  (start_ready),
    .buf_release  (buf_release),
    .window_buf0  (window_buf0),
    .window_buf1  (window_buf1),
    .cfg_shift    (cfg_shift),
    .result_valid (result_valid),
    .result_level (result_level),
    .result_score (result_score),
    .compute_busy (compute_busy),
    .wt_ce        (wt_ce),
    .wt_we        (wt_we),
    .wt_addr      (wt_addr),
    .wt_wdata     (wt_wdata),
    .wt_rdata     (wt_rdata)
  );

  // Scheduler, lists and detection output
  pcd_control #(.EARLY_GATHER (EARLY_GATHER)) u_control (
    .clk           (core_clk),
    .rst_n         (control_rst_n),
    .scan_en       (scan_en),
    .stripe_open   (stripe_open),
    .input_done    (input_done),
    .l2_rows       (l2_rows),
    .l2_words      (l2_words),
    .control_idle  (control_idle),
    .guard_row     (guard_row),
    .gth_valid     (gth_valid),
    .gth_level     (gth_level),
    .gth_x         (gth_x),
    .gth_y         (gth_y),
    .gth_buf       (gth_buf),
    .gth_ready     (gth_ready),
    .gth_loaded    (gth_loaded),
    .start_valid   (start_valid),
    .start_level   (start_level),
    .start_buf     (start_buf),
    .start_ready   (start_ready),
    .buf_release   (buf_release),
    .result_valid  (result_valid),
    .result_level  (result_level),
    .result_score  (result_score),
    .cfg_thresh_l2 (cfg_thresh_l2),
    .cfg_thresh_l1 (cfg_thresh_l1),
    .cfg_thresh_l0 (cfg_thresh_l0),
    .det_tdata     (det_tdata),
    .det_tvalid    (det_tvalid),
    .det_tlast     (det_tlast),
    .det_tready    (det_tready),
    .ev_window     (ev_window),
    .ev_positive   (ev_positive),
    .ev_stripe     (ev_stripe)
  );

  // Status
  assign core_busy = frontend_busy | ~control_idle | compute_busy;

  // Tie scan outputs until the flow stitches the chains.
  assign scan_out = '0;

endmodule
