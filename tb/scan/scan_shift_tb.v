// Scan shift testbench

`timescale 1ns/1ps

// Top under test, set by the check's --level
`ifndef PCD_DUT
`define PCD_DUT pcd_top
`endif

module scan_shift_tb;

  parameter real PERIOD_NS = 5.0;
  parameter integer CHAINS = 16;
  parameter integer MAX_CYCLES = 65536;

  reg core_clk = 1'b0;
  reg hclk = 1'b0;
  reg scan_en = 1'b1;
  reg test_mode = 1'b1;
  // Unknown until the first stimulus bit, so that the first known bit at scan_out marks the chain length
  reg [CHAINS-1:0] scan_in = {CHAINS{1'bx}};
  wire [CHAINS-1:0] scan_out;

  // Shared with the clock gate and SRAM models
  reg shifting = 1'b0;
  integer gate_faults = 0;
  integer sram_faults = 0;

  reg [CHAINS-1:0] stimulus [0:MAX_CYCLES-1];
  integer cycles;
  integer cycle;
  integer response;
  reg [1023:0] stimulus_file;
  reg [1023:0] response_file;

  `PCD_DUT dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .hclk          (hclk),
    .hresetn       (1'b1),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .pix_tdata     (32'd0),
    .pix_tvalid    (1'b0),
    .pix_tlast     (1'b0),
    .pix_tuser     (1'b0),
    .pix_tready    (),
    .det_tdata     (),
    .det_tvalid    (),
    .det_tlast     (),
    .det_tready    (1'b0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (14'd0),
    .ahb_htrans    (2'd0),
    .ahb_hsize     (3'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hready    (1'b1),
    .ahb_hwdata    (32'd0),
    .ahb_hrdata    (),
    .ahb_hreadyout (),
    .ahb_hresp     ()
  );

  // Both clocks come from one tester source in shift
  always #(PERIOD_NS / 2.0) core_clk = ~core_clk;
  always #(PERIOD_NS / 2.0) hclk = ~hclk;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) ||
        !$value$plusargs("response=%s", response_file) ||
        !$value$plusargs("cycles=%d", cycles)) begin
      $display("scan_shift_tb: FAIL: +stimulus, +response and +cycles are required");
      $finish;
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $display("scan_shift_tb: FAIL: %0d cycles is outside 1 to %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");
    if (response == 0) begin
      $display("scan_shift_tb: FAIL: can't open %0s", response_file);
      $finish;
    end

    // Sample scan_out 1 ns after each falling edge, then drive the next scan_in bit.
    // The gate and SRAM checks start after the first edge, once the gate latches have settled.
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge core_clk);
      #1;
      shifting = 1'b1;
      $fdisplay(response, "%b", scan_out);
      scan_in = stimulus[cycle];
      if (cycle % 200 == 0)
        $display("scan_shift_tb: cycle %0d of %0d", cycle, cycles);
    end
    shifting = 1'b0;

    $fdisplay(response, "gate_faults %0d", gate_faults);
    $fdisplay(response, "sram_faults %0d", sram_faults);
    $fdisplay(response, "done");
    $fclose(response);
    $display("scan_shift_tb: %0d cycles shifted", cycles);
    $finish;
  end

endmodule
