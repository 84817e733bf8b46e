// Window gather network

module pcd_gather (
  input  logic          clk,
  input  logic          rst_n,

  // Request
  input  logic          gth_valid,
  input  logic [1:0]    gth_level,
  input  logic [9:0]    gth_x,
  input  logic [11:0]   gth_y,
  input  logic          gth_buf,
  output logic          gth_ready,
  output logic [1:0]    gth_loaded,

  // Bank ports
  output logic          gather_issue,
  output logic [31:0]   gather_address,
  input  logic [1023:0] bank_rdata,
  output logic          read_complete,

  // Window register rows
  output logic          shifted_complete,
  output logic          shifted_buf,
  output logic          shifted_half,
  output logic [1:0]    shifted_y_phase,
  output logic [255:0]  shifted_rows
);

  // Slot of a ring row group, by restoring division of a folded group index
  function automatic logic [3:0] ring_slot(input logic [7:0] folded, input logic [1:0] level);
    logic [7:0] slots;
    logic [7:0] value;
    slots = (level == 2'd0) ? 8'd9 : (level == 2'd1) ? 8'd5 : 8'd3;
    value = folded;
    for (int step = 3; step >= 0; step--) begin
      if (value >= (slots << step)) begin
        value = value - (slots << step);
      end
    end
    return value[3:0];
  endfunction

  // First address of the ring row group that follows the first by a step of 0 to 2
  function automatic logic [7:0] row_base(input logic [3:0] first_slot, input logic [1:0] step, input logic [1:0] level);
    logic [3:0] slots;
    logic [3:0] slot;
    logic [7:0] base;
    slots = (level == 2'd0) ? 4'd9 : (level == 2'd1) ? 4'd5 : 4'd3;
    slot = first_slot + {2'd0, step};
    if (slot >= slots) begin
      slot = slot - slots;
    end
    case (level)
      2'd0:    base = 8'd20 * {4'd0, slot};
      2'd1:    base = 8'd180 + 8'd10 * {4'd0, slot};
      default: base = 8'd230 + 8'd5 * {4'd0, slot};
    endcase
    return base;
  endfunction

  // Accept one request per burst length
  logic       request_straddle;
  logic [1:0] block_count;
  logic       request_accept;

  assign request_straddle = gth_x[4:0] > 5'd24;
  assign gth_ready        = rst_n & (block_count == 2'd0);
  assign request_accept   = gth_valid & gth_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_count <= 2'd0;
    end else if (request_accept) begin
      block_count <= request_straddle ? 2'd3 : 2'd1;
    end else if (block_count != 2'd0) begin
      block_count <= block_count - 2'd1;
    end
  end

  // Fold the row group index, since 64, 16 and 4 are 1 modulo 9, 5 and 3
  logic [9:0] request_group;
  logic [7:0] request_folded;

  assign request_group = gth_y[11:2];

  always_comb begin
    case (gth_level)
      2'd0:    request_folded = {4'd0, request_group[9:6]} + {2'd0, request_group[5:0]};
      2'd1:    request_folded = {7'd0, request_group[8]} + {4'd0, request_group[7:4]} + {4'd0, request_group[3:0]};
      default: request_folded = {6'd0, request_group[7:6]} + {6'd0, request_group[5:4]} + {6'd0, request_group[3:2]} + {6'd0, request_group[1:0]};
    endcase
  end

  // Request stage
  logic       stage_request_valid;
  logic [1:0] stage_request_level;
  logic [9:0] stage_request_x;
  logic [1:0] stage_request_y_phase;
  logic [7:0] stage_request_folded;
  logic       stage_request_buf;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_request_valid <= 1'b0;
    end else begin
      stage_request_valid <= request_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (request_accept) begin
      stage_request_level   <= gth_level;
      stage_request_x       <= gth_x;
      stage_request_y_phase <= gth_y[1:0];
      stage_request_folded  <= request_folded;
      stage_request_buf     <= gth_buf;
    end
  end

  // Slot stage
  logic       stage_slot_valid;
  logic [1:0] stage_slot_level;
  logic [9:0] stage_slot_x;
  logic [1:0] stage_slot_y_phase;
  logic       stage_slot_buf;
  logic [3:0] stage_slot_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_slot_valid <= 1'b0;
    end else begin
      stage_slot_valid <= stage_request_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_request_valid) begin
      stage_slot_level   <= stage_request_level;
      stage_slot_x       <= stage_request_x;
      stage_slot_y_phase <= stage_request_y_phase;
      stage_slot_buf     <= stage_request_buf;
      stage_slot_first   <= ring_slot(stage_request_folded, stage_request_level);
    end
  end

  // Address stage, which holds the burst while it issues
  logic [4:0]  slot_word;
  logic [23:0] address_left_next;
  logic [23:0] address_right_next;

  assign slot_word = stage_slot_x[9:5];

  always_comb begin
    address_left_next[7:0]    = row_base(stage_slot_first, 2'd0, stage_slot_level) + {3'd0, slot_word};
    address_left_next[15:8]   = row_base(stage_slot_first, 2'd1, stage_slot_level) + {3'd0, slot_word};
    address_left_next[23:16]  = row_base(stage_slot_first, 2'd2, stage_slot_level) + {3'd0, slot_word};
    address_right_next[7:0]   = address_left_next[7:0] + 8'd1;
    address_right_next[15:8]  = address_left_next[15:8] + 8'd1;
    address_right_next[23:16] = address_left_next[23:16] + 8'd1;
  end

  logic        burst_active;
  logic [1:0]  burst_step;
  logic        burst_straddle;
  logic        burst_buf;
  logic [4:0]  burst_offset;
  logic [1:0]  burst_y_phase;
  logic [23:0] burst_address_left;
  logic [23:0] burst_address_right;
  logic        burst_last;

  assign burst_last = burst_straddle ? (burst_step == 2'd3) : (burst_step == 2'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_active <= 1'b0;
      burst_step   <= 2'd0;
    end else if (stage_slot_valid) begin
      burst_active <= 1'b1;
      burst_step   <= 2'd0;
    end else if (burst_active) begin
      burst_active <= ~burst_last;
      burst_step   <= burst_step + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_slot_valid) begin
      burst_straddle      <= stage_slot_x[4:0] > 5'd24;
      burst_buf           <= stage_slot_buf;
      burst_offset        <= stage_slot_x[4:0];
      burst_y_phase       <= stage_slot_y_phase;
      burst_address_left  <= address_left_next;
      burst_address_right <= address_right_next;
    end
  end

  // Decode the step, which reads the left and then the right word of each row
  logic burst_row_second;
  logic burst_right;
  logic burst_complete;

  assign burst_row_second = burst_straddle ? burst_step[1] : burst_step[0];
  assign burst_right      = burst_straddle & burst_step[0];
  assign burst_complete   = ~burst_straddle | burst_step[0];
  assign gather_issue     = burst_active;

  // Read stage, alongside the bank address registers
  logic       read_valid;
  logic       read_right;
  logic       read_half;
  logic       read_buf;
  logic [1:0] read_y_phase;
  logic [4:0] read_offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid    <= 1'b0;
      read_complete <= 1'b0;
    end else begin
      read_valid    <= burst_active;
      read_complete <= burst_active & burst_complete;
    end
  end

  always_ff @(posedge clk) begin
    if (burst_active) begin
      read_right   <= burst_right;
      read_half    <= burst_row_second;
      read_buf     <= burst_buf;
      read_y_phase <= burst_y_phase;
      read_offset  <= burst_offset;
    end
  end

  // Data stage, while the banks drive rdata
  logic       data_valid;
  logic       data_complete;
  logic       data_right;
  logic       data_half;
  logic       data_buf;
  logic [1:0] data_y_phase;
  logic [4:0] data_offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid    <= 1'b0;
      data_complete <= 1'b0;
    end else begin
      data_valid    <= read_valid;
      data_complete <= read_complete;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      data_right   <= read_right;
      data_half    <= read_half;
      data_buf     <= read_buf;
      data_y_phase <= read_y_phase;
      data_offset  <= read_offset;
    end
  end

  // Capture stage, while the shifters select
  logic       capture_complete;
  logic       capture_half;
  logic       capture_buf;
  logic [1:0] capture_y_phase;
  logic [4:0] capture_offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_complete <= 1'b0;
    end else begin
      capture_complete <= data_complete;
    end
  end

  always_ff @(posedge clk) begin
    if (data_complete) begin
      capture_half    <= data_half;
      capture_buf     <= data_buf;
      capture_y_phase <= data_y_phase;
      capture_offset  <= data_offset;
    end
  end

  // Shifted stage, while the rows travel to the window register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shifted_complete <= 1'b0;
    end else begin
      shifted_complete <= capture_complete;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_complete) begin
      shifted_half    <= capture_half;
      shifted_buf     <= capture_buf;
      shifted_y_phase <= capture_y_phase;
    end
  end

  // Report a whole window after its second half is written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gth_loaded <= 2'b00;
    end else begin
      gth_loaded[0] <= shifted_complete & shifted_half & ~shifted_buf;
      gth_loaded[1] <= shifted_complete & shifted_half & shifted_buf;
    end
  end

  // Per-bank pipelines. The first row of bank b lies in the next row group when b < y mod 4.
  logic       capture_left;
  logic       capture_right;
  logic [3:0] bank_late;

  assign bank_late[0] = burst_y_phase != 2'd0;
  assign bank_late[1] = burst_y_phase[1];
  assign bank_late[2] = burst_y_phase == 2'd3;
  assign bank_late[3] = 1'b0;

  assign capture_left  = data_valid & ~data_right;
  assign capture_right = data_valid & data_right;

  for (genvar bank = 0; bank < 4; bank++) begin : g_lane
    pcd_gather_lane u_lane (
      .clk                 (clk),
      .bank_late           (bank_late[bank]),
      .burst_row_second    (burst_row_second),
      .burst_right         (burst_right),
      .burst_address_left  (burst_address_left),
      .burst_address_right (burst_address_right),
      .read_address        (gather_address[8*bank +: 8]),
      .bank_rdata          (bank_rdata[256*bank +: 256]),
      .capture_left        (capture_left),
      .capture_right       (capture_right),
      .shift_offset        (capture_offset),
      .shifted_pixels      (shifted_rows[64*bank +: 64])
    );
  end

  // A new burst may only load on the last step of the previous one
  assert property (@(posedge clk) disable iff (!rst_n) !stage_slot_valid || !burst_active || burst_last);

endmodule
