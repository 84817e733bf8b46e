// Gather latency bench
`timescale 1ps/1ps

// Top under test, set by the check's --level
`ifndef PCD_DUT
`define PCD_DUT pcd_top
`endif
`ifndef PCD_LANES
`define PCD_LANES 16
`endif

module gather_tb;

  localparam int LATENCY_LIMIT = 4;
  localparam int STRIPE_ROWS   = 32;
  localparam int ROW_BEATS     = 160;
  localparam int WEIGHT_WORDS  = 139;

  // Clocks
  logic core_clk = 1'b0;
  logic hclk     = 1'b0;

  always begin
    #454 core_clk = 1'b1;
    #455 core_clk = 1'b0;
  end

  initial begin
    #317;
    forever begin
      hclk = 1'b1;
      #1250 hclk = 1'b0;
      #1250;
    end
  end

  // Ports
  logic        core_rst_n = 1'b0;
  logic        hresetn    = 1'b0;
  logic [31:0] pix_tdata  = '0;
  logic        pix_tvalid = 1'b0;
  logic        pix_tlast  = 1'b0;
  logic        pix_tuser  = 1'b0;
  logic        pix_tready;
  logic [63:0] det_tdata;
  logic        det_tvalid;
  logic        det_tlast;
  logic        ahb_hsel   = 1'b0;
  logic [13:0] ahb_haddr  = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [15:0] scan_out;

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
    .det_tready    (1'b1),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hsize     (3'b010),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hready    (ahb_hreadyout),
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
    if (errors <= 8) begin
      $display("gather: FAIL: %s at %0t ps", message, $time);
    end
  endtask

  // AHB-Lite write with a time-out
  task automatic ahb_write(input logic [13:0] address, input logic [31:0] wdata);
    int waited;
    @(posedge hclk);
    #200;
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = 1'b1;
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
    if (waited >= 200 || ahb_hresp !== 1'b0) begin
      fail($sformatf("AHB write of 0x%08h to 0x%04h: response %b after %0d cycles", wdata, address, ahb_hresp, waited));
    end
  endtask

  // Weight word w, part p, at byte address 0x2000 + 32w + 4p
  task automatic write_weight_word(input int word, input logic [255:0] weights);
    for (int part = 0; part < 8; part++) begin
      ahb_write(14'(32'h2000 + 32 * word + 4 * part), weights[32 * part +: 32]);
    end
  endtask

  // Test image, never 0 except on the level-0 block under level-2 pixel (13, 0)
  function automatic logic [7:0] pixel(input int x, input int y);
    if (y < 4 && x >= 52 && x < 56) begin
      return 8'd0;
    end
    return 8'(1 + (x * 5 + y * 17) % 254);
  endfunction

  // Row store layout, from the specification's table of rings
  function automatic int ring_base(input int level);
    return level == 0 ? 0 : level == 1 ? 180 : 230;
  endfunction

  function automatic int ring_slots(input int level);
    return level == 0 ? 9 : level == 1 ? 5 : 3;
  endfunction

  function automatic int row_words(input int level);
    return level == 0 ? 20 : level == 1 ? 10 : 5;
  endfunction

  // Window row of a bank in one half: bank b holds rows i and i+4, i = (b - y) mod 4
  function automatic int bank_row(input int y, input int bank, input int half);
    return y + (bank - y % 4 + 4) % 4 + 4 * half;
  endfunction

  function automatic logic [7:0] expected_address(input int level, input int x, input int y, input int bank,
                                                  input int half, input int right);
    int row;
    row = bank_row(y, bank, half);
    return 8'(ring_base(level) + ((row / 4) % ring_slots(level)) * row_words(level) + x / 32 + right);
  endfunction

  function automatic logic [255:0] bank_word(input int bank, input logic [7:0] address);
    case (bank)
      0:       return dut.u_frontend.u_row_store.u_row_bank0.u_macro.u_array.memory[address];
      1:       return dut.u_frontend.u_row_store.u_row_bank1.u_macro.u_array.memory[address];
      2:       return dut.u_frontend.u_row_store.u_row_bank2.u_macro.u_array.memory[address];
      default: return dut.u_frontend.u_row_store.u_row_bank3.u_macro.u_array.memory[address];
    endcase
  endfunction

  // Requests taken by the gather network, and window halves on their way to the window register
  localparam int SLOTS = 16;

  int           request_level [SLOTS];
  int           request_x [SLOTS];
  int           request_y [SLOTS];
  int           request_buffer [SLOTS];
  int           request_steps [SLOTS];
  int           request_head = 0;
  int           request_tail = 0;

  int           half_level [SLOTS];
  int           half_x [SLOTS];
  int           half_y [SLOTS];
  int           half_buffer [SLOTS];
  int           half_number [SLOTS];
  longint       half_cycle [SLOTS];
  logic [255:0] half_rows [SLOTS];
  int           half_head = 0;
  int           half_tail = 0;

  longint cycle = 0;
  bit     issue_last = 1'b0;
  int     step = 0;
  logic [255:0] left_word [4];
  logic [255:0] right_word [4];
  bit     load_seen [4];
  int     gathers = 0;
  int     straddling = 0;
  int     per_level [3];
  int     loads = 0;
  int     latency_min = 1 << 30;
  int     latency_max = -1;
  int     address_errors = 0;
  int     data_errors = 0;
  bit     watch = 1'b1;

  always @(posedge core_clk) begin
    cycle++;
  end

  // Window register loads, seen on the gated clocks
  for (genvar index = 0; index < 4; index++) begin : g_load
    always @(posedge dut.u_frontend.u_window_reg.half_clk[index]) begin
      if (core_rst_n === 1'b1) begin
        load_seen[index] = 1'b1;
      end
    end
  end

  function automatic logic [255:0] window_half(input int index);
    case (index)
      0:       return dut.window_buf0[255:0];
      1:       return dut.window_buf0[511:256];
      2:       return dut.window_buf1[255:0];
      default: return dut.window_buf1[511:256];
    endcase
  endfunction

  // Sample mid-cycle, after edge number cycle
  always @(negedge core_clk) begin
    if (core_rst_n === 1'b1 && watch) begin

      // Bank address registers loaded at this edge
      if (issue_last) begin
        if (request_head == request_tail) begin
          fail("gather issue without an accepted request");
        end else begin
          int slot;
          int half;
          int right;
          int straddle;
          slot     = request_head % SLOTS;
          straddle = request_steps[slot] == 4;
          half     = straddle ? step / 2 : step;
          right    = straddle ? step % 2 : 0;
          for (int bank = 0; bank < 4; bank++) begin
            logic [7:0] loaded;
            logic [7:0] expected;
            loaded   = dut.u_frontend.u_row_store.bank_address[8 * bank +: 8];
            expected = expected_address(request_level[slot], request_x[slot], request_y[slot], bank, half, right);
            if (loaded !== expected) begin
              address_errors++;
              fail($sformatf("level %0d window (%0d,%0d) half %0d bank %0d: address register 0x%02h, expected 0x%02h",
                             request_level[slot], request_x[slot], request_y[slot], half, bank, loaded, expected));
            end
            if (right) begin
              right_word[bank] = bank_word(bank, loaded);
            end else begin
              left_word[bank] = bank_word(bank, loaded);
            end
          end

          // The word that completes a row starts the latency count
          if (!straddle || right) begin
            int           target;
            logic [255:0] rows;
            target = half_tail % SLOTS;
            for (int row = 0; row < 4; row++) begin
              int bank;
              logic [511:0] source;
              bank   = (request_y[slot] + 4 * half + row) % 4;
              source = {straddle ? right_word[bank] : 256'd0, left_word[bank]};
              source = source >> (8 * (request_x[slot] % 32));
              rows[64 * row +: 64] = source[63:0];
            end
            if ($isunknown(rows)) begin
              fail($sformatf("level %0d window (%0d,%0d) half %0d reads a word that was never written",
                             request_level[slot], request_x[slot], request_y[slot], half));
            end
            half_level[target]  = request_level[slot];
            half_x[target]      = request_x[slot];
            half_y[target]      = request_y[slot];
            half_buffer[target] = request_buffer[slot];
            half_number[target] = half;
            half_cycle[target]  = cycle;
            half_rows[target]   = rows;
            half_tail++;
          end

          step++;
          if (step == request_steps[slot]) begin
            request_head++;
            step = 0;
          end
        end
      end
      issue_last = dut.u_frontend.gather_issue === 1'b1;

      // Requests taken at the next edge
      if (dut.gth_valid === 1'b1 && dut.gth_ready === 1'b1) begin
        int slot;
        slot = request_tail % SLOTS;
        request_level[slot]  = dut.gth_level;
        request_x[slot]      = dut.gth_x;
        request_y[slot]      = dut.gth_y;
        request_buffer[slot] = dut.gth_buf;
        request_steps[slot]  = dut.gth_x[4:0] > 5'd24 ? 4 : 2;
        request_tail++;
        gathers++;
        straddling += request_steps[slot] == 4;
        per_level[dut.gth_level]++;
      end

      // Window register halves loaded at this edge
      for (int index = 0; index < 4; index++) begin
        if (load_seen[index]) begin
          load_seen[index] = 1'b0;
          if (half_head == half_tail) begin
            fail($sformatf("window register half %0d loaded with no gather in flight", index));
          end else begin
            int slot;
            int latency;
            slot = half_head % SLOTS;
            half_head++;
            latency = int'(cycle - half_cycle[slot]);
            loads++;
            latency_min = latency < latency_min ? latency : latency_min;
            latency_max = latency > latency_max ? latency : latency_max;
            if (index != 2 * half_buffer[slot] + half_number[slot]) begin
              fail($sformatf("level %0d window (%0d,%0d) half %0d went to window half %0d, expected %0d",
                             half_level[slot], half_x[slot], half_y[slot], half_number[slot], index,
                             2 * half_buffer[slot] + half_number[slot]));
            end
            if (window_half(index) !== half_rows[slot]) begin
              data_errors++;
              fail($sformatf("level %0d window (%0d,%0d) half %0d: window register %h, row store %h",
                             half_level[slot], half_x[slot], half_y[slot], half_number[slot], window_half(index),
                             half_rows[slot]));
            end
            if (latency > LATENCY_LIMIT) begin
              fail($sformatf("level %0d window (%0d,%0d) half %0d: latency %0d cycles", half_level[slot], half_x[slot],
                             half_y[slot], half_number[slot], latency));
            end
            if (half_number[slot] == 1) begin
              $display("gather: WINDOW level=%0d x=%0d y=%0d buffer=%0d words=%0d address_edge=%0d latency=%0d",
                       half_level[slot], half_x[slot], half_y[slot], half_buffer[slot],
                       half_x[slot] % 32 > 24 ? 2 : 1, half_cycle[slot], latency);
            end
          end
        end
      end
    end
  end

  // Stream the stripe, holding each beat until it is taken
  task automatic send_stripe;
    @(posedge core_clk);
    #100;
    for (int row = 0; row < STRIPE_ROWS; row++) begin
      for (int beat = 0; beat < ROW_BEATS; beat++) begin
        pix_tvalid = 1'b1;
        pix_tuser  = row == 0 && beat == 0;
        pix_tlast  = beat == ROW_BEATS - 1;
        for (int lane = 0; lane < 4; lane++) begin
          pix_tdata[8 * lane +: 8] = pixel(4 * beat + lane, row);
        end
        do begin
          @(posedge core_clk);
        end while (pix_tready !== 1'b1);
        #100;
      end
    end
    pix_tvalid = 1'b0;
  endtask

  int records = 0;

  always @(posedge core_clk) begin
    if (det_tvalid === 1'b1) begin
      records++;
    end
  end

  initial begin
    // Resets
    #30_000;
    @(posedge hclk);
    #200;
    hresetn = 1'b1;
    #1_123;
    core_rst_n = 1'b1;
    repeat (10) @(posedge hclk);

    // Level-2 score is minus the window's first pixel, so only a window whose first pixel is 0 is positive.
    // Levels 1 and 0 keep zero weights, so all their windows are positive at threshold 0.
    $display("gather: loading weights and configuration over AHB");
    for (int word = 0; word < WEIGHT_WORDS; word++) begin
      write_weight_word(word, word == 0 ? 256'h01 : word == 16 ? 256'hFF : 256'h00);
    end
    ahb_write(14'h0020, STRIPE_ROWS);
    ahb_write(14'h0008, 32'd1);

    $display("gather: sending a stripe of %0d rows", STRIPE_ROWS);
    send_stripe();

    // Wait for the end-of-stripe record
    $display("gather: stripe sent at edge %0d, waiting for the end-of-stripe record", cycle);
    fork
      begin
        do begin
          @(posedge core_clk);
        end while (!(det_tvalid === 1'b1 && det_tlast === 1'b1));
      end
      begin
        repeat (40_000) @(posedge core_clk);
        fail("no end-of-stripe record within 40000 cycles");
      end
    join_any
    disable fork;
    repeat (20) @(posedge core_clk);
    watch = 1'b0;

    if (request_head != request_tail || half_head != half_tail) begin
      fail($sformatf("%0d requests and %0d halves still in flight at the end", request_tail - request_head,
                     half_tail - half_head));
    end
    $display("gather: SUMMARY gathers=%0d straddling=%0d level0=%0d level1=%0d level2=%0d halves=%0d latency_min=%0d latency_max=%0d address_errors=%0d data_errors=%0d records=%0d",
             gathers, straddling, per_level[0], per_level[1], per_level[2], loads,
             latency_min, latency_max, address_errors, data_errors, records);
    $display("gather: END errors=%0d", errors);
    $finish;
  end

  // Guard on simulated time
  initial begin
    #100_000_000;
    fail("simulated time limit reached");
    $display("gather: END errors=%0d", errors);
    $finish;
  end

endmodule
