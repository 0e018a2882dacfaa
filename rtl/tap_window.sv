// Tap window of one receive line, newest sample in tap 0.
module tap_window
  import olifants_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 clear,
  input  logic                                 shift,
  input  logic [SAMPLE_BITS-1:0]               sample,
  output logic [TAPS-1:0][SAMPLE_BITS-1:0]     taps
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taps <= '0;
    end else if (clear) begin
      taps <= '0;
    end else if (shift) begin
      taps <= {taps[TAPS-2:0], sample};
    end
  end

endmodule
