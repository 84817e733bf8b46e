// Pyramid decimator

module pcd_decimator (
  input  logic          clk,
  input  logic          rst_n,

  // Beats from the input port
  input  logic          beat_valid,
  input  logic [31:0]   beat_data,
  input  logic [11:0]   beat_row,
  input  logic [7:0]    beat_column,
  input  logic [7:0]    beat_base0,
  input  logic [7:0]    beat_base1,
  input  logic [7:0]    beat_base2,
  output logic          beat_ready,
  input  logic          stripe_open,
  output logic          decimator_idle,

  // Ring guard
  input  logic [9:0]    guard_row,

  // Row store
  input  logic          gather_issue,
  output logic          decimator_write,
  output logic [1:0]    decimator_write_bank,
  output logic [7:0]    decimator_write_address,
  output logic [255:0]  decimator_write_data,
  output logic          decimator_read,
  output logic [1:0]    decimator_read_bank,
  output logic [7:0]    decimator_read_address,
  input  logic [255:0]  bank0_rdata,
  input  logic [255:0]  bank2_rdata,

  // Level-2 progress
  output logic [9:0]    l2_rows,
  output logic [2:0]    l2_words
);

  typedef enum logic [3:0] {
    PHASE_IDLE,
    PHASE_WRITE0,
    PHASE_READ0_ADDRESS,
    PHASE_READ0_DATA,
    PHASE_AVERAGE1,
    PHASE_WRITE1,
    PHASE_READ1_ADDRESS,
    PHASE_READ1_DATA,
    PHASE_AVERAGE2,
    PHASE_WRITE2
  } phase_t;

  phase_t phase;
  phase_t phase_next;

  // Pack beats 0 to 6 of a word, and complete it with beat 7 in the write register
  logic [223:0] assembly;
  logic         word_complete;

  assign word_complete = beat_valid & (beat_column[2:0] == 3'd7);
  assign beat_ready    = (beat_column[2:0] != 3'd7) | (phase == PHASE_IDLE);

  // Decode the beat slot explicitly, because Yosys with the slang front end
  // dropped all but slot 0 of a variable part-select write here.
  for (genvar slot = 0; slot < 7; slot++) begin : g_assembly
    always_ff @(posedge clk) begin
      if (beat_valid && beat_column[2:0] == 3'(slot)) begin
        assembly[32*slot +: 32] <= beat_data;
      end
    end
  end

  // Word context
  logic [11:0] word_row;
  logic [1:0]  word_index;
  logic [7:0]  word_address0;
  logic [7:0]  word_address1;
  logic [7:0]  word_address2;

  always_ff @(posedge clk) begin
    if (word_complete) begin
      word_row      <= beat_row;
      word_index    <= beat_column[4:3];
      word_address0 <= beat_base0 + {3'd0, beat_column[7:3]};
      word_address1 <= beat_base1 + {4'd0, beat_column[7:4]};
      word_address2 <= beat_base2 + {5'd0, beat_column[7:5]};
    end
  end

  // Compare the ring guard one cycle ahead and register the result. The bound and the
  // row that each flop sees are the ones that the compare would see in the next cycle,
  // so held0 to held2 equal a compare of word_row against the registered bounds.
  // A write of level-k row r waits while r >= A x 2^(2-k) + ring(k).
  logic [12:0] bound0_next;
  logic [11:0] bound1_next;
  logic [10:0] bound2_next;
  logic [11:0] word_row_next;

  assign bound0_next   = rst_n ? {1'b0, guard_row, 2'b00} + 13'd36 : 13'd36;
  assign bound1_next   = rst_n ? {1'b0, guard_row, 1'b0} + 12'd20 : 12'd20;
  assign bound2_next   = rst_n ? {1'b0, guard_row} + 11'd12 : 11'd12;
  assign word_row_next = word_complete ? beat_row : word_row;

  logic held0;
  logic held1;
  logic held2;

  always_ff @(posedge clk) begin
    held0 <= {1'b0, word_row_next} >= bound0_next;
    held1 <= {1'b0, word_row_next[11:1]} >= bound1_next;
    held2 <= {1'b0, word_row_next[11:2]} >= bound2_next;
  end

  // Average the odd row in the write register with the even row read back
  function automatic logic [7:0] mean4(input logic [7:0] a, input logic [7:0] b, input logic [7:0] c, input logic [7:0] d);
    logic [9:0] total;
    total = {2'd0, a} + {2'd0, b} + {2'd0, c} + {2'd0, d} + 10'd2;
    return 8'(total >> 2);
  endfunction

  logic [255:0] readback;
  logic [127:0] averaged;

  for (genvar pixel = 0; pixel < 16; pixel++) begin : g_average
    assign averaged[8*pixel +: 8] = mean4(decimator_write_data[16*pixel +: 8], decimator_write_data[16*pixel+8 +: 8],
                                          readback[16*pixel +: 8], readback[16*pixel+8 +: 8]);
  end

  // Capture the read-back word, whose even row is always in bank 0 or 2
  always_ff @(posedge clk) begin
    if (phase == PHASE_READ0_DATA || phase == PHASE_READ1_DATA) begin
      readback <= (phase == PHASE_READ0_DATA ? word_row[1] : word_row[2]) ? bank2_rdata : bank0_rdata;
    end
  end

  // Bank requests
  logic         level1_complete;
  logic         level2_complete;
  logic         issue_write0;
  logic         issue_write1;
  logic         issue_write2;
  logic [127:0] level1_half;
  logic [127:0] level2_half;

  assign level1_complete = (phase == PHASE_AVERAGE1) & word_index[0];
  assign level2_complete = (phase == PHASE_AVERAGE2) & word_index[1];
  assign issue_write0    = (phase == PHASE_WRITE0) & ~gather_issue & ~held0;
  assign issue_write1    = ((phase == PHASE_WRITE1) | level1_complete) & ~gather_issue & ~held1;
  assign issue_write2    = ((phase == PHASE_WRITE2) | level2_complete) & ~gather_issue & ~held2;

  always_comb begin
    decimator_write         = issue_write0 | issue_write1 | issue_write2;
    decimator_write_bank    = word_row[1:0];
    decimator_write_address = word_address0;
    decimator_read          = issue_write0 & word_row[0];
    decimator_read_bank     = {word_row[1], 1'b0};
    decimator_read_address  = word_address0;
    if (issue_write1) begin
      decimator_write_bank    = word_row[2:1];
      decimator_write_address = word_address1;
      decimator_read          = word_row[1];
      decimator_read_bank     = {word_row[2], 1'b0};
      decimator_read_address  = word_address1;
    end else if (issue_write2) begin
      decimator_write_bank    = word_row[3:2];
      decimator_write_address = word_address2;
    end
  end

  // Load the level-0 word, then the level-1 and level-2 words as they complete
  always_ff @(posedge clk) begin
    if (word_complete) begin
      decimator_write_data <= {beat_data, assembly};
    end else if (level1_complete) begin
      decimator_write_data <= {averaged, level1_half};
    end else if (level2_complete) begin
      decimator_write_data <= {averaged, level2_half};
    end
  end

  always_ff @(posedge clk) begin
    if (phase == PHASE_AVERAGE1 && !word_index[0]) begin
      level1_half <= averaged;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == PHASE_AVERAGE2 && !word_index[1]) begin
      level2_half <= averaged;
    end
  end

  // Sequence the writes and read-backs of one level-0 word
  always_comb begin
    phase_next = phase;
    case (phase)
      PHASE_IDLE: begin
        if (word_complete) begin
          phase_next = PHASE_WRITE0;
        end
      end
      PHASE_WRITE0: begin
        if (issue_write0 && word_row[0]) begin
          phase_next = PHASE_READ0_ADDRESS;
        end else if (issue_write0) begin
          phase_next = PHASE_IDLE;
        end
      end
      PHASE_READ0_ADDRESS: phase_next = PHASE_READ0_DATA;
      PHASE_READ0_DATA:    phase_next = PHASE_AVERAGE1;
      PHASE_AVERAGE1, PHASE_WRITE1: begin
        if (phase == PHASE_AVERAGE1 && !word_index[0]) begin
          phase_next = PHASE_IDLE;
        end else if (issue_write1 && word_row[1]) begin
          phase_next = PHASE_READ1_ADDRESS;
        end else if (issue_write1) begin
          phase_next = PHASE_IDLE;
        end else begin
          phase_next = PHASE_WRITE1;
        end
      end
      PHASE_READ1_ADDRESS: phase_next = PHASE_READ1_DATA;
      PHASE_READ1_DATA:    phase_next = PHASE_AVERAGE2;
      PHASE_AVERAGE2, PHASE_WRITE2: begin
        if (phase == PHASE_AVERAGE2 && !word_index[1]) begin
          phase_next = PHASE_IDLE;
        end else if (issue_write2) begin
          phase_next = PHASE_IDLE;
        end else begin
          phase_next = PHASE_WRITE2;
        end
      end
      default: phase_next = PHASE_IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
    end else begin
      phase <= phase_next;
    end
  end

  // Count level-2 words once they are in their bank
  logic level2_written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level2_written <= 1'b0;
    end else begin
      level2_written <= issue_write2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || stripe_open) begin
      l2_rows  <= 10'd0;
      l2_words <= 3'd0;
    end else if (level2_written) begin
      if (l2_words == 3'd4) begin
        l2_rows  <= l2_rows + 10'd1;
        l2_words <= 3'd0;
      end else begin
        l2_words <= l2_words + 3'd1;
      end
    end
  end

  assign decimator_idle = (phase == PHASE_IDLE) & ~level2_written;

  // Check every write against the ring guard as it stands now
  logic [12:0] limit0;
  logic [11:0] limit1;
  logic [10:0] limit2;

  assign limit0 = {1'b0, guard_row, 2'b00} + 13'd36;
  assign limit1 = {1'b0, guard_row, 1'b0} + 12'd20;
  assign limit2 = {1'b0, guard_row} + 11'd12;

  assert property (@(posedge clk) disable iff (!rst_n) issue_write0 |-> ({1'b0, word_row} < limit0));
  assert property (@(posedge clk) disable iff (!rst_n) issue_write1 |-> ({1'b0, word_row[11:1]} < limit1));
  assert property (@(posedge clk) disable iff (!rst_n) issue_write2 |-> ({1'b0, word_row[11:2]} < limit2));

endmodule
