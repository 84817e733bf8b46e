// Context activation buffer

module pcd_activation_buffer (
  input  logic         clk,
  input  logic         scan_en,

  input  logic         write_first,
  input  logic         write_second,
  input  logic [4:0]   write_neuron,
  input  logic         write_pair,
  input  logic [7:0]   write_data0,
  input  logic [7:0]   write_data1,

  output logic [255:0] hidden_first,
  output logic [127:0] hidden_second
);

  // Gate each layer's bytes
  logic first_clk;
  logic second_clk;

  pcd_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (write_first),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  pcd_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (write_second),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  // Decode the byte enables
  logic [31:0] byte_enable;
  logic [31:0][7:0] byte_data;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      if (write_pair) begin
        byte_enable[i] = (5'(i >> 1) == 5'(write_neuron >> 1));
      end else begin
        byte_enable[i] = (5'(i) == write_neuron);
      end
      byte_data[i] = (write_pair && i[0]) ? write_data1 : write_data0;
    end
  end

  // First hidden layer
  always_ff @(posedge first_clk) begin
    for (int i = 0; i < 32; i++) begin
      if (byte_enable[i]) begin
        hidden_first[8*i +: 8] <= byte_data[i];
      end
    end
  end

  // Second hidden layer
  always_ff @(posedge second_clk) begin
    for (int i = 0; i < 16; i++) begin
      if (byte_enable[i]) begin
        hidden_second[8*i +: 8] <= byte_data[i];
      end
    end
  end

endmodule
