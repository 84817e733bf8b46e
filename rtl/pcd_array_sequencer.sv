// Array sequencer

module pcd_array_sequencer #(
  parameter int LANES = 32
) (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       start_valid,
  input  logic [1:0] start_level,
  input  logic       start_buf,
  output logic       start_ready,

  input  logic       layer_done_valid,
  input  logic       layer_done_context,

  output logic       issue_valid,
  output logic [7:0] issue_addr,
  output logic       issue_context,
  output logic [1:0] issue_level,
  output logic [1:0] issue_layer,
  output logic [2:0] issue_mode,
  output logic       issue_buf,
  output logic       issue_chunk,
  output logic       issue_pass,
  output logic       issue_first,
  output logic       issue_last,
  output logic       issue_pair,
  output logic [4:0] issue_neuron,
  output logic       issue_output,
  output logic       issue_layer_end,
  output logic       issue_release,

  output logic       sequencer_busy
);

  localparam int PASSES = 32 / LANES;
  localparam int PASS_BITS = (PASSES == 2) ? 1 : 0;

  localparam logic [2:0] MODE_WINDOW = 3'd0;
  localparam logic [2:0] MODE_A32 = 3'd1;
  localparam logic [2:0] MODE_A16 = 3'd2;
  localparam logic [2:0] MODE_A8 = 3'd3;
  localparam logic [2:0] MODE_B16 = 3'd4;

  // Network shape tables
  function automatic logic [7:0] network_base(input logic [1:0] level);
    case (level)
      2'd2:    network_base = 8'd0;
      2'd1:    network_base = 8'd17;
      default: network_base = 8'd58;
    endcase
  endfunction

  function automatic logic [6:0] layer_last_beat(input logic [1:0] level, input logic [1:0] layer);
    logic [7:0] words;
    if (layer == 2'd0) begin
      case (level)
        2'd2:    words = 8'd16;
        2'd1:    words = 8'd32;
        default: words = 8'd64;
      endcase
    end else if (layer == 2'd1 && level == 2'd1) begin
      words = 8'd8;
    end else if (layer == 2'd1 && level == 2'd0) begin
      words = 8'd16;
    end else begin
      words = 8'd0;
    end
    if (words == 8'd0) begin
      layer_last_beat = 7'd0;
    end else begin
      layer_last_beat = 7'((words << PASS_BITS) - 8'd1);
    end
  endfunction

  function automatic logic output_layer(input logic [1:0] level, input logic [1:0] layer);
    output_layer = (layer == 2'd2) || (level == 2'd2 && layer == 2'd1);
  endfunction

  // Context state
  logic [1:0]       active;
  logic [1:0]       waiting;
  logic [1:0][1:0]  level;
  logic [1:0][1:0]  layer;
  logic [1:0]       window_buf;
  logic [1:0][6:0]  beat;
  logic [1:0][7:0]  word_addr;
  logic             older;

  // Readiness and pick
  logic [1:0] at_output;
  logic [1:0] ready;
  logic       issue;
  logic       pick;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      at_output[k] = output_layer(level[k], layer[k]);
      ready[k] = active[k] & ~waiting[k] & (~at_output[k] | (older == 1'(k)));
    end
  end

  // The younger context holds its output word until the older one has issued its own, so scores
  // leave the pipeline in start order.
  assign issue = ready[0] | ready[1];
  assign pick = ready[older] ? older : ~older;

  // Decode the picked word
  logic [1:0] pick_level;
  logic [1:0] pick_layer;
  logic [6:0] pick_beat;
  logic       pick_output;
  logic       pick_pass;
  logic       pick_layer_end;
  logic       pick_word_end;
  logic [2:0] pick_mode;
  logic       pick_chunk;
  logic       pick_first;
  logic       pick_last;
  logic       pick_pair;
  logic [4:0] pick_neuron;

  assign pick_level = level[pick];
  assign pick_layer = layer[pick];
  assign pick_beat = beat[pick];
  assign pick_output = at_output[pick];
  assign pick_pass = (PASSES == 2) ? pick_beat[0] : 1'b0;
  assign pick_layer_end = (pick_beat == layer_last_beat(pick_level, pick_layer));
  assign pick_word_end = pick_output | (PASSES == 1) | pick_pass;
  assign pick_chunk = pick_beat[PASS_BITS];

  always_comb begin
    pick_first = 1'b1;
    pick_last = 1'b1;
    pick_pair = 1'b0;
    pick_neuron = 5'd0;
    if (pick_layer == 2'd0) begin
      pick_mode = MODE_WINDOW;
      pick_first = (pick_beat[PASS_BITS:0] == '0);
      pick_last = (pick_beat[PASS_BITS:0] == '1);
      pick_neuron = 5'(pick_beat >> (PASS_BITS + 1));
    end else if (pick_output) begin
      pick_mode = (pick_level == 2'd2) ? MODE_A8 : MODE_B16;
    end else if (pick_level == 2'd1) begin
      pick_mode = MODE_A16;
      pick_pair = (PASSES == 1);
      pick_neuron = 5'(pick_beat << (1 - PASS_BITS));
    end else begin
      pick_mode = MODE_A32;
      pick_first = (PASSES == 1) | ~pick_beat[0];
      pick_last = (PASSES == 1) | pick_beat[0];
      pick_neuron = 5'(pick_beat >> PASS_BITS);
    end
  end

  // Allocate a context on start
  logic start_take;
  logic start_context;

  assign start_ready = ~active[0] | ~active[1];
  assign start_take = start_valid & start_ready;
  assign start_context = active[0];

  // Update the contexts
  logic [1:0] active_next;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      active_next[k] = active[k];
      if (start_take && start_context == 1'(k)) begin
        active_next[k] = 1'b1;
      end else if (issue && pick == 1'(k) && pick_layer_end && pick_output) begin
        active_next[k] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 2'b00;
      waiting <= 2'b00;
    end else begin
      active <= active_next;
      for (int k = 0; k < 2; k++) begin
        if (start_take && start_context == 1'(k)) begin
          waiting[k] <= 1'b0;
        end else if (issue && pick == 1'(k) && pick_layer_end && !pick_output) begin
          waiting[k] <= 1'b1;
        end else if (layer_done_valid && layer_done_context == 1'(k)) begin
          waiting[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (start_take && start_context == 1'(k)) begin
        level[k] <= start_level;
        layer[k] <= 2'd0;
        window_buf[k] <= start_buf;
        beat[k] <= 7'd0;
        word_addr[k] <= network_base(start_level);
      end else if (issue && pick == 1'(k)) begin
        if (pick_layer_end) begin
          beat[k] <= 7'd0;
          layer[k] <= layer[k] + 2'd1;
        end else begin
          beat[k] <= beat[k] + 7'd1;
        end
        if (pick_word_end) begin
          word_addr[k] <= word_addr[k] + 8'd1;
        end
      end
    end
  end

  // Track the older context
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older <= 1'b0;
    end else if (start_take) begin
      older <= active_next[~start_context] ? ~start_context : start_context;
    end else if (!active_next[older] && active_next[~older]) begin
      older <= ~older;
    end
  end

  // Weight address register and its tag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    issue_addr <= word_addr[pick];
    issue_context <= pick;
    issue_level <= pick_level;
    issue_layer <= pick_layer;
    issue_mode <= pick_mode;
    issue_buf <= window_buf[pick];
    issue_chunk <= pick_chunk;
    issue_pass <= pick_pass;
    issue_first <= pick_first;
    issue_last <= pick_last;
    issue_pair <= pick_pair;
    issue_neuron <= pick_neuron;
    issue_output <= pick_output;
    issue_layer_end <= pick_layer_end;
    issue_release <= (pick_layer == 2'd0) & pick_layer_end;
  end

  assign sequencer_busy = active[0] | active[1] | issue_valid;

  // Invariants
  assert property (@(posedge clk) disable iff (!rst_n) start_valid |-> start_level != 2'd3);
  assert property (@(posedge clk) disable iff (!rst_n) layer_done_valid |-> waiting[layer_done_context]);

endmodule
