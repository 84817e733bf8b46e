// Reset distribution register

module pcd_reset_pipe (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  // Retime the synchronized reset once per unit group, so that each group's
  // reset net starts from a flop placed beside it instead of crossing the block.
  always_ff @(posedge clk) begin
    rst_n_out <= rst_n_in;
  end

endmodule
