// Dot-product array

module pcd_dot_array #(
  parameter int LANES = 32,
  localparam int ACC_WIDTH = 22
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Address stage tag
  input  logic                        issue_valid,
  input  logic                        issue_context,
  input  logic [1:0]                  issue_level,
  input  logic [1:0]                  issue_layer,
  input  logic [2:0]                  issue_mode,
  input  logic                        issue_buf,
  input  logic                        issue_chunk,
  input  logic                        issue_pass,
  input  logic                        issue_first,
  input  logic                        issue_last,
  input  logic                        issue_pair,
  input  logic [4:0]                  issue_neuron,
  input  logic                        issue_output,
  input  logic                        issue_layer_end,
  input  logic                        issue_release,

  // Operands
  output logic                        weight_load,
  input  logic [255:0]                weight_word,
  input  logic [511:0]                window_buf0,
  input  logic [511:0]                window_buf1,
  input  logic [1:0][255:0]           hidden_first,
  input  logic [1:0][127:0]           hidden_second,
  input  logic [24:0]                 cfg_shift,
  output logic [1:0]                  buf_release,

  // Accumulate stage
  output logic                        sum_valid,
  output logic                        sum_context,
  output logic [1:0]                  sum_level,
  output logic                        sum_target,
  output logic                        sum_last,
  output logic                        sum_pair,
  output logic [4:0]                  sum_neuron,
  output logic                        sum_output,
  output logic                        sum_layer_end,
  output logic [4:0]                  sum_shift,
  output logic signed [ACC_WIDTH-1:0] sum_value0,
  output logic signed [ACC_WIDTH-1:0] sum_value1,

  output logic                        array_busy
);

  localparam logic [2:0] MODE_WINDOW = 3'd0;
  localparam logic [2:0] MODE_A32 = 3'd1;
  localparam logic [2:0] MODE_A16 = 3'd2;
  localparam logic [2:0] MODE_A8 = 3'd3;

  localparam int HALF_WIDTH = 15 + $clog2(LANES);
  localparam int FULL_WIDTH = HALF_WIDTH + 1;

  // Tag through the pipeline, operand stage at index 0 and the third tree stage at index 5
  localparam int TAG_WIDTH = 15;
  localparam int TAG_STAGES = 6;

  // Read stage
  logic       read_valid;
  logic       read_context;
  logic [2:0] read_mode;
  logic       read_buf;
  logic       read_chunk;
  logic       read_pass;
  logic       read_release;
  logic [TAG_WIDTH-2:0] read_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_context <= issue_context;
    read_mode <= issue_mode;
    read_buf <= issue_buf;
    read_chunk <= issue_chunk;
    read_pass <= issue_pass;
    read_release <= issue_release;
    read_tag <= {issue_level, issue_layer, issue_first, issue_last, issue_pair,
                 issue_neuron, issue_output, issue_layer_end};
  end

  assign weight_load = read_valid;

  // Select the activations of the word
  logic [511:0] window_selected;
  logic [255:0] first_selected;
  logic [127:0] second_selected;
  logic [255:0] word_activations;

  assign window_selected = read_buf ? window_buf1 : window_buf0;
  assign first_selected = hidden_first[read_context];
  assign second_selected = hidden_second[read_context];

  always_comb begin
    case (read_mode)
      MODE_WINDOW: word_activations = read_chunk ? window_selected[511:256] : window_selected[255:0];
      MODE_A32:    word_activations = first_selected;
      MODE_A16:    word_activations = {first_selected[127:0], first_selected[127:0]};
      MODE_A8:     word_activations = {192'd0, first_selected[63:0]};
      default:     word_activations = {128'd0, second_selected};
    endcase
  end

  // Operand stage
  logic                 operand_clk;
  logic [LANES*8-1:0]   operand_activations;
  logic                 operand_pass;
  logic [1:0]           release_pulse;

  pcd_clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_activations <= word_activations[LANES*8*read_pass +: LANES*8];
    operand_pass <= read_pass;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_pulse <= 2'b00;
    end else begin
      release_pulse[0] <= read_valid & read_release & ~read_buf;
      release_pulse[1] <= read_valid & read_release & read_buf;
    end
  end

  assign buf_release = release_pulse;

  // Lanes
  logic [LANES-1:0][15:0] products;

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    pcd_lane u_lane (
      .clk        (clk),
      .activation (operand_activations[8*j +: 8]),
      .weight     (weight_word[8*(LANES*operand_pass + j) +: 8]),
      .product    (products[j])
    );
  end

  // Adder tree
  logic signed [FULL_WIDTH-1:0] full_sum;
  logic signed [HALF_WIDTH-1:0] low_sum;
  logic signed [HALF_WIDTH-1:0] high_sum;

  pcd_adder_tree #(
    .LANES (LANES)
  ) u_adder_tree (
    .clk      (clk),
    .products (products),
    .full_sum (full_sum),
    .low_sum  (low_sum),
    .high_sum (high_sum)
  );

  // Delay the tag alongside
  logic [TAG_STAGES-1:0] tag_valid;
  logic [TAG_WIDTH-1:0]  tag [TAG_STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[TAG_STAGES-2:0], read_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag[0] <= {read_context, read_tag};
    for (int i = 1; i < TAG_STAGES; i++) begin
      tag[i] <= tag[i-1];
    end
  end

  // Unpack the tree stage tag
  logic       tree_context;
  logic [1:0] tree_level;
  logic [1:0] tree_layer;
  logic       tree_first;
  logic       tree_last;
  logic       tree_pair;
  logic [4:0] tree_neuron;
  logic       tree_output;
  logic       tree_layer_end;

  assign {tree_context, tree_level, tree_layer, tree_first, tree_last, tree_pair,
          tree_neuron, tree_output, tree_layer_end} = tag[TAG_STAGES-1];

  // Accumulate per context
  logic signed [ACC_WIDTH-1:0] accumulator [2];
  logic signed [ACC_WIDTH-1:0] value0_next;

  always_comb begin
    if (tree_pair) begin
      value0_next = ACC_WIDTH'(low_sum);
    end else if (tree_first) begin
      value0_next = ACC_WIDTH'(full_sum);
    end else begin
      value0_next = accumulator[tree_context] + ACC_WIDTH'(full_sum);
    end
  end

  always_ff @(posedge clk) begin
    if (tag_valid[TAG_STAGES-1]) begin
      accumulator[tree_context] <= value0_next;
    end
  end

  // Pick the layer shift
  logic [4:0] shift_next;

  always_comb begin
    case ({tree_level, tree_layer[0]})
      3'b100:  shift_next = cfg_shift[4:0];
      3'b010:  shift_next = cfg_shift[9:5];
      3'b011:  shift_next = cfg_shift[14:10];
      3'b000:  shift_next = cfg_shift[19:15];
      default: shift_next = cfg_shift[24:20];
    endcase
  end

  logic signed [HALF_WIDTH-1:0] sum_high;

  // Accumulate stage registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= tag_valid[TAG_STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    sum_context <= tree_context;
    sum_level <= tree_level;
    sum_target <= (tree_layer != 2'd0);
    sum_last <= tree_last;
    sum_pair <= tree_pair;
    sum_neuron <= tree_neuron;
    sum_output <= tree_output;
    sum_layer_end <= tree_layer_end;
    sum_shift <= shift_next;
    sum_value0 <= value0_next;
    sum_high <= high_sum;
  end

  // Sign-extend the upper half after its register, so that no flop holds a copy of the sign
  assign sum_value1 = ACC_WIDTH'(sum_high);

  assign array_busy = read_valid | (|tag_valid) | sum_valid;

endmodule
