`timescale 1ns/1ps

module reset_check_tb;

  localparam real CORE_HALF_NS = 5.0;
  localparam real RESET_NS = 100.0;     // the specification's minimum length of rst_n low
  localparam real ASSERT_NS = 49.0;     // 1 ns before a falling clk_core edge, with no rising edge between
  localparam real MISO_OFF_NS = 100.0;  // the MISO pad must be off this long after spi_cs_n rises
  localparam int CHECK_CYCLES = 600;

  // PORTS
  logic        clk_core = 1'b0;
  logic        rst_n = 1'b1;
  logic        trig = 1'b0;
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
    .trig(trig),
    .irq(irq),
    .out_clk(out_clk),
    .out_frame(out_frame),
    .out_data(out_data)
  );

  adc_source adc (.adc_clk(adc_clk), .adc_frame(adc_frame), .adc_data(adc_data));
  spi_host spi (.sclk(spi_sclk), .cs_n(spi_cs_n), .mosi(spi_mosi), .miso(spi_miso));

  always #(CORE_HALF_NS) clk_core = ~clk_core;

  // OUTPUT MONITOR
  bit   checking = 0;
  bit   released = 0;
  int   unknowns = 0;
  int   errors = 0;
  int   out_clk_rises = 0;
  real  acted_ns = 0.0;
  real  cs_high_ns = -1000.0;
  bit   random_start = 0;

  task automatic report(bit unknown, string message);
    if (unknown) unknowns++;
    else errors++;
    if (unknowns + errors <= 10) $error("%0.1f ns: %s", $realtime, message);
  endtask

  always @(posedge spi_cs_n) cs_high_ns = $realtime;

  always @(posedge out_clk) if (released) out_clk_rises++;

  task automatic check_outputs();
    if ($isunknown({out_data, out_frame, out_clk, irq}))
      report(1, $sformatf("unknown output: out_data %b out_frame %b out_clk %b irq %b", out_data, out_frame, out_clk, irq));
    if (spi_miso === 1'bx)
      report(1, "spi_miso unknown");
    if (spi_cs_n && $realtime - cs_high_ns > MISO_OFF_NS && spi_miso !== 1'bz)
      report(0, $sformatf("spi_miso driven (%b) while spi_cs_n is high", spi_miso));
    if (out_data !== 8'h00 || out_frame !== 1'b0)
      report(0, $sformatf("link not idle: out_data %h out_frame %b", out_data, out_frame));
    if (irq !== 1'b0)
      report(0, "irq set after reset");
    if (!released && out_clk !== 1'b0)
      report(0, "out_clk not held low in reset");
  endtask

  always @(out_data or out_frame or out_clk or irq or spi_miso or clk_core) begin
    if (checking) check_outputs();
  end

  // RESET AND CHECK
  logic [15:0] id;
  real checked_ns;

  initial begin
    random_start = $test$plusargs("random_start");
    #(ASSERT_NS) rst_n = 1'b0;
    @(negedge clk_core);
    #0.5;
    acted_ns = $realtime;
    checking = 1;
    check_outputs();
    #(RESET_NS - ($realtime - ASSERT_NS)) rst_n = 1'b1;
    released = 1;

    repeat (20) @(posedge clk_core);
    spi.read(7'h00, id);
    if (spi.unknown_bits != 0 || $isunknown(id)) report(1, $sformatf("ID read back as %h", id));
    repeat (CHECK_CYCLES) @(posedge clk_core);
    checking = 0;
    checked_ns = $realtime;

    if (out_clk_rises < CHECK_CYCLES / 2)
      report(0, $sformatf("out_clk rose %0d times after the release", out_clk_rises));
    $display("reset: rst_n low %0.1f ns from %0.1f ns, outputs checked from %0.1f ns to %0.1f ns",
             RESET_NS, ASSERT_NS, acted_ns, checked_ns);
    $display("ID %h, out_clk rises after the release %0d", id, out_clk_rises);
    if (unknowns + errors == 0)
      $display("PASS reset check: no control output unknown after reset (%s start)", random_start ? "random" : "unknown");
    else
      $display("FAIL reset check: %0d unknown outputs, %0d other errors (%s start)", unknowns, errors,
               random_start ? "random" : "unknown");
    $finish;
  end

endmodule
