// Pixel stream input port

module pcd_input_port (
  input  logic        clk,
  input  logic        rst_n,

  // Pixel stream
  input  logic [31:0] pix_tdata,
  input  logic        pix_tvalid,
  input  logic        pix_tlast,
  input  logic        pix_tuser,
  output logic        pix_tready,

  // Configuration and stripe handshake
  input  logic        cfg_en,
  input  logic [11:0] cfg_stripe_rows,
  input  logic        control_idle,
  input  logic        decimator_idle,
  output logic        stripe_open,
  output logic        input_done,

  // Beats to the decimator
  input  logic        beat_ready,
  output logic        beat_valid,
  output logic [31:0] beat_data,
  output logic [11:0] beat_row,
  output logic [7:0]  beat_column,
  output logic [7:0]  beat_base0,
  output logic [7:0]  beat_base1,
  output logic [7:0]  beat_base2,

  // Events
  output logic        ev_beat,
  output logic        ev_stall,
  output logic        ev_row_error
);

  localparam logic [7:0] LAST_COLUMN = 8'd159;
  localparam logic [5:0] BASE0_FIRST = 6'd0;
  localparam logic [5:0] BASE0_LAST  = 6'd40;
  localparam logic [7:0] BASE1_FIRST = 8'd180;
  localparam logic [7:0] BASE1_LAST  = 8'd220;
  localparam logic [7:0] BASE2_FIRST = 8'd230;
  localparam logic [7:0] BASE2_LAST  = 8'd240;

  typedef enum logic [1:0] {
    STREAM_IDLE,
    STREAM_OPENING,
    STREAM_OPEN,
    STREAM_PAD
  } stream_state_t;

  // Skid buffer
  logic [1:0]  skid_count;
  logic [31:0] head_data;
  logic        head_last;
  logic        head_user;
  logic [31:0] tail_data;
  logic        tail_last;
  logic        tail_user;
  logic        ready_register;
  logic        user_allowed;
  logic        port_accept;
  logic        head_valid;
  logic        head_take;
  logic [1:0]  skid_count_next;

  // Drive tready from registers alone, because the pixel budgets leave no room for a path
  // from the port's inputs. A tuser beat waits at the head of the skid buffer instead.
  assign pix_tready  = ready_register & cfg_en & rst_n;
  assign port_accept = pix_tvalid & pix_tready;
  assign head_valid  = skid_count != 2'd0;

  always_comb begin
    skid_count_next = skid_count;
    if (port_accept & ~head_take) begin
      skid_count_next = skid_count + 2'd1;
    end else if (~port_accept & head_take) begin
      skid_count_next = skid_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count_next;
    end
  end

  // Move the tail up, or load the head from the port
  always_ff @(posedge clk) begin
    if (skid_count == 2'd2 && head_take) begin
      head_data <= tail_data;
      head_last <= tail_last;
      head_user <= tail_user;
    end else if (port_accept && (skid_count == 2'd0 || (skid_count == 2'd1 && head_take))) begin
      head_data <= pix_tdata;
      head_last <= pix_tlast;
      head_user <= pix_tuser;
    end
  end

  always_ff @(posedge clk) begin
    if (port_accept && skid_count == 2'd1 && !head_take) begin
      tail_data <= pix_tdata;
      tail_last <= pix_tlast;
      tail_user <= pix_tuser;
    end
  end

  // Stream state
  stream_state_t stream_state;
  stream_state_t stream_state_next;
  logic [11:0]   row;
  logic [7:0]    column;
  logic [5:0]    base0;
  logic [7:0]    base1;
  logic [7:0]    base2;
  logic          enable_closing;
  logic          enable_closing_next;
  logic          stripe_start;
  logic          beat_emit;
  logic          beat_pad;
  logic          row_end;
  logic          row_error;
  logic          stripe_end;

  assign user_allowed = cfg_en & input_done & control_idle;
  assign stripe_start = (stream_state == STREAM_IDLE) & head_valid & head_user & user_allowed;
  assign stripe_open  = stripe_start;

  // Discard beats outside a stripe, and end the stripe at a waiting tuser beat or when EN falls
  always_comb begin
    head_take  = 1'b0;
    beat_emit  = 1'b0;
    beat_pad   = 1'b0;
    stripe_end = 1'b0;
    case (stream_state)
      STREAM_IDLE: begin
        head_take = head_valid & (~head_user | ~cfg_en);
      end
      STREAM_OPENING: begin
        head_take = beat_ready;
        beat_emit = beat_ready;
      end
      STREAM_OPEN: begin
        if (head_valid && head_user) begin
          stripe_end = 1'b1;
        end else if (head_valid) begin
          head_take = beat_ready;
          beat_emit = beat_ready;
        end else begin
          stripe_end = ~cfg_en | enable_closing;
        end
      end
      default: begin
        beat_emit = beat_ready;
        beat_pad  = 1'b1;
      end
    endcase
  end

  // Close the row after its 160th beat, or pad it after an early tlast
  logic last_row;

  assign last_row  = row == (cfg_stripe_rows - 12'd1);
  assign row_end   = beat_emit & (column == LAST_COLUMN);
  assign row_error = beat_emit & ~beat_pad & (column == LAST_COLUMN ? ~head_last : head_last);

  always_comb begin
    stream_state_next = stream_state;
    if (stripe_end || (row_end && last_row)) begin
      stream_state_next = STREAM_IDLE;
    end else if (stripe_start) begin
      stream_state_next = STREAM_OPENING;
    end else if (row_end) begin
      stream_state_next = STREAM_OPEN;
    end else if (beat_emit && !beat_pad && head_last) begin
      stream_state_next = STREAM_PAD;
    end else if (beat_emit && !beat_pad) begin
      stream_state_next = STREAM_OPEN;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_state <= STREAM_IDLE;
    end else begin
      stream_state <= stream_state_next;
    end
  end

  // Count beats and rows, and step the ring bases every 4, 8 and 16 rows
  // The level-0 base counts in units of four words. Its two low bits would always be zero, and
  // synthesis would merge them into one flop that the RTL comparison cannot pair.
  always_ff @(posedge clk) begin
    if (!rst_n || stream_state_next == STREAM_IDLE) begin
      row    <= 12'd0;
      column <= 8'd0;
      base0  <= BASE0_FIRST;
      base1  <= BASE1_FIRST;
      base2  <= BASE2_FIRST;
    end else if (row_end) begin
      row    <= row + 12'd1;
      column <= 8'd0;
      if (row[1:0] == 2'd3) begin
        base0 <= (base0 == BASE0_LAST) ? BASE0_FIRST : base0 + 6'd5;
      end
      if (row[2:0] == 3'd7) begin
        base1 <= (base1 == BASE1_LAST) ? BASE1_FIRST : base1 + 8'd10;
      end
      if (row[3:0] == 4'd15) begin
        base2 <= (base2 == BASE2_LAST) ? BASE2_FIRST : base2 + 8'd5;
      end
    end else if (beat_emit) begin
      column <= column + 8'd1;
    end
  end

  // Hold the port closed after EN falls until the beats already taken are through
  assign enable_closing_next = (stream_state_next != STREAM_IDLE) & (~cfg_en | enable_closing);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_closing <= 1'b0;
      ready_register <= 1'b0;
    end else begin
      enable_closing <= enable_closing_next;
      ready_register <= (skid_count_next != 2'd2) & ~enable_closing_next;
    end
  end

  // Report the end of input once the decimator has written every complete word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_done <= 1'b1;
    end else begin
      input_done <= (stream_state == STREAM_IDLE) & ~stripe_start & decimator_idle;
    end
  end

  // Beat to the decimator
  assign beat_valid  = beat_emit;
  assign beat_data   = beat_pad ? 32'd0 : head_data;
  assign beat_row    = row;
  assign beat_column = column;
  assign beat_base0  = {base0, 2'b00};
  assign beat_base1  = base1;
  assign beat_base2  = base2;

  // Events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_beat      <= 1'b0;
      ev_stall     <= 1'b0;
      ev_row_error <= 1'b0;
    end else begin
      ev_beat      <= port_accept;
      ev_stall     <= pix_tvalid & ~pix_tready & cfg_en;
      ev_row_error <= row_error;
    end
  end

endmodule
