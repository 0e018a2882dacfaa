// Pipelined sum of the eight apodized channels, one receive line at a time.
module adder_tree
  import olifants_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic [CHANNELS-1:0][APOD_BITS-1:0]       apod,
  input  logic                                     apod_valid,   // from slice 0, all slices run in lockstep
  input  logic                                     apod_line,

  output logic signed [SUM_BITS-1:0]               sum,
  output logic                                     sum_valid,
  output logic                                     sum_line
);

  localparam int TOTAL_BITS = APOD_BITS + 3;
  localparam logic signed [TOTAL_BITS-2:0] SUM_HIGH = (1 <<< (SUM_BITS - 1)) - 1;
  localparam logic signed [TOTAL_BITS-2:0] SUM_LOW  = -(1 <<< (SUM_BITS - 1));

  // LEVEL 1
  logic signed [APOD_BITS:0] pair [4];
  logic                      pair_valid;
  logic                      pair_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_line <= 1'b0;
      for (int i = 0; i < 4; i++) begin
        pair[i] <= '0;
      end
    end else begin
      pair_valid <= apod_valid;
      pair_line <= apod_line;
      for (int i = 0; i < 4; i++) begin
        pair[i] <= $signed(apod[2 * i]) + $signed(apod[2 * i + 1]);
      end
    end
  end

  // LEVEL 2
  logic signed [APOD_BITS+1:0] quad [2];
  logic                        quad_valid;
  logic                        quad_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quad_valid <= 1'b0;
      quad_line <= 1'b0;
      quad[0] <= '0;
      quad[1] <= '0;
    end else begin
      quad_valid <= pair_valid;
      quad_line <= pair_line;
      quad[0] <= pair[0] + pair[1];
      quad[1] <= pair[2] + pair[3];
    end
  end

  // LEVEL 3, ROUND AND SATURATE
  logic signed [TOTAL_BITS-1:0] total;
  logic signed [TOTAL_BITS-2:0] halved;

  assign total = quad[0] + quad[1] + TOTAL_BITS'(1);
  assign halved = (TOTAL_BITS - 1)'(total >>> 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_line <= 1'b0;
      sum <= '0;
    end else begin
      sum_valid <= quad_valid;
      sum_line <= quad_line;
      if (halved > SUM_HIGH) begin
        sum <= SUM_HIGH[SUM_BITS-1:0];
      end else if (halved < SUM_LOW) begin
        sum <= SUM_LOW[SUM_BITS-1:0];
      end else begin
        sum <= halved[SUM_BITS-1:0];
      end
    end
  end

endmodule
