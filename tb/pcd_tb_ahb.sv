// AHB-Lite manager

module pcd_tb_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [13:0] haddr,
  output logic [1:0]  htrans,
  output logic [2:0]  hsize,
  output logic        hwrite,
  output logic        hready,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  localparam int DEPTH = 32;
  localparam int TIMEOUT = 4000;

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_RESET = 2;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  // Queued transfers and their results
  logic        op_write   [DEPTH];
  logic [13:0] op_address [DEPTH];
  logic [2:0]  op_size    [DEPTH];
  logic [1:0]  op_trans   [DEPTH];
  logic [31:0] op_wdata   [DEPTH];
  logic [31:0] op_rdata   [DEPTH];
  int          op_resp    [DEPTH];
  int          op_waits   [DEPTH];
  int          op_count;

  // Another subordinate's data phase, for the HREADY mux
  logic other_active;
  logic other_ready;

  assign hready = other_active ? other_ready : hreadyout;

  int transfers;
  logic trace;

  initial begin
    trace = $test$plusargs("ahb_trace");
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hsize = 3'b010;
    hwrite = 1'b0;
    hwdata = '0;
    other_active = 1'b0;
    other_ready = 1'b1;
    op_count = 0;
    transfers = 0;
  end

  task automatic fail(input string message);
    $display("BENCH FAIL: AHB at %0t: %s", $realtime, message);
    $finish;
  endtask

  // Check the two-cycle ERROR response

  // Sample at the falling edge and drive 100 ps after the rising edge. Driving at the rising edge itself
  // lets the simulator show new inputs to the flops of that same edge.
  logic last_readyout;
  logic last_resp;
  logic last_reset;

  initial begin
    last_readyout = 1'b1;
    last_resp = 1'b0;
    last_reset = 1'b0;
  end

  always @(negedge hclk) begin
    // Check HREADYOUT from the first rising edge that sees hresetn low
    if (!hresetn) begin
      if (last_reset && hreadyout !== 1'b1)
        fail("HREADYOUT is not high while hresetn is asserted");
      last_readyout = 1'b1;
      last_resp = 1'b0;
      last_reset = 1'b1;
    end else if (last_reset) begin
      last_reset = 1'b0;
      if (hreadyout !== 1'b1)
        fail("HREADYOUT is not high while hresetn is asserted");
    end else begin
      if (hreadyout === 1'bx || hresp === 1'bx)
        fail("HREADYOUT or HRESP is unknown");
      if (last_resp && !last_readyout && !(hresp && hreadyout))
        fail("ERROR response without its second cycle");
      if (hresp && hreadyout && !(last_resp && !last_readyout))
        fail("ERROR response without its first cycle");
      last_readyout = hreadyout;
      last_resp = hresp;
    end
  end

  // Build a queue of transfers
  task automatic push(input logic write, input logic [13:0] address, input logic [31:0] data,
                      input logic [2:0] size = 3'b010, input logic [1:0] trans = NONSEQ);
    if (op_count >= DEPTH)
      fail("transfer queue overflow");
    op_write[op_count] = write;
    op_address[op_count] = address;
    op_wdata[op_count] = data;
    op_size[op_count] = size;
    op_trans[op_count] = trans;
    op_rdata[op_count] = '0;
    op_resp[op_count] = RESP_RESET;
    op_waits[op_count] = 0;
    op_count++;
  endtask

  task automatic drive_address(input int index);
    hsel <= 1'b1;
    haddr <= op_address[index];
    htrans <= op_trans[index];
    hsize <= op_size[index];
    hwrite <= op_write[index];
  endtask

  task automatic drive_idle();
    hsel <= 1'b0;
    htrans <= IDLE;
    hwrite <= 1'b0;
  endtask

  // Run the queue back to back, each address phase in the previous data phase
  task automatic run(input logic immediate = 1'b0);
    int address_index;
    int data_index;
    logic data_valid;
    int cycles;
    logic sampled_reset;
    logic sampled_ready;
    logic sampled_resp;
    logic [31:0] sampled_rdata;

    if (!immediate) begin
      @(posedge hclk);
      #0.1;
    end

    address_index = 0;
    data_index = 0;
    data_valid = 1'b0;
    cycles = 0;
    if (op_count > 0)
      drive_address(0);

    while (address_index < op_count || data_valid) begin
      @(negedge hclk);
      sampled_reset = !hresetn;
      sampled_ready = hready;
      sampled_resp = hresp;
      sampled_rdata = hrdata;
      @(posedge hclk);
      #0.1;
      cycles++;
      if (cycles > TIMEOUT * op_count)
        fail($sformatf("no response to transfer at 0x%04h", op_address[data_index]));

      // Drop everything that hresetn caught
      if (sampled_reset) begin
        drive_idle();
        break;
      end

      if (data_valid)
        op_waits[data_index]++;

      if (sampled_ready) begin
        if (data_valid) begin
          op_resp[data_index] = sampled_resp ? RESP_ERROR : RESP_OKAY;
          op_rdata[data_index] = sampled_rdata;
          if (!(op_resp[data_index] == RESP_OKAY && !op_write[data_index]) && sampled_rdata !== 32'h0)
            fail($sformatf("HRDATA 0x%08h instead of 0 on a response other than an OKAY read (0x%04h)",
                           sampled_rdata, op_address[data_index]));
          if (!op_trans[data_index][1] && (op_resp[data_index] != RESP_OKAY || op_waits[data_index] != 1))
            fail($sformatf("IDLE or BUSY transfer at 0x%04h not given a zero-wait OKAY", op_address[data_index]));
          if (trace)
            $display("AHB %s 0x%04h size %0d trans %0d: %0d cycles, resp %0d, wdata 0x%08h, rdata 0x%08h",
                     op_write[data_index] ? "write" : "read", op_address[data_index], op_size[data_index],
                     op_trans[data_index], op_waits[data_index], op_resp[data_index], op_wdata[data_index],
                     op_rdata[data_index]);
          data_valid = 1'b0;
        end

        if (address_index < op_count) begin
          data_valid = 1'b1;
          data_index = address_index;
          hwdata <= op_wdata[address_index];
          transfers++;
          address_index++;
          if (address_index < op_count)
            drive_address(address_index);
          else
            drive_idle();
        end
      end
    end

    op_count = 0;
  endtask

  // Single transfers
  task automatic write(input logic [13:0] address, input logic [31:0] data, output int resp,
                       input logic immediate = 1'b0);
    op_count = 0;
    push(1'b1, address, data);
    run(immediate);
    resp = op_resp[0];
  endtask

  task automatic read(input logic [13:0] address, output logic [31:0] data, output int resp,
                      input logic immediate = 1'b0);
    op_count = 0;
    push(1'b0, address, 32'h0);
    run(immediate);
    data = op_rdata[0];
    resp = op_resp[0];
  endtask

  // Present an address phase and leave it there
  task automatic present(input logic write, input logic [13:0] address, input logic [31:0] data);
    hsel <= 1'b1;
    haddr <= address;
    htrans <= NONSEQ;
    hsize <= 3'b010;
    hwrite <= write;
    hwdata <= data;
  endtask

  task automatic release_bus();
    drive_idle();
  endtask

endmodule
