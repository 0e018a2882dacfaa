`timescale 1ns/1ps

module spi_host (
  output logic sclk,
  output logic cs_n,
  output logic mosi,
  input  wire  miso
);

  localparam real HALF_NS = 40.0;       // 12.5 MHz, the shortest high and low times
  localparam real GAP_NS = 100.0;

  int  unknown_bits = 0;
  real last_edge_ns = 0.0;

  initial begin
    sclk = 1'b0;
    cs_n = 1'b1;
    mosi = 1'b0;
  end

  // One 24-bit mode 0 frame, most significant bit first
  task automatic frame(input logic [23:0] bits, output logic [15:0] result);
    result = '0;
    cs_n = 1'b0;
    for (int bit_index = 23; bit_index >= 0; bit_index--) begin
      mosi = bits[bit_index];
      #(HALF_NS);
      sclk = 1'b1;
      last_edge_ns = $realtime;
      if (bits[23] && bit_index < 16) begin
        result[bit_index] = miso;
        if ($isunknown(miso)) unknown_bits++;
      end
      #(HALF_NS);
      sclk = 1'b0;
    end
    #(HALF_NS);
    cs_n = 1'b1;
    #(GAP_NS);
  endtask

  task automatic write(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] ignored;
    frame({1'b0, address, data}, ignored);
  endtask

  task automatic read(input logic [6:0] address, output logic [15:0] data);
    frame({1'b1, address, 16'h0000}, data);
  endtask

endmodule
