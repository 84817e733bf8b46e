// Detection stream sink and checker

module pcd_tb_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] tdata,
  input  logic        tvalid,
  input  logic        tlast,
  output logic        tready
);

  localparam int DEPTH = 8192;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STRETCH = 2;

  logic [67:0] expected [DEPTH];
  int expected_count;
  int received;

  // Ready policy
  int ready_mode;
  int ready_permille;
  int stretch_low;
  int stretch_high_max;
  int stretch_count;
  logic [31:0] random_state;

  // Held record for the stability check
  logic held;
  logic [64:0] held_record;

  initial begin
    for (int i = 0; i < DEPTH; i++)
      expected[i] = {4'hF, 64'h0};
    expected_count = 0;
    received = 0;
    ready_mode = READY_ALWAYS;
    ready_permille = 1000;
    stretch_low = 0;
    stretch_high_max = 1;
    stretch_count = 0;
    random_state = 32'h2545_f491;
    held = 1'b0;
    held_record = '0;
    tready = 1'b1;
  end

  task automatic fail(input string message);
    $display("BENCH FAIL: detection stream at %0t: %s", $realtime, message);
    $finish;
  endtask

  function automatic int next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state & 32'h7fff_ffff);
  endfunction

  task automatic seed(input int value);
    random_state = 32'h7f4a_7c15 ^ (value * 32'hc2b2_ae35);
    if (random_state == 0)
      random_state = 1;
    void'(next_random());
  endtask

  // Load the expected records
  task automatic load(input string path);
    int file;

    file = $fopen(path, "r");
    if (file == 0)
      fail($sformatf("cannot open %s", path));
    $fclose(file);

    for (int i = 0; i < DEPTH; i++)
      expected[i] = {4'hE, 64'h0};
    $readmemh(path, expected);
    expected_count = -1;
    for (int i = 0; i < DEPTH; i++) begin
      if (expected[i][67:64] == 4'hF) begin
        expected_count = i;
        break;
      end
      if (expected[i][67:64] > 4'h1)
        fail($sformatf("%s line %0d is not a record", path, i));
    end
    if (expected_count < 0)
      fail($sformatf("%s has no end line", path));
    received = 0;
    $display("Loaded %0d expected records from %s", expected_count, path);
  endtask

  // Append one record to the expected list
  task automatic append(input logic last, input logic [63:0] data);
    if (expected_count >= DEPTH - 1)
      fail("expected list is full");
    expected[expected_count] = {3'b000, last, data};
    expected_count++;
    expected[expected_count] = {4'hF, 64'h0};
  endtask

  // Start the comparison again from the first record
  task automatic restart();
    received = 0;
  endtask

  task automatic set_ready(input int mode, input int permille = 1000, input int low = 0, input int high_max = 1);
    ready_mode = mode;
    ready_permille = permille;
    stretch_low = low;
    stretch_high_max = high_max;
    stretch_count = 0;
  endtask

  function automatic logic next_ready();
    logic ready;

    case (ready_mode)
      READY_RANDOM: ready = (next_random() % 1000) < ready_permille;
      READY_STRETCH: begin
        if (stretch_count == 0)
          stretch_count = stretch_low + 1 + (next_random() % stretch_high_max);
        ready = stretch_count <= stretch_low ? 1'b0 : 1'b1;
        stretch_count--;
      end
      default: ready = 1'b1;
    endcase
    return ready;
  endfunction

  // Set tready for the next rising edge and judge that edge's transfer from here
  always @(negedge clk) begin
    tready = next_ready();
    if (!rst_n) begin
      held = 1'b0;
    end else begin
      if (held && (tvalid !== 1'b1 || {tlast, tdata} !== held_record))
        fail($sformatf("record 0x%0h changed or withdrawn before it was taken (now valid %b, 0x%0h)",
                       held_record, tvalid, {tlast, tdata}));

      if (tvalid === 1'b1 && tready) begin
        if (received >= expected_count)
          fail($sformatf("record %0d not expected: seen tlast %0d data 0x%016h", received, tlast, tdata));
        if ({3'b000, tlast, tdata} !== expected[received])
          fail($sformatf("record %0d: expected tlast %0d data 0x%016h, seen tlast %0d data 0x%016h",
                         received, expected[received][64], expected[received][63:0], tlast, tdata));
        received++;
      end else if (tvalid === 1'bx) begin
        fail("det_tvalid is unknown");
      end

      held = tvalid === 1'b1 && !tready;
      held_record = {tlast, tdata};
    end
  end

endmodule
