// Row store banks and their port registers

module pcd_row_store (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // Gather reads, all four banks at once
  input  logic          gather_issue,
  input  logic [31:0]   gather_address,

  // Decimator write and read-back
  input  logic          decimator_write,
  input  logic [1:0]    decimator_write_bank,
  input  logic [7:0]    decimator_write_address,
  input  logic [255:0]  decimator_write_data,
  input  logic          decimator_read,
  input  logic [1:0]    decimator_read_bank,
  input  logic [7:0]    decimator_read_address,

  output logic [1023:0] bank_rdata
);

  logic [3:0]  bank_ce;
  logic [3:0]  bank_we;
  logic [31:0] bank_address;

  for (genvar bank = 0; bank < 4; bank++) begin : g_port
    logic write_here;
    logic read_here;

    assign write_here = decimator_write & (decimator_write_bank == 2'(bank));
    assign read_here  = decimator_read & (decimator_read_bank == 2'(bank));

    // Load the port registers, giving every bank to a gather burst
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_ce[bank] <= 1'b0;
        bank_we[bank] <= 1'b0;
      end else begin
        bank_ce[bank] <= gather_issue | write_here | read_here;
        bank_we[bank] <= ~gather_issue & write_here;
      end
    end

    always_ff @(posedge clk) begin
      if (gather_issue) begin
        bank_address[8*bank +: 8] <= gather_address[8*bank +: 8];
      end else if (write_here) begin
        bank_address[8*bank +: 8] <= decimator_write_address;
      end else if (read_here) begin
        bank_address[8*bank +: 8] <= decimator_read_address;
      end
    end
  end

  // Banks
  pcd_sram_256x256 u_row_bank0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[0]),
    .we      (bank_we[0]),
    .addr    (bank_address[7:0]),
    .wdata   (decimator_write_data),
    .rdata   (bank_rdata[255:0])
  );

  pcd_sram_256x256 u_row_bank1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[1]),
    .we      (bank_we[1]),
    .addr    (bank_address[15:8]),
    .wdata   (decimator_write_data),
    .rdata   (bank_rdata[511:256])
  );

  pcd_sram_256x256 u_row_bank2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[2]),
    .we      (bank_we[2]),
    .addr    (bank_address[23:16]),
    .wdata   (decimator_write_data),
    .rdata   (bank_rdata[767:512])
  );

  pcd_sram_256x256 u_row_bank3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[3]),
    .we      (bank_we[3]),
    .addr    (bank_address[31:24]),
    .wdata   (decimator_write_data),
    .rdata   (bank_rdata[1023:768])
  );

  // An issued gather read is never displaced by the decimator
  assert property (@(posedge clk) disable iff (!rst_n) !gather_issue || (!decimator_write && !decimator_read));

  // A decimator write and read-back never meet on one bank
  assert property (@(posedge clk) disable iff (!rst_n) !(decimator_write && decimator_read) || (decimator_write_bank != decimator_read_bank));

endmodule
