// Weight bank and weight register

module pcd_weight_store (
  input  logic         clk,
  input  logic         scan_en,

  input  logic         array_owns_bank,
  input  logic         issue_valid,
  input  logic [7:0]   issue_addr,
  input  logic         weight_load,
  output logic [255:0] weight_word,

  input  logic         wt_ce,
  input  logic         wt_we,
  input  logic [7:0]   wt_addr,
  input  logic [255:0] wt_wdata,
  output logic [255:0] wt_rdata
);

  // Select the bank owner
  logic       bank_ce;
  logic       bank_we;
  logic [7:0] bank_addr;

  assign bank_ce = array_owns_bank ? issue_valid : wt_ce;
  assign bank_we = ~array_owns_bank & wt_we;
  assign bank_addr = array_owns_bank ? issue_addr : wt_addr;

  pcd_sram_256x256 u_weight_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce),
    .we      (bank_we),
    .addr    (bank_addr),
    .wdata   (wt_wdata),
    .rdata   (wt_rdata)
  );

  // Capture the word at the pin face
  logic weight_clk;

  pcd_clock_gate u_weight_gate (
    .clk       (clk),
    .enable    (weight_load),
    .scan_en   (scan_en),
    .gated_clk (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    weight_word <= wt_rdata;
  end

endmodule
