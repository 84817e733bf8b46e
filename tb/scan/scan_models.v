// Clock gate and SRAM models for scan shift

`timescale 1ns/1ps

// Latch-based clock gate, test enable ahead of the latch
module scan_icg (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;

  // Flag a gate that is not open in shift. An unknown enable still gives an
  // edge on GCLK in simulation, so the check is made here rather than at the flops.
  always @(posedge CLK)
    if (scan_shift_tb.shifting && enable !== 1'b1) begin
      if (scan_shift_tb.gate_faults < 10)
        $display("scan_shift_tb: clock gate %m is not open in shift (enable %b)", enable);
      scan_shift_tb.gate_faults = scan_shift_tb.gate_faults + 1;
    end

endmodule

// SRAM stub that holds no data and flags any access in shift
module scan_sram #(
  parameter integer WIDTH = 32
) (
  input              clk,
  input              ce_in,
  input              we_in,
  input  [7:0]       addr_in,
  input  [WIDTH-1:0] wd_in,
  output [WIDTH-1:0] rd_out
);

  assign rd_out = {WIDTH{1'bx}};

  always @(posedge clk)
    if (scan_shift_tb.shifting && ce_in !== 1'b0) begin
      if (scan_shift_tb.sram_faults < 10)
        $display("scan_shift_tb: SRAM %m is not idle in shift (ce_in %b)", ce_in);
      scan_shift_tb.sram_faults = scan_shift_tb.sram_faults + 1;
    end

endmodule

module fakeram7_256x256 (
  input          clk,
  input          ce_in,
  input          we_in,
  input  [7:0]   addr_in,
  input  [255:0] wd_in,
  output [255:0] rd_out
);

  scan_sram #(.WIDTH(256)) stub (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

endmodule

module fakeram7_256x32 (
  input         clk,
  input         ce_in,
  input         we_in,
  input  [7:0]  addr_in,
  input  [31:0] wd_in,
  output [31:0] rd_out
);

  scan_sram #(.WIDTH(32)) stub (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

endmodule
