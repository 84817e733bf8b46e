// Front end

module pcd_frontend (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // Pixel stream
  input  logic [31:0]   pix_tdata,
  input  logic          pix_tvalid,
  input  logic          pix_tlast,
  input  logic          pix_tuser,
  output logic          pix_tready,

  // Configuration and stripe handshake
  input  logic          cfg_en,
  input  logic [11:0]   cfg_stripe_rows,
  output logic          stripe_open,
  output logic          input_done,
  input  logic          control_idle,
  output logic [9:0]    l2_rows,
  output logic [2:0]    l2_words,
  input  logic [9:0]    guard_row,

  // Gather requests
  input  logic          gth_valid,
  input  logic [1:0]    gth_level,
  input  logic [9:0]    gth_x,
  input  logic [11:0]   gth_y,
  input  logic          gth_buf,
  output logic          gth_ready,
  output logic [1:0]    gth_loaded,
  output logic [511:0]  window_buf0,
  output logic [511:0]  window_buf1,

  // Events and status
  output logic          ev_beat,
  output logic          ev_stall,
  output logic          ev_row_error,
  output logic          frontend_busy
);

  // Input port
  logic        decimator_idle;
  logic        beat_ready;
  logic        beat_valid;
  logic [31:0] beat_data;
  logic [11:0] beat_row;
  logic [7:0]  beat_column;
  logic [7:0]  beat_base0;
  logic [7:0]  beat_base1;
  logic [7:0]  beat_base2;

  pcd_input_port u_input_port (
    .clk             (clk),
    .rst_n           (rst_n),
    .pix_tdata       (pix_tdata),
    .pix_tvalid      (pix_tvalid),
    .pix_tlast       (pix_tlast),
    .pix_tuser       (pix_tuser),
    .pix_tready      (pix_tready),
    .cfg_en          (cfg_en),
    .cfg_stripe_rows (cfg_stripe_rows),
    .control_idle    (control_idle),
    .decimator_idle  (decimator_idle),
    .stripe_open     (stripe_open),
    .input_done      (input_done),
    .beat_ready      (beat_ready),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_row        (beat_row),
    .beat_column     (beat_column),
    .beat_base0      (beat_base0),
    .beat_base1      (beat_base1),
    .beat_base2      (beat_base2),
    .ev_beat         (ev_beat),
    .ev_stall        (ev_stall),
    .ev_row_error    (ev_row_error)
  );

  assign frontend_busy = ~input_done;

  // Decimator
  logic          gather_issue;
  logic          decimator_write;
  logic [1:0]    decimator_write_bank;
  logic [7:0]    decimator_write_address;
  logic [255:0]  decimator_write_data;
  logic          decimator_read;
  logic [1:0]    decimator_read_bank;
  logic [7:0]    decimator_read_address;
  logic [1023:0] bank_rdata;

  pcd_decimator u_decimator (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .beat_valid              (beat_valid),
    .beat_data               (beat_data),
    .beat_row                (beat_row),
    .beat_column             (beat_column),
    .beat_base0              (beat_base0),
    .beat_base1              (beat_base1),
    .beat_base2              (beat_base2),
    .beat_ready              (beat_ready),
    .stripe_open             (stripe_open),
    .decimator_idle          (decimator_idle),
    .guard_row               (guard_row),
    .gather_issue            (gather_issue),
    .decimator_write         (decimator_write),
    .decimator_write_bank    (decimator_write_bank),
    .decimator_write_address (decimator_write_address),
    .decimator_write_data    (decimator_write_data),
    .decimator_read          (decimator_read),
    .decimator_read_bank     (decimator_read_bank),
    .decimator_read_address  (decimator_read_address),
    .bank0_rdata             (bank_rdata[255:0]),
    .bank2_rdata             (bank_rdata[767:512]),
    .l2_rows                 (l2_rows),
    .l2_words                (l2_words)
  );

  // Row store
  logic [31:0] gather_address;

  pcd_row_store u_row_store (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_en                 (scan_en),
    .gather_issue            (gather_issue),
    .gather_address          (gather_address),
    .decimator_write         (decimator_write),
    .decimator_write_bank    (decimator_write_bank),
    .decimator_write_address (decimator_write_address),
    .decimator_write_data    (decimator_write_data),
    .decimator_read          (decimator_read),
    .decimator_read_bank     (decimator_read_bank),
    .decimator_read_address  (decimator_read_address),
    .bank_rdata              (bank_rdata)
  );

  // Gather network
  logic         read_complete;
  logic         shifted_complete;
  logic         shifted_buf;
  logic         shifted_half;
  logic [1:0]   shifted_y_phase;
  logic [255:0] shifted_rows;

  pcd_gather u_gather (
    .clk              (clk),
    .rst_n            (rst_n),
    .gth_valid        (gth_valid),
    .gth_level        (gth_level),
    .gth_x            (gth_x),
    .gth_y            (gth_y),
    .gth_buf          (gth_buf),
    .gth_ready        (gth_ready),
    .gth_loaded       (gth_loaded),
    .gather_issue     (gather_issue),
    .gather_address   (gather_address),
    .bank_rdata       (bank_rdata),
    .read_complete    (read_complete),
    .shifted_complete (shifted_complete),
    .shifted_buf      (shifted_buf),
    .shifted_half     (shifted_half),
    .shifted_y_phase  (shifted_y_phase),
    .shifted_rows     (shifted_rows)
  );

  // Window register
  pcd_window_reg u_window_reg (
    .clk              (clk),
    .scan_en          (scan_en),
    .shifted_complete (shifted_complete),
    .shifted_buf      (shifted_buf),
    .shifted_half     (shifted_half),
    .shifted_y_phase  (shifted_y_phase),
    .shifted_rows     (shifted_rows),
    .window_buf0      (window_buf0),
    .window_buf1      (window_buf1)
  );

  // Hold the gather latency at four cycles from bank address register to window register
  assert property (@(posedge clk) disable iff (!rst_n) shifted_complete == $past(read_complete, 3));

endmodule
