// March C- sequencer driving the BIST collars of all ten memories.
module mbist (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,

  // CONTROL
  input  logic                   start,               // one-cycle grant from firing_ctrl
  output logic                   busy,
  output logic                   done,                // one-cycle pulse, result valid
  output logic [9:0]             result,              // [7:0] channel buffers, [8] law west, [9] law east
  input  logic [9:0]             fail,                // collar fail bits, same order as result

  // SHARED BUS
  output logic                   bist_run,
  output logic                   bist_clear,
  output logic                   bist_hold,
  output logic                   bist_enable,

  // LAW MEMORY BUS
  output logic                   law_bist_access,
  output logic                   law_bist_write,
  output logic                   law_bist_read,
  output logic [9:0]             law_bist_addr,
  output logic                   law_bist_data,

  // CHANNEL BUFFER BUS
  output logic                   buffer_bist_access,
  output logic                   buffer_bist_write,
  output logic                   buffer_bist_read,
  output logic [8:0]             buffer_bist_addr,
  output logic                   buffer_bist_data
);

  // CLOCK GATE
  logic sequencer_clk;

  // Open during reset, so gated registers are cleared from any power-up state of the reset synchronizer
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start | busy | done | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (sequencer_clk)
  );

  // SEQUENCE
  typedef enum logic [1:0] {
    IDLE,
    ENTER,
    MARCH,
    LEAVE
  } state_t;

  state_t     state;
  logic [2:0] step;
  logic [1:0] finishing;                               // engine on its last operation or done

  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
      result <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= ENTER;
            step <= '0;
            result <= '0;
          end
        end
        ENTER: begin
          step <= step + 3'd1;
          if (step == 3'd4) begin
            state <= MARCH;
          end
        end
        MARCH: begin
          step <= '0;
          if (&finishing) begin
            state <= LEAVE;
          end
        end
        default: begin
          step <= step + 3'd1;
          if (step == 3'd4) begin
            state <= IDLE;
            result <= fail;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  assign busy = state != IDLE;

  // SWITCH-OVER
  // Functional enables drop three cycles before BIST_EN rises and stay low two cycles after
  // it falls, and BIST_MEN is idle for a cycle on each side, as the macros require.
  assign bist_run = busy;
  assign bist_clear = state == ENTER && step == 3'd0;
  assign bist_hold = state == ENTER || state == MARCH || (state == LEAVE && step < 3'd3);
  assign bist_enable = (state == ENTER && step >= 3'd3) || state == MARCH || (state == LEAVE && step == 3'd0);

  // MARCH ENGINES
  // Engine 0 walks the law memories and engine 1 the channel buffers, which finish halfway
  // and then stay idle until the law memories are done.
  generate
    for (genvar engine = 0; engine < 2; engine++) begin : g_engine
      localparam int WIDTH = engine == 0 ? 10 : 9;

      logic [2:0]       element;                       // March C- element, 6 when finished
      logic             second;                        // write of a read-write element
      logic [WIDTH-1:0] count;
      logic             finished;
      logic             two_operations;
      logic             descending;
      logic             access;
      logic             write;
      logic             data;
      logic [WIDTH-1:0] address;

      assign finished = element == 3'd6;
      assign two_operations = element >= 3'd1 && element <= 3'd4;
      assign descending = element == 3'd3 || element == 3'd4;
      assign finishing[engine] = finished || (element == 3'd5 && &count);

      always_ff @(posedge sequencer_clk or negedge rst_n) begin
        if (!rst_n) begin
          element <= '0;
          second <= 1'b0;
          count <= '0;
        end else if (state != MARCH) begin
          element <= '0;
          second <= 1'b0;
          count <= '0;
        end else if (!finished) begin
          if (two_operations && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            count <= count + 1'b1;
            if (&count) begin
              element <= element + 3'd1;
            end
          end
        end
      end

      // Operation decode
      assign access = state == MARCH && !finished;
      assign write = element == 3'd0 || second;
      assign data = second ? element[0] : !element[0] && element != 3'd0;
      assign address = descending ? ~count : count;

      if (engine == 0) begin : g_law
        assign law_bist_access = access;
        assign law_bist_write = write;
        assign law_bist_read = !write;
        assign law_bist_addr = address;
        assign law_bist_data = data;
      end else begin : g_buffer
        assign buffer_bist_access = access;
        assign buffer_bist_write = write;
        assign buffer_bist_read = !write;
        assign buffer_bist_addr = address;
        assign buffer_bist_data = data;
      end
    end
  endgenerate

endmodule
