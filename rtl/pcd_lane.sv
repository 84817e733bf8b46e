// Lane multiplier

module pcd_lane (
  input  logic               clk,
  input  logic [7:0]         activation,
  input  logic signed [7:0]  weight,
  output logic signed [15:0] product
);

  // Split the activation into nibbles
  logic signed [12:0] low_product;
  logic signed [12:0] high_product;

  always_ff @(posedge clk) begin
    low_product <= $signed({1'b0, activation[3:0]}) * weight;
    high_product <= $signed({1'b0, activation[7:4]}) * weight;
  end

  // Add the shifted high half
  logic signed [15:0] low_wide;
  logic signed [15:0] high_wide;

  assign low_wide = 16'(low_product);
  assign high_wide = 16'(high_product);

  always_ff @(posedge clk) begin
    product <= low_wide + (high_wide <<< 4);
  end

endmodule
