// Output link: transport and pad registers, byte order, frame and forwarded clock.
module out_link
  import olifants_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [1:0]                 phase,
  input  logic signed [SUM_BITS-1:0] sum,
  input  logic                       sum_valid,
  input  logic                       sum_line,
  output logic [7:0]                 out_data,
  output logic                       out_frame,
  output logic                       out_clk
);

  // BYTE PHASE
  // Line 0 leaves its tree at phase 2 and line 1 at phase 0, so high bytes are launched into
  // phases 0 and 2 and low bytes into phases 1 and 3.
  logic high_next;                             // the next pad load takes a high byte

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_next <= 1'b0;
    end else begin
      high_next <= (phase == 2'd0) || (phase == 2'd2);
    end
  end

  // The adder tree must deliver line 0 in phase 2 and line 1 in phase 0
  assert property (@(posedge clk) disable iff (!rst_n) sum_valid |-> (phase == (sum_line ? 2'd0 : 2'd2)));

  // TRANSPORT REGISTER
  logic [SUM_BITS-1:0] transport_sum;
  logic                transport_valid;
  logic                transport_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transport_sum <= '0;
      transport_valid <= 1'b0;
      transport_line <= 1'b0;
    end else if (!high_next) begin
      transport_valid <= sum_valid;
      if (sum_valid) begin
        transport_sum <= sum;
        transport_line <= sum_line;
      end
    end
  end

  // PAD REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
      out_frame <= 1'b0;
    end else begin
      out_frame <= transport_valid && !transport_line;
      if (!transport_valid) begin
        out_data <= '0;
      end else if (high_next) begin
        out_data <= transport_sum[15:8];
      end else begin
        out_data <= transport_sum[7:0];
      end
    end
  end

  // FORWARDED CLOCK
  // The divider is cleared through its data input, not asynchronously, so that a reset ends a
  // high phase at the next falling edge and never cuts it short.
  logic clock_divider;

  always_ff @(negedge clk) begin
    clock_divider <= rst_n && !high_next;
  end

  delay_line u_delay (
    .signal_in  (clock_divider),
    .signal_out (out_clk)
  );

endmodule
