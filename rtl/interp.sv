// Fractional-delay Lagrange interpolator shared by the two receive lines.
module interp
  import olifants_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // LOOKUP STAGE
  input  logic                                 lookup_valid,
  input  logic                                 lookup_line,
  input  logic [3:0]                           fraction,

  // PRODUCT STAGE
  input  logic [TAPS-1:0][SAMPLE_BITS-1:0]     window_line0,
  input  logic [TAPS-1:0][SAMPLE_BITS-1:0]     window_line1,

  output logic                                 out_valid,
  output logic                                 out_line,
  output logic signed [INTERP_BITS-1:0]        out_sample
);

  // The table's worst-case gain is below 2, so every rounded sum fits 13 bits and the
  // 23-bit accumulator, which wraps modulo 2^23, needs no clamp.
  localparam int ACCUMULATOR_BITS = INTERP_BITS + 10;
  localparam logic signed [ACCUMULATOR_BITS-1:0] HALF = ACCUMULATOR_BITS'(512);

  // COEFFICIENT LOOKUP
  logic signed [COEFF_BITS-1:0] coefficient [TAPS];
  logic                         coefficient_valid;
  logic                         coefficient_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coefficient_valid <= 1'b0;
      coefficient_line <= 1'b0;
      for (int j = 0; j < TAPS; j++) begin
        coefficient[j] <= '0;
      end
    end else begin
      coefficient_valid <= lookup_valid;
      coefficient_line <= lookup_line;
      for (int j = 0; j < TAPS; j++) begin
        coefficient[j] <= interp_coefficients_pkg::COEFFICIENT[TAPS][fraction][j];
      end
    end
  end

  // PRODUCTS
  logic [TAPS-1:0][SAMPLE_BITS-1:0]   taps;
  logic signed [ACCUMULATOR_BITS-1:0] product [TAPS];
  logic                               product_valid;
  logic                               product_line;

  assign taps = coefficient_line ? window_line1 : window_line0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_line <= 1'b0;
      for (int j = 0; j < TAPS; j++) begin
        product[j] <= '0;
      end
    end else begin
      product_valid <= coefficient_valid;
      product_line <= coefficient_line;
      for (int j = 0; j < TAPS; j++) begin
        product[j] <= ACCUMULATOR_BITS'(coefficient[j] * $signed(taps[j]));
      end
    end
  end

  // SUM AND ROUND
  logic signed [ACCUMULATOR_BITS-1:0] sum;

  always_comb begin
    sum = HALF;
    for (int j = 0; j < TAPS; j++) begin
      sum = sum + product[j];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_line <= 1'b0;
      out_sample <= '0;
    end else begin
      out_valid <= product_valid;
      out_line <= product_line;
      out_sample <= INTERP_BITS'(sum >>> 10);
    end
  end

endmodule
