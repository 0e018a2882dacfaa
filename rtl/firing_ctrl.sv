// Trigger acceptance, slot phase and the firing sequence.
module firing_ctrl
  import olifants_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // REQUESTS
  input  logic                  trig_sync,
  input  logic                  adc_in_reset,
  input  logic                  mbist_busy,
  input  logic                  mbist_request,
  input  logic [COUNT_BITS-1:0] fire_len,
  input  logic [6:0]            line_pair,

  // SCHEDULE
  output logic [1:0]            phase,
  output logic                  slot_start,
  output logic                  firing_busy,
  output logic                  law_load_busy,

  // EVENTS
  output logic                  trig_ignored,
  output logic                  mbist_refused,
  output logic                  mbist_start,

  // LAW LOAD
  output logic                  law_hold,
  output logic                  law_read,
  output logic [LAW_ADDR-1:0]   law_read_addr,
  output logic                  law_preset,
  output logic                  preset_line,
  output logic [1:0]            preset_element,
  output logic                  window_clear,

  // SAMPLES
  output logic                  sample_active,
  output logic [COUNT_BITS-1:0] sample_index
);

  // SLOT PHASE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
      slot_start <= 1'b1;
    end else begin
      phase <= phase + 2'd1;
      slot_start <= phase == 2'd3;
    end
  end

  // TRIGGER EDGE
  // The history starts at 1, so a trig held high through reset gives no edge.
  logic trig_history;
  logic trig_edge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_history <= 1'b1;
    end else begin
      trig_history <= trig_sync;
    end
  end

  assign trig_edge = trig_sync && !trig_history;

  // ARBITRATION
  // A granted MBIST start counts as busy until the sequencer reports busy one cycle later.
  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    LOAD,
    RUN,
    DRAIN
  } state_t;

  state_t state;
  logic   idle;
  logic   accept;

  assign idle = state == IDLE && !mbist_busy && !mbist_start && !adc_in_reset;
  assign accept = trig_edge && idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_ignored <= 1'b0;
      mbist_start <= 1'b0;
      mbist_refused <= 1'b0;
    end else begin
      trig_ignored <= trig_edge && !idle;
      mbist_start <= mbist_request && idle && !trig_edge;
      mbist_refused <= mbist_request && !(idle && !trig_edge);
    end
  end

  // FIRING SETTINGS
  logic [COUNT_BITS-1:0] fire_len_latched;
  logic [6:0]            line_pair_latched;
  logic [6:0]            line_pair_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fire_len_latched <= '0;
      line_pair_latched <= '0;
    end else if (accept) begin
      fire_len_latched <= fire_len;
      line_pair_latched <= line_pair;
    end
  end

  assign line_pair_next = accept ? line_pair : line_pair_latched;

  // SEQUENCE
  // step counts the cycles of the law load and of the drain, so step[1:0] equals phase there.
  state_t                state_next;
  logic [3:0]            step;
  logic [3:0]            step_next;
  logic [COUNT_BITS-1:0] sample_next;
  logic [2:0]            preset_step;

  always_comb begin
    state_next = state;
    step_next = step + 4'd1;
    sample_next = sample_index;
    case (state)
      IDLE: begin
        if (accept) begin
          state_next = phase == 2'd3 ? LOAD : WAIT;
        end
        step_next = '0;
      end
      WAIT: begin
        if (phase == 2'd3) begin
          state_next = LOAD;
        end
        step_next = '0;
      end
      LOAD: begin
        if (step == 4'd15) begin
          state_next = fire_len_latched == '0 ? DRAIN : RUN;
          sample_next = '0;
        end
      end
      RUN: begin
        step_next = '0;
        if (phase == 2'd3) begin
          if (sample_index == fire_len_latched - 1'b1) begin
            state_next = DRAIN;
          end else begin
            sample_next = sample_index + 1'b1;
          end
        end
      end
      default: begin
        if (step == 4'd15) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  assign preset_step = step_next[2:0] - 3'd2;

  // Outputs are registered because each one drives a long route to the memories or slices
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
      sample_index <= '0;
      firing_busy <= 1'b0;
      law_load_busy <= 1'b0;
      law_hold <= 1'b0;
      law_read <= 1'b0;
      law_read_addr <= '0;
      law_preset <= 1'b0;
      preset_line <= 1'b0;
      preset_element <= '0;
      window_clear <= 1'b0;
      sample_active <= 1'b0;
    end else begin
      state <= state_next;
      step <= step_next;
      sample_index <= sample_next;
      firing_busy <= state_next != IDLE;
      law_load_busy <= state_next == WAIT || state_next == LOAD;
      law_hold <= state_next == WAIT || (state_next == LOAD && !step_next[3]);
      law_read <= state_next == LOAD && !step_next[3];
      law_read_addr <= {line_pair_next, step_next[2:0]};
      law_preset <= state_next == LOAD && step_next >= 4'd2 && step_next <= 4'd9;
      preset_line <= preset_step[2];
      preset_element <= preset_step[1:0];
      window_clear <= state_next == LOAD && step_next == 4'd0;
      sample_active <= state_next == RUN;
    end
  end

endmodule
