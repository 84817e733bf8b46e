// Core register block

module pcd_reg_core #(
  parameter int LANES = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hreset_core_n,
  input  logic         scan_en,

  // Request from hclk
  input  logic         request_toggle,
  input  logic [13:2]  request_address,
  input  logic         request_write,
  input  logic [31:0]  request_wdata,

  // Answer towards hclk
  output logic         acknowledge_toggle,
  output logic [31:0]  acknowledge_rdata,
  output logic         acknowledge_error,

  // Configuration
  output logic         cfg_en,
  input  logic         stripe_open,
  output logic [11:0]  cfg_stripe_rows,
  output logic [24:0]  cfg_shift,
  output logic [31:0]  cfg_thresh_l2,
  output logic [31:0]  cfg_thresh_l1,
  output logic [31:0]  cfg_thresh_l0,

  // Status and events
  input  logic         core_busy,
  input  logic         compute_busy,
  input  logic         ev_beat,
  input  logic         ev_stall,
  input  logic         ev_row_error,
  input  logic [2:0]   ev_window,
  input  logic [2:0]   ev_positive,
  input  logic         ev_stripe,

  // Weight bank access
  output logic         wt_ce,
  output logic         wt_we,
  output logic [7:0]   wt_addr,
  output logic [255:0] wt_wdata,
  input  logic [255:0] wt_rdata
);

  localparam logic [11:0] STRIPE_ROWS_RESET = 12'd2160;

  typedef enum logic [1:0] {
    STEP_IDLE,
    STEP_ACCESS,
    STEP_BANK,
    STEP_CAPTURE
  } step_t;

  step_t       step;
  logic        request_sync;
  logic        request_pending;
  logic        weight_legal;
  logic        counters_clear;
  logic        row_error;

  // Synchronize the request toggle
  pcd_sync_bit u_request_sync (
    .clk   (clk),
    .rst_n (hreset_core_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  assign request_pending = request_sync != acknowledge_toggle;

  // Decode the held request
  logic [7:0] request_word;
  logic [2:0] request_part;
  logic       request_weight;
  logic       register_space;

  assign request_word   = request_address[12:5];
  assign request_part   = request_address[4:2];
  assign request_weight = request_address[13];
  assign register_space = request_address[13:7] == 7'd0;

  logic write_ctrl;
  logic write_stripe_rows;
  logic write_shift;
  logic write_thresh_l2;
  logic write_thresh_l1;
  logic write_thresh_l0;
  logic register_write;

  assign register_write    = step == STEP_ACCESS && !request_weight && request_write;
  assign write_ctrl        = register_write && register_space && request_address[6:2] == 5'h02;
  assign write_stripe_rows = register_write && register_space && request_address[6:2] == 5'h08;
  assign write_shift       = register_write && register_space && request_address[6:2] == 5'h09;
  assign write_thresh_l2   = register_write && register_space && request_address[6:2] == 5'h0A;
  assign write_thresh_l1   = register_write && register_space && request_address[6:2] == 5'h0B;
  assign write_thresh_l0   = register_write && register_space && request_address[6:2] == 5'h0C;

  // Write control and pending configuration
  logic [11:0] pending_stripe_rows;
  logic [24:0] pending_shift;
  logic [31:0] pending_thresh_l2;
  logic [31:0] pending_thresh_l1;
  logic [31:0] pending_thresh_l0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_en              <= 1'b0;
      counters_clear      <= 1'b0;
      pending_stripe_rows <= STRIPE_ROWS_RESET;
      pending_shift       <= '0;
      pending_thresh_l2   <= '0;
      pending_thresh_l1   <= '0;
      pending_thresh_l0   <= '0;
    end else begin
      counters_clear <= write_ctrl & request_wdata[1];
      if (write_ctrl) begin
        cfg_en <= request_wdata[0];
      end
      if (write_stripe_rows) begin
        pending_stripe_rows <= request_wdata[11:0];
      end
      if (write_shift) begin
        pending_shift <= request_wdata[24:0];
      end
      if (write_thresh_l2) begin
        pending_thresh_l2 <= request_wdata;
      end
      if (write_thresh_l1) begin
        pending_thresh_l1 <= request_wdata;
      end
      if (write_thresh_l0) begin
        pending_thresh_l0 <= request_wdata;
      end
    end
  end

  // Take the configuration at stripe open
  logic [11:0] stripe_rows_rounded;

  assign stripe_rows_rounded = pending_stripe_rows[11:5] == 7'd0 ? 12'd32 : {pending_stripe_rows[11:2], 2'b00};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_stripe_rows <= STRIPE_ROWS_RESET;
      cfg_shift       <= '0;
      cfg_thresh_l2   <= '0;
      cfg_thresh_l1   <= '0;
      cfg_thresh_l0   <= '0;
    end else if (stripe_open) begin
      cfg_stripe_rows <= stripe_rows_rounded;
      cfg_shift       <= pending_shift;
      cfg_thresh_l2   <= pending_thresh_l2;
      cfg_thresh_l1   <= pending_thresh_l1;
      cfg_thresh_l0   <= pending_thresh_l0;
    end
  end

  // Count events
  logic [9:0]  count_event;
  logic [31:0] counter [10];

  assign count_event = {ev_stall, ev_beat, ev_row_error, ev_positive[0], ev_positive[1], ev_positive[2],
                        ev_window[0], ev_window[1], ev_window[2], ev_stripe};

  for (genvar index = 0; index < 10; index++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n || counters_clear) begin
        counter[index] <= '0;
      end else if (count_event[index]) begin
        counter[index] <= counter[index] + 32'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || counters_clear) begin
      row_error <= 1'b0;
    end else if (ev_row_error) begin
      row_error <= 1'b1;
    end
  end

  // Select the register read value
  logic [31:0] register_value;

  always_comb begin
    register_value = '0;
    if (register_space) begin
      case (request_address[6:2])
        5'h02: register_value = {31'd0, cfg_en};
        5'h03: register_value = {30'd0, row_error, core_busy};
        5'h04: register_value = 32'(LANES);
        5'h08: register_value = {20'd0, pending_stripe_rows};
        5'h09: register_value = {7'd0, pending_shift};
        5'h0A: register_value = pending_thresh_l2;
        5'h0B: register_value = pending_thresh_l1;
        5'h0C: register_value = pending_thresh_l0;
        5'h10: register_value = counter[0];
        5'h11: register_value = counter[1];
        5'h12: register_value = counter[2];
        5'h13: register_value = counter[3];
        5'h14: register_value = counter[4];
        5'h15: register_value = counter[5];
        5'h16: register_value = counter[6];
        5'h17: register_value = counter[7];
        5'h18: register_value = counter[8];
        5'h19: register_value = counter[9];
        default: register_value = '0;
      endcase
    end
  end

  // Collect weight parts
  logic [7:0] collect_word;
  logic [6:0] collect_parts;
  logic       weight_write;
  logic       word_complete;
  logic       weight_commit;

  assign weight_write  = step == STEP_ACCESS && request_weight && request_write && weight_legal;
  assign word_complete = request_word == collect_word && collect_parts == 7'h7F;
  assign weight_commit = weight_write && request_part == 3'd7 && word_complete;

  always_ff @(posedge clk) begin
    if (!rst_n || !hreset_core_n) begin
      collect_word  <= '0;
      collect_parts <= '0;
    end else if (weight_write) begin
      if (weight_commit) begin
        collect_parts <= '0;
      end else if (request_word != collect_word) begin
        collect_word  <= request_word;
        collect_parts <= '0;
        if (request_part != 3'd7) begin
          collect_parts[request_part] <= 1'b1;
        end
      end else if (request_part != 3'd7) begin
        collect_parts[request_part] <= 1'b1;
      end
    end
  end

  // Assemble the word behind one clock gate per part
  for (genvar part = 0; part < 8; part++) begin : g_assembly
    logic part_clock;
    logic part_enable;

    assign part_enable = weight_write && request_part == part;

    pcd_clock_gate u_part_gate (
      .clk       (clk),
      .enable    (part_enable),
      .scan_en   (scan_en),
      .gated_clk (part_clock)
    );

    logic [31:0] part_data;

    always_ff @(posedge part_clock) begin
      part_data <= request_wdata;
    end

    assign wt_wdata[32 * part +: 32] = part_data;
  end

  // Sequence the access and answer
  logic        answer;
  logic        answer_error;
  logic [31:0] answer_data;
  logic [31:0] bank_part;

  assign bank_part = wt_rdata[32 * request_part +: 32];

  always_comb begin
    answer       = 1'b0;
    answer_error = 1'b0;
    answer_data  = '0;
    case (step)
      STEP_ACCESS: begin
        if (!request_weight) begin
          answer      = 1'b1;
          answer_data = request_write ? 32'd0 : register_value;
        end else if (!weight_legal) begin
          answer       = 1'b1;
          answer_error = 1'b1;
        end else if (request_write && !weight_commit) begin
          answer       = 1'b1;
          answer_error = request_part == 3'd7;
        end
      end
      STEP_BANK: begin
        answer = request_write;
      end
      STEP_CAPTURE: begin
        answer      = 1'b1;
        answer_data = bank_part;
      end
      default: begin
        answer = 1'b0;
      end
    endcase
  end

  // A core reset answers every pending request with ERROR instead of clearing
  // the toggle, so the answer never moves away from the request and the data
  // of an answer already sent stays stable. Only the core copy of hresetn
  // clears the toggle, while the hclk side clears its request toggle.
  always_ff @(posedge clk) begin
    if (!hreset_core_n) begin
      acknowledge_toggle <= 1'b0;
    end else if (!rst_n) begin
      if (request_pending) begin
        acknowledge_toggle <= request_sync;
        acknowledge_error  <= 1'b1;
        acknowledge_rdata  <= '0;
      end
    end else if (answer) begin
      acknowledge_toggle <= request_sync;
      acknowledge_error  <= answer_error;
      acknowledge_rdata  <= answer_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !hreset_core_n) begin
      step         <= STEP_IDLE;
      weight_legal <= 1'b0;
      wt_ce        <= 1'b0;
      wt_we        <= 1'b0;
      wt_addr      <= '0;
    end else begin
      wt_ce <= 1'b0;
      case (step)
        STEP_IDLE: begin
          if (request_pending) begin
            step         <= STEP_ACCESS;
            weight_legal <= !cfg_en && !core_busy && !compute_busy;
          end
        end
        STEP_ACCESS: begin
          if (answer) begin
            step <= STEP_IDLE;
          end else begin
            step    <= STEP_BANK;
            wt_ce   <= 1'b1;
            wt_we   <= request_write;
            wt_addr <= request_word;
          end
        end
        STEP_BANK: begin
          if (request_write) begin
            step <= STEP_IDLE;
          end else begin
            step <= STEP_CAPTURE;
          end
        end
        default: begin
          step <= STEP_IDLE;
        end
      endcase
    end
  end

  // Check the handshake
  answer_only_when_pending: assert property (
    @(posedge clk) disable iff (!hreset_core_n)
    (acknowledge_toggle != $past(acknowledge_toggle)) |-> $past(request_pending)
  );

  answer_fields_held: assert property (
    @(posedge clk) disable iff (!hreset_core_n)
    !request_pending |=> $stable(acknowledge_rdata) && $stable(acknowledge_error)
  );

  one_access_per_request: assert property (
    @(posedge clk) disable iff (!rst_n || !hreset_core_n)
    (step != STEP_IDLE) |-> request_pending
  );

  bank_only_when_stopped: assert property (
    @(posedge clk) disable iff (!rst_n || !hreset_core_n)
    wt_ce |-> !cfg_en && !compute_busy
  );

endmodule
