// Four-state SRAM macro models

module four_state_sram #(
  parameter int WIDTH = 256
) (
  input  logic             clk,
  input  logic             ce_in,
  input  logic             we_in,
  input  logic [7:0]       addr_in,
  input  logic [WIDTH-1:0] wd_in,
  output logic [WIDTH-1:0] rd_out
);

  logic [WIDTH-1:0] memory [256];

  initial begin
    for (int word = 0; word < 256; word++) begin
      memory[word] = 'x;
    end
    rd_out = 'x;
  end

  // Spoil every word that an access with an unknown control or address may have written
  task automatic spoil;
    if ($isunknown(addr_in)) begin
      for (int word = 0; word < 256; word++) begin
        memory[word] <= 'x;
      end
    end else begin
      memory[addr_in] <= 'x;
    end
  endtask

  // The read port is undefined in every cycle without a read, as in the kit model.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= $isunknown(addr_in) ? 'x : memory[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      memory[addr_in] <= wd_in;
      rd_out          <= 'x;
    end else if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else begin
      if (we_in !== 1'b0) begin
        spoil();
      end
      rd_out <= 'x;
    end
  end

endmodule

module fakeram7_256x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  four_state_sram #(.WIDTH(256)) u_array (.*);

endmodule

module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  four_state_sram #(.WIDTH(32)) u_array (.*);

endmodule
