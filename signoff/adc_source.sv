`timescale 1ns/1ps

module adc_source #(
  parameter real PHASE_NS = 3.75        // first rising edge
) (
  output logic        adc_clk,
  output logic        adc_frame,
  output logic [23:0] adc_data
);

  localparam real HALF_NS = 10.0;       // clk_core/2, frequency-locked to the bench's 100 MHz
  localparam real LAUNCH_NS = 2.5;      // inside the 1.0 to 4.5 ns window after each edge

  int word = 0;

  // Channel 0 counts 1 to 2047, so that a sum can be traced back to its sample
  function automatic logic [11:0] sample(int channel, int index);
    if (channel == 0) return 12'(1 + index % 2047);
    return 12'((index * 37 + channel * 411) % 4096);
  endfunction

  initial begin
    adc_clk = 1'b0;
    adc_frame = 1'b0;
    adc_data = '0;
    #(PHASE_NS);
    forever begin
      for (int edge_index = 0; edge_index < 4; edge_index++) begin
        adc_clk = ~adc_clk;
        #(LAUNCH_NS);
        adc_frame = edge_index < 2;
        for (int channel = 0; channel < 8; channel++) begin
          logic [11:0] value;
          value = sample(channel, word);
          adc_data[3 * channel +: 3] = value[11 - 3 * edge_index -: 3];
        end
        #(HALF_NS - LAUNCH_NS);
      end
      word++;
    end
  end

endmodule
