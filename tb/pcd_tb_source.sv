// Pixel stream source

module pcd_tb_source (
  input  logic        clk,
  output logic [31:0] tdata,
  output logic        tvalid,
  output logic        tlast,
  output logic        tuser,
  input  logic        tready
);

  // Offer rate in permille, 1000 for a beat in every cycle
  int valid_permille;
  logic [31:0] random_state;

  logic abort;
  int accepted;

  initial begin
    tdata = '0;
    tvalid = 1'b0;
    tlast = 1'b0;
    tuser = 1'b0;
    valid_permille = 1000;
    random_state = 32'h1234_5678;
    abort = 1'b0;
    accepted = 0;
  end

  function automatic int next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state & 32'h7fff_ffff);
  endfunction

  task automatic seed(input int value);
    random_state = 32'h9e37_79b9 ^ (value * 32'h85eb_ca6b);
    if (random_state == 0)
      random_state = 1;
    void'(next_random());
  endtask

  // Drive 100 ps after the rising edge, never at it
  realtime last_edge;

  initial last_edge = -1.0;

  // Send one beat; done is low when abort ended it
  task automatic send(input logic [31:0] data, input logic last, input logic user, output logic done);
    logic taken;

    done = 1'b0;
    if ($realtime != last_edge) begin
      @(posedge clk);
      #0.1;
    end

    // Insert the random gap
    while (!abort && valid_permille < 1000 && (next_random() % 1000) >= valid_permille) begin
      tvalid <= 1'b0;
      @(posedge clk);
      #0.1;
    end
    if (abort) begin
      tvalid <= 1'b0;
      return;
    end

    tdata <= data;
    tlast <= last;
    tuser <= user;
    tvalid <= 1'b1;
    // Sample tready at the falling edge, before the rising edge that takes the beat
    forever begin
      @(negedge clk);
      taken = tready === 1'b1;
      @(posedge clk);
      #0.1;
      if (taken) begin
        accepted++;
        done = 1'b1;
        break;
      end
      if (abort)
        break;
    end
    last_edge = $realtime;
    tvalid <= 1'b0;
  endtask

endmodule
