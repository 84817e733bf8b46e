// Control group

module pcd_control #(parameter bit EARLY_GATHER = 1'b0) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Front end
  input  logic        stripe_open,
  input  logic        input_done,
  input  logic [9:0]  l2_rows,
  input  logic [2:0]  l2_words,
  output logic        control_idle,
  output logic [9:0]  guard_row,
  output logic        gth_valid,
  output logic [1:0]  gth_level,
  output logic [9:0]  gth_x,
  output logic [11:0] gth_y,
  output logic        gth_buf,
  input  logic        gth_ready,
  input  logic [1:0]  gth_loaded,

  // Compute
  output logic        start_valid,
  output logic [1:0]  start_level,
  output logic        start_buf,
  input  logic        start_ready,
  input  logic [1:0]  buf_release,
  input  logic        result_valid,
  input  logic [1:0]  result_level,
  input  logic [31:0] result_score,

  // Configuration
  input  logic [31:0] cfg_thresh_l2,
  input  logic [31:0] cfg_thresh_l1,
  input  logic [31:0] cfg_thresh_l0,

  // Detection stream
  output logic [63:0] det_tdata,
  output logic        det_tvalid,
  output logic        det_tlast,
  input  logic        det_tready,

  // Events
  output logic [2:0]  ev_window,
  output logic [2:0]  ev_positive,
  output logic        ev_stripe
);

  // Compare scores
  logic        compare_valid;
  logic [1:0]  compare_level;
  logic        compare_positive;
  logic [31:0] compare_score;

  pcd_score_compare u_score_compare (
    .clk              (clk),
    .rst_n            (rst_n),
    .result_valid     (result_valid),
    .result_level     (result_level),
    .result_score     (result_score),
    .cfg_thresh_l2    (cfg_thresh_l2),
    .cfg_thresh_l1    (cfg_thresh_l1),
    .cfg_thresh_l0    (cfg_thresh_l0),
    .compare_valid    (compare_valid),
    .compare_level    (compare_level),
    .compare_positive (compare_positive),
    .compare_score    (compare_score)
  );

  // Store candidates
  logic        l1_push_valid;
  logic [31:0] l1_push_entry;
  logic        l1_pop;
  logic        l1_head_valid;
  logic [31:0] l1_head_entry;
  logic        l1_occupied;
  logic [9:0]  l1_oldest_ancestor;
  logic        l0_push_valid;
  logic [31:0] l0_push_entry;
  logic        l0_pop;
  logic        l0_head_valid;
  logic [31:0] l0_head_entry;
  logic        l0_occupied;
  logic [9:0]  l0_oldest_ancestor;

  pcd_cand_list u_list_l1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .push_valid      (l1_push_valid),
    .push_entry      (l1_push_entry),
    .pop             (l1_pop),
    .head_valid      (l1_head_valid),
    .head_entry      (l1_head_entry),
    .occupied        (l1_occupied),
    .oldest_ancestor (l1_oldest_ancestor)
  );

  pcd_cand_list u_list_l0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .push_valid      (l0_push_valid),
    .push_entry      (l0_push_entry),
    .pop             (l0_pop),
    .head_valid      (l0_head_valid),
    .head_entry      (l0_head_entry),
    .occupied        (l0_occupied),
    .oldest_ancestor (l0_oldest_ancestor)
  );

  // Schedule windows
  logic        det_push_valid;
  logic [63:0] det_push_record;
  logic        det_record_taken;

  pcd_scheduler #(.EARLY_GATHER (EARLY_GATHER)) u_scheduler (
    .clk                (clk),
    .rst_n              (rst_n),
    .stripe_open        (stripe_open),
    .input_done         (input_done),
    .l2_rows            (l2_rows),
    .l2_words           (l2_words),
    .control_idle       (control_idle),
    .guard_row          (guard_row),
    .gth_valid          (gth_valid),
    .gth_level          (gth_level),
    .gth_x              (gth_x),
    .gth_y              (gth_y),
    .gth_buf            (gth_buf),
    .gth_ready          (gth_ready),
    .gth_loaded         (gth_loaded),
    .start_valid        (start_valid),
    .start_level        (start_level),
    .start_buf          (start_buf),
    .start_ready        (start_ready),
    .buf_release        (buf_release),
    .compare_valid      (compare_valid),
    .compare_level      (compare_level),
    .compare_positive   (compare_positive),
    .compare_score      (compare_score),
    .l1_push_valid      (l1_push_valid),
    .l1_push_entry      (l1_push_entry),
    .l1_pop             (l1_pop),
    .l1_head_valid      (l1_head_valid),
    .l1_head_entry      (l1_head_entry),
    .l1_occupied        (l1_occupied),
    .l1_oldest_ancestor (l1_oldest_ancestor),
    .l0_push_valid      (l0_push_valid),
    .l0_push_entry      (l0_push_entry),
    .l0_pop             (l0_pop),
    .l0_head_valid      (l0_head_valid),
    .l0_head_entry      (l0_head_entry),
    .l0_occupied        (l0_occupied),
    .l0_oldest_ancestor (l0_oldest_ancestor),
    .det_push_valid     (det_push_valid),
    .det_push_record    (det_push_record),
    .det_record_taken   (det_record_taken),
    .ev_window          (ev_window),
    .ev_positive        (ev_positive),
    .ev_stripe          (ev_stripe)
  );

  // Queue records
  pcd_det_out u_det_out (
    .clk          (clk),
    .rst_n        (rst_n),
    .push_valid   (det_push_valid),
    .push_record  (det_push_record),
    .record_taken (det_record_taken),
    .det_tdata    (det_tdata),
    .det_tvalid   (det_tvalid),
    .det_tlast    (det_tlast),
    .det_tready   (det_tready)
  );

endmodule
