// Gather pipeline of one bank

module pcd_gather_lane (
  input  logic         clk,

  // Burst step
  input  logic         bank_late,
  input  logic         burst_row_second,
  input  logic         burst_right,
  input  logic [23:0]  burst_address_left,
  input  logic [23:0]  burst_address_right,
  output logic [7:0]   read_address,

  // Bank data
  input  logic [255:0] bank_rdata,
  input  logic         capture_left,
  input  logic         capture_right,
  input  logic [4:0]   shift_offset,
  output logic [63:0]  shifted_pixels
);

  // Pick the slot of this bank's row
  logic [1:0] slot_select;
  logic [7:0] address_left;
  logic [7:0] address_right;

  assign slot_select = {1'b0, burst_row_second} + {1'b0, bank_late};

  always_comb begin
    case (slot_select)
      2'd0:    address_left = burst_address_left[7:0];
      2'd1:    address_left = burst_address_left[15:8];
      default: address_left = burst_address_left[23:16];
    endcase
  end

  always_comb begin
    case (slot_select)
      2'd0:    address_right = burst_address_right[7:0];
      2'd1:    address_right = burst_address_right[15:8];
      default: address_right = burst_address_right[23:16];
    endcase
  end

  assign read_address = burst_right ? address_right : address_left;

  // Capture at the pin face
  logic [255:0] left_word;
  logic [55:0]  right_bytes;

  always_ff @(posedge clk) begin
    if (capture_left) begin
      left_word <= bank_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_right) begin
      right_bytes <= bank_rdata[55:0];
    end
  end

  // Select the row's eight pixels
  logic [63:0] row_pixels;

  pcd_byte_shifter u_byte_shifter (
    .source (({right_bytes, left_word})),
    .offset (shift_offset),
    .pixels (row_pixels)
  );

  always_ff @(posedge clk) begin
    shifted_pixels <= row_pixels;
  end

endmodule
