// Pyramid cascade detector testbench

`timescale 1ns/1ps

// Level under test, set by the design's bench defines
`ifndef PCD_DUT
`define PCD_DUT pcd_top
`endif
`ifndef PCD_LANES
`define PCD_LANES 16
`endif

module pcd_tb;

  localparam int DESIGN_LANES = `PCD_LANES;

  // Register map
  localparam logic [13:0] ID           = 14'h0000;
  localparam logic [13:0] HSTATUS      = 14'h0004;
  localparam logic [13:0] CTRL         = 14'h0008;
  localparam logic [13:0] STATUS       = 14'h000C;
  localparam logic [13:0] LANES        = 14'h0010;
  localparam logic [13:0] STRIPE_ROWS  = 14'h0020;
  localparam logic [13:0] SHIFT        = 14'h0024;
  localparam logic [13:0] THRESH_L2    = 14'h0028;
  localparam logic [13:0] THRESH_L1    = 14'h002C;
  localparam logic [13:0] THRESH_L0    = 14'h0030;
  localparam logic [13:0] COUNTERS     = 14'h0040;
  localparam logic [13:0] BEATS        = 14'h0060;
  localparam logic [13:0] STALLS       = 14'h0064;
  localparam logic [13:0] WEIGHTS      = 14'h2000;

  localparam logic [31:0] ID_VALUE = 32'h5043_4431;
  localparam int COUNTER_COUNT = 10;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int RESET = 2;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STRETCH = 2;

  localparam int BEATS_PER_ROW = 160;
  localparam int STREAM_DEPTH = 131072;
  localparam int CONFIG_DEPTH = 256;
  localparam int NETWORK_WORDS = 139;

  // Eight hclk cycles, which is longer than eight core_clk cycles
  localparam real RESET_NS = 20.0;

  // Clocks, resets and ports
  logic        core_clk;
  logic        core_rst_n;
  logic        hclk;
  logic        hresetn;

  logic [31:0] pix_tdata;
  logic        pix_tvalid;
  logic        pix_tlast;
  logic        pix_tuser;
  logic        pix_tready;

  logic [63:0] det_tdata;
  logic        det_tvalid;
  logic        det_tlast;
  logic        det_tready;

  logic        ahb_hsel;
  logic [13:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic [2:0]  ahb_hsize;
  logic        ahb_hwrite;
  logic        ahb_hready;
  logic [31:0] ahb_hwdata;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  `PCD_DUT dut (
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
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  pcd_tb_ahb u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hsize     (ahb_hsize),
    .hwrite    (ahb_hwrite),
    .hready    (ahb_hready),
    .hwdata    (ahb_hwdata),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  pcd_tb_source u_source (
    .clk    (core_clk),
    .tdata  (pix_tdata),
    .tvalid (pix_tvalid),
    .tlast  (pix_tlast),
    .tuser  (pix_tuser),
    .tready (pix_tready)
  );

  pcd_tb_sink u_sink (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .tdata  (det_tdata),
    .tvalid (det_tvalid),
    .tlast  (det_tlast),
    .tready (det_tready)
  );

  task automatic fail(input string message);
    $display("BENCH FAIL: at %0t: %s", $realtime, message);
    $finish;
  endtask

  // Generate the clocks
  real period_ns;
  real core_high_ns;
  real core_low_ns;
  real hclk_stretch_ns;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    core_clk = 1'b0;
    hclk = 1'b0;
    hclk_stretch_ns = 0.0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      fail("no +period_ns given");
    core_high_ns = real'(int'(period_ns * 500.0)) / 1000.0;
    core_low_ns = period_ns - core_high_ns;
    fork
      forever begin
        #(core_low_ns) core_clk = 1'b1;
        #(core_high_ns) core_clk = 1'b0;
      end
      begin
        #0.2;
        forever begin
          #1.25 hclk = 1'b1;
          #1.25 hclk = 1'b0;

          // Lengthen this low phase once when asked, which moves hclk against core_clk
          if (hclk_stretch_ns > 0.0) begin
            #(hclk_stretch_ns);
            hclk_stretch_ns = 0.0;
          end
        end
      end
    join_none
  end

  // Place the next rising edge of hclk at a fraction of a core_clk period after a rising edge of core_clk.
  // Call it 100 ps after a rising edge of hclk.
  task automatic set_hclk_phase(input real fraction);
    real offset;

    offset = $realtime - 0.1 + 2.5 - core_low_ns;
    offset = offset - period_ns * $floor(offset / period_ns);
    hclk_stretch_ns = fraction * period_ns - offset;
    if (hclk_stretch_ns < 0.0)
      hclk_stretch_ns = hclk_stretch_ns + period_ns;
  endtask

  function automatic real fraction_of(input real value);
    return value - $floor(value);
  endfunction

  // Watchdog
  real watchdog_ns;

  initial begin
    watchdog_ns = 1.0e6;
    forever begin
      #1000;
      if ($realtime > watchdog_ns)
        fail($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
    end
  end

  // Count core cycles and watch the ports in reset
  longint core_cycles;
  int reset_edges;
  logic enable_written;
  int stall_run;
  int stall_longest;

  initial begin
    core_cycles = 0;
    reset_edges = 0;
    enable_written = 1'b0;
    stall_run = 0;
    stall_longest = 0;
  end

  // Count rising edges since core_rst_n fell
  realtime reset_fall_time;

  initial reset_fall_time = 0.0;

  always @(negedge core_rst_n)
    reset_fall_time = $realtime;

  always @(posedge core_clk)
    reset_edges = core_rst_n ? 0 : reset_edges + 1;

  always @(negedge core_clk) begin
    core_cycles++;
    if (!core_rst_n) begin
      enable_written = 1'b0;
      if (reset_edges >= 3 && (pix_tready !== 1'b0 || det_tvalid !== 1'b0))
        fail($sformatf("pix_tready %b det_tvalid %b after rising edge %0d of core_clk since core_rst_n fell at %0t",
                       pix_tready, det_tvalid, reset_edges, reset_fall_time));
    end else begin
      if (!enable_written && pix_tready === 1'b1)
        fail("pix_tready high after core_rst_n before CTRL.EN was set");
      if (pix_tvalid && pix_tready !== 1'b1) begin
        stall_run++;
        if (stall_run > stall_longest)
          stall_longest = stall_run;
      end else begin
        stall_run = 0;
      end
    end
  end

  // Case files
  string case_path;
  logic [255:0] weights [256];
  logic [55:0]  config_list [CONFIG_DEPTH];
  logic [35:0]  stream [STREAM_DEPTH];
  logic [31:0]  counters [COUNTER_COUNT];
  logic [31:0]  meta [16];
  int config_count;
  int stream_count;

  string counter_names [COUNTER_COUNT] = '{"STRIPES", "WINDOWS_L2", "WINDOWS_L1", "WINDOWS_L0",
                                           "POSITIVES_L2", "POSITIVES_L1", "DETECTIONS",
                                           "ROW_ERRORS", "BEATS", "STALLS"};

  task automatic require_file(input string path);
    int file;

    file = $fopen(path, "r");
    if (file == 0)
      fail($sformatf("case file %s is missing", path));
    $fclose(file);
  endtask

  task automatic load_case(input string name);
    case_path = {"tests/cases/", name};
    $display("Loading case %s", case_path);
    require_file({case_path, "/weights.hex"});
    require_file({case_path, "/config.hex"});
    require_file({case_path, "/stream.hex"});
    require_file({case_path, "/counters.hex"});
    require_file({case_path, "/meta.hex"});
    require_file({case_path, "/records.hex"});

    // Fill with unknowns so that a short file is seen
    for (int i = 0; i < 256; i++)
      weights[i] = 'x;
    for (int i = 0; i < CONFIG_DEPTH; i++)
      config_list[i] = 'x;
    for (int i = 0; i < STREAM_DEPTH; i++)
      stream[i] = 'x;
    for (int i = 0; i < COUNTER_COUNT; i++)
      counters[i] = 'x;
    for (int i = 0; i < 16; i++)
      meta[i] = 'x;

    $readmemh({case_path, "/weights.hex"}, weights);
    $readmemh({case_path, "/config.hex"}, config_list);
    $readmemh({case_path, "/stream.hex"}, stream);
    $readmemh({case_path, "/counters.hex"}, counters);
    $readmemh({case_path, "/meta.hex"}, meta);

    for (int i = 0; i < 256; i++)
      if ($isunknown(weights[i]))
        fail($sformatf("%s/weights.hex has no word %0d", case_path, i));
    for (int i = 0; i < COUNTER_COUNT; i++)
      if ($isunknown(counters[i]))
        fail($sformatf("%s/counters.hex has no line %0d", case_path, i));

    config_count = -1;
    for (int i = 0; i < CONFIG_DEPTH; i++) begin
      if ($isunknown(config_list[i]))
        break;
      if (config_list[i] == {56{1'b1}}) begin
        config_count = i;
        break;
      end
    end
    if (config_count < 0)
      fail($sformatf("%s/config.hex has no end line", case_path));

    stream_count = -1;
    for (int i = 0; i < STREAM_DEPTH; i++) begin
      if ($isunknown(stream[i]))
        break;
      if (stream[i][35:32] == 4'hF) begin
        stream_count = i;
        break;
      end
    end
    if (stream_count < 0)
      fail($sformatf("%s/stream.hex has no end line", case_path));

    u_sink.load({case_path, "/records.hex"});
    $display("Case %s: %0d beats, %0d configuration writes", name, stream_count, config_count);
  endtask

  function automatic string response_name(input int resp);
    case (resp)
      OKAY: return "OKAY";
      ERROR: return "ERROR";
      default: return "no response (hresetn)";
    endcase
  endfunction

  function automatic string taken_name(input logic taken);
    if (taken)
      return "taken";
    return "not taken";
  endfunction

  // Register access helpers
  task automatic write_okay(input logic [13:0] address, input logic [31:0] data);
    int resp;

    if (address == CTRL && data[0])
      enable_written = 1'b1;
    u_ahb.write(address, data, resp);
    if (resp != OKAY)
      fail($sformatf("write of 0x%08h to 0x%04h ended with %s", data, address, response_name(resp)));
  endtask

  task automatic read_okay(input logic [13:0] address, output logic [31:0] data);
    int resp;

    u_ahb.read(address, data, resp);
    if (resp != OKAY)
      fail($sformatf("read of 0x%04h ended with %s", address, response_name(resp)));
  endtask

  task automatic check_register(input logic [13:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;

    read_okay(address, data);
    if (data !== value)
      fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h", what, address, data, value));
  endtask

  task automatic write_error(input logic [13:0] address, input logic [31:0] data, input string what);
    int resp;

    u_ahb.write(address, data, resp);
    if (resp != ERROR)
      fail($sformatf("%s: write to 0x%04h ended with %s, expected ERROR", what, address, response_name(resp)));
  endtask

  task automatic read_error(input logic [13:0] address, input string what);
    logic [31:0] data;
    int resp;

    u_ahb.read(address, data, resp);
    if (resp != ERROR)
      fail($sformatf("%s: read of 0x%04h ended with %s, expected ERROR", what, address, response_name(resp)));
  endtask

  task automatic set_enable(input logic enable);
    write_okay(CTRL, {31'h0, enable});
  endtask

  // Weight words, eight parts back to back
  function automatic logic [13:0] weight_address(input int word, input int part);
    return WEIGHTS + 14'(word * 32 + part * 4);
  endfunction

  task automatic write_word(input int word, input logic [255:0] value);
    for (int part = 0; part < 8; part++)
      u_ahb.push(1'b1, weight_address(word, part), value[32 * part +: 32]);
    u_ahb.run();
    for (int part = 0; part < 8; part++)
      if (u_ahb.op_resp[part] != OKAY)
        fail($sformatf("weight word %0d part %0d write ended with %s", word, part,
                       response_name(u_ahb.op_resp[part])));
  endtask

  task automatic read_word(input int word, output logic [255:0] value);
    for (int part = 0; part < 8; part++)
      u_ahb.push(1'b0, weight_address(word, part), 32'h0);
    u_ahb.run();
    for (int part = 0; part < 8; part++) begin
      if (u_ahb.op_resp[part] != OKAY)
        fail($sformatf("weight word %0d part %0d read ended with %s", word, part,
                       response_name(u_ahb.op_resp[part])));
      value[32 * part +: 32] = u_ahb.op_rdata[part];
    end
  endtask

  task automatic check_word(input int word, input logic [255:0] value, input string what);
    logic [255:0] data;

    read_word(word, data);
    if (data !== value)
      fail($sformatf("%s: weight word %0d reads %064h, expected %064h", what, word, data, value));
  endtask

  // Load only the words that the networks use
  task automatic load_weights();
    $display("Loading weight words 0 to %0d", NETWORK_WORDS - 1);
    for (int word = 0; word < NETWORK_WORDS; word++)
      write_word(word, weights[word]);
  endtask

  task automatic check_weights();
    $display("Reading back weight words 0 to %0d", NETWORK_WORDS - 1);
    for (int word = 0; word < NETWORK_WORDS; word++)
      check_word(word, weights[word], "weight bank");
  endtask

  // Configuration of a stripe, back to back, with a copy kept
  logic [31:0] shadow_stripe_rows;
  logic [31:0] shadow_shift;
  logic [31:0] shadow_thresh [3];

  task automatic clear_shadow();
    shadow_stripe_rows = 32'd2160;
    shadow_shift = 32'h0;
    for (int i = 0; i < 3; i++)
      shadow_thresh[i] = 32'h0;
  endtask

  task automatic apply_config(input int stripe);
    int count;
    logic [13:0] address;
    logic [31:0] data;

    count = 0;
    for (int i = 0; i < config_count; i++) begin
      if (config_list[i][55:48] == 8'(stripe)) begin
        address = config_list[i][45:32];
        data = config_list[i][31:0];
        u_ahb.push(1'b1, address, data);
        count++;
        case (address)
          STRIPE_ROWS: shadow_stripe_rows = data;
          SHIFT: shadow_shift = data;
          THRESH_L2: shadow_thresh[0] = data;
          THRESH_L1: shadow_thresh[1] = data;
          THRESH_L0: shadow_thresh[2] = data;
          CTRL: if (data[0]) enable_written = 1'b1;
          default: ;
        endcase
      end
    end
    if (count == 0)
      return;
    u_ahb.run();
    for (int i = 0; i < count; i++)
      if (u_ahb.op_resp[i] != OKAY)
        fail($sformatf("configuration write %0d of stripe %0d ended with %s", i, stripe,
                       response_name(u_ahb.op_resp[i])));
    $display("Configured stripe %0d (%0d writes) at %0t", stripe, count, $realtime);
  endtask

  // Step to 100 ps after the rising edge of hclk, so that nothing is driven at the edge itself
  task automatic hclk_step();
    @(posedge hclk);
    #0.1;
  endtask

  // Keep the bus to one thread at a time
  logic bus_owned;

  initial bus_owned = 1'b0;

  task automatic take_bus();
    while (bus_owned)
      hclk_step();
    bus_owned = 1'b1;
  endtask

  task automatic give_bus();
    bus_owned = 1'b0;
  endtask

  // Pixel stream from the case
  int stream_position;
  int config_stripe;
  logic stream_running;
  int measure_first;
  int measure_last;
  longint measure_first_cycle;
  longint measure_last_cycle;

  initial begin
    stream_position = 0;
    config_stripe = 0;
    stream_running = 1'b0;
    measure_first = -1;
    measure_last = -1;
    measure_first_cycle = 0;
    measure_last_cycle = 0;
  end

  task automatic stream_lines(input int first, input int last, input logic use_config);
    logic done;

    stream_running = 1'b1;
    for (int line = first; line < last && line < stream_count; line++) begin
      if (stream[line][34]) begin
        if (use_config) begin
          while (bus_owned && !u_source.abort)
            hclk_step();
          if (u_source.abort)
            break;
          bus_owned = 1'b1;
          apply_config(config_stripe);
          give_bus();
        end
        config_stripe++;
      end
      u_source.send(stream[line][31:0], stream[line][32], stream[line][33], done);
      if (!done)
        break;
      if (line == measure_first)
        measure_first_cycle = core_cycles;
      if (line == measure_last)
        measure_last_cycle = core_cycles;
      stream_position = line + 1;
      if (line % 2048 == 2047)
        $display("Sent %0d of %0d beats at %0t, %0d records checked", line + 1, stream_count, $realtime,
                 u_sink.received);
    end
    stream_running = 1'b0;
  endtask

  task automatic start_stream(input int first, input int last, input logic use_config);
    stream_running = 1'b1;
    fork
      stream_lines(first, last, use_config);
    join_none
  endtask

  task automatic wait_stream_position(input int line);
    while (stream_running && stream_position < line)
      @(posedge core_clk);
  endtask

  task automatic wait_stream_done();
    while (stream_running)
      @(posedge core_clk);
  endtask

  function automatic int first_user_line();
    for (int line = 0; line < stream_count; line++)
      if (stream[line][33])
        return line;
    return 0;
  endfunction

  // Wait for the block to finish
  task automatic wait_idle();
    logic [31:0] status;
    int polls;

    polls = 0;
    forever begin
      read_okay(STATUS, status);
      if (!status[0])
        break;
      polls++;
      repeat (16) hclk_step();
    end
    $display("STATUS.BUSY is 0 at %0t after %0d polls", $realtime, polls);
  endtask

  task automatic wait_records();
    int idle_cycles;
    int last_received;

    idle_cycles = 0;
    last_received = u_sink.received;
    while (u_sink.received < u_sink.expected_count) begin
      @(posedge core_clk);
      idle_cycles = u_sink.received == last_received ? idle_cycles + 1 : 0;
      last_received = u_sink.received;
      if (idle_cycles > 200000)
        fail($sformatf("no record for 200000 cycles after STATUS.BUSY fell: %0d taken, %0d expected",
                       u_sink.received, u_sink.expected_count));
    end
    repeat (200) @(posedge core_clk);
    if (u_sink.received != u_sink.expected_count)
      fail($sformatf("%0d records taken, %0d expected", u_sink.received, u_sink.expected_count));
    $display("All %0d records match at %0t", u_sink.received, $realtime);
  endtask

  task automatic read_counters(output logic [31:0] values [COUNTER_COUNT]);
    for (int i = 0; i < COUNTER_COUNT; i++)
      u_ahb.push(1'b0, COUNTERS + 14'(4 * i), 32'h0);
    u_ahb.run();
    for (int i = 0; i < COUNTER_COUNT; i++) begin
      if (u_ahb.op_resp[i] != OKAY)
        fail($sformatf("read of %s ended with %s", counter_names[i], response_name(u_ahb.op_resp[i])));
      values[i] = u_ahb.op_rdata[i];
    end
  endtask

  task automatic check_counters();
    logic [31:0] values [COUNTER_COUNT];

    read_counters(values);
    for (int i = 0; i < COUNTER_COUNT; i++) begin
      $display("%-13s %0d", counter_names[i], values[i]);
      if (counters[i] != 32'hFFFF_FFFF && values[i] !== counters[i])
        fail($sformatf("%s is %0d, expected %0d", counter_names[i], values[i], counters[i]));
    end
  endtask

  task automatic finish_case();
    wait_stream_done();
    wait_idle();
    wait_records();
    check_counters();
  endtask

  // Resets
  task automatic wait_core_ready();
    logic [31:0] status;

    forever begin
      read_okay(HSTATUS, status);
      if (!status[0])
        break;
    end
    repeat (4) hclk_step();
  endtask

  task automatic pulse_core_reset(input real length_ns);
    core_rst_n = 1'b0;
    #(length_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_hresetn(input int cycles);
    hclk_step();
    hresetn <= 1'b0;
    repeat (cycles) hclk_step();
    hresetn <= 1'b1;
  endtask

  task automatic start_up();
    #30;
    hclk_step();
    hresetn <= 1'b1;
    #0.3;
    core_rst_n = 1'b1;
    wait_core_ready();
    clear_shadow();
    $display("Out of reset at %0t", $realtime);
  endtask

  // Sustained workload and the rate
  task automatic test_workload();
    logic [31:0] lanes;
    logic [31:0] values [COUNTER_COUNT];
    longint cycles;
    longint pixels;
    int first;

    load_case("workload");
    watchdog_ns = 600.0e3;
    start_up();
    load_weights();
    set_enable(1'b1);

    first = first_user_line();
    measure_first = first + int'(meta[0]) * BEATS_PER_ROW;
    measure_last = first + (int'(meta[1]) + 1) * BEATS_PER_ROW - 1;
    u_source.valid_permille = 1000;
    u_sink.set_ready(READY_ALWAYS);
    stream_lines(0, stream_count, 1'b1);
    finish_case();

    cycles = measure_last_cycle - measure_first_cycle;
    pixels = longint'(measure_last - measure_first) * 4;
    if (measure_first_cycle == 0 || cycles <= 0)
      fail("the steady-state rows were not measured");
    read_okay(LANES, lanes);
    if (lanes != 32'(DESIGN_LANES))
      fail($sformatf("LANES reads %0d, the design has %0d lanes", lanes, DESIGN_LANES));
    read_counters(values);
    $display("Steady state: %0d core cycles for %0d pixels (rows %0d to %0d)", cycles, pixels, meta[0], meta[1]);
    $display("FIGURE cycles_per_kpixel %0d", cycles * 1000 / pixels);
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE l2_positive_permille %0d", longint'(values[4]) * 1000 / longint'(values[1]));
    $display("FIGURE l1_pass_permille %0d", longint'(values[5]) * 1000 / longint'(values[2]));
  endtask

  // Random gaps and back-pressure
  task automatic test_random(input int seed);
    int valid_permille;
    int ready_permille;

    if (seed == 1)
      load_case("random_a");
    else if (seed == 2)
      load_case("random_b");
    else
      fail($sformatf("no case for +seed=%0d", seed));
    watchdog_ns = 600.0e3;
    start_up();
    load_weights();
    set_enable(1'b1);

    u_source.seed(seed);
    u_sink.seed(seed);
    valid_permille = 400 + u_source.next_random() % 500;
    ready_permille = 300 + u_sink.next_random() % 600;
    $display("Source offers %0d and sink takes %0d beats per 1000 cycles", valid_permille, ready_permille);
    u_source.valid_permille = valid_permille;
    u_sink.set_ready(READY_RANDOM, ready_permille);
    stream_lines(0, stream_count, 1'b1);
    finish_case();
  endtask

  // Long stretches of det_tready low
  task automatic test_ordering();
    load_case("ordering");
    watchdog_ns = 800.0e3;
    start_up();
    load_weights();
    set_enable(1'b1);

    u_source.valid_permille = 1000;
    u_sink.seed(7);
    u_sink.set_ready(READY_STRETCH, 1000, 8000, 2000);
    stream_lines(0, stream_count, 1'b1);
    finish_case();
    $display("Longest input stall %0d cycles", stall_longest);
  endtask

  // Bursts of positives at full rate
  task automatic test_burst();
    logic [31:0] stalls;

    load_case("burst");
    watchdog_ns = 600.0e3;
    start_up();
    load_weights();
    set_enable(1'b1);

    u_source.valid_permille = 1000;
    u_sink.set_ready(READY_ALWAYS);
    stream_lines(0, stream_count, 1'b1);
    finish_case();
    read_okay(STALLS, stalls);
    $display("Longest input stall %0d cycles, STALLS %0d", stall_longest, stalls);
    if (stall_longest < 200 || stalls == 0)
      fail("the input never stalled for 200 cycles");
  endtask

  // Tall stripe with wrapping rings
  task automatic test_tall();
    load_case("tall");
    watchdog_ns = 1.2e6;
    start_up();
    load_weights();
    set_enable(1'b1);

    u_source.valid_permille = 1000;
    u_sink.set_ready(READY_ALWAYS);
    stream_lines(0, stream_count, 1'b1);
    finish_case();
  endtask

  // Malformed rows and stripes
  task automatic test_malformed();
    logic [31:0] values [COUNTER_COUNT];

    load_case("malformed");
    watchdog_ns = 800.0e3;
    start_up();
    load_weights();
    set_enable(1'b1);

    u_source.valid_permille = 1000;
    u_sink.set_ready(READY_ALWAYS);
    stream_lines(0, stream_count, 1'b1);
    finish_case();

    // Check the sticky flag and clear it with the counters
    check_register(STATUS, counters[7] != 0 ? 32'h2 : 32'h0, "STATUS after the case");
    write_okay(CTRL, 32'h3);
    check_register(CTRL, 32'h1, "CTRL after CLEAR with EN");
    check_register(STATUS, 32'h0, "STATUS after CLEAR");
    read_counters(values);
    for (int i = 0; i < COUNTER_COUNT; i++)
      if (values[i] !== 32'h0)
        fail($sformatf("%s is %0d after CLEAR", counter_names[i], values[i]));
  endtask

  // CTRL.EN, configuration and weight access while running
  task automatic test_control();
    logic [31:0] values [COUNTER_COUNT];
    logic [31:0] status;
    int pause;
    int fresh;
    int accepted;

    load_case("enable");
    watchdog_ns = 800.0e3;
    start_up();
    pause = int'(meta[0]);
    fresh = pause;
    if (!stream[fresh][33])
      fail("the enable case does not restart with a tuser beat");

    // Check reset values of the control registers
    check_register(CTRL, 32'h0, "CTRL after reset");
    check_register(STATUS, 32'h0, "STATUS after reset");
    load_weights();

    // Set EN with no stripe open
    set_enable(1'b1);
    check_register(STATUS, 32'h0, "STATUS with EN and no stripe");
    write_error(weight_address(3, 1), ~weights[3][63:32], "weight write with EN set");
    read_error(weight_address(3, 1), "weight read with EN set");
    set_enable(1'b0);

    // Offer the first beat while EN is 0
    apply_config(0);
    accepted = u_source.accepted;
    start_stream(0, 1, 1'b0);
    repeat (64) @(posedge core_clk);
    if (u_source.accepted != accepted)
      fail("a beat was taken while CTRL.EN is 0");
    set_enable(1'b1);
    wait_stream_done();
    start_stream(1, pause, 1'b1);

    // Write configuration back to back inside the stripe
    wait_stream_position(800);
    take_bus();
    read_okay(STATUS, status);
    if (!status[0])
      fail("STATUS.BUSY is 0 inside a stripe");
    u_ahb.push(1'b1, THRESH_L2, 32'h7FFF_FFFF);
    u_ahb.push(1'b1, SHIFT, 32'h0);
    u_ahb.push(1'b1, STRIPE_ROWS, 32'd32);
    u_ahb.push(1'b1, CTRL, 32'h1);
    u_ahb.push(1'b1, THRESH_L2, shadow_thresh[0]);
    u_ahb.push(1'b1, SHIFT, shadow_shift);
    u_ahb.push(1'b1, STRIPE_ROWS, shadow_stripe_rows);
    u_ahb.push(1'b0, THRESH_L2, 32'h0);
    u_ahb.run();
    for (int i = 0; i < 8; i++)
      if (u_ahb.op_resp[i] != OKAY)
        fail($sformatf("back-to-back write %0d inside the stripe ended with %s", i, response_name(u_ahb.op_resp[i])));
    if (u_ahb.op_rdata[7] !== shadow_thresh[0])
      fail("THRESH_L2 does not read back the value last written");

    // Try the weights while running
    write_error(weight_address(3, 1), ~weights[3][63:32], "weight write inside a stripe");
    read_error(weight_address(3, 1), "weight read inside a stripe");
    write_error(weight_address(3, 7), ~weights[3][255:224], "weight commit inside a stripe");
    give_bus();
    wait_stream_done();

    // Clear EN after the known beat, with the output held
    u_sink.set_ready(READY_STRETCH, 1000, 400, 1);
    u_ahb.push(1'b1, CTRL, 32'h0);
    u_ahb.push(1'b1, weight_address(3, 1), weights[3][63:32]);
    u_ahb.push(1'b0, STATUS, 32'h0);
    u_ahb.run();
    if (u_ahb.op_resp[0] != OKAY || u_ahb.op_resp[2] != OKAY)
      fail("clearing CTRL.EN or reading STATUS failed");
    if (u_ahb.op_rdata[2][0] && u_ahb.op_resp[1] != ERROR)
      fail("weight write with STATUS.BUSY set did not end with ERROR");
    $display("Weight write after clearing EN ended with %s, BUSY %0d", response_name(u_ahb.op_resp[1]),
             u_ahb.op_rdata[2][0]);
    u_sink.set_ready(READY_ALWAYS);
    wait_idle();

    // Restart with back-to-back configuration and EN
    apply_config(config_stripe);
    accepted = u_source.accepted;
    start_stream(fresh, fresh + 1, 1'b0);
    repeat (64) @(posedge core_clk);
    if (u_source.accepted != accepted || pix_tready)
      fail("a beat was taken after CTRL.EN was cleared");
    enable_written = 1'b1;
    u_ahb.push(1'b1, CTRL, 32'h1);
    u_ahb.push(1'b1, THRESH_L2, shadow_thresh[0]);
    u_ahb.push(1'b0, CTRL, 32'h0);
    u_ahb.run();
    if (u_ahb.op_resp[0] != OKAY || u_ahb.op_resp[1] != OKAY || u_ahb.op_resp[2] != OKAY ||
        u_ahb.op_rdata[2] !== 32'h1)
      fail("setting CTRL.EN back to back with a threshold write failed");
    wait_stream_done();
    start_stream(fresh + 1, stream_count, 1'b1);

    // Change the threshold inside the fresh stripe, for the next one
    wait_stream_position(fresh + 500);
    take_bus();
    write_okay(THRESH_L2, 32'h7FFF_FFFF);
    give_bus();
    finish_case();
    check_register(THRESH_L2, 32'h7FFF_FFFF, "THRESH_L2 after the fresh stripe");

    // Check the weights that the refused accesses aimed at
    set_enable(1'b0);
    check_word(3, weights[3], "after refused weight accesses");

    // Repeat the fresh stripe, which the new threshold leaves without positives
    u_sink.append(1'b1, {1'b1, 6'h0, 3'(counters[0]), 22'h0, 32'h0});
    set_enable(1'b1);
    stream_lines(fresh, stream_count, 1'b0);
    wait_idle();
    wait_records();
    read_counters(values);
    if (values[0] !== counters[0] + 1 || values[4] !== counters[4] || values[2] !== counters[2])
      fail($sformatf("counters after the stripe without positives: STRIPES %0d, POSITIVES_L2 %0d, WINDOWS_L1 %0d",
                     values[0], values[4], values[2]));

    // Clear the counters while stopped
    write_okay(CTRL, 32'h2);
    check_register(CTRL, 32'h0, "CTRL after CLEAR");
    check_register(STATUS, 32'h0, "STATUS after CLEAR");
    read_counters(values);
    for (int i = 0; i < COUNTER_COUNT; i++)
      if (values[i] !== 32'h0)
        fail($sformatf("%s is %0d after CLEAR", counter_names[i], values[i]));
  endtask

  // One transfer with core_rst_n asserted in a given hclk cycle of it
  task automatic core_reset_during(input int kind, input int cycle, input logic [31:0] value, output int resp,
                                   output logic [31:0] data);
    hclk_step();
    fork
      begin
        if (cycle < 0)
          repeat (-cycle) hclk_step();
        case (kind)
          0: u_ahb.push(1'b0, THRESH_L2, 32'h0);
          1: u_ahb.push(1'b1, THRESH_L2, value);
          default: u_ahb.push(1'b1, weight_address(200, 7), value);
        endcase
        u_ahb.run(1'b1);
        resp = u_ahb.op_resp[0];
        data = u_ahb.op_rdata[0];
      end
      begin
        if (cycle > 0)
          repeat (cycle) hclk_step();
        #0.4;
        pulse_core_reset(RESET_NS);
      end
    join
    wait_core_ready();
  endtask

  // Core reset alone
  task automatic test_core_reset();
    logic [255:0] pattern;
    logic [255:0] current;
    logic [255:0] readback;
    logic [31:0] data;
    int resp;
    int length;
    string kinds [3] = '{"register read", "register write", "weight commit"};

    load_case("reset");
    watchdog_ns = 800.0e3;
    start_up();
    load_weights();
    set_enable(1'b1);

    // Reset early in the second stripe, while the first one's last records wait at a slow sink
    u_source.valid_permille = 1000;
    u_sink.seed(5);
    u_sink.set_ready(READY_RANDOM, 50);
    start_stream(0, stream_count, 1'b1);
    wait_stream_position(int'(meta[1]) + 24);
    if (!stream_running)
      fail("the stream ended before the reset");
    take_bus();
    $display("core_rst_n at beat %0d with %0d records taken, det_tvalid %b", stream_position, u_sink.received,
             det_tvalid);
    #0.37;
    u_source.abort = 1'b1;
    pulse_core_reset(RESET_NS);
    wait_stream_done();
    u_source.abort = 1'b0;
    u_sink.restart();
    u_sink.set_ready(READY_ALWAYS);
    wait_core_ready();
    check_register(CTRL, 32'h0, "CTRL after core_rst_n");
    check_register(STATUS, 32'h0, "STATUS after core_rst_n");
    check_register(STRIPE_ROWS, 32'd2160, "STRIPE_ROWS after core_rst_n");
    check_register(THRESH_L2, 32'h0, "THRESH_L2 after core_rst_n");
    check_register(COUNTERS + 14'h20, 32'h0, "BEATS after core_rst_n");

    // Access during a long reset
    core_rst_n = 1'b0;
    repeat (6) hclk_step();
    check_register(HSTATUS, 32'h1, "HSTATUS in core_rst_n");
    check_register(ID, ID_VALUE, "ID in core_rst_n");
    read_error(THRESH_L2, "register read in core_rst_n");
    write_error(THRESH_L2, 32'h1234, "register write in core_rst_n");
    write_error(weight_address(0, 0), ~weights[0][31:0], "weight write in core_rst_n");
    read_error(weight_address(0, 0), "weight read in core_rst_n");
    #0.4;
    core_rst_n = 1'b1;
    wait_core_ready();
    check_register(THRESH_L2, 32'h0, "THRESH_L2 after a write in core_rst_n");

    // Measure a plain transfer
    u_ahb.push(1'b0, THRESH_L2, 32'h0);
    u_ahb.run();
    length = u_ahb.op_waits[0];
    $display("A register read takes %0d hclk cycles", length);

    // Reset in each cycle of a read, a write and a weight commit
    current = {8{32'h0BAD_F00D}};
    write_word(200, current);
    for (int kind = 0; kind < 3; kind++) begin
      for (int cycle = -4; cycle <= length + 1; cycle++) begin
        pattern = {8{32'(kind * 256 + cycle + 16)}} ^ {32'h1, 32'h2, 32'h4, 32'h8, 32'h10, 32'h20, 32'h40, 32'h80};
        if (kind == 0)
          write_okay(THRESH_L2, pattern[31:0]);
        if (kind == 2)
          for (int part = 0; part < 7; part++)
            write_okay(weight_address(200, part), pattern[32 * part +: 32]);

        core_reset_during(kind, cycle, kind == 2 ? pattern[255:224] : pattern[31:0], resp, data);
        $display("%s with core_rst_n from hclk cycle %0d: %s", kinds[kind], cycle, response_name(resp));
        if (resp == RESET)
          fail($sformatf("%s in core_rst_n got no response", kinds[kind]));
        if (cycle <= -4 && resp != ERROR)
          fail($sformatf("%s with core_rst_n seen in hclk ended with %s", kinds[kind], response_name(resp)));
        if (kind == 0 && resp == OKAY && data !== pattern[31:0])
          fail($sformatf("register read ending OKAY returned 0x%08h, expected 0x%08h", data, pattern[31:0]));
        if (kind < 2)
          check_register(THRESH_L2, 32'h0, "THRESH_L2 after core_rst_n");

        // Expect the whole word old or new, and new after OKAY
        if (kind == 2) begin
          read_word(200, readback);
          if (resp == OKAY && readback !== pattern)
            fail("weight commit ending OKAY did not reach the bank");
          if (readback !== pattern && readback !== current)
            fail($sformatf("weight word 200 reads %064h, neither the old nor the new word", readback));
          if (cycle <= -4 && readback !== current)
            fail("weight commit refused in core_rst_n reached the bank");
          current = readback;
        end
      end
    end

    // Write, read and ID in the first hclk cycle after core_rst_n
    hclk_step();
    #0.4;
    pulse_core_reset(RESET_NS);
    u_ahb.write(THRESH_L1, 32'h0000_5A5A, resp, 1'b1);
    $display("Write in the first hclk cycle after core_rst_n: %s", response_name(resp));
    wait_core_ready();
    check_register(THRESH_L1, resp == OKAY ? 32'h0000_5A5A : 32'h0, "THRESH_L1 after a write right after core_rst_n");
    write_okay(THRESH_L1, 32'h0000_0777);
    hclk_step();
    #0.4;
    pulse_core_reset(RESET_NS);
    u_ahb.read(THRESH_L1, data, resp, 1'b1);
    $display("Read in the first hclk cycle after core_rst_n: %s", response_name(resp));
    if (resp == RESET || data !== 32'h0)
      fail($sformatf("read right after core_rst_n gave %s 0x%08h, expected reset value 0", response_name(resp), data));
    hclk_step();
    #0.4;
    pulse_core_reset(RESET_NS);
    u_ahb.read(ID, data, resp, 1'b1);
    if (resp != OKAY || data !== ID_VALUE || u_ahb.op_waits[0] != 1)
      fail("ID read right after core_rst_n was not a zero-wait OKAY");
    wait_core_ready();

    // Run the case again on the kept weights
    check_weights();
    u_sink.restart();
    config_stripe = 0;
    clear_shadow();
    set_enable(1'b1);
    give_bus();
    stream_lines(0, stream_count, 1'b1);
    finish_case();
  endtask

  // One transfer with hresetn held for its minimum length from a given hclk cycle of it. Every call moves
  // hclk against core_clk and delays hresetn after the hclk edge by its own amount, the delay staying
  // within the port's input delay.
  int reset_trials;
  int reset_taken [2];
  int reset_missed [2];

  initial begin
    reset_trials = 0;
    reset_taken = '{0, 0};
    reset_missed = '{0, 0};
  end

  task automatic ahb_reset_during(input int kind, input int cycle, input logic [31:0] value, output int resp,
                                  output int answer, output logic [31:0] answer_data);
    real phase;
    real delay_ns;

    answer = RESET;
    answer_data = 32'h0;
    phase = fraction_of(reset_trials * 0.618034);
    delay_ns = 0.9 * fraction_of(reset_trials * 0.414214);
    reset_trials++;
    hclk_step();
    set_hclk_phase(phase);
    hclk_step();
    fork
      begin
        if (cycle < 0)
          repeat (-cycle) hclk_step();
        case (kind)
          0: u_ahb.push(1'b0, THRESH_L2, 32'h0);
          1: u_ahb.push(1'b1, THRESH_L2, value);
          2: u_ahb.push(1'b1, weight_address(201, 7), value);
          default: u_ahb.push(1'b1, CTRL, value);
        endcase
        u_ahb.run(1'b1);
        resp = u_ahb.op_resp[0];
      end
      begin
        if (cycle > 0)
          repeat (cycle) hclk_step();
        #(delay_ns);
        hresetn <= 1'b0;
        repeat (8) hclk_step();
        #(delay_ns);
        hresetn <= 1'b1;
      end

      // Record an answer given up to the edge that samples hresetn low. The manager drops a response
      // in that last cycle, but the block had already answered, so the write must have taken effect.
      begin
        if (cycle > 0) begin
          @(posedge hclk);
          for (int step = 2; step <= cycle + 1 && answer == RESET; step++) begin
            @(negedge hclk);
            if (ahb_hresp === 1'b1) begin
              answer = ERROR;
            end else if (ahb_hreadyout === 1'b1) begin
              answer = OKAY;
              answer_data = ahb_hrdata;
            end
          end
        end
      end
    join
  endtask

  // Check the effect of a write cut by hresetn. Cycle c means that hresetn is first sampled low c hclk
  // cycles after the edge that takes the address phase.
  task automatic check_cut_write(input int cycle, input logic taken, input string what);
    if (cycle <= 1 && taken)
      fail($sformatf("%s: took effect, though it never left the hclk side", what));
    if (cycle >= 4 && !taken)
      fail($sformatf("%s: had no effect, though the core had taken it before its copy of hresetn", what));

    // Count the cycles where either outcome is allowed
    if (cycle == 2 || cycle == 3) begin
      if (taken)
        reset_taken[cycle - 2]++;
      else
        reset_missed[cycle - 2]++;
    end
  endtask

  // Check what hresetn must leave alone
  task automatic check_after_hresetn(input logic enable, input string what);
    logic [31:0] status;

    check_register(HSTATUS, 32'h0, what);
    check_register(CTRL, {31'h0, enable}, what);
    read_okay(STATUS, status);
    if (status[1] !== 1'b0)
      fail($sformatf("%s: STATUS.ROW_ERROR set (STATUS 0x%08h)", what, status));
  endtask

  // Beats discarded outside a stripe, which keep BEATS counting
  logic discard_running;
  logic discard_busy;

  initial begin
    discard_running = 1'b0;
    discard_busy = 1'b0;
  end

  task automatic discard_beats();
    logic done;

    discard_busy = 1'b1;
    while (discard_running)
      u_source.send(32'h0, 1'b0, 1'b0, done);
    discard_busy = 1'b0;
  endtask

  task automatic start_discard();
    discard_running = 1'b1;
    fork
      discard_beats();
    join_none
  endtask

  task automatic stop_discard();
    discard_running = 1'b0;
    while (discard_busy)
      @(posedge core_clk);
  endtask

  // Counter clear cut by hresetn. The count of requests since the last reset sets the toggles' state at
  // the cut, and BEATS then tells whether a clear acted once, not at all, or again after the reset.
  // A transfer in the first cycle after the reset replaces the held address before the core side leaves
  // its reset, so the trials also leave the bus idle after it to show the held request itself.
  task automatic clear_cut_trial(input int cycle, input int requests, input logic first_cycle,
                                 input logic [31:0] marker);
    int previous_address;
    int previous_response;
    int cut_address;
    int middle;
    int last;
    int count;
    int cut_resp;
    int answer;
    int resp;
    logic [31:0] data;
    logic taken;
    string what;

    what = $sformatf("counter clear with hresetn from hclk cycle %0d", cycle);
    if (requests % 2 == 1)
      what = {what, " after an odd number of requests"};
    else
      what = {what, " after an even number of requests"};
    if (first_cycle)
      what = {what, ", read in the first cycle"};
    else
      what = {what, ", bus idle after it"};

    // Start the count from a reset of the handshake
    pulse_hresetn(8);
    previous_address = 0;
    previous_response = 0;
    for (int i = 0; i < requests; i++) begin
      previous_address = u_source.accepted;
      write_okay(CTRL, 32'h3);
      previous_response = u_source.accepted;
    end
    repeat (16) hclk_step();

    // Cut the next clear and note the beats up to the middle of the reset
    cut_address = u_source.accepted;
    middle = 0;
    fork
      ahb_reset_during(3, cycle, 32'h3, cut_resp, answer, data);
      begin
        @(negedge hresetn);
        #(RESET_NS / 2.0);
        middle = u_source.accepted;
      end
    join

    if (!first_cycle)
      repeat (8) hclk_step();
    u_ahb.read(THRESH_L0, data, resp, 1'b1);
    if (resp != OKAY || data !== marker)
      fail($sformatf("%s: first read after it gave %s 0x%08h, expected OKAY 0x%08h", what, response_name(resp),
                     data, marker));

    // Stop the beats and read the count since the last clear
    repeat (8) hclk_step();
    stop_discard();
    last = u_source.accepted;
    read_okay(BEATS, data);
    start_discard();
    count = int'(data);

    // Expect one clear before the middle of the reset, or none since the one before it
    taken = count <= last - cut_address;
    if (count < last - middle)
      fail($sformatf("%s: BEATS is %0d, so the counters were cleared after the middle of the reset (%0d beats)",
                     what, count, last - middle));
    else if (!taken && (count < last - previous_response || count > last - previous_address))
      fail($sformatf("%s: BEATS is %0d, expected %0d to %0d after its own clear or %0d to %0d after the one before",
                     what, count, last - middle, last - cut_address, last - previous_response,
                     last - previous_address));
    else if (cut_resp == ERROR || answer == ERROR)
      fail($sformatf("%s ended with ERROR", what));
    else if (cycle <= 0 && (cut_resp != RESET || answer != RESET))
      fail($sformatf("%s was taken while hresetn was low", what));
    else if ((cut_resp == OKAY || answer == OKAY) && !taken)
      fail($sformatf("%s: clear answered OKAY did not act (BEATS %0d)", what, count));
    else
      check_cut_write(cycle, taken, what);
    check_after_hresetn(1'b1, what);
    $display("%s: answer %s, clear %s, BEATS %0d (%0d to %0d for one clear)", what, response_name(answer),
             taken_name(taken), count, last - middle, last - cut_address);
  endtask

  // AHB reset alone
  task automatic test_ahb_reset();
    logic [255:0] pattern;
    logic [255:0] current;
    logic [255:0] neighbour;
    logic [255:0] readback;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] other_value;
    int resp;
    int cut_resp;
    int answer;
    int length;
    string kinds [3] = '{"register read", "register write", "weight commit"};
    string what;

    load_case("reset");
    watchdog_ns = 600.0e3;
    start_up();
    load_weights();
    set_enable(1'b1);
    u_source.valid_permille = 1000;
    u_sink.set_ready(READY_ALWAYS);
    start_stream(0, stream_count, 1'b1);

    // Reset in mid-stripe with a write presented, then write in the first cycle
    wait_stream_position(2000);
    take_bus();
    $display("hresetn at beat %0d with %0d records taken", stream_position, u_sink.received);
    hclk_step();
    hresetn <= 1'b0;
    u_ahb.present(1'b1, STRIPE_ROWS, 32'd40);
    repeat (8) hclk_step();
    hresetn <= 1'b1;
    u_ahb.write(THRESH_L2, shadow_thresh[0] ^ 32'h1, resp, 1'b1);
    if (resp != OKAY)
      fail($sformatf("write in the first hclk cycle after hresetn ended with %s", response_name(resp)));
    check_register(THRESH_L2, shadow_thresh[0] ^ 32'h1, "write in the first cycle after hresetn");
    check_register(STRIPE_ROWS, shadow_stripe_rows, "write presented in hresetn");
    write_okay(THRESH_L2, shadow_thresh[0]);

    // Measure a plain register read
    u_ahb.push(1'b0, THRESH_L2, 32'h0);
    u_ahb.run();
    length = u_ahb.op_waits[0];
    $display("A register read takes %0d hclk cycles", length);

    // Reset in each cycle of a read and a write inside the stripe, then a transfer in the first cycle.
    // The stream waits for the bus before the next stripe, so the thresholds are restored before it opens.
    for (int kind = 0; kind < 2; kind++) begin
      for (int cycle = -1; cycle <= length + 2; cycle++) begin
        old_value = 32'h2400_0000 + 32'(kind * 256 + cycle + 16);
        new_value = old_value ^ 32'h0F0F_0000;
        other_value = ~old_value;
        what = $sformatf("%s with hresetn from hclk cycle %0d", kinds[kind], cycle);
        write_okay(THRESH_L2, old_value);
        write_okay(THRESH_L1, kind == 0 ? other_value : old_value);

        ahb_reset_during(kind, cycle, new_value, cut_resp, answer, data);
        if (cut_resp == ERROR || answer == ERROR)
          fail($sformatf("%s ended with ERROR", what));
        if (cycle <= 0 && (cut_resp != RESET || answer != RESET))
          fail($sformatf("%s was taken while hresetn was low", what));
        if (kind == 0 && cut_resp == OKAY && u_ahb.op_rdata[0] !== old_value)
          fail($sformatf("%s returned 0x%08h, expected 0x%08h", what, u_ahb.op_rdata[0], old_value));
        if (kind == 0 && answer == OKAY && data !== old_value)
          fail($sformatf("%s answered 0x%08h before the reset, expected 0x%08h", what, data, old_value));

        // Send the first transfer in the first cycle after the release
        if (kind == 0) begin
          u_ahb.read(THRESH_L1, data, resp, 1'b1);
          if (resp != OKAY || data !== other_value)
            fail($sformatf("%s: first read after it gave %s 0x%08h, expected OKAY 0x%08h", what,
                           response_name(resp), data, other_value));
          check_register(THRESH_L2, old_value, what);
          $display("%s: answer %s, first read OKAY", what, response_name(answer));
        end else begin
          u_ahb.write(THRESH_L1, other_value, resp, 1'b1);
          if (resp != OKAY)
            fail($sformatf("%s: first write after it ended with %s", what, response_name(resp)));
          check_register(THRESH_L1, other_value, {what, ", first write after it"});
          read_okay(THRESH_L2, data);
          if (data !== old_value && data !== new_value)
            fail($sformatf("%s: THRESH_L2 reads 0x%08h, neither 0x%08h nor 0x%08h", what, data, old_value,
                           new_value));
          if (cycle <= 0 && data !== old_value)
            fail($sformatf("%s: write not taken reached THRESH_L2 (0x%08h)", what, data));
          check_cut_write(cycle, data === new_value, what);
          if ((cut_resp == OKAY || answer == OKAY) && data !== new_value)
            fail($sformatf("%s: write answered OKAY left THRESH_L2 at 0x%08h, expected 0x%08h", what, data,
                           new_value));
          $display("%s: answer %s, write %s, first write OKAY", what, response_name(answer),
                   taken_name(data === new_value));
        end
        check_after_hresetn(1'b1, what);
      end
    end
    write_okay(THRESH_L2, shadow_thresh[0]);
    write_okay(THRESH_L1, shadow_thresh[1]);
    give_bus();

    // Reset in the second stripe, then read in the first cycle
    wait_stream_position(int'(meta[1]) + 1500);
    take_bus();
    $display("hresetn at beat %0d with %0d records taken", stream_position, u_sink.received);
    pulse_hresetn(8);
    u_ahb.read(THRESH_L2, data, resp, 1'b1);
    if (resp != OKAY || data !== shadow_thresh[0])
      fail($sformatf("read in the first hclk cycle after hresetn gave %s 0x%08h", response_name(resp), data));
    give_bus();
    finish_case();

    // Weight load cut by hresetn between transfers
    set_enable(1'b0);
    write_word(201, {8{32'hC0FF_EE00}});
    pattern = {32'h7, 32'h6, 32'h5, 32'h4, 32'h3, 32'h2, 32'h1, 32'h0} ^ {8{32'h3C3C_0000}};
    for (int part = 0; part < 4; part++)
      write_okay(weight_address(201, part), pattern[32 * part +: 32]);
    pulse_hresetn(8);
    for (int part = 4; part < 7; part++)
      write_okay(weight_address(201, part), pattern[32 * part +: 32]);
    write_error(weight_address(201, 7), pattern[255:224], "commit after hresetn cleared the parts");
    check_word(201, {8{32'hC0FF_EE00}}, "after a commit refused by hresetn");
    write_word(201, pattern);
    check_word(201, pattern, "reload after hresetn");

    // Reset in each cycle of a weight commit, then part 7 again in the first cycle
    current = pattern;
    length = u_ahb.op_waits[7];
    $display("A weight commit takes %0d hclk cycles", length);
    neighbour = {8{32'h2020_2020}};
    write_word(202, neighbour);
    for (int cycle = -1; cycle <= length + 2; cycle++) begin
      pattern = {32'h7, 32'h6, 32'h5, 32'h4, 32'h3, 32'h2, 32'h1, 32'h0} ^ {8{32'(cycle + 16) << 16}};
      what = $sformatf("%s with hresetn from hclk cycle %0d", kinds[2], cycle);
      for (int part = 0; part < 7; part++)
        write_okay(weight_address(201, part), pattern[32 * part +: 32]);

      ahb_reset_during(2, cycle, pattern[255:224], cut_resp, answer, data);
      if (cut_resp == ERROR || answer == ERROR)
        fail($sformatf("%s ended with ERROR", what));
      if (cycle <= 0 && (cut_resp != RESET || answer != RESET))
        fail($sformatf("%s was taken while hresetn was low", what));
      u_ahb.write(weight_address(201, 7), pattern[255:224], resp, 1'b1);
      if (resp != ERROR)
        fail($sformatf("%s: part 7 in the first cycle after it ended with %s, expected ERROR", what,
                       response_name(resp)));

      // Expect the whole word old or new, new after an answer, old if not taken
      read_word(201, readback);
      if (readback !== current && readback !== pattern)
        fail($sformatf("%s: weight word 201 reads %064h, neither the old nor the new word", what, readback));
      if (cycle <= 0 && readback !== current)
        fail($sformatf("%s: commit not taken reached the bank", what));
      check_cut_write(cycle, readback === pattern, what);
      if ((cut_resp == OKAY || answer == OKAY) && readback !== pattern)
        fail($sformatf("%s: commit answered OKAY did not reach the bank", what));
      check_word(202, neighbour, what);
      $display("%s: answer %s, commit %s, part 7 after it ERROR", what, response_name(answer),
               taken_name(readback === pattern));

      // Load the next word in full
      current = ~pattern;
      write_word(201, current);
      check_word(201, current, {what, ", next word"});
      check_after_hresetn(1'b0, what);
    end

    pattern = {8{32'h1357_9BDF}};
    write_word(201, pattern);
    check_word(201, pattern, "reload after hresetn in a commit");
    check_word(0, weights[0], "network weights after hresetn");
    check_word(NETWORK_WORDS - 1, weights[NETWORK_WORDS - 1], "network weights after hresetn");

    // Reset in each cycle of a counter clear, after an odd and an even number of requests
    write_okay(THRESH_L0, 32'h5A5A_0F0F);
    set_enable(1'b1);
    start_discard();
    write_okay(CTRL, 32'h3);
    length = u_ahb.op_waits[0];
    $display("A counter clear takes %0d hclk cycles", length);
    for (int cycle = -1; cycle <= length + 2; cycle++)
      for (int requests = 1; requests <= 2; requests++)
        for (int first_cycle = 0; first_cycle < 2; first_cycle++)
          clear_cut_trial(cycle, requests, first_cycle[0], 32'h5A5A_0F0F);
    stop_discard();

    $display("Writes with hresetn from hclk cycle 2: %0d took effect, %0d did not", reset_taken[0],
             reset_missed[0]);
    $display("Writes with hresetn from hclk cycle 3: %0d took effect, %0d did not", reset_taken[1],
             reset_missed[1]);
  endtask

  // Both resets, in several orders, around a transfer
  task automatic pulse_both(input int order);
    int core_delay;
    int ahb_delay;
    int ahb_length;

    case (order)
      0: begin core_delay = 0; ahb_delay = 0; ahb_length = 8; end
      1: begin core_delay = 0; ahb_delay = 2; ahb_length = 8; end
      2: begin core_delay = 3; ahb_delay = 0; ahb_length = 8; end
      default: begin core_delay = 1; ahb_delay = 0; ahb_length = 12; end
    endcase
    fork
      begin
        repeat (core_delay) hclk_step();
        #0.4;
        pulse_core_reset(RESET_NS);
      end
      begin
        repeat (ahb_delay) hclk_step();
        hresetn <= 1'b0;
        repeat (ahb_length) hclk_step();
        hresetn <= 1'b1;
      end
    join
  endtask

  task automatic random_access();
    logic [31:0] data;
    int choice;
    int word;
    int part;

    choice = u_source.next_random() % 4;
    case (choice)
      0: read_okay(STATUS, data);
      1: read_okay(COUNTERS + 14'(4 * (u_source.next_random() % COUNTER_COUNT)), data);
      2: write_okay(THRESH_L1, shadow_thresh[1]);
      default: begin
        word = u_source.next_random() % NETWORK_WORDS;
        part = u_source.next_random() % 8;
        write_error(weight_address(word, part), weights[word][32 * part +: 32], "weight write with EN set");
      end
    endcase
  endtask

  task automatic test_both_resets(input int seed);
    string orders [4] = '{"together", "core_rst_n first", "hresetn first", "core_rst_n inside hresetn"};
    int length;
    int cycle;
    int order;
    longint start;
    int busy_cycles;

    load_case("reset");
    watchdog_ns = 800.0e3;
    start_up();
    load_weights();
    u_source.seed(seed);
    u_sink.seed(seed);
    u_ahb.push(1'b0, STATUS, 32'h0);
    u_ahb.run();
    length = u_ahb.op_waits[0];
    $display("A register read takes %0d hclk cycles", length);

    for (int trial = 0; trial < 16; trial++) begin
      // Start traffic and accesses from the case
      u_sink.restart();
      config_stripe = 0;
      clear_shadow();
      set_enable(1'b1);
      u_source.valid_permille = 500 + u_source.next_random() % 501;
      u_sink.set_ready(READY_RANDOM, 300 + u_sink.next_random() % 701);
      start_stream(0, stream_count, 1'b1);
      busy_cycles = u_source.next_random() % 16000;
      start = core_cycles;
      while (core_cycles - start < busy_cycles) begin
        take_bus();
        random_access();
        give_bus();
        repeat (u_source.next_random() % 40) hclk_step();
      end

      // Reset both around a register read
      take_bus();
      cycle = trial % (length + 2);
      order = trial % 4;
      $display("Trial %0d: both resets %s from hclk cycle %0d of a read, after %0d cycles at beat %0d, %0d records",
               trial, orders[order], cycle, busy_cycles, stream_position, u_sink.received);
      hclk_step();
      fork
        begin
          u_ahb.push(1'b0, STATUS, 32'h0);
          u_ahb.run(1'b1);
        end
        begin
          repeat (cycle) hclk_step();
          u_source.abort = 1'b1;
          pulse_both(order);
        end
      join
      wait_stream_done();
      u_source.abort = 1'b0;
      give_bus();
      wait_core_ready();
      check_register(CTRL, 32'h0, "CTRL after both resets");
      check_register(STATUS, 32'h0, "STATUS after both resets");
    end

    // Run the case through after the trials
    $display("Normal operation after the trials");
    u_sink.restart();
    config_stripe = 0;
    clear_shadow();
    set_enable(1'b1);
    u_source.valid_permille = 1000;
    u_sink.set_ready(READY_ALWAYS);
    stream_lines(0, stream_count, 1'b1);
    finish_case();
  endtask

  // AHB-Lite protocol, register map and weight assembly
  task automatic test_protocol();
    logic [13:0] unmapped [8] = '{14'h0014, 14'h0018, 14'h001C, 14'h0034, 14'h003C, 14'h0068, 14'h1000, 14'h1FFC};
    logic [13:0] read_only [12] = '{ID, HSTATUS, STATUS, LANES, 14'h0040, 14'h0044, 14'h0048, 14'h004C,
                                    14'h0050, 14'h0054, 14'h0058, 14'h005C};
    logic [255:0] pattern;
    logic [255:0] word_a;

    watchdog_ns = 200.0e3;
    start_up();

    // Check reset values
    $display("Register reset values");
    u_ahb.push(1'b0, ID, 32'h0);
    u_ahb.push(1'b0, HSTATUS, 32'h0);
    u_ahb.run();
    if (u_ahb.op_rdata[0] !== ID_VALUE || u_ahb.op_rdata[1] !== 32'h0)
      fail($sformatf("ID 0x%08h, HSTATUS 0x%08h", u_ahb.op_rdata[0], u_ahb.op_rdata[1]));
    if (u_ahb.op_waits[0] != 1 || u_ahb.op_waits[1] != 1)
      fail("ID or HSTATUS read had a wait state");
    check_register(CTRL, 32'h0, "CTRL reset value");
    check_register(STATUS, 32'h0, "STATUS reset value");
    check_register(LANES, 32'(DESIGN_LANES), "LANES reset value");
    check_register(STRIPE_ROWS, 32'd2160, "STRIPE_ROWS reset value");
    check_register(SHIFT, 32'h0, "SHIFT reset value");
    check_register(THRESH_L2, 32'h0, "THRESH_L2 reset value");
    check_register(THRESH_L1, 32'h0, "THRESH_L1 reset value");
    check_register(THRESH_L0, 32'h0, "THRESH_L0 reset value");
    for (int i = 0; i < COUNTER_COUNT; i++)
      check_register(COUNTERS + 14'(4 * i), 32'h0, {counter_names[i], " reset value"});

    // Send IDLE and BUSY transfers
    $display("IDLE and BUSY transfers");
    u_ahb.push(1'b1, THRESH_L2, 32'h1111_1111, 3'b010, 2'b00);
    u_ahb.push(1'b1, THRESH_L2, 32'h2222_2222, 3'b010, 2'b01);
    u_ahb.push(1'b0, THRESH_L2, 32'h0, 3'b010, 2'b00);
    u_ahb.run();
    check_register(THRESH_L2, 32'h0, "THRESH_L2 after IDLE and BUSY writes");

    // Send illegal sizes and unaligned addresses
    $display("Illegal sizes and unaligned addresses");
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      u_ahb.push(1'b1, THRESH_L2, 32'h3333_3333, 3'(size));
      u_ahb.push(1'b0, THRESH_L2, 32'h0, 3'(size));
      u_ahb.push(1'b0, ID, 32'h0, 3'(size));
      u_ahb.run();
      for (int i = 0; i < 3; i++)
        if (u_ahb.op_resp[i] != ERROR)
          fail($sformatf("HSIZE %0d transfer %0d ended with %s", size, i, response_name(u_ahb.op_resp[i])));
    end
    for (int offset = 1; offset < 4; offset++) begin
      u_ahb.push(1'b1, THRESH_L2 + 14'(offset), 32'h4444_4444);
      u_ahb.push(1'b0, THRESH_L2 + 14'(offset), 32'h0);
      u_ahb.push(1'b1, weight_address(210, 0) + 14'(offset), 32'h4444_4444);
      u_ahb.push(1'b0, ID + 14'(offset), 32'h0);
      u_ahb.run();
      for (int i = 0; i < 4; i++)
        if (u_ahb.op_resp[i] != ERROR)
          fail($sformatf("unaligned transfer %0d at offset %0d ended with %s", i, offset, response_name(u_ahb.op_resp[i])));
    end
    check_register(THRESH_L2, 32'h0, "THRESH_L2 after refused writes");

    // Check unmapped and read-only addresses
    $display("Unmapped and read-only addresses");
    for (int i = 0; i < 8; i++) begin
      write_okay(unmapped[i], 32'hFFFF_FFFF);
      check_register(unmapped[i], 32'h0, "unmapped address");
    end
    for (int i = 0; i < 12; i++)
      write_okay(read_only[i], 32'hA5A5_A5A5);
    check_register(ID, ID_VALUE, "ID after a write");
    check_register(HSTATUS, 32'h0, "HSTATUS after a write");
    check_register(STATUS, 32'h0, "STATUS after a write");
    check_register(LANES, 32'(DESIGN_LANES), "LANES after a write");
    for (int i = 0; i < COUNTER_COUNT; i++)
      check_register(COUNTERS + 14'(4 * i), 32'h0, {counter_names[i], " after a write"});

    // Check the register widths
    $display("Register widths");
    write_okay(STRIPE_ROWS, 32'hFFFF_FFFF);
    check_register(STRIPE_ROWS, 32'h0000_0FFF, "STRIPE_ROWS width");
    write_okay(SHIFT, 32'hFFFF_FFFF);
    check_register(SHIFT, 32'h01FF_FFFF, "SHIFT width");
    write_okay(THRESH_L0, 32'h8000_0001);
    check_register(THRESH_L0, 32'h8000_0001, "THRESH_L0 width");
    write_okay(CTRL, 32'hFFFF_FFFC);
    check_register(CTRL, 32'h0, "CTRL unused bits");

    // Run transfers back to back, an ERROR among them
    $display("Back-to-back transfers");
    u_ahb.push(1'b1, THRESH_L1, 32'h0000_0101);
    u_ahb.push(1'b0, THRESH_L1, 32'h0);
    u_ahb.push(1'b1, THRESH_L1, 32'h0000_0202);
    u_ahb.push(1'b0, ID, 32'h0);
    u_ahb.push(1'b0, THRESH_L1, 32'h0);
    u_ahb.push(1'b1, THRESH_L1 + 14'h2, 32'h0000_0303);
    u_ahb.push(1'b0, THRESH_L1, 32'h0);
    u_ahb.push(1'b0, HSTATUS, 32'h0);
    u_ahb.push(1'b1, SHIFT, 32'h0000_0005);
    u_ahb.push(1'b0, SHIFT, 32'h0);
    u_ahb.run();
    if (u_ahb.op_resp[5] != ERROR)
      fail("unaligned write among back-to-back transfers did not end with ERROR");
    for (int i = 0; i < 10; i++)
      if (i != 5 && u_ahb.op_resp[i] != OKAY)
        fail($sformatf("back-to-back transfer %0d ended with %s", i, response_name(u_ahb.op_resp[i])));
    if (u_ahb.op_rdata[1] !== 32'h101 || u_ahb.op_rdata[3] !== ID_VALUE || u_ahb.op_rdata[4] !== 32'h202 ||
        u_ahb.op_rdata[6] !== 32'h202 || u_ahb.op_rdata[7] !== 32'h0 || u_ahb.op_rdata[9] !== 32'h5)
      fail("back-to-back reads returned wrong data");

    // Hold a transfer with HREADY low from another subordinate, then cancel it
    $display("HREADY low from another subordinate");
    write_okay(THRESH_L1, 32'h0000_0011);
    hclk_step();
    u_ahb.other_ready <= 1'b0;
    u_ahb.other_active <= 1'b1;
    u_ahb.present(1'b1, THRESH_L1, 32'h0000_0022);
    repeat (4) begin
      @(negedge hclk);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail("the block answered a transfer that was not taken");
      hclk_step();
    end
    u_ahb.release_bus();
    u_ahb.other_ready <= 1'b1;
    hclk_step();
    u_ahb.other_active <= 1'b0;
    repeat (4) begin
      @(negedge hclk);
      if (ahb_hreadyout !== 1'b1)
        fail("the block started a transfer that was cancelled");
      hclk_step();
    end
    check_register(THRESH_L1, 32'h0000_0011, "THRESH_L1 after a cancelled write");

    // Hold a transfer with HREADY low, then let it be taken
    hclk_step();
    u_ahb.other_ready <= 1'b0;
    u_ahb.other_active <= 1'b1;
    u_ahb.present(1'b1, THRESH_L1, 32'h0000_0033);
    repeat (3) hclk_step();
    u_ahb.other_ready <= 1'b1;
    hclk_step();
    u_ahb.other_active <= 1'b0;
    u_ahb.release_bus();
    do
      @(negedge hclk);
    while (ahb_hreadyout !== 1'b1);
    if (ahb_hresp !== 1'b0)
      fail("a write taken after HREADY rose ended with ERROR");
    hclk_step();
    check_register(THRESH_L1, 32'h0000_0033, "THRESH_L1 after a write taken late");

    // Check the weight assembly rules
    $display("Weight assembly");
    word_a = {8{32'h0A0B_0C0D}};
    write_word(150, word_a);
    check_word(150, word_a, "word written in order");
    write_error(weight_address(150, 7), 32'hDEAD_BEEF, "part 7 alone");
    check_word(150, word_a, "after part 7 alone");

    write_word(151, ~word_a);
    pattern = {8{32'h5151_5151}};
    for (int part = 0; part < 7; part++)
      write_okay(weight_address(151, part), pattern[32 * part +: 32]);
    write_okay(weight_address(152, 3), 32'h5252_0003);
    write_error(weight_address(151, 7), pattern[255:224], "part 7 after another word's part");
    check_word(151, ~word_a, "after interleaved parts");

    // Restart the collection with the interleaved word
    write_word(154, word_a);
    for (int part = 0; part < 7; part++)
      write_okay(weight_address(154, part), 32'h5454_0000 + 32'(part));
    for (int part = 0; part < 8; part++)
      write_okay(weight_address(155, part), 32'h5555_0000 + 32'(part));
    check_word(155, {32'h5555_0007, 32'h5555_0006, 32'h5555_0005, 32'h5555_0004,
                     32'h5555_0003, 32'h5555_0002, 32'h5555_0001, 32'h5555_0000}, "word that restarted the collection");
    check_word(154, word_a, "word whose parts were discarded");

    pattern = {32'h7, 32'h6, 32'h5, 32'h4, 32'h3, 32'h2, 32'h1, 32'h0} ^ {8{32'h1530_0000}};
    write_okay(weight_address(153, 2), 32'hFFFF_FFFF);
    for (int i = 0; i < 7; i++) begin
      int part;
      part = (i * 3 + 6) % 7;
      write_okay(weight_address(153, part), pattern[32 * part +: 32]);
    end
    write_okay(weight_address(153, 7), pattern[255:224]);
    check_word(153, pattern, "parts in any order");
    write_error(weight_address(153, 7), 32'h0, "part 7 again after a commit");
    check_word(153, pattern, "after a second part 7");

    write_word(139, {8{32'h1390_1390}});
    write_word(255, {8{32'h2550_2550}});
    check_word(139, {8{32'h1390_1390}}, "first word past the networks");
    check_word(255, {8{32'h2550_2550}}, "last word");
  endtask

  // Run the test named on the command line
  string test_name;
  int seed;

  initial begin
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test given");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    #1;
    $display("Test %s, seed %0d, core_clk period %0.3f ns", test_name, seed, period_ns);

    if (test_name == "workload")
      test_workload();
    else if (test_name == "random")
      test_random(seed);
    else if (test_name == "ordering")
      test_ordering();
    else if (test_name == "burst")
      test_burst();
    else if (test_name == "tall")
      test_tall();
    else if (test_name == "malformed")
      test_malformed();
    else if (test_name == "control")
      test_control();
    else if (test_name == "core_reset")
      test_core_reset();
    else if (test_name == "ahb_reset")
      test_ahb_reset();
    else if (test_name == "both_resets")
      test_both_resets(seed);
    else if (test_name == "protocol")
      test_protocol();
    else
      fail($sformatf("unknown test %s", test_name));

    $display("Test %s done at %0t, %0d core cycles, %0d AHB transfers", test_name, $realtime, core_cycles,
             u_ahb.transfers);
    $display("BENCH PASS");
    $finish;
  end

endmodule
