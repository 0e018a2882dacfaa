// Apodization weight multiply shared by the two receive lines.
module apodize
  import olifants_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              in_valid,
  input  logic                              in_line,
  input  logic signed [INTERP_BITS-1:0]     in_sample,
  input  logic [WEIGHT_BITS-1:0]            weight,       // W of in_line, 1.10 unsigned

  output logic                              out_valid,
  output logic                              out_line,
  output logic signed [APOD_BITS-1:0]       out_sample
);

  localparam int PRODUCT_BITS = INTERP_BITS + WEIGHT_BITS;
  localparam logic signed [PRODUCT_BITS-1:0] HALF = PRODUCT_BITS'(256);

  // PRODUCT
  logic signed [PRODUCT_BITS-1:0] product;
  logic                           product_valid;
  logic                           product_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_line <= 1'b0;
      product <= '0;
    end else begin
      product_valid <= in_valid;
      product_line <= in_line;
      product <= in_sample * $signed({1'b0, weight});
    end
  end

  // ROUND
  // The product stays within 4096 * 2047, so the rounded value always fits 16 bits.
  logic signed [PRODUCT_BITS-1:0] rounded;

  assign rounded = product + HALF;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_line <= 1'b0;
      out_sample <= '0;
    end else begin
      out_valid <= product_valid;
      out_line <= product_line;
      out_sample <= APOD_BITS'(rounded >>> 9);
    end
  end

endmodule
