`timescale 1ns/1ps

module latency_tb;

  localparam real CORE_HALF_NS = 5.0;
  localparam real SAMPLE_NS = 1.0;      // pins are sampled this long before each rising clk_core edge
  localparam int  FIRE_SAMPLES = 24;
  localparam int  SEARCH_EDGES = 20;
  localparam int  LOW_BYTE_EDGE = 12;   // edge of the low byte's launch, counted from the read address edge
  localparam real TIMEOUT_NS = 300000.0;

  // REGISTERS
  localparam logic [6:0] COMMAND = 7'h02;
  localparam logic [6:0] FLAGS = 7'h04;
  localparam logic [6:0] FIRE_LEN = 7'h06;
  localparam logic [6:0] LAW_ADDR = 7'h09;
  localparam logic [6:0] LAW_DATA0 = 7'h0A;

  // LAW OF ELEMENT 0, LINE 0
  // TAU0 2.0 samples, PD -2^19 and PK 0 so that the delay never advances, W 1.0. Line 0 then carries
  // channel 0 delayed by two samples, and every other law is zero after MBIST.
  localparam logic [63:0] LAW = {13'd32, 20'h80000, 20'h00000, 11'h400};

  // PORTS
  logic        clk_core = 1'b0;
  logic        rst_n = 1'b0;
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

  // CLOCK AND EDGE LOG
  // Sampling just before each edge sees what that edge clocks in, and what the edge before it launched.
  int          edge_count = 0;
  bit          read_pending = 0;
  int          read_edge [$];
  logic [15:0] read_data [$];
  int          byte_edge [$];
  logic [8:0]  byte_value [$];

  initial begin
    forever begin
      #(CORE_HALF_NS - SAMPLE_NS);
      if (read_pending) begin
        read_edge.push_back(edge_count);
        read_data.push_back(dut.\u_core.g_slice[0].u_slice.u_buffer.u_macro .B_DOUT);
      end
      byte_edge.push_back(edge_count);
      byte_value.push_back({out_frame, out_data});
      read_pending = dut.\u_core.g_slice[0].u_slice.u_buffer.u_macro .B_MEN === 1'b1 &&
                     dut.\u_core.g_slice[0].u_slice.u_buffer.u_macro .B_REN === 1'b1 &&
                     dut.\u_core.g_slice[0].u_slice.u_buffer.u_macro .B_BIST_EN === 1'b0;
      #(SAMPLE_NS);
      clk_core = 1'b1;
      edge_count++;
      #(CORE_HALF_NS);
      clk_core = 1'b0;
    end
  end

  // FIRING
  int errors = 0;
  int sums = 0;
  int high_edges = -1;
  int low_edges = -1;

  task automatic check(bit condition, string message);
    if (!condition) begin
      errors++;
      if (errors <= 10) $error("%s", message);
    end
  endtask

  initial begin
    logic [15:0] value;

    #200 rst_n = 1'b1;
    repeat (20) @(posedge clk_core);

    // MBIST leaves every memory at zero
    spi.write(COMMAND, 16'h0001);
    fork
      @(posedge irq);
      #(TIMEOUT_NS);
    join_any
    disable fork;
    check(irq === 1'b1, "MBIST did not finish");
    spi.write(FLAGS, 16'h00FF);

    spi.write(LAW_ADDR, 16'h0000);
    for (int part = 0; part < 4; part++) spi.write(LAW_DATA0 + 7'(part), LAW[16 * part +: 16]);
    spi.write(COMMAND, 16'h0002);
    spi.write(FIRE_LEN, 16'(FIRE_SAMPLES));

    @(posedge clk_core);
    #2 trig = 1'b1;
    #100 trig = 1'b0;
    repeat (4 * (FIRE_SAMPLES + 12)) @(posedge clk_core);
    // The zero laws of the other engines are clamped to TAU_MIN, which sets RANGE.
    spi.read(FLAGS, value);
    check((value & ~16'h0002) === 16'h0000, $sformatf("FLAGS reads %h after the firing", value));

    // MATCH SUMS TO READS
    // A line-0 sum starts where out_frame rises. Both lines read the same sample, line 0 first.
    for (int index = 1; index + 1 < byte_edge.size(); index++) begin
      if (byte_value[index][8] === 1'b1 && byte_value[index - 1][8] === 1'b0) begin
        logic [15:0] sum;
        int high;
        int read_at;
        sum = {byte_value[index][7:0], byte_value[index + 1][7:0]};
        high = byte_edge[index];
        check(!$isunknown(sum), $sformatf("unknown sum at edge %0d", high));
        if (sum == 16'h0000) continue;
        read_at = -1;
        foreach (read_edge[entry]) begin
          if (read_at < 0 && read_edge[entry] < high && read_edge[entry] >= high - SEARCH_EDGES &&
              read_data[entry][11:0] == sum[11:0])
            read_at = read_edge[entry];
        end
        check(read_at >= 0 && sum[15:12] == 4'h0, $sformatf("sum %h at edge %0d matches no read", sum, high));
        if (read_at < 0) continue;
        sums++;
        if (high_edges < 0) begin
          high_edges = high - read_at;
          low_edges = byte_edge[index + 1] - read_at;
        end
        check(high - read_at == high_edges && byte_edge[index + 1] - read_at == low_edges && byte_value[index + 1][8] === 1'b1,
              $sformatf("sum %h: bytes %0d and %0d edges after its read", sum, high - read_at, byte_edge[index + 1] - read_at));
      end
    end
    check(sums >= FIRE_SAMPLES - 2, $sformatf("%0d sums traced, %0d expected", sums, FIRE_SAMPLES - 2));
    check(low_edges == LOW_BYTE_EDGE, $sformatf("low byte launched %0d edges after its read, %0d specified",
                                                low_edges, LOW_BYTE_EDGE));

    $display("latency: %0d line-0 sums traced to their channel 0 reads", sums);
    $display("EDGES read_to_high_byte %0d", high_edges);
    $display("EDGES read_to_low_byte %0d", low_edges);
    if (errors == 0)
      $display("PASS latency edges: every sum at the same edge count");
    else
      $display("FAIL latency edges: %0d errors", errors);
    $finish;
  end

endmodule
