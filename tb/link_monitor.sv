`timescale 1ns/1ps

module link_monitor (
  input logic       clk_core,
  input logic       rst_n,
  input logic       test_mode,
  input longint     cycle,
  input logic       out_clk,
  input logic       out_frame,
  input logic [7:0] out_data
);

  typedef struct packed {
    longint      cycle;                 // cycle of the line-0 high byte
    logic [15:0] line0;
    logic [15:0] line1;
  } group_t;

  group_t groups [$];
  int     errors = 0;
  real    half_period_ns = 5.0;
  bit     quiet = 0;

  typedef enum int {IDLE, LINE0_HIGH, LINE0_LOW, LINE1_HIGH} state_t;
  state_t state = IDLE;
  group_t current;
  real    last_edge_ns = 0.0;
  longint last_toggle_cycle = 0;

  function automatic bit active();
    return rst_n && !test_mode && !quiet;
  endfunction

  task automatic report(string message);
    errors++;
    if (errors <= 20) $display("[%0.1f ns] ERROR: link: %s (cycle %0d)", $realtime, message, cycle);
  endtask

  // PULSE WIDTH
  always @(out_clk) begin
    if (!test_mode && $realtime - last_edge_ns < 0.9 * half_period_ns && $realtime > 1.0) begin
      report($sformatf("out_clk pulse of %0.2f ns", $realtime - last_edge_ns));
    end
    last_edge_ns = $realtime;
    last_toggle_cycle = cycle;
  end

  // RESET HOLD AND RUNNING CLOCK
  longint release_cycle = 0;
  bit  first_rise_pending = 0;
  int  falling_in_reset = 0;

  // At power-up rst_n can start low with no edge, and the reset then acts at the first clk_core edge.
  // The hold is judged from the second rising edge in that case, and at once after a falling rst_n.
  int  rising_in_reset = 0;

  always @(negedge rst_n) begin
    falling_in_reset = 0;
    rising_in_reset = 2;
    #0.1;
    if (!test_mode && (out_frame || out_data != 8'h00)) report("out_data or out_frame not cleared at once by rst_n");
  end

  // The core reset ends at the second clk_core edge after rst_n rises
  always @(posedge rst_n) begin
    rising_in_reset = 0;
    release_cycle = cycle;
    first_rise_pending = !test_mode;
  end

  always @(posedge out_clk) begin
    if (first_rise_pending && rst_n) begin
      if (cycle != release_cycle + 2) begin
        report($sformatf("out_clk first rises %0d cycles after rst_n rises", cycle - release_cycle));
      end
      first_rise_pending = 0;
    end
  end

  always @(clk_core) begin
    if (!rst_n && clk_core) rising_in_reset++;
    if (!rst_n && !test_mode && rising_in_reset >= 2) begin
      if (out_frame || out_data != 8'h00) report("out_data or out_frame set during reset");
      if (clk_core && falling_in_reset > 0 && out_clk) report("out_clk not stopped low after a falling clk_core edge in reset");
      if (!clk_core) falling_in_reset++;
    end
  end

  always @(negedge clk_core) begin
    if (!rst_n) begin
      state = IDLE;
      last_toggle_cycle = cycle + 4;
    end else begin
      if (test_mode) last_toggle_cycle = cycle + 4;
      if (!test_mode && cycle - last_toggle_cycle > 3 && cycle > 8) begin
        report("out_clk stopped outside reset");
        last_toggle_cycle = cycle;
      end
      if (!active()) state = IDLE;
    end
  end

  // BYTE CAPTURE
  always @(posedge out_clk) begin
    if (active()) begin
      case (state)
        IDLE: begin
          if (out_frame) begin
            current.cycle = cycle;
            current.line0[15:8] = out_data;
            state = LINE0_HIGH;
          end else if (out_data != 8'h00) begin
            report($sformatf("byte %02h outside a firing", out_data));
          end
        end
        LINE0_LOW: begin
          if (out_frame) report("out_frame set on the line-1 high byte");
          if (cycle != current.cycle + 2) report("line-1 high byte out of its cycle");
          current.line1[15:8] = out_data;
          state = LINE1_HIGH;
        end
        default: begin
          report("out_clk rose inside a byte pair");
          state = IDLE;
        end
      endcase
    end
  end

  always @(negedge out_clk) begin
    if (active()) begin
      case (state)
        IDLE: begin
          if (out_frame) report("out_frame rises on a low byte");
          if (out_data != 8'h00) report($sformatf("byte %02h outside a firing", out_data));
        end
        LINE0_HIGH: begin
          if (!out_frame) report("out_frame cleared on the line-0 low byte");
          if (cycle != current.cycle + 1) report("line-0 low byte out of its cycle");
          current.line0[7:0] = out_data;
          state = LINE0_LOW;
        end
        LINE1_HIGH: begin
          if (out_frame) report("out_frame set on the line-1 low byte");
          if (cycle != current.cycle + 3) report("line-1 low byte out of its cycle");
          current.line1[7:0] = out_data;
          groups.push_back(current);
          state = IDLE;
        end
        default: begin
          report("out_clk fell inside a byte pair");
          state = IDLE;
        end
      endcase
    end
  end

endmodule
