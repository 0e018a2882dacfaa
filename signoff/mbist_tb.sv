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
`ifdef OLIFANTS_2V1
  localparam int  MOST_AT_ONCE = 9;     // eight buffers and west low, until the buffers finish
  localparam string MEMORY_TEXT = "twelve memories in release 2.1's two passes";
`else
  localparam int  MOST_AT_ONCE = 10;
  localparam string MEMORY_TEXT = "twelve memories in two passes";
`endif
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

  // STUCK BIT IN ONE MEMORY
  // +stuck_one=N holds read data bit 3 of memory N alone at 0, and MBIST_RESULT must flag that memory alone.
  int stuck_one = -1;

  initial begin
    if ($value$plusargs("stuck_one=%d", stuck_one)) begin
      if (stuck_one < 0 || stuck_one >= MEMORIES) begin
        $display("FAIL MBIST: +stuck_one must name a memory from 0 to %0d", MEMORIES - 1);
        $finish;
      end
      expected_result = 16'(1 << stuck_one);
      case (stuck_one)
        0: force dut.\u_core.g_slice[0].u_slice.u_buffer.u_macro .B_DOUT[3] = 1'b0;
        1: force dut.\u_core.g_slice[1].u_slice.u_buffer.u_macro .B_DOUT[3] = 1'b0;
        2: force dut.\u_core.g_slice[2].u_slice.u_buffer.u_macro .B_DOUT[3] = 1'b0;
        3: force dut.\u_core.g_slice[3].u_slice.u_buffer.u_macro .B_DOUT[3] = 1'b0;
        4: force dut.\u_core.g_slice[4].u_slice.u_buffer.u_macro .B_DOUT[3] = 1'b0;
        5: force dut.\u_core.g_slice[5].u_slice.u_buffer.u_macro .B_DOUT[3] = 1'b0;
        6: force dut.\u_core.g_slice[6].u_slice.u_buffer.u_macro .B_DOUT[3] = 1'b0;
        7: force dut.\u_core.g_slice[7].u_slice.u_buffer.u_macro .B_DOUT[3] = 1'b0;
`ifdef OLIFANTS_512
        8: force dut.\u_core.u_law_west_low.u_sram.u_macro .A_DOUT[3] = 1'b0;
        9: force dut.\u_core.u_law_east_low.u_sram.u_macro .A_DOUT[3] = 1'b0;
        10: force dut.\u_core.u_law_west_high.u_sram.u_macro .A_DOUT[3] = 1'b0;
        11: force dut.\u_core.u_law_east_high.u_sram.u_macro .A_DOUT[3] = 1'b0;
`else
        8: force dut.\u_core.u_law_west.u_sram.u_macro .A_DOUT[3] = 1'b0;
        9: force dut.\u_core.u_law_east.u_sram.u_macro .A_DOUT[3] = 1'b0;
`endif
      endcase
      $display("fault: memory %0d alone, read data bit 3 stuck at 0", stuck_one);
    end
  end

`ifdef OLIFANTS_512
  // MEMORIES UNDER TEST
  // Each cycle counts the memories whose BIST port is enabled, so that a run with more than ten at once
  // fails even if every word reads back right. The law memories are also timed, since those of the second
  // pass must start after the last access of the first pass's.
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
`ifdef OLIFANTS_2V1
  localparam logic [MEMORIES-1:0] PASS_ONE_LAW = 12'h100;   // west low
  localparam logic [MEMORIES-1:0] PASS_TWO = 12'hE00;       // east low, west high, east high
  localparam string PASS_ONE_TEXT = "west low law memory";
  localparam string PASS_TWO_TEXT = "other three";
`else
  localparam logic [MEMORIES-1:0] PASS_ONE_LAW = 12'h300;
  localparam logic [MEMORIES-1:0] PASS_TWO = 12'hC00;
  localparam string PASS_ONE_TEXT = "low law pair";
  localparam string PASS_TWO_TEXT = "high pair";
`endif
  localparam logic [MEMORIES-1:0] BUFFERS = 12'h0FF;
  localparam logic [MEMORIES-1:0] PASS_ONE = BUFFERS | PASS_ONE_LAW;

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
  int pass_one_last = -1;
  int pass_two_first = -1;
  int pass_two_last = -1;
  logic [MEMORIES-1:0] most_enabled = '0;
  int run_first = -1;
  int first_enabled [MEMORIES] = '{default: -1};
  logic [MEMORIES-1:0] pass_one_seen;          // first enabled with the run's first access
  logic [MEMORIES-1:0] pass_two_seen;          // first enabled later

  always @(negedge clk_core) begin
    cycle++;
    if (rst_n === 1'b1 && !$isunknown(enabled)) begin
      if ($countones(enabled) > most_at_once) begin
        most_at_once = $countones(enabled);
        most_enabled = enabled;
      end
      if ((enabled & PASS_ONE_LAW) != '0) pass_one_last = cycle;
      if ((enabled & PASS_TWO) != '0) begin
        if (pass_two_first < 0) pass_two_first = cycle;
        pass_two_last = cycle;
      end
      if (run_first < 0 && enabled != '0) run_first = cycle;
      foreach (first_enabled[memory]) if (enabled[memory] && first_enabled[memory] < 0) first_enabled[memory] = cycle;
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
      activity_memories = activity_pass == 1 ? PASS_ONE : PASS_TWO;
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

  // RESET DURING A PASS
  // +reset_pass=N pulls rst_n low RESET_OFFSET cycles into pass N, while the buffers still run in pass 1,
  // and reads the macro pins around it. The collars' enable and access registers clear together, so
  // BIST_EN falls in the middle of an access of every memory of the pass, which the macros' switch-over
  // rule does not allow. A whole run must then pass as after power-up.
  localparam int RESET_OFFSET = 4500;
  localparam real RESET_DELAY_NS = 3.0;    // after the rising edge that starts the access

  // The same order, BIST_EN of either port and the functional enables
  wire [MEMORIES-1:0] bist_en = {
    dut.\u_core.u_law_east_high.u_sram.u_macro .A_BIST_EN,
    dut.\u_core.u_law_west_high.u_sram.u_macro .A_BIST_EN,
    dut.\u_core.u_law_east_low.u_sram.u_macro .A_BIST_EN,
    dut.\u_core.u_law_west_low.u_sram.u_macro .A_BIST_EN,
    dut.\u_core.g_slice[7].u_slice.u_buffer.u_macro .A_BIST_EN | dut.\u_core.g_slice[7].u_slice.u_buffer.u_macro .B_BIST_EN,
    dut.\u_core.g_slice[6].u_slice.u_buffer.u_macro .A_BIST_EN | dut.\u_core.g_slice[6].u_slice.u_buffer.u_macro .B_BIST_EN,
    dut.\u_core.g_slice[5].u_slice.u_buffer.u_macro .A_BIST_EN | dut.\u_core.g_slice[5].u_slice.u_buffer.u_macro .B_BIST_EN,
    dut.\u_core.g_slice[4].u_slice.u_buffer.u_macro .A_BIST_EN | dut.\u_core.g_slice[4].u_slice.u_buffer.u_macro .B_BIST_EN,
    dut.\u_core.g_slice[3].u_slice.u_buffer.u_macro .A_BIST_EN | dut.\u_core.g_slice[3].u_slice.u_buffer.u_macro .B_BIST_EN,
    dut.\u_core.g_slice[2].u_slice.u_buffer.u_macro .A_BIST_EN | dut.\u_core.g_slice[2].u_slice.u_buffer.u_macro .B_BIST_EN,
    dut.\u_core.g_slice[1].u_slice.u_buffer.u_macro .A_BIST_EN | dut.\u_core.g_slice[1].u_slice.u_buffer.u_macro .B_BIST_EN,
    dut.\u_core.g_slice[0].u_slice.u_buffer.u_macro .A_BIST_EN | dut.\u_core.g_slice[0].u_slice.u_buffer.u_macro .B_BIST_EN
  };
  wire [MEMORIES-1:0] functional = {
    dut.\u_core.u_law_east_high.u_sram.u_macro .A_MEN,
    dut.\u_core.u_law_west_high.u_sram.u_macro .A_MEN,
    dut.\u_core.u_law_east_low.u_sram.u_macro .A_MEN,
    dut.\u_core.u_law_west_low.u_sram.u_macro .A_MEN,
    dut.\u_core.g_slice[7].u_slice.u_buffer.u_macro .A_MEN | dut.\u_core.g_slice[7].u_slice.u_buffer.u_macro .B_MEN,
    dut.\u_core.g_slice[6].u_slice.u_buffer.u_macro .A_MEN | dut.\u_core.g_slice[6].u_slice.u_buffer.u_macro .B_MEN,
    dut.\u_core.g_slice[5].u_slice.u_buffer.u_macro .A_MEN | dut.\u_core.g_slice[5].u_slice.u_buffer.u_macro .B_MEN,
    dut.\u_core.g_slice[4].u_slice.u_buffer.u_macro .A_MEN | dut.\u_core.g_slice[4].u_slice.u_buffer.u_macro .B_MEN,
    dut.\u_core.g_slice[3].u_slice.u_buffer.u_macro .A_MEN | dut.\u_core.g_slice[3].u_slice.u_buffer.u_macro .B_MEN,
    dut.\u_core.g_slice[2].u_slice.u_buffer.u_macro .A_MEN | dut.\u_core.g_slice[2].u_slice.u_buffer.u_macro .B_MEN,
    dut.\u_core.g_slice[1].u_slice.u_buffer.u_macro .A_MEN | dut.\u_core.g_slice[1].u_slice.u_buffer.u_macro .B_MEN,
    dut.\u_core.g_slice[0].u_slice.u_buffer.u_macro .A_MEN | dut.\u_core.g_slice[0].u_slice.u_buffer.u_macro .B_MEN
  };

  function automatic string memory_list(logic [MEMORIES-1:0] memories);
    string names [MEMORIES] = '{"buffer_0", "buffer_1", "buffer_2", "buffer_3", "buffer_4", "buffer_5", "buffer_6",
                                "buffer_7", "law_west_low", "law_east_low", "law_west_high", "law_east_high"};
    string text = "";
    for (int memory = 0; memory < MEMORIES; memory++) begin
      if (memories[memory]) text = {text, text == "" ? "" : ", ", names[memory]};
    end
    return text == "" ? "none" : text;
  endfunction
`endif

  // RUN
  int errors = 0;
  int reset_pass = 0;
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

`ifdef OLIFANTS_512
  task automatic reset_during_pass();
    logic [MEMORIES-1:0] pass_memories;
    logic [MEMORIES-1:0] en_before;
    logic [MEMORIES-1:0] access_before;
    logic [MEMORIES-1:0] en_after;
    logic [MEMORIES-1:0] access_after;
    logic [MEMORIES-1:0] functional_after;
    string               label;

    pass_memories = reset_pass == 1 ? PASS_ONE : PASS_TWO;
    label = $sformatf("MBIST reset in pass %0d", reset_pass);
    @(negedge clk_core iff rst_n === 1'b1 && (enabled & pass_memories) != '0);
    repeat (RESET_OFFSET) @(posedge clk_core);
    #(RESET_DELAY_NS - 1.0);
    en_before = bist_en;
    access_before = enabled;
    #(1.0);
    rst_n = 1'b0;
    #(1.0);
    en_after = bist_en;
    access_after = enabled;
    functional_after = functional;

    $display("%s, %0d cycles into it: BIST_EN falls with BIST_MEN high on %s", label, RESET_OFFSET,
             memory_list(en_before & ~en_after & access_before));
    $display("%s: BIST_EN falls with BIST_MEN low on %s", label, memory_list(en_before & ~en_after & ~access_before));
    $display("%s: after the fall BIST_EN high on %s, BIST_MEN high on %s, functional MEN high on %s", label,
             memory_list(en_after), memory_list(access_after), memory_list(functional_after));
    check(en_before === '1 && en_after === '0, $sformatf("%s: BIST_EN %b before and %b after, every memory's high then low expected",
                                                         label, en_before, en_after));
    check(access_before === pass_memories, $sformatf("%s: BIST_MEN high on %b as BIST_EN falls, %b expected",
                                                     label, access_before, pass_memories));
    check(access_after === '0 && functional_after === '0, $sformatf("%s: BIST_MEN %b and functional MEN %b after the fall",
                                                                    label, access_after, functional_after));

    #(200.0);
    rst_n = 1'b1;
    repeat (20) @(posedge clk_core);
    spi.read(FLAGS, value);
    check(value === 16'h0000, $sformatf("%s: FLAGS reads %h after the release", label, value));
    spi.read(STATUS, value);
    check(value === 16'h0000, $sformatf("%s: STATUS reads %h after the release", label, value));
    spi.read(MBIST_RESULT, value);
    check(value === 16'h0000, $sformatf("%s: MBIST_RESULT reads %h after the release", label, value));

    // The whole run is judged from here on
    most_at_once = 0;
    most_enabled = '0;
    pass_one_last = -1;
    pass_two_first = -1;
    pass_two_last = -1;
    run_first = -1;
    first_enabled = '{default: -1};
  endtask
`endif

  initial begin
`ifdef OLIFANTS_512
    if ($value$plusargs("reset_pass=%d", reset_pass) && !(reset_pass inside {1, 2})) begin
      $display("FAIL MBIST: +reset_pass must be 1 or 2");
      $finish;
    end
`else
    if ($test$plusargs("reset_pass")) begin
      $display("FAIL MBIST: +reset_pass needs the two passes of Olifants-RBF-512");
      $finish;
    end
`endif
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

`ifdef OLIFANTS_512
    if (reset_pass != 0) begin
      reset_during_pass();
      spi.write(COMMAND, 16'h0001);
      start_ns = spi.last_edge_ns;
      spi.read(STATUS, value);
      check(value[MBIST_RUNNING] === 1'b1, $sformatf("STATUS reads %h after the start that follows the reset", value));
    end
`endif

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
    if (stuck_every || stuck_one >= 0)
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
    check(pass_two_first > pass_one_last && pass_one_last > 0, $sformatf("%s first enabled in cycle %0d, %s last in %0d",
                                                                          PASS_TWO_TEXT, pass_two_first, PASS_ONE_TEXT, pass_one_last));
`ifdef OLIFANTS_2V1
    foreach (first_enabled[memory]) begin
      pass_one_seen[memory] = first_enabled[memory] >= 0 && first_enabled[memory] == run_first;
      pass_two_seen[memory] = first_enabled[memory] > run_first;
    end
    check(pass_one_seen === PASS_ONE && pass_two_seen === PASS_TWO,
          $sformatf("memories %b enabled in the first pass and %b in the second, %b and %b expected",
                    pass_one_seen, pass_two_seen, PASS_ONE, PASS_TWO));
`endif
`endif

    $display("MBIST: irq %0d core cycles after the 24th edge of the start write", run_cycles);
    $display("MBIST: FLAGS %h, MBIST_RESULT %h, STATUS %h", flags, result, value);
`ifdef OLIFANTS_512
    $display("MBIST: at most %0d memories enabled at once (%b), %s until cycle %0d, %s cycles %0d to %0d",
             most_at_once, most_enabled, PASS_ONE_TEXT, pass_one_last, PASS_TWO_TEXT, pass_two_first, pass_two_last);
`ifdef OLIFANTS_2V1
    $display("MBIST: memories %b enabled in the first pass, %b in the second", pass_one_seen, pass_two_seen);
`endif
`endif
    if (errors == 0 && reset_pass != 0)
      $display("PASS MBIST: %s, reset in pass %0d and a whole run after it, MBIST_RESULT %h", MEMORY_TEXT, reset_pass, result);
    else if (errors == 0)
      $display("PASS MBIST: %s, MBIST_RESULT %h", MEMORY_TEXT, result);
    else
      $display("FAIL MBIST: %0d errors, MBIST_RESULT %h, MBIST_FAIL %b", errors, result, flags[MBIST_FAIL]);
    $finish;
  end

endmodule
