// Lockstep clock gate and SRAM models

`timescale 1ns/1ps

// Latch-based clock gate, test enable ahead of the latch
module lockstep_icg (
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

endmodule

// The kit's behavioural model ORs a write into the old word, so the design
// can't run on it. This model writes the plain word and keeps the kit's read
// timing: the old word appears in the cycle after any enabled access, and the
// read port is unknown after a cycle without one.
module lockstep_sram #(
  parameter integer WIDTH = 256
) (
  input                  clk,
  input                  ce_in,
  input                  we_in,
  input      [7:0]       addr_in,
  input      [WIDTH-1:0] wd_in,
  output reg [WIDTH-1:0] rd_out
);

  reg [WIDTH-1:0] memory [0:255];
  integer word;

  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= {WIDTH{1'bx}};
    end else if (ce_in === 1'b1 && (we_in === 1'b0 || we_in === 1'b1) && ^addr_in !== 1'bx) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end else begin
      // Spoil every word that an access with an unknown control may have written
      rd_out <= {WIDTH{1'bx}};
      if (we_in !== 1'b0) begin
        if (^addr_in === 1'bx) begin
          for (word = 0; word < 256; word = word + 1)
            memory[word] <= {WIDTH{1'bx}};
        end else begin
          memory[addr_in] <= {WIDTH{1'bx}};
        end
      end
    end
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

  lockstep_sram #(.WIDTH(256)) array (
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

  lockstep_sram #(.WIDTH(32)) array (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

endmodule
