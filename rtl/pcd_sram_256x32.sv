// Candidate list bank wrapper

module pcd_sram_256x32 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [31:0]  wdata,
  output logic [31:0]  rdata
);

  // Hold the macro idle while scan shifts, so that shift data never reaches the array.
  logic macro_ce;
  assign macro_ce = ce & ~scan_en;

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
