// Double-buffered window register

module pcd_window_reg (
  input  logic         clk,
  input  logic         scan_en,

  // Rows from the gather lanes
  input  logic         shifted_complete,
  input  logic         shifted_buf,
  input  logic         shifted_half,
  input  logic [1:0]   shifted_y_phase,
  input  logic [255:0] shifted_rows,

  output logic [511:0] window_buf0,
  output logic [511:0] window_buf1
);

  // Steer bank rows to window rows, row i from bank (y + i) mod 4
  logic [255:0] steered_rows;

  always_comb begin
    case (shifted_y_phase)
      2'd0:    steered_rows = shifted_rows;
      2'd1:    steered_rows = {shifted_rows[63:0], shifted_rows[255:64]};
      2'd2:    steered_rows = {shifted_rows[127:0], shifted_rows[255:128]};
      default: steered_rows = {shifted_rows[191:0], shifted_rows[255:192]};
    endcase
  end

  // Gate each half buffer so it loads only during its own gather
  logic [3:0] half_enable;
  logic [3:0] half_clk;

  assign half_enable[0] = shifted_complete & ~shifted_buf & ~shifted_half;
  assign half_enable[1] = shifted_complete & ~shifted_buf & shifted_half;
  assign half_enable[2] = shifted_complete & shifted_buf & ~shifted_half;
  assign half_enable[3] = shifted_complete & shifted_buf & shifted_half;

  for (genvar half = 0; half < 4; half++) begin : g_gate
    pcd_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (half_enable[half]),
      .scan_en   (scan_en),
      .gated_clk (half_clk[half])
    );
  end

  // Half buffers
  logic [255:0] buffer0_top;
  logic [255:0] buffer0_bottom;
  logic [255:0] buffer1_top;
  logic [255:0] buffer1_bottom;

  always_ff @(posedge half_clk[0]) begin
    buffer0_top <= steered_rows;
  end

  always_ff @(posedge half_clk[1]) begin
    buffer0_bottom <= steered_rows;
  end

  always_ff @(posedge half_clk[2]) begin
    buffer1_top <= steered_rows;
  end

  always_ff @(posedge half_clk[3]) begin
    buffer1_bottom <= steered_rows;
  end

  assign window_buf0 = {buffer0_bottom, buffer0_top};
  assign window_buf1 = {buffer1_bottom, buffer1_top};

endmodule
