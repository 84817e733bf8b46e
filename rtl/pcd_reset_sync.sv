// Reset synchronizer

module pcd_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  // Synchronize assertion as well as release, so that no synchronous-reset
  // flop sees its reset change inside its setup window.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // Bypass in test mode so that scan controls the reset directly.
  assign rst_n_out = test_mode ? rst_n_in : stage2;

endmodule
