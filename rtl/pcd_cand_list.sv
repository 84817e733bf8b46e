// Candidate list

module pcd_cand_list (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push_valid,
  input  logic [31:0] push_entry,
  input  logic        pop,
  output logic        head_valid,
  output logic [31:0] head_entry,
  output logic        occupied,
  output logic [9:0]  oldest_ancestor
);

  // Track storage
  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic [8:0]  stored_count;
  logic        read_pending;
  logic [9:0]  last_ancestor;
  logic [31:0] sram_rdata;

  logic head_free;
  logic bypass;
  logic sram_write;
  logic sram_read;

  assign head_free = ~head_valid | pop;

  // Send a push straight to the head when the list is empty
  assign bypass = push_valid & head_free & ~read_pending & (stored_count == 9'd0);

  // Give the port to writes, then refill the head
  assign sram_write = push_valid & ~bypass;
  assign sram_read  = ~sram_write & head_free & ~read_pending & (stored_count != 9'd0);

  pcd_sram_256x32 u_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (sram_write | sram_read),
    .we      (sram_write),
    .addr    (sram_write ? write_pointer : read_pointer),
    .wdata   (push_entry),
    .rdata   (sram_rdata)
  );

  // Update pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored_count  <= '0;
      read_pending  <= 1'b0;
    end else begin
      if (sram_write) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (sram_read) begin
        read_pointer <= read_pointer + 8'd1;
      end
      if (sram_write & ~sram_read) begin
        stored_count <= stored_count + 9'd1;
      end else if (sram_read & ~sram_write) begin
        stored_count <= stored_count - 9'd1;
      end
      read_pending <= sram_read;
    end
  end

  // Load the head from the bypass or the read port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (read_pending | bypass) begin
      head_valid <= 1'b1;
    end else if (pop) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      head_entry <= sram_rdata;
    end else if (bypass) begin
      head_entry <= push_entry;
    end
  end

  // Keep the last head's ancestor while a refill is on its way, so that the ring
  // guard still sees the list.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_ancestor <= '0;
    end else if (head_valid) begin
      last_ancestor <= head_entry[31:22];
    end
  end

  assign occupied        = head_valid | read_pending | (stored_count != 9'd0);
  assign oldest_ancestor = head_valid ? head_entry[31:22] : last_ancestor;

  // Check invariants
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!pop || head_valid);
      assert (!sram_write || (stored_count != 9'd256));
      assert (!read_pending || (sram_rdata[31:22] >= last_ancestor));
      assert (!(push_valid && occupied) || (push_entry[31:22] >= oldest_ancestor));
    end
  end

endmodule
