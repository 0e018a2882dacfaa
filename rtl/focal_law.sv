// Delay recursion and read address of one element on one receive line.
module focal_law
  import olifants_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // LAW PRESET
  input  logic                            preset,
  input  logic [TAU_BITS-1:0]             tau_initial,       // TAU0
  input  logic signed [PRESET_BITS-1:0]   decision_preset,   // PD
  input  logic signed [PRESET_BITS-1:0]   increment_preset,  // PK

  // SAMPLE STEP
  input  logic                            step,              // read cycle of one output sample
  input  logic [BUFFER_ADDR-1:0]          write_address,     // buffer word of the slot's sample
  output logic [BUFFER_ADDR-1:0]          read_address,
  output logic [3:0]                      fraction,          // f = tau & 15
  output logic [TAU_BITS-5:0]             lag,               // tau >> 4
  output logic                            advanced,          // newest tap index moved on
  output logic                            range_error
);

  localparam logic [TAU_BITS-1:0] TAU_LOW  = TAU_BITS'(TAU_MIN);
  localparam logic [TAU_BITS-1:0] TAU_HIGH = TAU_BITS'(TAU_MAX);
  localparam logic signed [DECISION_BITS:0] DECISION_FLOOR = -(1 <<< (DECISION_BITS - 1));
  localparam logic signed [DECISION_BITS:0] DECISION_DROP  = 1 <<< (PRESET_BITS - 1);

  logic [TAU_BITS-1:0]              tau;
  logic signed [DECISION_BITS-1:0]  decision;
  logic signed [INCREMENT_BITS-1:0] increment;

  // DECISION
  logic signed [DECISION_BITS:0] error_sum;
  logic                          advance;
  logic                          at_limit;
  logic                          lag_carry;

  assign error_sum = (DECISION_BITS + 1)'(decision) + (DECISION_BITS + 1)'(increment);
  assign advance = !error_sum[DECISION_BITS];
  assign at_limit = tau == TAU_HIGH;
  assign lag_carry = advance && (tau[3:0] == 4'hF) && !at_limit;

  // READ ADDRESS
  // Both candidates depend on registers only, which keeps the 9-bit subtract out of the
  // path behind the adder sign.
  logic [BUFFER_ADDR-1:0] address_hold;
  logic [BUFFER_ADDR-1:0] address_step;

  assign address_hold = write_address - tau[TAU_BITS-1:4];
  assign address_step = write_address + ~tau[TAU_BITS-1:4];
  assign read_address = lag_carry ? address_step : address_hold;

  // NEXT STATE
  logic [TAU_BITS-1:0]              tau_next;
  logic signed [DECISION_BITS-1:0]  decision_dropped;
  logic signed [DECISION_BITS-1:0]  decision_next;
  logic signed [INCREMENT_BITS-1:0] increment_next;

  assign tau_next = (advance && !at_limit) ? tau + 1'b1 : tau;
  assign decision_dropped = DECISION_BITS'(error_sum - DECISION_DROP);

  always_comb begin
    if (advance) begin
      decision_next = decision_dropped;
    end else if (error_sum < DECISION_FLOOR) begin
      decision_next = DECISION_FLOOR[DECISION_BITS-1:0];
    end else begin
      decision_next = error_sum[DECISION_BITS-1:0];
    end
  end

  // An advance needs d + k >= 0 with d below 2^19, so k never falls below -2^19 and the
  // floor of -2^20 on k can never act. It is left out.
  assign increment_next = advance ? increment - 1'b1 : increment;

  // PRESET CLAMP
  logic [TAU_BITS-1:0] tau_clamped;
  logic                clamped;

  always_comb begin
    if (tau_initial < TAU_LOW) begin
      tau_clamped = TAU_LOW;
    end else if (tau_initial > TAU_HIGH) begin
      tau_clamped = TAU_HIGH;
    end else begin
      tau_clamped = tau_initial;
    end
  end

  assign clamped = tau_clamped != tau_initial;

  // STATE REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tau <= TAU_LOW;
      decision <= '0;
      increment <= '0;
      advanced <= 1'b0;
    end else if (preset) begin
      tau <= tau_clamped;
      decision <= DECISION_BITS'(decision_preset);
      increment <= INCREMENT_BITS'(increment_preset);
      advanced <= 1'b0;
    end else if (step) begin
      tau <= tau_next;
      decision <= decision_next;
      increment <= increment_next;
      advanced <= !lag_carry;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_error <= 1'b0;
    end else begin
      range_error <= (preset && clamped) || (step && advance && at_limit);
    end
  end

  assign fraction = tau[3:0];
  assign lag = tau[TAU_BITS-1:4];

endmodule
