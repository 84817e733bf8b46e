// Window row byte shifter

module pcd_byte_shifter (
  input  logic [311:0] source,
  input  logic [4:0]   offset,
  output logic [63:0]  pixels
);

  // Shift right by offset bytes, keeping only the bytes still reachable
  logic [183:0] shift16;
  logic [119:0] shift8;
  logic [87:0]  shift4;
  logic [71:0]  shift2;

  assign shift16 = offset[4] ? source[311:128] : source[183:0];
  assign shift8  = offset[3] ? shift16[183:64] : shift16[119:0];
  assign shift4  = offset[2] ? shift8[119:32]  : shift8[87:0];
  assign shift2  = offset[1] ? shift4[87:16]   : shift4[71:0];
  assign pixels  = offset[0] ? shift2[71:8]    : shift2[63:0];

endmodule
