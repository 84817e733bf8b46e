// Neuron activation and score

module pcd_activation #(
  localparam int ACC_WIDTH = 22
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        sum_valid,
  input  logic                        sum_context,
  input  logic [1:0]                  sum_level,
  input  logic                        sum_target,
  input  logic                        sum_last,
  input  logic                        sum_pair,
  input  logic [4:0]                  sum_neuron,
  input  logic                        sum_output,
  input  logic                        sum_layer_end,
  input  logic [4:0]                  sum_shift,
  input  logic signed [ACC_WIDTH-1:0] sum_value0,
  input  logic signed [ACC_WIDTH-1:0] sum_value1,

  output logic [1:0]                  write_first,
  output logic [1:0]                  write_second,
  output logic [4:0]                  write_neuron,
  output logic                        write_pair,
  output logic [7:0]                  write_data0,
  output logic [7:0]                  write_data1,
  output logic                        layer_done_valid,
  output logic                        layer_done_context,

  output logic                        result_valid,
  output logic [1:0]                  result_level,
  output logic [31:0]                 result_score
);

  // ReLU, rounding shift and saturation
  function automatic logic [7:0] activate(input logic signed [ACC_WIDTH-1:0] value, input logic [4:0] shift);
    logic [ACC_WIDTH-1:0] doubled;
    logic [ACC_WIDTH-1:0] shifted;
    logic                 saturate;
    logic [7:0]           rounded;
    // Shift twice the sum so that the last bit shifted out stays as the rounding bit, also for a shift of 0.
    doubled = {value[ACC_WIDTH-2:0], 1'b0};
    shifted = doubled >> shift;
    saturate = (|shifted[ACC_WIDTH-1:9]) | (&shifted[8:0]);
    rounded = shifted[8:1] + {7'd0, shifted[0]};
    if (value[ACC_WIDTH-1]) begin
      activate = 8'd0;
    end else if (saturate) begin
      activate = 8'd255;
    end else begin
      activate = rounded;
    end
  endfunction

  // Register the hidden outputs
  logic write_hidden;

  assign write_hidden = sum_valid & sum_last & ~sum_output;

  // Write the buffers one cycle after the activation, because the shifter and the write data
  // fanout to both contexts' buffers do not fit one cycle together.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_first <= 2'b00;
      write_second <= 2'b00;
      layer_done_valid <= 1'b0;
    end else begin
      write_first[0] <= write_hidden & ~sum_target & ~sum_context;
      write_first[1] <= write_hidden & ~sum_target & sum_context;
      write_second[0] <= write_hidden & sum_target & ~sum_context;
      write_second[1] <= write_hidden & sum_target & sum_context;
      layer_done_valid <= sum_valid & sum_layer_end & ~sum_output;
    end
  end

  always_ff @(posedge clk) begin
    if (write_hidden) begin
      write_neuron <= sum_neuron;
      write_pair <= sum_pair;
      write_data0 <= activate(sum_value0, sum_shift);
      write_data1 <= activate(sum_value1, sum_shift);
    end
  end

  always_ff @(posedge clk) begin
    layer_done_context <= sum_context;
  end

  // Register the score
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= sum_valid & sum_output;
    end
  end

  // Sign-extend after the register, so that no flop holds a copy of the sign
  logic signed [ACC_WIDTH-1:0] result_sum;

  always_ff @(posedge clk) begin
    if (sum_valid && sum_output) begin
      result_level <= sum_level;
      result_sum <= sum_value0;
    end
  end

  assign result_score = 32'(result_sum);

endmodule
