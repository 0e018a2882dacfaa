`timescale 1ns/1ps

module mbist_tb;

  localparam real CORE_HALF_NS = 5.0;
  localparam int  RUN_TOLERANCE = 1;    // the SPI synchronizer's cycle
  localparam real TIMEOUT_NS = 300000.0;

  // PRODUCT
  // The derivative's netlist is named by the make target, and its ID must agree.
`ifdef OLIFANTS_512
  localparam int  RUN_CYCLES = 20497;   // start write to MBIST_DONE, two passes
  localparam logic [7:0] PRODUCT = 8'hB6;
  localparam int  MEMORIES = 12;
  localparam int  MOST_AT_ONCE = 10;
  localparam string MEMORY_TEXT = "twelve memories in two passes";
`else
  localparam int  RUN_CYCLES = 10257;   // start write to MBIST_DONE
  localparam logic [7:0] PRODUCT = 8'hB5;
  localparam int  MEMORIES = 10;
  localparam string MEMORY_TEXT = "ten memories";
`endif

  // REGISTERS
  localparam logic [6:0] ID = 7'h00;
  localparam logic [6:0] COMMAND = 7'h02;
  localparam logic [6:0] STATUS = 7'h03;
  localparam logic [6:0] FLAGS = 7'h04;
  localparam logic [6:0] MBIST_RESULT = 7'h08;
  localparam int MBIST_RUNNING = 2;
  localparam int MBIST_DONE = 6;
  localparam int MBIST_FAIL = 7;

  // PORTS
  logic        clk_core = 1'b0;
  logic        rst_n = 1'b0;
  wire         adc_clk;
  wire         adc_frame;
  wire  [23:0] adc_data;
  wire         spi_sclk;
  wire         spi_cs_n;
  wire         spi_mosi;
  wire         spi_miso;
  wire  [7:0]  out_data;
  wire         out_clk;
  wire         out_frame;
  wire         irq;

  olifants dut (
    .adc_clk(adc_clk),
    .adc_frame(adc_frame),
    .adc_data(adc_data),
    .clk_core(clk_core),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .trig(1'b0),
    .irq(irq),
    .out_clk(out_clk),
    .out_frame(out_frame),
    .out_data(out_data)
  );

  adc_source adc (.adc_clk(adc_clk), .adc_frame(adc_frame), .adc_data(adc_data));
  spi_host spi (.sclk(spi_sclk), .cs_n(spi_cs_n), .mosi(spi_mosi), .miso(spi_miso));

  always #(CORE_HALF_NS) clk_core = ~clk_core;

  // STUCK BIT
  // One read data bit of channel buffer 5 is held at 0, which the r1 elements of the march must find.
  initial begin
    if ($test$plusargs("stuck_bit")) begin
      force dut.\u_core.g_slice[5].u_slice.u_buffer.u_macro .B_DOUT[3] = 1'b0;
      $display("fault: channel buffer 5, B_DOUT[3] stuck at 0");
    end
  end

  // STUCK BIT IN EVERY MEMORY
  // +stuck_every holds one read data bit of every memory at 0, so MBIST_RESULT must flag them all.
  // +stuck_skip=N leaves memory N (its MBIST_RESULT bit) fault-free, which the check must then miss.
  localparam logic [15:0] EVERY_MEMORY = 16'((1 << MEMORIES) - 1);
  bit stuck_every = 0;
  int stuck_skip = -1;
  logic [15:0] expected_result = 16'h0000;

  initial begin
    stuck_every = $test$plusargs("stuck_every");
    void'($value$plusargs("stuck_skip=%d", stuck_skip));
    if (stuck_every) begin
      expected_result = EVERY_MEMORY;
      if (stuck_skip != 0) force dut.\u_core.g_slice[0].u_slice.u_buffer.u_macro .B_DOUT[3] = 1'b0;
      if (stuck_skip != 1) force dut.\u_core.g_slice[1].u_slice.u_buffer.u_macro .B_DOUT[3] = 1'b0;
      if (stuck_skip != 2) force dut.\u_core.g_slice[2].u_slice.u_buffer.u_macro .B_DOUT[3] = 1'b0;
      if (stuck_skip != 3) force dut.\u_core.g_slice[3].u_slice.u_buffer.u_macro .B_DOUT[3] = 1'b0;
      if (stuck_skip != 4) force dut.\u_core.g_slice[4].u_slice.u_buffer.u_macro .B_DOUT[3] = 1'b0;
      if (stuck_skip != 5) force dut.\u_core.g_slice[5].u_slice.u_buffer.u_macro .B_DOUT[3] = 1'b0;
      if (stuck_skip != 6) force dut.\u_core.g_slice[6].u_slice.u_buffer.u_macro .B_DOUT[3] = 1'b0;
      if (stuck_skip != 7) force dut.\u_core.g_slice[7].u_slice.u_buffer.u_macro .B_DOUT[3] = 1'b0;
`ifdef OLIFANTS_512
      if (stuck_skip != 8) force dut.\u_core.u_law_west_low.u_sram.u_macro .A_DOUT[3] = 1'b0;
      if (stuck_skip != 9) force dut.\u_core.u_law_east_low.u_sram.u_macro .A_DOUT[3] = 1'b0;
      if (stuck_skip != 10) force dut.\u_core.u_law_west_high.u_sram.u_macro .A_DOUT[3] = 1'b0;
      if (stuck_skip != 11) force dut.\u_core.u_law_east_high.u_sram.u_macro .A_DOUT[3] = 1'b0;
`else
      if (stuck_skip != 8) force dut.\u_core.u_law_west.u_sram.u_macro .A_DOUT[3] = 1'b0;
      if (stuck_skip != 9) force dut.\u_core.u_law_east.u_sram.u_macro .A_DOUT[3] = 1'b0;
`endif
      $display("fault: every memory but %0d, read data bit 3 stuck at 0", stuck_skip);
    end
  end

`ifdef OLIFANTS_512
  // MEMORIES UNDER TEST
  // Each cycle counts the memories whose BIST port is enabled, so that a run with more than ten at once
  // fails even if every word reads back right. The law pairs are also timed, since the high pair must start
  // after the low pair's last access.
  wire [MEMORIES-1:0] enabled = {
    dut.\u_core.u_law_east_high.u_sram.u_macro .A_BIST_MEN,
    dut.\u_core.u_law_west_high.u_sram.u_macro .A_BIST_MEN,
    dut.\u_core.u_law_east_low.u_sram.u_macro .A_BIST_MEN,
    dut.\u_core.u_law_west_low.u_sram.u_macro .A_BIST_MEN,
    dut.\u_core.g_slice[7].u_slice.u_buffer.u_macro .A_BIST_MEN | dut.\u_core.g_slice[7].u_slice.u_buffer.u_macro .B_BIST_MEN,
    dut.\u_core.g_slice[6].u_slice.u_buffer.u_macro .A_BIST_MEN | dut.\u_core.g_slice[6].u_slice.u_buffer.u_macro .B_BIST_MEN,
    dut.\u_core.g_slice[5].u_slice.u_buffer.u_macro .A_BIST_MEN | dut.\u_core.g_slice[5].u_slice.u_buffer.u_macro .B_BIST_MEN,
    dut.\u_core.g_slice[4].u_slice.u_buffer.u_macro .A_BIST_MEN | dut.\u_core.g_slice[4].u_slice.u_buffer.u_macro .B_BIST_MEN,
    dut.\u_core.g_slice[3].u_slice.u_buffer.u_macro .A_BIST_MEN | dut.\u_core.g_slice[3].u_slice.u_buffer.u_macro .B_BIST_MEN,
    dut.\u_core.g_slice[2].u_slice.u_buffer.u_macro .A_BIST_MEN | dut.\u_core.g_slice[2].u_slice.u_buffer.u_macro .B_BIST_MEN,
    dut.\u_core.g_slice[1].u_slice.u_buffer.u_macro .A_BIST_MEN | dut.\u_core.g_slice[1].u_slice.u_buffer.u_macro .B_BIST_MEN,
    dut.\u_core.g_slice[0].u_slice.u_buffer.u_macro .A_BIST_MEN | dut.\u_core.g_slice[0].u_slice.u_buffer.u_macro .B_BIST_MEN
  };
  localparam logic [MEMORIES-1:0] LOW_PAIR = 12'h300;
  localparam logic [MEMORIES-1:0] HIGH_PAIR = 12'hC00;
  localparam logic [MEMORIES-1:0] BUFFERS = 12'h0FF;

  // The same order, with the write enable of the BIST port
  wire [MEMORIES-1:0] writing = {
    dut.\u_core.u_law_east_high.u_sram.u_macro .A_BIST_MEN & dut.\u_core.u_law_east_high.u_sram.u_macro .A_BIST_WEN,
    dut.\u_core.u_law_west_high.u_sram.u_macro .A_BIST_MEN & dut.\u_core.u_law_west_high.u_sram.u_macro .A_BIST_WEN,
    dut.\u_core.u_law_east_low.u_sram.u_macro .A_BIST_MEN & dut.\u_core.u_law_east_low.u_sram.u_macro .A_BIST_WEN,
    dut.\u_core.u_law_west_low.u_sram.u_macro .A_BIST_MEN & dut.\u_core.u_law_west_low.u_sram.u_macro .A_BIST_WEN,
    dut.\u_core.g_slice[7].u_slice.u_buffer.u_macro .A_BIST_MEN & dut.\u_core.g_slice[7].u_slice.u_buffer.u_macro .A_BIST_WEN | dut.\u_core.g_slice[7].u_slice.u_buffer.u_macro .B_BIST_MEN & dut.\u_core.g_slice[7].u_slice.u_buffer.u_macro .B_BIST_WEN,
    dut.\u_core.g_slice[6].u_slice.u_buffer.u_macro .A_BIST_MEN & dut.\u_core.g_slice[6].u_slice.u_buffer.u_macro .A_BIST_WEN | dut.\u_core.g_slice[6].u_slice.u_buffer.u_macro .B_BIST_MEN & dut.\u_core.g_slice[6].u_slice.u_buffer.u_macro .B_BIST_WEN,
    dut.\u_core.g_slice[5].u_slice.u_buffer.u_macro .A_BIST_MEN & dut.\u_core.g_slice[5].u_slice.u_buffer.u_macro .A_BIST_WEN | dut.\u_core.g_slice[5].u_slice.u_buffer.u_macro .B_BIST_MEN & dut.\u_core.g_slice[5].u_slice.u_buffer.u_macro .B_BIST_WEN,
    dut.\u_core.g_slice[4].u_slice.u_buffer.u_macro .A_BIST_MEN & dut.\u_core.g_slice[4].u_slice.u_buffer.u_macro .A_BIST_WEN | dut.\u_core.g_slice[4].u_slice.u_buffer.u_macro .B_BIST_MEN & dut.\u_core.g_slice[4].u_slice.u_buffer.u_macro .B_BIST_WEN,
    dut.\u_core.g_slice[3].u_slice.u_buffer.u_macro .A_BIST_MEN & dut.\u_core.g_slice[3].u_slice.u_buffer.u_macro .A_BIST_WEN | dut.\u_core.g_slice[3].u_slice.u_buffer.u_macro .B_BIST_MEN & dut.\u_core.g_slice[3].u_slice.u_buffer.u_macro .B_BIST_WEN,
    dut.\u_core.g_slice[2].u_slice.u_buffer.u_macro .A_BIST_MEN & dut.\u_core.g_slice[2].u_slice.u_buffer.u_macro .A_BIST_WEN | dut.\u_core.g_slice[2].u_slice.u_buffer.u_macro .B_BIST_MEN & dut.\u_core.g_slice[2].u_slice.u_buffer.u_macro .B_BIST_WEN,
    dut.\u_core.g_slice[1].u_slice.u_buffer.u_macro .A_BIST_MEN & dut.\u_core.g_slice[1].u_slice.u_buffer.u_macro .A_BIST_WEN | dut.\u_core.g_slice[1].u_slice.u_buffer.u_macro .B_BIST_MEN & dut.\u_core.g_slice[1].u_slice.u_buffer.u_macro .B_BIST_WEN,
    dut.\u_core.g_slice[0].u_slice.u_buffer.u_macro .A_BIST_MEN & dut.\u_core.g_slice[0].u_slice.u_buffer.u_macro .A_BIST_WEN | dut.\u_core.g_slice[0].u_slice.u_buffer.u_macro .B_BIST_MEN & dut.\u_core.g_slice[0].u_slice.u_buffer.u_macro .B_BIST_WEN
  };

  int cycle = 0;
  int most_at_once = 0;
  int low_last = -1;
  int high_first = -1;
  int high_last = -1;
  logic [MEMORIES-1:0] most_enabled = '0;

  always @(negedge clk_core) begin
    cycle++;
    if (rst_n === 1'b1 && !$isunknown(enabled)) begin
      if ($countones(enabled) > most_at_once) begin
        most_at_once = $countones(enabled);
        most_enabled = enabled;
      end
      if ((enabled & LOW_PAIR) != '0) low_last = cycle;
      if ((enabled & HIGH_PAIR) != '0) begin
        if (high_first < 0) high_first = cycle;
        high_last = cycle;
      end
    end
  end

  // ACTIVITY WINDOWS
  // +activity=FILE +activity_pass=N dumps the netlist over ACTIVITY_CYCLES cycles of pass N's first March
  // element, while every memory of the pass writes, and ends the run there. The file must hold the window
  // alone, since power analysis averages a dump over its whole time span.
  localparam int ACTIVITY_SKIP = 32;    // from the first cycle with every memory writing
  localparam int ACTIVITY_CYCLES = 256;

  string activity_file = "";
  int activity_pass = 0;
  int activity_first = -1;
  int activity_misses = 0;
  logic [MEMORIES-1:0] activity_memories;

  initial begin
    if ($value$plusargs("activity=%s", activity_file)) begin
      if (!$value$plusargs("activity_pass=%d", activity_pass) || !(activity_pass inside {1, 2})) begin
        $display("FAIL MBIST activity: +activity_pass must be 1 or 2");
        $finish;
      end
      activity_memories = activity_pass == 1 ? BUFFERS | LOW_PAIR : HIGH_PAIR;
      @(negedge clk_core iff rst_n === 1'b1 && writing === activity_memories && enabled === activity_memories);
      repeat (ACTIVITY_SKIP) @(negedge clk_core);

      activity_first = cycle;
      $dumpfile(activity_file);
      $dumpvars(2, dut);
      repeat (ACTIVITY_CYCLES) begin
        @(negedge clk_core);
        if (writing !== activity_memories || enabled !== activity_memories) activity_misses++;
      end

      $display("MBIST activity: pass %0d, cycles %0d to %0d of the run, memories %b writing, %0d cycles without",
               activity_pass, activity_first, cycle, activity_memories, activity_misses);
      if (activity_misses == 0)
        $display("PASS MBIST activity: pass %0d, %0d cycles in %s", activity_pass, ACTIVITY_CYCLES, activity_file);
      else
        $display("FAIL MBIST activity: pass %0d, %0d of %0d cycles without every memory of the pass writing",
                 activity_pass, activity_misses, ACTIVITY_CYCLES);
      $finish;
    end
  end
`endif

  // RUN
  int errors = 0;
  logic [15:0] value;
  logic [15:0] flags;
  logic [15:0] result;
  real start_ns;
  real done_ns;
  int run_cycles;

  task automatic check(bit condition, string message);
    if (!condition) begin
      errors++;
      $error("%s", message);
    end
  endtask

  initial begin
    #200 rst_n = 1'b1;
    repeat (20) @(posedge clk_core);
    spi.read(ID, value);
    check(!$isunknown(value) && value[15:8] == PRODUCT && value[7:4] inside {4'h1, 4'h2, 4'h3}, $sformatf("ID reads %h", value));
    spi.read(STATUS, value);
    check(value === 16'h0000, $sformatf("STATUS reads %h before the start", value));
    spi.read(FLAGS, value);
    check(value === 16'h0000, $sformatf("FLAGS reads %h before the start", value));

    spi.write(COMMAND, 16'h0001);
    start_ns = spi.last_edge_ns;
    spi.read(STATUS, value);
    check(value[MBIST_RUNNING] === 1'b1, $sformatf("STATUS reads %h after the start", value));

    fork
      @(posedge irq);
      #(TIMEOUT_NS);
    join_any
    disable fork;
    done_ns = $realtime;
    check(irq === 1'b1, "no irq before the time-out");
    run_cycles = int'((done_ns - start_ns) / (2.0 * CORE_HALF_NS));

    spi.read(FLAGS, flags);
    spi.read(MBIST_RESULT, result);
    spi.read(STATUS, value);
    if (stuck_every)
      check(flags === 16'((1 << MBIST_DONE) | (1 << MBIST_FAIL)), $sformatf("FLAGS reads %h, MBIST_DONE and MBIST_FAIL expected", flags));
    else
      check(flags === 16'(1 << MBIST_DONE), $sformatf("FLAGS reads %h, MBIST_DONE alone expected", flags));
    check(result === expected_result, $sformatf("MBIST_RESULT reads %h, %h expected", result, expected_result));
    check(value === 16'h0000, $sformatf("STATUS reads %h after the run", value));
    check(run_cycles >= RUN_CYCLES - RUN_TOLERANCE && run_cycles <= RUN_CYCLES + RUN_TOLERANCE,
          $sformatf("irq %0d core cycles after the start write, %0d expected", run_cycles, RUN_CYCLES));
    check(spi.unknown_bits == 0, $sformatf("%0d unknown bits on spi_miso", spi.unknown_bits));
`ifdef OLIFANTS_512
    check(activity_file == "", $sformatf("MBIST ended before the activity window of pass %0d", activity_pass));
    check(most_at_once == MOST_AT_ONCE, $sformatf("%0d memories enabled at once, %0d expected", most_at_once, MOST_AT_ONCE));
    check(high_first > low_last && low_last > 0, $sformatf("high law pair first enabled in cycle %0d, low pair last in %0d",
                                                          high_first, low_last));
`endif

    $display("MBIST: irq %0d core cycles after the 24th edge of the start write", run_cycles);
    $display("MBIST: FLAGS %h, MBIST_RESULT %h, STATUS %h", flags, result, value);
`ifdef OLIFANTS_512
    $display("MBIST: at most %0d memories enabled at once (%b), low law pair until cycle %0d, high pair cycles %0d to %0d",
             most_at_once, most_enabled, low_last, high_first, high_last);
`endif
    if (errors == 0)
      $display("PASS MBIST: %s, MBIST_RESULT %h", MEMORY_TEXT, result);
    else
      $display("FAIL MBIST: %0d errors, MBIST_RESULT %h, MBIST_FAIL %b", errors, result, flags[MBIST_FAIL]);
    $finish;
  end

endmodule
