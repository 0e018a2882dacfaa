// Law memory macro with its output register and BIST pins.
module sram_1p_1024x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // FUNCTIONAL PORT
  input  logic        mem_enable,
  input  logic        write_enable,
  input  logic        read_enable,
  input  logic [9:0]  addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,           // registered A_DOUT

  // BIST PINS
  input  logic        bist_clk,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [9:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm
);

  logic [63:0] macro_dout;

  // MACRO
  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (mem_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (bist_clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (bist_bm)
  );

  // OUTPUT REGISTER
  // The register loads only in the cycle after a read, so the word stays until the next read.
  logic read_issued;
  logic output_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= bist_en ? bist_men && bist_ren : mem_enable && read_enable;
    end
  end

  // Open during reset, so gated registers are cleared from any power-up state of the reset synchronizer
  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (read_issued | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_dout;
    end
  end

  // SWITCH-OVER CHECK
  assert property (@(posedge clk) disable iff (!rst_n)
    $changed(bist_en) |-> !mem_enable && !bist_men && $past(!mem_enable && !bist_men))
    else $error("sram_1p_1024x64: memory enabled next to a BIST_EN change");

endmodule
