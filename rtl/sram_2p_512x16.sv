// Channel buffer wrapper around the kit's two-port 512x16 SRAM.
module sram_2p_512x16 (
  input  logic        clk,
  input  logic        rst_n,

  // WRITE PORT A
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [15:0] write_data,

  // READ PORT B
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [15:0] read_data,        // registered, one edge after the macro

  // PORT A BIST PINS
  input  logic        a_bist_clk,
  input  logic        a_bist_en,
  input  logic        a_bist_men,
  input  logic        a_bist_wen,
  input  logic        a_bist_ren,
  input  logic [8:0]  a_bist_addr,
  input  logic [15:0] a_bist_din,
  input  logic [15:0] a_bist_bm,

  // PORT B BIST PINS
  input  logic        b_bist_clk,
  input  logic        b_bist_en,
  input  logic        b_bist_men,
  input  logic        b_bist_wen,
  input  logic        b_bist_ren,
  input  logic [8:0]  b_bist_addr,
  input  logic [15:0] b_bist_din,
  input  logic [15:0] b_bist_bm
);

  logic [15:0] a_dout_unused;
  logic [15:0] b_dout;

  // MACRO
  RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write_enable),
    .A_WEN       (1'b1),
    .A_REN       (1'b0),
    .A_ADDR      (write_address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout_unused),
    .A_BM        (16'hFFFF),
    .A_BIST_CLK  (a_bist_clk),
    .A_BIST_EN   (a_bist_en),
    .A_BIST_MEN  (a_bist_men),
    .A_BIST_WEN  (a_bist_wen),
    .A_BIST_REN  (a_bist_ren),
    .A_BIST_ADDR (a_bist_addr),
    .A_BIST_DIN  (a_bist_din),
    .A_BIST_BM   (a_bist_bm),
    .B_CLK       (clk),
    .B_MEN       (read_enable),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (read_address),
    .B_DIN       (16'h0000),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        (16'h0000),
    .B_BIST_CLK  (b_bist_clk),
    .B_BIST_EN   (b_bist_en),
    .B_BIST_MEN  (b_bist_men),
    .B_BIST_WEN  (b_bist_wen),
    .B_BIST_REN  (b_bist_ren),
    .B_BIST_ADDR (b_bist_addr),
    .B_BIST_DIN  (b_bist_din),
    .B_BIST_BM   (b_bist_bm)
  );

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= b_dout;
    end
  end

  // ACCESS CHECKS
  logic       a_access;
  logic       a_write;
  logic [8:0] a_word;
  logic       b_access;
  logic       b_write;
  logic [8:0] b_word;
  logic       any_enable;

  assign a_access = a_bist_en ? a_bist_men && (a_bist_wen || a_bist_ren) : write_enable;
  assign a_write = a_bist_en ? a_bist_men && a_bist_wen : write_enable;
  assign a_word = a_bist_en ? a_bist_addr : write_address;
  assign b_access = b_bist_en ? b_bist_men && (b_bist_wen || b_bist_ren) : read_enable;
  assign b_write = b_bist_en && b_bist_men && b_bist_wen;
  assign b_word = b_bist_en ? b_bist_addr : read_address;
  assign any_enable = write_enable || read_enable || a_bist_men || b_bist_men;

  // The macro has no conflict handling between its ports
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n)
    !(a_access && b_access && (a_write || b_write) && a_word == b_word))
    else $error("sram_2p_512x16: ports A and B meet on word %0d with a write", a_word);

  // Every enable must be low in the cycle before and the cycle after a BIST_EN change
  assert property (@(posedge clk) disable iff (!rst_n)
    $changed({a_bist_en, b_bist_en}) |-> !any_enable && !$past(any_enable))
    else $error("sram_2p_512x16: memory enabled next to a BIST_EN change");
  /* verilator lint_on SYNCASYNCNET */

endmodule
