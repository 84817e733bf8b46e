// Four-state reset bench
`timescale 1ps/1ps

// Top under test, set by the check's --level
`ifndef PCD_DUT
`define PCD_DUT pcd_top
`endif
`ifndef PCD_LANES
`define PCD_LANES 16
`endif

module four_state_tb;

  // Limits from the interface guide, section Resets
  localparam int CORE_LIMIT_EDGES = 3;
  localparam int AHB_LIMIT_EDGES  = 1;

  // Clocks
  localparam int CORE_HIGH_PS  = 455;
  localparam int CORE_LOW_PS   = 454;
  localparam int HCLK_HALF_PS  = 1250;
  localparam int HCLK_START_PS = 317;

  logic core_clk = 1'b0;
  logic hclk     = 1'b0;

  always begin
    #CORE_LOW_PS core_clk = 1'b1;
    #CORE_HIGH_PS core_clk = 1'b0;
  end

  initial begin
    #HCLK_START_PS;
    forever begin
      hclk = 1'b1;
      #HCLK_HALF_PS hclk = 1'b0;
      #HCLK_HALF_PS;
    end
  end

  // Ports
  // A reset not yet applied is unknown, as before the reset controller drives it
  logic        core_rst_n = 1'bx;
  logic        hresetn    = 1'bx;
  logic [31:0] pix_tdata  = '0;
  logic        pix_tvalid = 1'b0;
  logic        pix_tlast  = 1'b0;
  logic        pix_tuser  = 1'b0;
  logic        pix_tready;
  logic [63:0] det_tdata;
  logic        det_tvalid;
  logic        det_tlast;
  logic        det_tready = 1'b1;
  logic        ahb_hsel   = 1'b0;
  logic [13:0] ahb_haddr  = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic [2:0]  ahb_hsize  = 3'b010;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [15:0] scan_out;

  // One subordinate on the bus, so HREADY follows HREADYOUT
  logic ahb_hready;
  assign ahb_hready = ahb_hreadyout;

  `PCD_DUT #(.LANES(`PCD_LANES)) dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .pix_tdata     (pix_tdata),
    .pix_tvalid    (pix_tvalid),
    .pix_tlast     (pix_tlast),
    .pix_tuser     (pix_tuser),
    .pix_tready    (pix_tready),
    .det_tdata     (det_tdata),
    .det_tvalid    (det_tvalid),
    .det_tlast     (det_tlast),
    .det_tready    (det_tready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("four_state: FAIL: %s at %0t ps", message, $time);
  endtask

  // Watched outputs. Index 3 of each side is a data port, printed but not held to a value.
  localparam int WATCHED = 4;
  localparam int CHECKED = 3;

  function automatic string core_name(input int index);
    case (index)
      0:       return "pix_tready";
      1:       return "det_tvalid";
      2:       return "det_tlast";
      default: return "det_tdata";
    endcase
  endfunction

  function automatic logic [63:0] core_value(input int index);
    case (index)
      0:       return {63'd0, pix_tready};
      1:       return {63'd0, det_tvalid};
      2:       return {63'd0, det_tlast};
      default: return det_tdata;
    endcase
  endfunction

  // Value while in reset, x where the guide gives none
  function automatic logic [63:0] core_reset_value(input int index);
    case (index)
      0, 1:    return 64'd0;
      default: return 'x;
    endcase
  endfunction

  function automatic string ahb_name(input int index);
    case (index)
      0:       return "ahb_hreadyout";
      1:       return "ahb_hresp";
      2:       return "ahb_hrdata";
      default: return "scan_out";
    endcase
  endfunction

  function automatic logic [63:0] ahb_value(input int index);
    case (index)
      0:       return {63'd0, ahb_hreadyout};
      1:       return {63'd0, ahb_hresp};
      2:       return {32'd0, ahb_hrdata};
      default: return {48'd0, scan_out};
    endcase
  endfunction

  function automatic logic [63:0] ahb_reset_value(input int index);
    case (index)
      0:       return 64'd1;
      1, 2:    return 64'd0;
      default: return 'x;
    endcase
  endfunction

  function automatic string show(input logic [63:0] value, input int width);
    int unknown_bits;
    unknown_bits = 0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      unknown_bits += $isunknown(value[bit_index]);
    end
    if (unknown_bits == width) begin
      return "x";
    end else if (unknown_bits != 0) begin
      return $sformatf("%0d bits x", unknown_bits);
    end
    return $sformatf("%0h", value);
  endfunction

  function automatic int core_width(input int index);
    return index == 3 ? 64 : 1;
  endfunction

  function automatic int ahb_width(input int index);
    return index == 2 ? 32 : index == 3 ? 16 : 1;
  endfunction

  // Core side: edges since core_rst_n fell, and the edge from which each output has stayed known
  int core_edges = 0;
  int core_known_from [WATCHED];
  int core_value_from [WATCHED];
  int core_unknown [WATCHED];
  bit core_armed = 1'b0;
  int core_resets = 0;
  longint core_watched = 0;

  always @(posedge core_clk) begin
    core_edges++;
  end

  always @(negedge core_rst_n) begin
    core_edges = 0;
    for (int index = 0; index < WATCHED; index++) begin
      core_known_from[index] = $isunknown(core_value(index)) ? -1 : 0;
      core_value_from[index] = -1;
    end
  end

  always @(negedge core_clk) begin
    for (int index = 0; index < WATCHED; index++) begin
      if ($isunknown(core_value(index))) begin
        core_known_from[index] = -1;
        if (core_armed && index < CHECKED) begin
          if (core_unknown[index] == 0) begin
            fail($sformatf("%s is unknown after core_rst_n was applied", core_name(index)));
          end
          core_unknown[index]++;
        end
      end else if (core_known_from[index] < 0) begin
        core_known_from[index] = core_edges;
      end
      if (core_rst_n === 1'b0 && core_reset_value(index) !== 'x) begin
        if (core_value(index) === core_reset_value(index)) begin
          if (core_value_from[index] < 0) begin
            core_value_from[index] = core_edges;
          end
        end else begin
          core_value_from[index] = -1;
        end
      end
    end
    if (core_armed) begin
      core_watched++;
    end
  end

  // Report and judge the reset just released
  always @(posedge core_rst_n) begin
    if (core_resets > 0) begin
      for (int index = 0; index < WATCHED; index++) begin
        $display("four_state: FIGURE %s core_rst_n_%0d known_edge=%0d value_edge=%0d value=%s held_edges=%0d",
                 core_name(index), core_resets, core_known_from[index], core_value_from[index],
                 show(core_value(index), core_width(index)), core_edges);
        if (index < CHECKED && core_known_from[index] < 0) begin
          fail($sformatf("%s unknown when core_rst_n rises", core_name(index)));
        end
        if (core_reset_value(index) !== 'x && (core_value_from[index] < 0 || core_value_from[index] > CORE_LIMIT_EDGES)) begin
          fail($sformatf("%s not at its reset value within %0d core_clk edges of core_rst_n falling", core_name(index), CORE_LIMIT_EDGES));
        end
      end
      core_armed = 1'b1;
    end
  end

  // AHB side, counted in hclk edges from the fall of hresetn
  int ahb_edges = 0;
  int ahb_known_from [WATCHED];
  int ahb_value_from [WATCHED];
  int ahb_unknown [WATCHED];
  bit ahb_armed = 1'b0;
  int ahb_resets = 0;
  longint ahb_watched = 0;

  always @(posedge hclk) begin
    ahb_edges++;
  end

  always @(negedge hresetn) begin
    ahb_edges = 0;
    for (int index = 0; index < WATCHED; index++) begin
      ahb_known_from[index] = $isunknown(ahb_value(index)) ? -1 : 0;
      ahb_value_from[index] = -1;
    end
  end

  always @(negedge hclk) begin
    for (int index = 0; index < WATCHED; index++) begin
      if ($isunknown(ahb_value(index))) begin
        ahb_known_from[index] = -1;
        if (ahb_armed && index < CHECKED) begin
          if (ahb_unknown[index] == 0) begin
            fail($sformatf("%s is unknown after hresetn was applied", ahb_name(index)));
          end
          ahb_unknown[index]++;
        end
      end else if (ahb_known_from[index] < 0) begin
        ahb_known_from[index] = ahb_edges;
      end
      if (hresetn === 1'b0 && ahb_reset_value(index) !== 'x) begin
        if (ahb_value(index) === ahb_reset_value(index)) begin
          if (ahb_value_from[index] < 0) begin
            ahb_value_from[index] = ahb_edges;
          end
        end else begin
          ahb_value_from[index] = -1;
        end
      end
    end
    if (ahb_armed) begin
      ahb_watched++;
    end
  end

  always @(posedge hresetn) begin
    if (ahb_resets > 0) begin
      for (int index = 0; index < WATCHED; index++) begin
        $display("four_state: FIGURE %s hresetn_%0d known_edge=%0d value_edge=%0d value=%s held_edges=%0d",
                 ahb_name(index), ahb_resets, ahb_known_from[index], ahb_value_from[index],
                 show(ahb_value(index), ahb_width(index)), ahb_edges);
        if (index < CHECKED && ahb_known_from[index] < 0) begin
          fail($sformatf("%s unknown when hresetn rises", ahb_name(index)));
        end
        if (ahb_reset_value(index) !== 'x && (ahb_value_from[index] < 0 || ahb_value_from[index] > AHB_LIMIT_EDGES)) begin
          fail($sformatf("%s not at its reset value within %0d hclk edge of hresetn falling", ahb_name(index), AHB_LIMIT_EDGES));
        end
      end
      ahb_armed = 1'b1;
    end
  end

  // Print the outputs of one side
  task automatic show_side(input string when);
    string line;
    line = "";
    for (int index = 0; index < WATCHED; index++) begin
      line = {line, " ", core_name(index), "=", show(core_value(index), core_width(index))};
    end
    for (int index = 0; index < WATCHED; index++) begin
      line = {line, " ", ahb_name(index), "=", show(ahb_value(index), ahb_width(index))};
    end
    $display("four_state: STATE %s:%s", when, line);
  endtask

  // Resets, both released away from either clock edge
  task automatic pulse_core_reset;
    #123;
    core_resets++;
    $display("four_state: core_rst_n low (reset %0d) at %0t ps", core_resets, $time);
    core_rst_n = 1'b0;
    #24_173;
    core_rst_n = 1'b1;
    $display("four_state: core_rst_n released at %0t ps", $time);
  endtask

  // hresetn is released on hclk, as the guide requires
  task automatic pulse_ahb_reset;
    @(posedge hclk);
    #200;
    ahb_resets++;
    $display("four_state: hresetn low (reset %0d) at %0t ps", ahb_resets, $time);
    hresetn = 1'b0;
    repeat (10) @(posedge hclk);
    #200;
    hresetn = 1'b1;
    $display("four_state: hresetn released at %0t ps", $time);
  endtask

  // One AHB-Lite transfer with a time-out
  task automatic ahb_transfer(input bit write, input logic [13:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
    int waited;
    @(posedge hclk);
    #200;
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = write;
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
    end while (ahb_hreadyout !== 1'b1 && waited < 200);
    #200;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    do begin
      @(posedge hclk);
      waited++;
    end while (ahb_hreadyout !== 1'b1 && waited < 200);
    rdata = ahb_hrdata;
    error = ahb_hresp;
    if (waited >= 200) begin
      fail($sformatf("AHB transfer to 0x%04h timed out", address));
    end
    $display("four_state: AHB %s 0x%04h data 0x%08h %s after %0d hclk cycles", write ? "write" : "read ",
             address, write ? wdata : rdata, error === 1'b0 ? "OKAY" : error === 1'b1 ? "ERROR" : "unknown", waited);
  endtask

  task automatic expect_read(input logic [13:0] address, input logic [31:0] expected);
    logic [31:0] rdata;
    logic        error;
    ahb_transfer(1'b0, address, 32'd0, rdata, error);
    if (error !== 1'b0 || rdata !== expected) begin
      fail($sformatf("read of 0x%04h gave 0x%08h, response %b, expected 0x%08h OKAY", address, rdata, error, expected));
    end
  endtask

  task automatic expect_write(input logic [13:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        error;
    ahb_transfer(1'b1, address, wdata, rdata, error);
    if (error !== 1'b0) begin
      fail($sformatf("write of 0x%04h ended with response %b", address, error));
    end
  endtask

  // Send one beat, waiting for pix_tready with a time-out
  task automatic send_beat(input logic [31:0] data, input bit first, input bit last);
    int waited;
    @(posedge core_clk);
    #100;
    pix_tvalid = 1'b1;
    pix_tdata  = data;
    pix_tuser  = first;
    pix_tlast  = last;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
    end while (pix_tready !== 1'b1 && waited < 1000);
    if (waited >= 1000) begin
      fail("pixel beat not accepted");
    end
    #100;
    pix_tvalid = 1'b0;
  endtask

  // Traffic once both resets have been applied
  localparam int DISCARDED_BEATS = 40;
  localparam int STRIPE_BEATS    = 320;

  task automatic traffic;
    expect_read(14'h0000, 32'h5043_4431);
    expect_read(14'h0004, 32'd0);
    expect_read(14'h0008, 32'd0);
    expect_write(14'h0008, 32'd1);
    expect_read(14'h0008, 32'd1);
    repeat (8) @(posedge core_clk);
    if (pix_tready !== 1'b1) begin
      fail($sformatf("pix_tready is %b with CTRL.EN set and no stripe open", pix_tready));
    end
    $display("four_state: sending %0d discarded beats and %0d beats of a stripe", DISCARDED_BEATS, STRIPE_BEATS);
    for (int beat = 0; beat < DISCARDED_BEATS; beat++) begin
      send_beat(32'h0101_0101 * beat, 1'b0, 1'b0);
    end
    for (int beat = 0; beat < STRIPE_BEATS; beat++) begin
      send_beat({4{8'(beat)}}, beat == 0, beat % 160 == 159);
    end
    repeat (20) @(posedge core_clk);
    expect_read(14'h0060, 32'(DISCARDED_BEATS + STRIPE_BEATS));
    expect_read(14'h000C, 32'd1);
  endtask

  // Power-up, the two resets in the chosen order, traffic, then each reset again on a running block
  string order;

  initial begin
    if (!$value$plusargs("order=%s", order)) begin
      order = "core_first";
    end
    $display("four_state: order %s", order);

    repeat (20) @(posedge core_clk);
    show_side("power-up");

    if (order == "core_first") begin
      pulse_core_reset();
      repeat (100) @(posedge core_clk);
      show_side("core_rst_n applied, hresetn not yet");
      pulse_ahb_reset();
    end else if (order == "ahb_first") begin
      pulse_ahb_reset();
      repeat (4) @(posedge hclk);
      expect_read(14'h0000, 32'h5043_4431);
      repeat (100) @(posedge core_clk);
      show_side("hresetn applied, core_rst_n not yet");
      pulse_core_reset();
    end else begin
      fail($sformatf("unknown order %s", order));
    end
    repeat (20) @(posedge core_clk);
    show_side("both resets applied");

    traffic();
    show_side("after traffic");

    // Reset the running block once more, with a beat on offer through the core reset
    @(posedge core_clk);
    #100;
    pix_tvalid = 1'b1;
    pix_tdata  = 32'h5555_5555;
    pulse_core_reset();
    pix_tvalid = 1'b0;
    repeat (20) @(posedge core_clk);
    expect_read(14'h0008, 32'd0);
    pulse_ahb_reset();
    repeat (20) @(posedge hclk);
    expect_read(14'h0000, 32'h5043_4431);
    show_side("end");

    $display("four_state: WATCHED core_clk_cycles=%0d hclk_cycles=%0d", core_watched, ahb_watched);
    for (int index = 0; index < CHECKED; index++) begin
      if (core_unknown[index] != 0) begin
        $display("four_state: %s unknown in %0d sampled cycles", core_name(index), core_unknown[index]);
      end
      if (ahb_unknown[index] != 0) begin
        $display("four_state: %s unknown in %0d sampled cycles", ahb_name(index), ahb_unknown[index]);
      end
    end
    $display("four_state: END order=%s errors=%0d", order, errors);
    $finish;
  end

  // Guard on simulated time
  initial begin
    #2_000_000;
    fail("simulated time limit reached");
    $display("four_state: END order=%s errors=%0d", order, errors);
    $finish;
  end

endmodule
