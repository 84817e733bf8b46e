// Level scheduler

module pcd_scheduler #(parameter bit EARLY_GATHER = 1'b0) (
  input  logic        clk,
  input  logic        rst_n,

  // Front end
  input  logic        stripe_open,
  input  logic        input_done,
  input  logic [9:0]  l2_rows,
  input  logic [2:0]  l2_words,
  output logic        control_idle,
  output logic [9:0]  guard_row,
  output logic        gth_valid,
  output logic [1:0]  gth_level,
  output logic [9:0]  gth_x,
  output logic [11:0] gth_y,
  output logic        gth_buf,
  input  logic        gth_ready,
  input  logic [1:0]  gth_loaded,

  // Compute
  output logic        start_valid,
  output logic [1:0]  start_level,
  output logic        start_buf,
  input  logic        start_ready,
  input  logic [1:0]  buf_release,
  input  logic        compare_valid,
  input  logic [1:0]  compare_level,
  input  logic        compare_positive,
  input  logic [31:0] compare_score,

  // Level-1 list
  output logic        l1_push_valid,
  output logic [31:0] l1_push_entry,
  output logic        l1_pop,
  input  logic        l1_head_valid,
  input  logic [31:0] l1_head_entry,
  input  logic        l1_occupied,
  input  logic [9:0]  l1_oldest_ancestor,

  // Level-0 list
  output logic        l0_push_valid,
  output logic [31:0] l0_push_entry,
  output logic        l0_pop,
  input  logic        l0_head_valid,
  input  logic [31:0] l0_head_entry,
  input  logic        l0_occupied,
  input  logic [9:0]  l0_oldest_ancestor,

  // Detection output
  output logic        det_push_valid,
  output logic [63:0] det_push_record,
  input  logic        det_record_taken,

  // Events
  output logic [2:0]  ev_window,
  output logic [2:0]  ev_positive,
  output logic        ev_stripe
);

  localparam int TABLE_DEPTH = 4;
  localparam logic [7:0] LAST_SCAN_X = 8'd152;
  localparam logic [8:0] LIST_CAPACITY = 9'd256;
  localparam logic [2:0] OUTPUT_CAPACITY = 3'd4;

  typedef enum logic [1:0] {
    ISSUE_IDLE,
    ISSUE_GATHER,
    ISSUE_LOAD,
    ISSUE_START
  } issue_state_t;

  // Track the stripe
  logic        stripe_active;
  logic [2:0]  stripe_number;
  logic [15:0] detection_count_low;
  logic [15:0] detection_count_high;
  logic        detection_carry;
  logic        end_of_stripe;

  assign control_idle = ~stripe_active;

  // Follow the level-2 scan
  logic [7:0] scan_x;
  logic [9:0] scan_y;
  logic       scan_ready;
  logic       input_done_sampled;
  logic       scan_finished;
  logic [9:0] scan_last_row;
  logic [2:0] scan_last_word;
  logic       scan_ready_next;

  assign scan_last_row   = scan_y + 10'd7;
  assign scan_last_word  = 3'((9'(scan_x) + 9'd7) >> 5);
  assign scan_ready_next = (l2_rows > scan_last_row) | ((l2_rows == scan_last_row) & (l2_words > scan_last_word));

  // Readiness and input_done are sampled together, so a word that lands with input_done still counts.
  assign scan_finished = input_done_sampled & ~scan_ready;

  // Hold credits and buffer flags
  logic [8:0] l1_credit;
  logic [8:0] l0_credit;
  logic [2:0] det_credit;
  logic [1:0] buffer_busy;

  // Keep windows in issue order
  logic [TABLE_DEPTH-1:0] table_valid;
  logic [TABLE_DEPTH-1:0] table_done;
  logic [TABLE_DEPTH-1:0] table_positive;
  logic [1:0]             table_level    [TABLE_DEPTH];
  logic [9:0]             table_x        [TABLE_DEPTH];
  logic [11:0]            table_y        [TABLE_DEPTH];
  logic [9:0]             table_ancestor [TABLE_DEPTH];
  logic [31:0]            table_score    [TABLE_DEPTH];
  logic [1:0]             alloc_pointer;
  logic [1:0]             result_pointer;
  logic [1:0]             retire_pointer;
  logic [2:0]             table_count;

  // Choose the next window
  issue_state_t issue_state;
  logic       can_issue;
  logic       pick_l0;
  logic       pick_l1;
  logic       pick_l2;
  logic       issue_l0;
  logic       issue_l1;
  logic       issue_l2;
  logic       issue;
  logic [1:0] issue_level;
  logic [9:0] issue_x;
  logic [11:0] issue_y;
  logic [9:0] issue_ancestor;
  logic       issue_buf;

  // With EARLY_GATHER, a window is gathered as soon as a buffer is free and then waits in
  // ISSUE_START for an array context.
  if (EARLY_GATHER) begin : g_early_gather
    assign can_issue = (issue_state == ISSUE_IDLE) & stripe_active & (buffer_busy != 2'b11) & (table_count != 3'(TABLE_DEPTH));
  end else begin : g_late_gather
    assign can_issue = (issue_state == ISSUE_IDLE) & stripe_active & (buffer_busy != 2'b11) & start_ready & (table_count != 3'(TABLE_DEPTH));
  end
  assign pick_l0   = l0_head_valid & (det_credit != 3'd0);
  assign pick_l1   = l1_head_valid & (l0_credit[8:2] != 7'd0);
  assign pick_l2   = scan_ready & (l1_credit[8:2] != 7'd0);
  assign issue_l0  = can_issue & pick_l0;
  assign issue_l1  = can_issue & ~pick_l0 & pick_l1;
  assign issue_l2  = can_issue & ~pick_l0 & ~pick_l1 & pick_l2;
  assign issue     = issue_l0 | issue_l1 | issue_l2;
  assign issue_buf = buffer_busy[0];

  assign issue_level    = issue_l0 ? 2'd0 : (issue_l1 ? 2'd1 : 2'd2);
  assign issue_x        = issue_l0 ? l0_head_entry[9:0] : (issue_l1 ? l1_head_entry[9:0] : {2'd0, scan_x});
  assign issue_y        = issue_l0 ? l0_head_entry[21:10] : (issue_l1 ? l1_head_entry[21:10] : {2'd0, scan_y});
  assign issue_ancestor = issue_l0 ? l0_head_entry[31:22] : (issue_l1 ? l1_head_entry[31:22] : scan_y);

  // Step the gather and start handshakes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_state <= ISSUE_IDLE;
    end else begin
      case (issue_state)
        ISSUE_IDLE: begin
          if (issue) begin
            issue_state <= ISSUE_GATHER;
          end
        end
        ISSUE_GATHER: begin
          if (gth_ready) begin
            issue_state <= ISSUE_LOAD;
          end
        end
        ISSUE_LOAD: begin
          if (gth_loaded[gth_buf]) begin
            issue_state <= ISSUE_START;
          end
        end
        default: begin
          if (start_ready) begin
            issue_state <= ISSUE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gth_level <= 2'd0;
      gth_buf   <= 1'b0;
    end else if (issue) begin
      gth_level <= issue_level;
      gth_buf   <= issue_buf;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      gth_x <= issue_x;
      gth_y <= issue_y;
    end
  end

  assign gth_valid   = (issue_state == ISSUE_GATHER);
  assign start_valid = (issue_state == ISSUE_START);
  assign start_level = gth_level;
  assign start_buf   = gth_buf;

  // Track window buffers from gather request to release
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_busy <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (issue & (issue_buf == 1'(b))) begin
          buffer_busy[b] <= 1'b1;
        end else if (buf_release[b]) begin
          buffer_busy[b] <= 1'b0;
        end
      end
    end
  end

  // Pop list heads the cycle after issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l1_pop <= 1'b0;
      l0_pop <= 1'b0;
    end else begin
      l1_pop <= issue_l1;
      l0_pop <= issue_l0;
    end
  end

  // Advance the scan
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_x             <= '0;
      scan_y             <= '0;
      scan_ready         <= 1'b0;
      input_done_sampled <= 1'b0;
    end else if (stripe_open) begin
      scan_x             <= '0;
      scan_y             <= '0;
      scan_ready         <= 1'b0;
      input_done_sampled <= 1'b0;
    end else begin
      if (issue_l2) begin
        if (scan_x == LAST_SCAN_X) begin
          scan_x <= '0;
          scan_y <= scan_y + 10'd1;
        end else begin
          scan_x <= scan_x + 8'd1;
        end
      end
      scan_ready         <= scan_ready_next & ~issue_l2;
      input_done_sampled <= input_done;
    end
  end

  // Select the retiring window
  logic        retire_ready;
  logic [1:0]  retire_level;
  logic        retire_positive;
  logic [9:0]  retire_x;
  logic [11:0] retire_y;
  logic [9:0]  retire_ancestor;
  logic [31:0] retire_score;
  logic [1:0]  child_index;
  logic        retire_push;
  logic        retire_record;
  logic        retire_done;
  logic        release_l1;
  logic        release_l0;
  logic        release_output;
  logic [31:0] child_entry;

  assign retire_ready    = table_valid[retire_pointer] & table_done[retire_pointer];
  assign retire_level    = table_level[retire_pointer];
  assign retire_positive = table_positive[retire_pointer];
  assign retire_x        = table_x[retire_pointer];
  assign retire_y        = table_y[retire_pointer];
  assign retire_ancestor = table_ancestor[retire_pointer];
  assign retire_score    = table_score[retire_pointer];

  assign retire_push    = retire_ready & retire_positive & (retire_level != 2'd0);
  assign retire_record  = retire_ready & retire_positive & (retire_level == 2'd0);
  assign retire_done    = retire_ready & (~retire_push | (child_index == 2'd3));
  assign release_l1     = retire_ready & ~retire_positive & (retire_level == 2'd2);
  assign release_l0     = retire_ready & ~retire_positive & (retire_level == 2'd1);
  assign release_output = retire_ready & ~retire_positive & (retire_level == 2'd0);

  // Form children in the order (2x, 2y), (2x+8, 2y), (2x, 2y+8), (2x+8, 2y+8)
  assign child_entry[31:22] = retire_ancestor;
  assign child_entry[21:10] = {retire_y[10:0], 1'b0} + {8'd0, child_index[1], 3'd0};
  assign child_entry[9:0]   = {retire_x[8:0], 1'b0} + {6'd0, child_index[0], 3'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      child_index <= '0;
    end else if (retire_push) begin
      child_index <= child_index + 2'd1;
    end
  end

  // Push children into the next list
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l1_push_valid <= 1'b0;
      l0_push_valid <= 1'b0;
    end else begin
      l1_push_valid <= retire_push & (retire_level == 2'd2);
      l0_push_valid <= retire_push & (retire_level == 2'd1);
    end
  end

  // One register serves both lists, since only the push valid tells them apart
  logic [31:0] push_entry;

  always_ff @(posedge clk) begin
    if (retire_push) begin
      push_entry <= child_entry;
    end
  end

  assign l1_push_entry = push_entry;
  assign l0_push_entry = push_entry;

  // Queue detection and end-of-stripe records
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      det_push_valid <= 1'b0;
    end else begin
      det_push_valid <= retire_record | end_of_stripe;
    end
  end

  always_ff @(posedge clk) begin
    if (retire_record) begin
      det_push_record <= {1'b0, 6'd0, stripe_number, retire_y, retire_x, retire_score};
    end else if (end_of_stripe) begin
      det_push_record <= {1'b1, 6'd0, stripe_number, 22'd0, detection_count_high, detection_count_low};
    end
  end

  // Fill and drain the window table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_valid    <= '0;
      table_done     <= '0;
      alloc_pointer  <= '0;
      result_pointer <= '0;
      retire_pointer <= '0;
      table_count    <= '0;
    end else begin
      if (issue) begin
        table_valid[alloc_pointer] <= 1'b1;
        table_done[alloc_pointer]  <= 1'b0;
        alloc_pointer              <= alloc_pointer + 2'd1;
      end
      if (compare_valid) begin
        table_done[result_pointer] <= 1'b1;
        result_pointer             <= result_pointer + 2'd1;
      end
      if (retire_done) begin
        table_valid[retire_pointer] <= 1'b0;
        retire_pointer              <= retire_pointer + 2'd1;
      end
      if (issue & ~retire_done) begin
        table_count <= table_count + 3'd1;
      end else if (retire_done & ~issue) begin
        table_count <= table_count - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      table_level[alloc_pointer]    <= issue_level;
      table_x[alloc_pointer]        <= issue_x;
      table_y[alloc_pointer]        <= issue_y;
      table_ancestor[alloc_pointer] <= issue_ancestor;
    end
    if (compare_valid) begin
      table_positive[result_pointer] <= compare_positive;
      table_score[result_pointer]    <= compare_score;
    end
  end

  // Reserve credits at issue, return them at retire and at list pop. The updates
  // are registered first to keep issue off the adders. A late reservation is safe
  // because the next issue is at least four cycles away, and a late return only
  // delays an issue.
  logic reserve_l1;
  logic reserve_l0;
  logic reserve_output;
  logic return_l1;
  logic return_l0;
  logic return_output;

  // A level-1 issue pops the level-1 list and reserves level-0 credit in the same cycle
  assign reserve_l0 = l1_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve_l1     <= 1'b0;
      reserve_output <= 1'b0;
      return_l1      <= 1'b0;
      return_l0      <= 1'b0;
      return_output  <= 1'b0;
    end else begin
      reserve_l1     <= issue_l2;
      reserve_output <= issue_l0 | end_of_stripe;
      return_l1      <= release_l1;
      return_l0      <= release_l0;
      return_output  <= release_output;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l1_credit  <= LIST_CAPACITY;
      l0_credit  <= LIST_CAPACITY;
      det_credit <= OUTPUT_CAPACITY;
    end else begin
      l1_credit  <= l1_credit - (reserve_l1 ? 9'd4 : 9'd0) + (return_l1 ? 9'd4 : 9'd0) + 9'(l1_pop);
      l0_credit  <= l0_credit - (reserve_l0 ? 9'd4 : 9'd0) + (return_l0 ? 9'd4 : 9'd0) + 9'(l0_pop);
      det_credit <= det_credit - 3'(reserve_output) + 3'(return_output) + 3'(det_record_taken);
    end
  end

  // Close the stripe once all of its work is done. The last record must also be
  // counted, which takes until det_push_valid and the counter's carry are clear.
  assign end_of_stripe = stripe_active & scan_finished & (issue_state == ISSUE_IDLE) & (table_count == 3'd0) & ~l1_occupied & ~l0_occupied & ~l1_push_valid & ~l0_push_valid & ~det_push_valid & ~detection_carry & (det_credit != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stripe_active <= 1'b0;
      stripe_number <= '0;
    end else if (stripe_open) begin
      stripe_active <= 1'b1;
    end else if (end_of_stripe) begin
      stripe_active <= 1'b0;
      stripe_number <= stripe_number + 3'd1;
    end
  end

  // Count the stripe's records as they are queued, in two halves with the upper
  // one a cycle late, to keep the carry chain short.
  logic record_queued;
  assign record_queued = det_push_valid & ~det_push_record[63];

  always_ff @(posedge clk) begin
    if (!rst_n | stripe_open) begin
      detection_count_low  <= '0;
      detection_count_high <= '0;
      detection_carry      <= 1'b0;
    end else begin
      if (record_queued) begin
        detection_count_low <= detection_count_low + 16'd1;
      end
      detection_carry      <= record_queued & (detection_count_low == 16'hffff);
      detection_count_high <= detection_count_high + 16'(detection_carry);
    end
  end

  // Count events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_window   <= '0;
      ev_positive <= '0;
      ev_stripe   <= 1'b0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        ev_window[k]   <= retire_done & (retire_level == 2'(k));
        ev_positive[k] <= retire_done & retire_positive & (retire_level == 2'(k));
      end
      ev_stripe <= end_of_stripe;
    end
  end

  // Oldest level-2 row with work, over three stages. The result lags by three
  // cycles, which is safe because the row never decreases within a stripe.
  function automatic logic [10:0] older(input logic [10:0] first, input logic [10:0] second);
    if (!first[10]) begin
      return second;
    end else if (!second[10]) begin
      return first;
    end else if (first[9:0] <= second[9:0]) begin
      return first;
    end else begin
      return second;
    end
  endfunction

  logic [10:0] guard_table_low;
  logic [10:0] guard_table_high;
  logic [10:0] guard_lists;
  logic [9:0]  guard_scan;
  logic [10:0] guard_table;
  logic [9:0]  guard_rest;
  logic [9:0]  guard_lists_or_scan;
  logic [9:0]  guard_oldest;

  // The scan row is always a candidate, so the result has a value when no work is pending.
  assign guard_lists_or_scan = (guard_lists[10] & (guard_lists[9:0] <= guard_scan)) ? guard_lists[9:0] : guard_scan;
  assign guard_oldest        = (guard_table[10] & (guard_table[9:0] <= guard_rest)) ? guard_table[9:0] : guard_rest;

  always_ff @(posedge clk) begin
    if (!rst_n | stripe_open) begin
      guard_table_low  <= '0;
      guard_table_high <= '0;
      guard_lists      <= '0;
      guard_scan       <= '0;
      guard_table      <= '0;
      guard_rest       <= '0;
      guard_row        <= '0;
    end else begin
      guard_table_low  <= older({table_valid[0], table_ancestor[0]}, {table_valid[1], table_ancestor[1]});
      guard_table_high <= older({table_valid[2], table_ancestor[2]}, {table_valid[3], table_ancestor[3]});
      guard_lists      <= older({l1_occupied, l1_oldest_ancestor}, {l0_occupied, l0_oldest_ancestor});
      guard_scan       <= scan_y;
      guard_table      <= older(guard_table_low, guard_table_high);
      guard_rest       <= guard_lists_or_scan;
      guard_row        <= guard_oldest;
    end
  end

  // Check invariants
  always @(posedge clk) begin
    if (rst_n) begin
      if (!stripe_open) begin
        assert (guard_oldest >= guard_row);
      end
      assert (!issue || (issue_ancestor >= guard_row));
      assert (!retire_push || (retire_ancestor >= guard_row));
      assert (!issue || (table_count != 3'(TABLE_DEPTH)));
      assert (!compare_valid || (table_valid[result_pointer] && !table_done[result_pointer] && (table_level[result_pointer] == compare_level)));
      assert ((l1_credit <= LIST_CAPACITY) && (l0_credit <= LIST_CAPACITY) && (det_credit <= OUTPUT_CAPACITY));
      assert (!reserve_l1 || (l1_credit[8:2] != 7'd0));
      assert (!reserve_l0 || (l0_credit[8:2] != 7'd0));
      assert (!reserve_output || (det_credit != 3'd0));
      assert (!stripe_open || !stripe_active);
      assert ((buf_release & ~buffer_busy) == 2'b00);
    end
  end

  // The credit reservation is registered, so a pick must not see the credit of an issue less
  // than four cycles old.
  issues_four_cycles_apart: assert property (
    @(posedge clk) disable iff (!rst_n) issue |-> !$past(issue, 1) && !$past(issue, 2) && !$past(issue, 3)
  );

endmodule
