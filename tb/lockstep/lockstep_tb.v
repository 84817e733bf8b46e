// Lockstep RTL and netlist testbench

`timescale 1ps/1ps

// RTL top, set by the check's --level
`ifndef PCD_DUT
`define PCD_DUT pcd_top
`endif

module lockstep_tb;

  parameter integer MAX_BEATS = 32768;
  parameter integer MAX_TRANSFERS = 8192;
  parameter integer REPORT_LIMIT = 20;

  // Clocks
  localparam integer CORE_HIGH_PS = 455;
  localparam integer CORE_LOW_PS = 454;
  localparam integer HCLK_HALF_PS = 1250;
  localparam integer HCLK_START_PS = 317;

  // Resets, released away from every edge and 200 ps after an hclk edge
  localparam integer CORE_RELEASE_PS = 30100;
  localparam integer HCLK_RELEASE_PS = HCLK_START_PS + 12 * 2 * HCLK_HALF_PS + 200;

  localparam integer PRELOAD_PS = 20000;
  localparam integer ASSERT_ON_PS = 50000;
  localparam integer DRIVE_PS = 100;

  reg core_clk = 1'b0;
  reg hclk = 1'b0;
  reg core_rst_n = 1'b0;
  reg hresetn = 1'b0;

  reg [31:0] pix_tdata = 32'd0;
  reg        pix_tvalid = 1'b0;
  reg        pix_tlast = 1'b0;
  reg        pix_tuser = 1'b0;
  reg        det_tready = 1'b0;
  reg        ahb_hsel = 1'b0;
  reg [13:0] ahb_haddr = 14'd0;
  reg [1:0]  ahb_htrans = 2'b00;
  reg [2:0]  ahb_hsize = 3'b010;
  reg        ahb_hwrite = 1'b0;
  reg [31:0] ahb_hwdata = 32'd0;
  wire       ahb_hready;

  wire        rtl_pix_tready;
  wire [63:0] rtl_det_tdata;
  wire        rtl_det_tvalid;
  wire        rtl_det_tlast;
  wire [31:0] rtl_ahb_hrdata;
  wire        rtl_ahb_hreadyout;
  wire        rtl_ahb_hresp;
  wire [15:0] rtl_scan_out;

  wire        net_pix_tready;
  wire [63:0] net_det_tdata;
  wire        net_det_tvalid;
  wire        net_det_tlast;
  wire [31:0] net_ahb_hrdata;
  wire        net_ahb_hreadyout;
  wire        net_ahb_hresp;
  wire [15:0] net_scan_out;

  // The only subordinate on the bus, so HREADY is its own HREADYOUT
  assign ahb_hready = rtl_ahb_hreadyout;

  `PCD_DUT rtl (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (rtl_scan_out),
    .pix_tdata     (pix_tdata),
    .pix_tvalid    (pix_tvalid),
    .pix_tlast     (pix_tlast),
    .pix_tuser     (pix_tuser),
    .pix_tready    (rtl_pix_tready),
    .det_tdata     (rtl_det_tdata),
    .det_tvalid    (rtl_det_tvalid),
    .det_tlast     (rtl_det_tlast),
    .det_tready    (det_tready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (rtl_ahb_hrdata),
    .ahb_hreadyout (rtl_ahb_hreadyout),
    .ahb_hresp     (rtl_ahb_hresp)
  );

  lockstep_netlist net (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (net_scan_out),
    .pix_tdata     (pix_tdata),
    .pix_tvalid    (pix_tvalid),
    .pix_tlast     (pix_tlast),
    .pix_tuser     (pix_tuser),
    .pix_tready    (net_pix_tready),
    .det_tdata     (net_det_tdata),
    .det_tvalid    (net_det_tvalid),
    .det_tlast     (net_det_tlast),
    .det_tready    (det_tready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (net_ahb_hrdata),
    .ahb_hreadyout (net_ahb_hreadyout),
    .ahb_hresp     (net_ahb_hresp)
  );

  // Run settings, with a random sequence for each clock domain
  integer seed;
  integer core_seed;
  integer hclk_seed;
  integer core_cycles_limit;
  integer valid_percent;
  integer report_every;
  reg [1023:0] beats_file;
  reg [1023:0] transfers_file;
  reg [1023:0] weights_file;

  reg [35:0]  beats [0:MAX_BEATS-1];
  reg [63:0]  transfers [0:MAX_TRANSFERS-1];
  reg [255:0] weights [0:255];
  integer beat_count;
  integer transfer_count;
  integer index;

  // Figures
  integer core_cycles = 0;
  integer hclk_cycles = 0;
  integer core_compares = 0;
  integer hclk_compares = 0;
  integer mismatches = 0;
  integer unknowns = 0;
  integer beats_taken = 0;
  integer detections = 0;
  integer stripe_ends = 0;
  integer ahb_okay = 0;
  integer ahb_error = 0;
  integer ahb_reads = 0;
  integer ahb_writes = 0;
  reg core_watch = 1'b0;
  reg hclk_watch = 1'b0;

  // Compare one output of both copies
  task check;
    input [8*16-1:0] port;
    input [63:0] rtl_value;
    input [63:0] net_value;
    input integer width;
    reg [63:0] mask;
    begin
      mask = width == 64 ? {64{1'b1}} : (64'd1 << width) - 1;
      if (^(rtl_value & mask) === 1'bx || ^(net_value & mask) === 1'bx) begin
        unknowns = unknowns + 1;
        if (mismatches + unknowns <= REPORT_LIMIT)
          $display("lockstep_tb: UNKNOWN at %0t ps port %0s rtl %h netlist %h", $time, port,
                   rtl_value & mask, net_value & mask);
      end else if ((rtl_value & mask) !== (net_value & mask)) begin
        mismatches = mismatches + 1;
        if (mismatches + unknowns <= REPORT_LIMIT)
          $display("lockstep_tb: MISMATCH at %0t ps port %0s rtl %h netlist %h", $time, port,
                   rtl_value & mask, net_value & mask);
      end
    end
  endtask

  // Load the run
  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    core_seed = seed;
    hclk_seed = seed + 32'h10000;
    if (!$value$plusargs("cycles=%d", core_cycles_limit))
      core_cycles_limit = 20000;
    if (!$value$plusargs("valid_percent=%d", valid_percent))
      valid_percent = 90;
    if (!$value$plusargs("report_every=%d", report_every))
      report_every = 1000;
    if (!$value$plusargs("beats=%s", beats_file) || !$value$plusargs("transfers=%s", transfers_file) ||
        !$value$plusargs("weights=%s", weights_file) || !$value$plusargs("beat_count=%d", beat_count) ||
        !$value$plusargs("transfer_count=%d", transfer_count)) begin
      $display("lockstep_tb: FAIL: +beats, +transfers, +weights, +beat_count and +transfer_count are required");
      $finish;
    end
    if (beat_count < 1 || beat_count > MAX_BEATS || transfer_count < 1 || transfer_count > MAX_TRANSFERS) begin
      $display("lockstep_tb: FAIL: %0d beats or %0d transfers out of range", beat_count, transfer_count);
      $finish;
    end
    $readmemh(beats_file, beats, 0, beat_count - 1);
    $readmemh(transfers_file, transfers, 0, transfer_count - 1);
    $readmemh(weights_file, weights);

    $display("lockstep_tb: loaded %0d beats, %0d transfers, seed %0d, %0d core cycles", beat_count,
             transfer_count, seed, core_cycles_limit);

    // Preload both weight banks while the core is held in reset. An access with an unknown enable
    // before the reset has reached the bank spoils the whole array, so the preload waits for it.
    #PRELOAD_PS;
    for (index = 0; index < 256; index = index + 1) begin
      rtl.u_compute.u_weight_store.u_weight_bank.u_macro.array.memory[index] = weights[index];
      net.\u_compute/u_weight_store/u_weight_bank/u_macro .array.memory[index] = weights[index];
    end

    // Check that the preload is still there when the reset ends
    #(CORE_RELEASE_PS - PRELOAD_PS - 1);
    for (index = 0; index < 256; index = index + 1) begin
      if (rtl.u_compute.u_weight_store.u_weight_bank.u_macro.array.memory[index] !== weights[index] ||
          net.\u_compute/u_weight_store/u_weight_bank/u_macro .array.memory[index] !== weights[index]) begin
        $display("lockstep_tb: FAIL: weight word %0d lost its preload before the reset ended", index);
        $finish;
      end
    end
  end

  // Resets
  initial begin
    #CORE_RELEASE_PS core_rst_n = 1'b1;
  end

`ifdef VERILATOR
  // Hold the RTL assertions off until both resets are through, because the
  // 2-state run starts every register at a random value.
  initial begin
    $assertoff;
    #ASSERT_ON_PS $asserton;
  end
`endif

  initial begin
    #HCLK_RELEASE_PS hresetn = 1'b1;
  end

  // core_clk, outputs compared 1 ps ahead of every rising edge
  reg core_beat_taken;
  reg core_record_taken;
  reg [63:0] core_record;
  reg core_record_last;

  initial begin
    forever begin
      #(CORE_LOW_PS - 1);
      core_beat_taken = core_watch && pix_tvalid && rtl_pix_tready === 1'b1;
      core_record_taken = core_watch && rtl_det_tvalid === 1'b1 && det_tready;
      core_record = rtl_det_tdata;
      core_record_last = rtl_det_tlast;
      // scan_out is not compared. With scan_en low it shows the last flop of each chain in the netlist
      // and a tie in the RTL.
      if (core_watch) begin
        check("pix_tready", rtl_pix_tready, net_pix_tready, 1);
        check("det_tvalid", rtl_det_tvalid, net_det_tvalid, 1);
        check("det_tlast", rtl_det_tlast, net_det_tlast, 1);
        check("det_tdata", rtl_det_tdata, net_det_tdata, 64);
        core_compares = core_compares + 1;
      end
      #1 core_clk = 1'b1;
      #CORE_HIGH_PS core_clk = 1'b0;
    end
  end

  // hclk, outputs compared 1 ps ahead of every rising edge
  reg hclk_ready;
  reg hclk_resp;
  reg [31:0] hclk_rdata;

  initial begin
    #(HCLK_START_PS - 1);
    forever begin
      hclk_ready = rtl_ahb_hreadyout;
      hclk_resp = rtl_ahb_hresp;
      hclk_rdata = rtl_ahb_hrdata;
      if (hclk_watch) begin
        check("ahb_hreadyout", rtl_ahb_hreadyout, net_ahb_hreadyout, 1);
        check("ahb_hresp", rtl_ahb_hresp, net_ahb_hresp, 1);
        check("ahb_hrdata", rtl_ahb_hrdata, net_ahb_hrdata, 32);
        hclk_compares = hclk_compares + 1;
      end
      #1 hclk = 1'b1;
      #HCLK_HALF_PS hclk = 1'b0;
      #(HCLK_HALF_PS - 1);
    end
  end

  // Pixel source and detection sink
  integer beat_index = 0;
  integer ready_percent = 100;
  integer ready_left = 0;
  integer draw;

  always @(posedge core_clk) begin
    if (core_rst_n)
      core_watch <= 1'b1;
    core_cycles = core_cycles + 1;
    #DRIVE_PS;

    if (core_beat_taken) begin
      beats_taken = beats_taken + 1;
      beat_index = beat_index + 1;
      pix_tvalid = 1'b0;
    end
    if (core_watch && !pix_tvalid && beat_index < beat_count) begin
      draw = $unsigned($random(core_seed)) % 100;
      if (draw < valid_percent) begin
        pix_tvalid = 1'b1;
        pix_tdata = beats[beat_index][31:0];
        pix_tlast = beats[beat_index][32];
        pix_tuser = beats[beat_index][33];
      end
    end
    if (!pix_tvalid) begin
      pix_tdata = $random(core_seed);
      pix_tlast = $random(core_seed);
      pix_tuser = 1'b0;
    end

    if (core_record_taken) begin
      if (core_record_last)
        stripe_ends = stripe_ends + 1;
      else
        detections = detections + 1;
      if (detections + stripe_ends <= 8 || core_record_last)
        $display("lockstep_tb: record at %0t ps last %b data %h", $time, core_record_last, core_record);
    end

    // Back-pressure in spells of 50 to 549 cycles at 100, 70, 30 or 5 percent ready
    if (ready_left == 0) begin
      draw = $unsigned($random(core_seed)) % 4;
      ready_percent = draw == 0 ? 100 : draw == 1 ? 70 : draw == 2 ? 30 : 5;
      ready_left = 50 + $unsigned($random(core_seed)) % 500;
    end
    ready_left = ready_left - 1;
    det_tready = ($unsigned($random(core_seed)) % 100) < ready_percent;

    if (core_cycles % report_every == 0) begin
      $display("lockstep_tb: PROGRESS core_cycles=%0d compares=%0d mismatches=%0d unknowns=%0d ", core_cycles,
               core_compares + hclk_compares, mismatches, unknowns, "beats=%0d detections=%0d stripe_ends=%0d ahb=%0d",
               beats_taken, detections, stripe_ends, ahb_okay + ahb_error);
      $fflush;
    end
    if (core_cycles >= core_cycles_limit || mismatches + unknowns >= REPORT_LIMIT) begin
      $display("lockstep_tb: END core_cycles=%0d hclk_cycles=%0d core_compares=%0d hclk_compares=%0d ", core_cycles,
               hclk_cycles, core_compares, hclk_compares, "mismatches=%0d unknowns=%0d beats=%0d detections=%0d ",
               mismatches, unknowns, beats_taken, detections, "stripe_ends=%0d ahb_okay=%0d ahb_error=%0d ",
               stripe_ends, ahb_okay, ahb_error, "ahb_reads=%0d ahb_writes=%0d", ahb_reads, ahb_writes);
      $finish;
    end
  end

  // AHB-Lite manager, one transfer list, each entry {gap[15:0], write, 1'b0, address[13:0], data[31:0]}
  integer next_transfer = 0;
  integer gap_left = -1;
  reg address_phase = 1'b0;
  reg data_phase = 1'b0;
  reg data_write;
  reg [13:0] data_address;

  always @(posedge hclk) begin
    if (hresetn)
      hclk_watch <= 1'b1;
    hclk_cycles = hclk_cycles + 1;
    #DRIVE_PS;

    if (!hresetn) begin
      address_phase = 1'b0;
      data_phase = 1'b0;
    end else if (hclk_ready === 1'b1) begin
      // Close the data phase
      if (data_phase) begin
        if (hclk_resp) begin
          ahb_error = ahb_error + 1;
          $display("lockstep_tb: AHB ERROR at %0t ps, %s 0x%h", $time, data_write ? "write" : "read",
                   data_address);
        end else begin
          ahb_okay = ahb_okay + 1;
        end
        if (data_write)
          ahb_writes = ahb_writes + 1;
        else
          ahb_reads = ahb_reads + 1;
      end

      // Move the address phase to the data phase
      data_phase = address_phase;
      if (address_phase) begin
        data_write = ahb_hwrite;
        data_address = ahb_haddr;
        ahb_hwdata = transfers[next_transfer - 1][31:0];
      end

      // Start the next address phase after its gap
      address_phase = 1'b0;
      if (next_transfer < transfer_count) begin
        if (gap_left < 0)
          gap_left = transfers[next_transfer][63:48];
        if (gap_left == 0) begin
          address_phase = 1'b1;
          ahb_haddr = transfers[next_transfer][45:32];
          ahb_hwrite = transfers[next_transfer][47];
          next_transfer = next_transfer + 1;
          gap_left = -1;
        end else begin
          gap_left = gap_left - 1;
        end
      end
    end

    ahb_hsel = address_phase;
    ahb_htrans = address_phase ? 2'b10 : 2'b00;
    ahb_hsize = 3'b010;
    if (!address_phase) begin
      ahb_haddr = $random(hclk_seed);
      ahb_hwrite = $random(hclk_seed);
    end
    if (!data_phase || !data_write)
      ahb_hwdata = $random(hclk_seed);
  end

endmodule
