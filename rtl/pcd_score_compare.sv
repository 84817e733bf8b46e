// Score threshold compare

module pcd_score_compare (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        result_valid,
  input  logic [1:0]  result_level,
  input  logic [31:0] result_score,
  input  logic [31:0] cfg_thresh_l2,
  input  logic [31:0] cfg_thresh_l1,
  input  logic [31:0] cfg_thresh_l0,
  output logic        compare_valid,
  output logic [1:0]  compare_level,
  output logic        compare_positive,
  output logic [31:0] compare_score
);

  // Select the level's threshold
  logic [31:0] threshold;

  always_comb begin
    case (result_level)
      2'd2:    threshold = cfg_thresh_l2;
      2'd1:    threshold = cfg_thresh_l1;
      default: threshold = cfg_thresh_l0;
    endcase
  end

  // Compare as signed values
  logic signed [31:0] score_signed;
  logic signed [31:0] threshold_signed;
  logic               positive;

  assign score_signed     = result_score;
  assign threshold_signed = threshold;
  assign positive         = score_signed >= threshold_signed;

  // Register the verdict
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      compare_level    <= result_level;
      compare_positive <= positive;
      compare_score    <= result_score;
    end
  end

endmodule
