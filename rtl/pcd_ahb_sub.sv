// AHB-Lite register subordinate

module pcd_ahb_sub (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        core_reset_hclk_n,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [13:0] ahb_haddr,
  // IDLE and BUSY are answered alike, so bit 0 is not read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hwrite,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // Request towards core_clk
  output logic        request_toggle,
  output logic [13:2] request_address,
  output logic        request_write,
  output logic [31:0] request_wdata,

  // Answer from core_clk
  input  logic        acknowledge_toggle,
  input  logic [31:0] acknowledge_rdata,
  input  logic        acknowledge_error
);

  localparam logic [31:0] IDENTITY = 32'h5043_4431;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_LAUNCH,
    STATE_WAIT,
    STATE_ERROR_FIRST,
    STATE_ERROR_SECOND
  } state_t;

  state_t      state;
  logic [31:0] read_data;
  logic        acknowledge_sync;
  logic [1:0]  hreset_history;

  // Synchronize the answer toggle
  pcd_sync_bit u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (acknowledge_toggle),
    .q     (acknowledge_sync)
  );

  // Decode the address phase
  logic transfer_taken;
  logic transfer_illegal;
  logic local_identity;
  logic local_status;
  logic request_outstanding;

  assign transfer_taken      = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign transfer_illegal    = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00);
  assign local_identity      = ahb_haddr[13:2] == 12'd0;
  assign local_status        = ahb_haddr[13:2] == 12'd1;
  assign request_outstanding = request_toggle != acknowledge_sync;

  // Track how long hresetn has been low
  always_ff @(posedge hclk) begin
    hreset_history <= {hreset_history[0], hresetn};
  end

  // Clear the request toggle only after hresetn has been low on three edges.
  // By then the core copy of hresetn already masks the request synchronizer,
  // so the falling toggle is never taken for a new request.
  always_ff @(posedge hclk) begin
    if (!hresetn && hreset_history == 2'b00) begin
      request_toggle <= 1'b0;
    end else if (hresetn && state == STATE_LAUNCH && core_reset_hclk_n) begin
      request_toggle <= ~request_toggle;
    end
  end

  // Hold the request fields while the core works on them
  logic request_start;

  assign request_start = (state == STATE_IDLE || state == STATE_ERROR_SECOND) & transfer_taken & ~transfer_illegal
                       & ~local_identity & ~local_status & core_reset_hclk_n & ~request_outstanding;

  always_ff @(posedge hclk) begin
    if (hresetn && request_start) begin
      request_address <= ahb_haddr[13:2];
      request_write   <= ahb_hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    if (hresetn && state == STATE_LAUNCH && core_reset_hclk_n) begin
      request_wdata <= ahb_hwdata;
    end
  end

  // Sequence the transfer
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state     <= STATE_IDLE;
      read_data <= '0;
    end else begin
      read_data <= '0;
      case (state)
        STATE_IDLE, STATE_ERROR_SECOND: begin
          state <= STATE_IDLE;
          if (transfer_taken) begin
            if (transfer_illegal) begin
              state <= STATE_ERROR_FIRST;
            end else if (local_identity) begin
              read_data <= ahb_hwrite ? 32'd0 : IDENTITY;
            end else if (local_status) begin
              read_data <= {31'd0, ~core_reset_hclk_n & ~ahb_hwrite};
            end else if (request_start) begin
              state <= STATE_LAUNCH;
            end else begin
              // A transfer that meets the core in reset, or an earlier request
              // still unanswered after a reset, is refused.
              state <= STATE_ERROR_FIRST;
            end
          end
        end

        STATE_LAUNCH: begin
          if (!core_reset_hclk_n) begin
            state <= STATE_ERROR_FIRST;
          end else begin
            state <= STATE_WAIT;
          end
        end

        STATE_WAIT: begin
          if (!core_reset_hclk_n) begin
            state <= STATE_ERROR_FIRST;
          end else if (!request_outstanding) begin
            if (acknowledge_error) begin
              state <= STATE_ERROR_FIRST;
            end else begin
              state     <= STATE_IDLE;
              read_data <= request_write ? 32'd0 : acknowledge_rdata;
            end
          end
        end

        STATE_ERROR_FIRST: begin
          state <= STATE_ERROR_SECOND;
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Drive the response
  assign ahb_hreadyout = state == STATE_IDLE || state == STATE_ERROR_SECOND;
  assign ahb_hresp     = state == STATE_ERROR_FIRST || state == STATE_ERROR_SECOND;
  assign ahb_hrdata    = read_data;

  // Check the handshake
  request_changes_only_when_idle: assert property (
    @(posedge hclk) disable iff (!hresetn)
    (request_toggle != $past(request_toggle)) |-> !$past(request_outstanding)
  );

  request_fields_held: assert property (
    @(posedge hclk) disable iff (!hresetn)
    request_outstanding |=> $stable(request_address) && $stable(request_write) && $stable(request_wdata)
  );

  no_response_in_wait: assert property (
    @(posedge hclk) disable iff (!hresetn)
    (state == STATE_LAUNCH || state == STATE_WAIT) |-> !ahb_hreadyout && !ahb_hresp
  );

  read_data_zero_unless_ready: assert property (
    @(posedge hclk) disable iff (!hresetn)
    (!ahb_hreadyout || ahb_hresp) |-> ahb_hrdata == 32'd0
  );

endmodule
