// Detection output FIFO

module pcd_det_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push_valid,
  input  logic [63:0] push_record,
  output logic        record_taken,
  output logic [63:0] det_tdata,
  output logic        det_tvalid,
  output logic        det_tlast,
  input  logic        det_tready
);

  localparam int DEPTH = 4;

  // Entry 0 drives the port directly, so the record stays put until it is taken.
  logic [DEPTH-1:0][63:0] entry_record;
  logic [DEPTH-1:0] entry_valid;

  logic take;
  assign take = entry_valid[0] & det_tready;
  assign record_taken = take;

  // Shift on take, load at the first free entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        next_valid;
    logic        previous_valid;
    logic [63:0] next_record;

    if (i == DEPTH - 1) begin : g_last
      assign next_valid  = 1'b0;
      assign next_record = push_record;
    end else begin : g_inner
      assign next_valid  = entry_valid[i+1];
      assign next_record = entry_record[i+1];
    end

    if (i == 0) begin : g_first
      assign previous_valid = 1'b1;
    end else begin : g_later
      assign previous_valid = entry_valid[i-1];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[i] <= 1'b0;
      end else if (take) begin
        entry_valid[i] <= next_valid | (push_valid & entry_valid[i]);
      end else begin
        entry_valid[i] <= entry_valid[i] | (push_valid & previous_valid);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n && (i == 0)) begin
        entry_record[i] <= '0;
      end else if (take) begin
        if (next_valid) begin
          entry_record[i] <= next_record;
        end else if (push_valid & entry_valid[i]) begin
          entry_record[i] <= push_record;
        end
      end else if (push_valid & previous_valid & ~entry_valid[i]) begin
        entry_record[i] <= push_record;
      end
    end
  end

  assign det_tdata  = entry_record[0];
  // Drop the offer as soon as the synchronized reset asserts, so that no
  // record is taken while the logic behind the port is in reset.
  assign det_tvalid = entry_valid[0] & rst_n;
  assign det_tlast  = entry_record[0][63];

  // Check invariants
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!push_valid || !entry_valid[DEPTH-1] || take);
    end
  end

endmodule
