// Lane adder tree

module pcd_adder_tree #(
  parameter int LANES = 32,
  localparam int HALF_WIDTH = 15 + $clog2(LANES),
  localparam int FULL_WIDTH = HALF_WIDTH + 1
) (
  input  logic                         clk,
  input  logic [LANES-1:0][15:0]       products,
  output logic signed [FULL_WIDTH-1:0] full_sum,
  output logic signed [HALF_WIDTH-1:0] low_sum,
  output logic signed [HALF_WIDTH-1:0] high_sum
);

  localparam int GROUPS = LANES / 4;
  localparam int GROUPS_PER_HALF = GROUPS / 2;

  // Sum groups of four lanes
  logic signed [17:0] group_sum [GROUPS];

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_sum[g] <= 18'($signed(products[4*g])) + 18'($signed(products[4*g+1]))
                    + 18'($signed(products[4*g+2])) + 18'($signed(products[4*g+3]));
    end
  end

  // Sum each half of the array
  logic signed [HALF_WIDTH-1:0] low_next;
  logic signed [HALF_WIDTH-1:0] high_next;
  logic signed [HALF_WIDTH-1:0] low_half;
  logic signed [HALF_WIDTH-1:0] high_half;

  always_comb begin
    low_next = '0;
    high_next = '0;
    for (int g = 0; g < GROUPS_PER_HALF; g++) begin
      low_next = low_next + HALF_WIDTH'(group_sum[g]);
      high_next = high_next + HALF_WIDTH'(group_sum[GROUPS_PER_HALF+g]);
    end
  end

  always_ff @(posedge clk) begin
    low_half <= low_next;
    high_half <= high_next;
  end

  // Join the halves and keep them
  always_ff @(posedge clk) begin
    full_sum <= FULL_WIDTH'(low_half) + FULL_WIDTH'(high_half);
    low_sum <= low_half;
    high_sum <= high_half;
  end

endmodule
