// Frame capture and word alignment shared by the eight ADC receivers.
module adc_frame_rx (
  input  logic adc_clk,
  input  logic rst_n,
  input  logic adc_frame,
  output logic word_end                        // receivers hold edges r1 and f1 of a word
);

  // CAPTURE
  logic frame_fall;                            // launched after a rising edge
  logic frame_rise;                            // launched after a falling edge

  always_ff @(negedge adc_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_fall <= 1'b0;
    end else begin
      frame_fall <= adc_frame;
    end
  end

  always_ff @(posedge adc_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_rise <= 1'b0;
    end else begin
      frame_rise <= adc_frame;
    end
  end

  // ALIGNMENT
  logic frame_fall_hold;
  logic frame_rise_last;

  // A word starts where the frame is 1 on a rising edge after a 0 on the falling edge before.
  // Edges r0 and f0 are then in the receivers' pair registers, and r1 and f1 one cycle later.
  always_ff @(posedge adc_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_fall_hold <= 1'b0;
      frame_rise_last <= 1'b0;
      word_end <= 1'b0;
    end else begin
      frame_fall_hold <= frame_fall;
      frame_rise_last <= frame_rise;
      word_end <= frame_fall_hold & !frame_rise_last;
    end
  end

endmodule
