`timescale 1ns/1ps

module spi_master (
  output logic spi_sclk,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  logic spi_miso
);

  // TIMING
  real half_ns = 40.0;                  // 12.5 MHz, shortest high and low time
  real gap_ns = 80.0;
  real setup_window_ns = 20.0;          // miso must be settled this long before a sampling edge

  int  errors = 0;
  int  writes = 0;                      // whole write frames
  int  edge_count = 0;
  bit  busy = 0;
  real last_miso_change = 0.0;
  real last_deselect = -1000.0;
  real last_rise_ns = 0.0;
  real clock_period_ns = 10.0;

  initial begin
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  end

  // spi_miso moves only at the third clk_core edge after a rising spi_sclk edge
  always @(spi_miso) begin
    last_miso_change = $realtime;
    if (!spi_cs_n && edge_count > 0 && ($realtime - last_rise_ns < 2.0 * clock_period_ns - 0.02 ||
                                         $realtime - last_rise_ns > 3.0 * clock_period_ns + 0.02)) begin
      errors++;
      $display("[%0.1f ns] ERROR: spi_miso moved %0.2f ns after rising spi_sclk edge %0d", $realtime, $realtime - last_rise_ns, edge_count);
    end
  end

  // Time from the falling spi_cs_n to the 24th rising edge
  function automatic real edge24_offset();
    return half_ns + 23.0 * 2.0 * half_ns;
  endfunction

  // One frame of count bits; a start time of 0 or less starts at once
  task automatic frame(input logic [23:0] bits, input int count, input real start_ns,
                       output logic [15:0] read_data);
    logic [23:0] sampled;
    real edge_time;
    wait (!busy);
    busy = 1;
    if (start_ns > 0.0 && start_ns < $realtime) begin
      errors++;
      $display("[%0.1f ns] ERROR: bench late for a timed SPI frame", $realtime);
    end
    if (start_ns > 0.0 && start_ns > $realtime) #(start_ns - $realtime);
    if ($realtime - last_deselect < gap_ns) #(gap_ns - ($realtime - last_deselect));
    sampled = '0;
    edge_count = 0;
    spi_cs_n = 1'b0;
    for (int i = 0; i < count; i++) begin
      spi_mosi = (i < 24) ? bits[23 - i] : 1'($urandom);
      #(half_ns);
      spi_sclk = 1'b1;
      edge_time = $realtime;
      last_rise_ns = edge_time;
      edge_count = i + 1;
      if (bits[23] && i >= 24 && spi_miso !== 1'b0) begin
        errors++;
        $display("[%0.1f ns] ERROR: spi_miso not 0 after bit 0", $realtime);
      end
      if (bits[23] && i < 24) begin
        sampled[23 - i] = spi_miso;
        if (i >= 8 && edge_time - last_miso_change < setup_window_ns) begin
          errors++;
          $display("[%0.1f ns] ERROR: spi_miso changed %0.1f ns before rising edge %0d",
                   $realtime, edge_time - last_miso_change, i + 1);
        end
      end
      #(half_ns);
      spi_sclk = 1'b0;
    end
    #(half_ns);
    spi_cs_n = 1'b1;
    last_deselect = $realtime;
    if (bits[23] && count >= 24 && sampled[23:16] != 8'h00) begin
      errors++;
      $display("[%0.1f ns] ERROR: spi_miso not 0 before the data bits (%02h)", $realtime, sampled[23:16]);
    end
    read_data = sampled[15:0];
    if (!bits[23] && count >= 24) writes++;
    busy = 0;
  endtask

  task automatic write(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] unused;
    frame({1'b0, address, data}, 24, 0.0, unused);
  endtask

  task automatic read(input logic [6:0] address, output logic [15:0] data);
    frame({1'b1, address, 16'h0000}, 24, 0.0, data);
  endtask

  // Write whose 24th rising edge comes at edge_ns
  task automatic write_at(input logic [6:0] address, input logic [15:0] data, input real edge_ns);
    logic [15:0] unused;
    frame({1'b0, address, data}, 24, edge_ns - edge24_offset(), unused);
  endtask

endmodule
