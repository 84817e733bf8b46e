// Compute group

module pcd_compute #(
  parameter int LANES = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         start_valid,
  input  logic [1:0]   start_level,
  input  logic         start_buf,
  output logic         start_ready,
  output logic [1:0]   buf_release,
  input  logic [511:0] window_buf0,
  input  logic [511:0] window_buf1,
  input  logic [24:0]  cfg_shift,

  output logic         result_valid,
  output logic [1:0]   result_level,
  output logic [31:0]  result_score,
  output logic         compute_busy,

  input  logic         wt_ce,
  input  logic         wt_we,
  input  logic [7:0]   wt_addr,
  input  logic [255:0] wt_wdata,
  output logic [255:0] wt_rdata
);

  localparam int ACC_WIDTH = 22;

  // Sequencer
  logic       layer_done_valid;
  logic       layer_done_context;
  logic       issue_valid;
  logic [7:0] issue_addr;
  logic       issue_context;
  logic [1:0] issue_level;
  logic [1:0] issue_layer;
  logic [2:0] issue_mode;
  logic       issue_buf;
  logic       issue_chunk;
  logic       issue_pass;
  logic       issue_first;
  logic       issue_last;
  logic       issue_pair;
  logic [4:0] issue_neuron;
  logic       issue_output;
  logic       issue_layer_end;
  logic       issue_release;
  logic       sequencer_busy;

  pcd_array_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                (clk),
    .rst_n              (rst_n),
    .start_valid        (start_valid),
    .start_level        (start_level),
    .start_buf          (start_buf),
    .start_ready        (start_ready),
    .layer_done_valid   (layer_done_valid),
    .layer_done_context (layer_done_context),
    .issue_valid        (issue_valid),
    .issue_addr         (issue_addr),
    .issue_context      (issue_context),
    .issue_level        (issue_level),
    .issue_layer        (issue_layer),
    .issue_mode         (issue_mode),
    .issue_buf          (issue_buf),
    .issue_chunk        (issue_chunk),
    .issue_pass         (issue_pass),
    .issue_first        (issue_first),
    .issue_last         (issue_last),
    .issue_pair         (issue_pair),
    .issue_neuron       (issue_neuron),
    .issue_output       (issue_output),
    .issue_layer_end    (issue_layer_end),
    .issue_release      (issue_release),
    .sequencer_busy     (sequencer_busy)
  );

  // Weight store
  logic         weight_load;
  logic [255:0] weight_word;

  pcd_weight_store u_weight_store (
    .clk             (clk),
    .scan_en         (scan_en),
    .array_owns_bank (sequencer_busy),
    .issue_valid     (issue_valid),
    .issue_addr      (issue_addr),
    .weight_load     (weight_load),
    .weight_word     (weight_word),
    .wt_ce           (wt_ce),
    .wt_we           (wt_we),
    .wt_addr         (wt_addr),
    .wt_wdata        (wt_wdata),
    .wt_rdata        (wt_rdata)
  );

  // Dot-product array
  logic [1:0][255:0]           hidden_first;
  logic [1:0][127:0]           hidden_second;
  logic                        sum_valid;
  logic                        sum_context;
  logic [1:0]                  sum_level;
  logic                        sum_target;
  logic                        sum_last;
  logic                        sum_pair;
  logic [4:0]                  sum_neuron;
  logic                        sum_output;
  logic                        sum_layer_end;
  logic [4:0]                  sum_shift;
  logic signed [ACC_WIDTH-1:0] sum_value0;
  logic signed [ACC_WIDTH-1:0] sum_value1;
  logic                        array_busy;

  pcd_dot_array #(
    .LANES (LANES)
  ) u_dot_array (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .issue_valid     (issue_valid),
    .issue_context   (issue_context),
    .issue_level     (issue_level),
    .issue_layer     (issue_layer),
    .issue_mode      (issue_mode),
    .issue_buf       (issue_buf),
    .issue_chunk     (issue_chunk),
    .issue_pass      (issue_pass),
    .issue_first     (issue_first),
    .issue_last      (issue_last),
    .issue_pair      (issue_pair),
    .issue_neuron    (issue_neuron),
    .issue_output    (issue_output),
    .issue_layer_end (issue_layer_end),
    .issue_release   (issue_release),
    .weight_load     (weight_load),
    .weight_word     (weight_word),
    .window_buf0     (window_buf0),
    .window_buf1     (window_buf1),
    .hidden_first    (hidden_first),
    .hidden_second   (hidden_second),
    .cfg_shift       (cfg_shift),
    .buf_release     (buf_release),
    .sum_valid       (sum_valid),
    .sum_context     (sum_context),
    .sum_level       (sum_level),
    .sum_target      (sum_target),
    .sum_last        (sum_last),
    .sum_pair        (sum_pair),
    .sum_neuron      (sum_neuron),
    .sum_output      (sum_output),
    .sum_layer_end   (sum_layer_end),
    .sum_shift       (sum_shift),
    .sum_value0      (sum_value0),
    .sum_value1      (sum_value1),
    .array_busy      (array_busy)
  );

  // Activation
  logic [1:0] write_first;
  logic [1:0] write_second;
  logic [4:0] write_neuron;
  logic       write_pair;
  logic [7:0] write_data0;
  logic [7:0] write_data1;

  pcd_activation u_activation (
    .clk                (clk),
    .rst_n              (rst_n),
    .sum_valid          (sum_valid),
    .sum_context        (sum_context),
    .sum_level          (sum_level),
    .sum_target         (sum_target),
    .sum_last           (sum_last),
    .sum_pair           (sum_pair),
    .sum_neuron         (sum_neuron),
    .sum_output         (sum_output),
    .sum_layer_end      (sum_layer_end),
    .sum_shift          (sum_shift),
    .sum_value0         (sum_value0),
    .sum_value1         (sum_value1),
    .write_first        (write_first),
    .write_second       (write_second),
    .write_neuron       (write_neuron),
    .write_pair         (write_pair),
    .write_data0        (write_data0),
    .write_data1        (write_data1),
    .layer_done_valid   (layer_done_valid),
    .layer_done_context (layer_done_context),
    .result_valid       (result_valid),
    .result_level       (result_level),
    .result_score       (result_score)
  );

  // Activation buffers, one per context
  for (genvar k = 0; k < 2; k++) begin : g_context
    pcd_activation_buffer u_activation_buffer (
      .clk           (clk),
      .scan_en       (scan_en),
      .write_first   (write_first[k]),
      .write_second  (write_second[k]),
      .write_neuron  (write_neuron),
      .write_pair    (write_pair),
      .write_data0   (write_data0),
      .write_data1   (write_data1),
      .hidden_first  (hidden_first[k]),
      .hidden_second (hidden_second[k])
    );
  end

  assign compute_busy = sequencer_busy | array_busy;

endmodule
