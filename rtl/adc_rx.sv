// DDR receiver and 12-bit deserializer of one ADC channel.
module adc_rx
  import olifants_pkg::*;
(
  input  logic                   adc_clk,
  input  logic                   rst_n,
  input  logic [2:0]             adc_data,     // bits 3c+2 to 3c of the link
  output logic [SAMPLE_BITS-1:0] sample        // whole word while word_end is 1
);

  // CAPTURE
  // Each edge's bits are captured on the opposite edge, straight from the pad. The falling-edge
  // registers have their own branch of the clock tree and are the scan chain heads.
  logic [2:0] data_fall;                       // launched after a rising edge (r0, r1)
  logic [2:0] data_rise;                       // launched after a falling edge (f0, f1)

  always_ff @(negedge adc_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_fall <= '0;
    end else begin
      data_fall <= adc_data;
    end
  end

  always_ff @(posedge adc_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_rise <= '0;
    end else begin
      data_rise <= adc_data;
    end
  end

  // DESERIALIZER
  logic [2:0] data_fall_hold;
  logic [5:0] first_half;

  always_ff @(posedge adc_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_fall_hold <= '0;
      first_half <= '0;
    end else begin
      data_fall_hold <= data_fall;
      first_half <= {data_fall_hold, data_rise};
    end
  end

  assign sample = {first_half, data_fall_hold, data_rise};

endmodule
