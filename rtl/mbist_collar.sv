// BIST collar between the March sequencer and the BIST ports of one SRAM macro.
module mbist_collar #(
  parameter int ADDR_BITS = 10,
  parameter int DATA_BITS = 64,
  parameter bit TWO_PORT  = 1'b0
) (
  input  logic                 clk,                // clock of the macro's functional clock pin
  input  logic                 rst_n,
  input  logic                 test_enable,

  // SEQUENCER BUS
  input  logic                 bist_run,           // sequencer busy, wakes the collar clock
  input  logic                 bist_clear,         // start pulse, clears the fail bit
  input  logic                 bist_hold,          // functional enables must be low
  input  logic                 bist_enable,        // BIST_EN level
  input  logic                 bist_access,        // BIST_MEN
  input  logic                 bist_write,
  input  logic                 bist_read,
  input  logic [ADDR_BITS-1:0] bist_addr,
  input  logic                 bist_data,          // write value, or expected value of a read

  // FUNCTIONAL SIDE
  output logic                 functional_enable,  // AND into every functional MEN of the macro
  input  logic [DATA_BITS-1:0] read_data,          // wrapper's registered DOUT (port B if two-port)

  // PORT A BIST PINS
  output logic                 a_bist_clk,
  output logic                 a_bist_en,
  output logic                 a_bist_men,
  output logic                 a_bist_wen,
  output logic                 a_bist_ren,
  output logic [ADDR_BITS-1:0] a_bist_addr,
  output logic [DATA_BITS-1:0] a_bist_din,
  output logic [DATA_BITS-1:0] a_bist_bm,

  // PORT B BIST PINS
  output logic                 b_bist_clk,
  output logic                 b_bist_en,
  output logic                 b_bist_men,
  output logic                 b_bist_wen,
  output logic                 b_bist_ren,
  output logic [ADDR_BITS-1:0] b_bist_addr,
  output logic [DATA_BITS-1:0] b_bist_din,
  output logic [DATA_BITS-1:0] b_bist_bm,

  output logic                 fail
);

  // CLOCK GATE
  logic run_seen;
  logic collar_clk;

  // The gate stays open one cycle after bist_run falls so that the idle bus is captured
  // Open during reset, so gated registers are cleared from any power-up state of the reset synchronizer
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (bist_run | run_seen | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (collar_clk)
  );

  // PIN REGISTERS
  logic                 hold_q;
  logic                 enable_q;
  logic                 access_q;
  logic                 write_q;
  logic                 read_q;
  logic [ADDR_BITS-1:0] addr_q;
  logic                 data_q;

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_seen <= 1'b0;
      hold_q <= 1'b0;
      enable_q <= 1'b0;
      access_q <= 1'b0;
      write_q <= 1'b0;
      read_q <= 1'b0;
      addr_q <= '0;
      data_q <= 1'b0;
    end else begin
      run_seen <= bist_run;
      hold_q <= bist_hold;
      enable_q <= bist_enable;
      access_q <= bist_access;
      write_q <= bist_write;
      read_q <= bist_read;
      addr_q <= bist_addr;
      data_q <= bist_data;
    end
  end

  assign functional_enable = !hold_q;

  // PORT DRIVE
  assign a_bist_clk = clk;
  assign a_bist_en = enable_q;
  assign a_bist_addr = addr_q;
  assign a_bist_din = {DATA_BITS{data_q}};
  assign a_bist_bm = {DATA_BITS{1'b1}};

  assign b_bist_clk = clk;
  assign b_bist_addr = addr_q;
  assign b_bist_din = '0;
  assign b_bist_bm = '0;

  // Two-port macros are written through port A and read through port B
  generate
    if (TWO_PORT) begin : g_two_port
      assign a_bist_men = access_q & write_q;
      assign a_bist_wen = write_q;
      assign a_bist_ren = 1'b0;
      assign b_bist_en = enable_q;
      assign b_bist_men = access_q & read_q;
      assign b_bist_wen = 1'b0;
      assign b_bist_ren = read_q;
    end else begin : g_one_port
      assign a_bist_men = access_q;
      assign a_bist_wen = write_q;
      assign a_bist_ren = read_q;
      assign b_bist_en = 1'b0;
      assign b_bist_men = 1'b0;
      assign b_bist_wen = 1'b0;
      assign b_bist_ren = 1'b0;
    end
  endgenerate

  // READ COMPARE
  // The macro takes the read at the end of the pin cycle and the wrapper registers DOUT one
  // edge later, so the strobe and expected value are delayed two cycles behind the pins.
  logic [1:0] compare_pipe;
  logic [1:0] expect_pipe;

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_pipe <= '0;
      expect_pipe <= '0;
      fail <= 1'b0;
    end else begin
      compare_pipe <= {compare_pipe[0], access_q & read_q};
      expect_pipe <= {expect_pipe[0], data_q};
      if (bist_clear) begin
        fail <= 1'b0;
      end else if (compare_pipe[1] && (read_data != {DATA_BITS{expect_pipe[1]}})) begin
        fail <= 1'b1;
      end
    end
  end

endmodule
