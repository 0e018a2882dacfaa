`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 50.0;     // 20 MHz shift clock on the clk_core pad
  localparam real DRIVE_NS = 10.0;      // scan inputs change and outputs are sampled this long after each rising edge
  localparam int RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 4;
  localparam int WALK_GAP = 16;

  // PORTS
  logic        clk_core = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b0;
  logic [23:0] adc_data = '0;
  wire  [7:0]  out_data;
  wire         out_clk;
  wire         out_frame;
  wire         irq;
  wire         spi_miso;

  olifants dut (
    .adc_clk(1'b0),
    .adc_frame(1'b0),
    .adc_data(adc_data),
    .clk_core(clk_core),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .spi_sclk(1'b0),
    .spi_cs_n(1'b1),
    .spi_mosi(1'b0),
    .spi_miso(spi_miso),
    .trig(1'b0),
    .irq(irq),
    .out_clk(out_clk),
    .out_frame(out_frame),
    .out_data(out_data)
  );

  always #(PERIOD_NS / 2.0) clk_core = ~clk_core;

  // RESET PINS OF EVERY FLOP AND LATCH
  `include "reset_nets.svh"

  bit shifting = 0;
  int reset_events = 0;

  always @(reset_nets or rst_n) begin
    if (shifting && (reset_nets !== '1 || rst_n !== 1'b1)) begin
      reset_events++;
      if (reset_events <= 5) $error("reset asserted during shift at %0t", $time);
    end
  end

  // EXPECTED CHAINS
  int cycles [CHAINS];
  bit inverted [CHAINS];
  int longest = 0;
  int flush_bits;
  int total_cycles;

  function automatic bit pattern_bit(int chain, int cycle);
    if (cycle < flush_bits) return ((cycle + chain) % 4) >= 2;
    return cycle == flush_bits + WALK_GAP + chain;
  endfunction

  // SHIFT AND COMPARE
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int walk_seen [CHAINS];
  int wrong_chains = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("cycles%0d=%%d", chain), cycles[chain]) ||
          !$value$plusargs($sformatf("inverted%0d=%%d", chain), value)) begin
        $error("no expected length for chain %0d", chain);
        $display("FAIL scan shift: chain list missing");
        $finish;
      end
      inverted[chain] = value[0];
      if (cycles[chain] > longest) longest = cycles[chain];
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      walk_seen[chain] = -1;
    end
    flush_bits = 4 * ((longest + 7) / 4);
    total_cycles = flush_bits + WALK_GAP + CHAINS + longest + WALK_GAP;

    // Test mode is entered under reset, as the tester must.
    repeat (RESET_CYCLES) @(posedge clk_core);
    #(PERIOD_NS / 4.0) rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    #(DRIVE_NS) scan_en = 1'b1;
    shifting = 1;
    if (reset_nets !== '1) $error("reset nets not released before shift");

    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      @(posedge clk_core);
      #(DRIVE_NS);
      for (int chain = 0; chain < CHAINS; chain++) begin
        adc_data[chain] = pattern_bit(chain, cycle);
        if (cycle >= cycles[chain]) begin
          logic expected;
          expected = pattern_bit(chain, cycle - cycles[chain]) ^ inverted[chain];
          if (out_data[chain] !== expected) begin
            if (mismatches[chain] == 0) first_mismatch[chain] = cycle;
            mismatches[chain]++;
          end
        end
        if (cycle >= flush_bits + cycles[chain] + WALK_GAP / 2 && walk_seen[chain] < 0 &&
            (out_data[chain] ^ inverted[chain]) === 1'b1)
          walk_seen[chain] = cycle - (flush_bits + WALK_GAP + chain);
      end
    end
    shifting = 0;

    // REPORT
    $display("chain  expected  walking one  mismatches  first at");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %8d  %11d  %10d  %8d", chain, cycles[chain], walk_seen[chain], mismatches[chain],
               first_mismatch[chain]);
      if (mismatches[chain] != 0 || walk_seen[chain] != cycles[chain]) begin
        wrong_chains++;
        $error("chain %0d shifts wrongly", chain);
      end
    end
    if (wrong_chains == 0 && reset_events == 0)
      $display("PASS scan shift: %0d chains, %0d cycles, no reset during shift", CHAINS, total_cycles);
    else
      $display("FAIL scan shift: %0d chains wrong, %0d reset events during shift", wrong_chains, reset_events);
    $finish;
  end

endmodule
