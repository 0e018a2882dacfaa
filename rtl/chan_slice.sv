// Channel slice with its sample buffer, two focal-law engines and the shared interpolator and apodizer.
module chan_slice
  import olifants_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,

  // SCHEDULE
  input  logic [1:0]               phase,
  input  logic                     firing_busy,
  input  logic                     window_clear,
  input  logic                     sample_active,
  input  logic [COUNT_BITS-1:0]    sample_index,

  // LAW PRESET
  input  logic                     law_preset,
  input  logic                     preset_line,
  input  logic [1:0]               preset_element,
  input  logic [LAW_BITS-1:0]      law_word,

  // SAMPLE WRITE
  input  logic [SAMPLE_BITS-1:0]   fifo_sample,
  input  logic                     fifo_valid,

  // MBIST BUS
  input  logic                     bist_run,
  input  logic                     bist_clear,
  input  logic                     bist_hold,
  input  logic                     bist_enable,
  input  logic                     bist_access,
  input  logic                     bist_write,
  input  logic                     bist_read,
  input  logic [BUFFER_ADDR-1:0]   bist_addr,
  input  logic                     bist_data,
  output logic                     bist_fail,

  // APODIZED SAMPLE
  output logic [APOD_BITS-1:0]     apod,
  output logic                     apod_valid,
  output logic                     apod_line,
  output logic                     range_error
);

  localparam logic [1:0] ELEMENT = 2'(CHANNEL % 4);

  // DATAPATH CLOCK
  logic datapath_clk;

  // Open during reset, so gated registers are cleared from any power-up state of the reset synchronizer
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (firing_busy | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (datapath_clk)
  );

  // WRITE ADDRESS
  // The counter moves at the slot boundary, so within a slot it names the word of the
  // slot's own sample for both reads and the write.
  logic [BUFFER_ADDR-1:0] write_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
    end else if (phase == 2'd3) begin
      write_address <= write_address + 1'b1;
    end
  end

  // LAW FIELDS
  logic [TAU_BITS-1:0]           tau_initial;
  logic signed [PRESET_BITS-1:0] decision_preset;
  logic signed [PRESET_BITS-1:0] increment_preset;
  logic [WEIGHT_BITS-1:0]        weight_preset;
  logic [1:0]                    preset;

  assign tau_initial = law_word[63:51];
  assign decision_preset = law_word[50:31];
  assign increment_preset = law_word[30:11];
  assign weight_preset = law_word[10:0];
  assign preset[0] = law_preset && preset_element == ELEMENT && !preset_line;
  assign preset[1] = law_preset && preset_element == ELEMENT && preset_line;

  // FOCAL LAW ENGINES
  logic [1:0]                   step;
  logic [BUFFER_ADDR-1:0]       engine_address [2];
  logic [3:0]                   engine_fraction [2];
  logic [TAU_BITS-5:0]          engine_lag [2];
  logic [1:0]                   engine_advanced;
  logic [1:0]                   engine_range;

  assign step[0] = sample_active && phase == 2'd0;
  assign step[1] = sample_active && phase == 2'd2;

  for (genvar line = 0; line < 2; line++) begin : g_engine
    focal_law u_focal_law (
      .clk              (datapath_clk),
      .rst_n            (rst_n),
      .preset           (preset[line]),
      .tau_initial      (tau_initial),
      .decision_preset  (decision_preset),
      .increment_preset (increment_preset),
      .step             (step[line]),
      .write_address    (write_address),
      .read_address     (engine_address[line]),
      .fraction         (engine_fraction[line]),
      .lag              (engine_lag[line]),
      .advanced         (engine_advanced[line]),
      .range_error      (engine_range[line])
    );
  end

  assign range_error = |engine_range;

  // WEIGHTS
  logic [WEIGHT_BITS-1:0] weight [2];

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      weight[0] <= '0;
      weight[1] <= '0;
    end else begin
      if (preset[0]) begin
        weight[0] <= weight_preset;
      end
      if (preset[1]) begin
        weight[1] <= weight_preset;
      end
    end
  end

  // CHANNEL BUFFER
  logic                   functional_enable;
  logic                   write_enable;
  logic [15:0]            write_data;
  logic                   read_enable;
  logic [BUFFER_ADDR-1:0] read_address;
  logic [15:0]            read_data;

  logic                   a_bist_clk;
  logic                   a_bist_en;
  logic                   a_bist_men;
  logic                   a_bist_wen;
  logic                   a_bist_ren;
  logic [BUFFER_ADDR-1:0] a_bist_addr;
  logic [15:0]            a_bist_din;
  logic [15:0]            a_bist_bm;
  logic                   b_bist_clk;
  logic                   b_bist_en;
  logic                   b_bist_men;
  logic                   b_bist_wen;
  logic                   b_bist_ren;
  logic [BUFFER_ADDR-1:0] b_bist_addr;
  logic [15:0]            b_bist_din;
  logic [15:0]            b_bist_bm;

  assign write_enable = functional_enable && phase == 2'd1;
  assign write_data = fifo_valid ? 16'(fifo_sample) : '0;
  assign read_enable = functional_enable && |step;
  assign read_address = phase[1] ? engine_address[1] : engine_address[0];

  sram_2p_512x16 u_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .a_bist_clk    (a_bist_clk),
    .a_bist_en     (a_bist_en),
    .a_bist_men    (a_bist_men),
    .a_bist_wen    (a_bist_wen),
    .a_bist_ren    (a_bist_ren),
    .a_bist_addr   (a_bist_addr),
    .a_bist_din    (a_bist_din),
    .a_bist_bm     (a_bist_bm),
    .b_bist_clk    (b_bist_clk),
    .b_bist_en     (b_bist_en),
    .b_bist_men    (b_bist_men),
    .b_bist_wen    (b_bist_wen),
    .b_bist_ren    (b_bist_ren),
    .b_bist_addr   (b_bist_addr),
    .b_bist_din    (b_bist_din),
    .b_bist_bm     (b_bist_bm)
  );

  // MBIST COLLAR
  mbist_collar #(
    .ADDR_BITS (BUFFER_ADDR),
    .DATA_BITS (16),
    .TWO_PORT  (1'b1)
  ) u_collar (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (test_enable),
    .bist_run          (bist_run),
    .bist_clear        (bist_clear),
    .bist_hold         (bist_hold),
    .bist_enable       (bist_enable),
    .bist_access       (bist_access),
    .bist_write        (bist_write),
    .bist_read         (bist_read),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .functional_enable (functional_enable),
    .read_data         (read_data),
    .a_bist_clk        (a_bist_clk),
    .a_bist_en         (a_bist_en),
    .a_bist_men        (a_bist_men),
    .a_bist_wen        (a_bist_wen),
    .a_bist_ren        (a_bist_ren),
    .a_bist_addr       (a_bist_addr),
    .a_bist_din        (a_bist_din),
    .a_bist_bm         (a_bist_bm),
    .b_bist_clk        (b_bist_clk),
    .b_bist_en         (b_bist_en),
    .b_bist_men        (b_bist_men),
    .b_bist_wen        (b_bist_wen),
    .b_bist_ren        (b_bist_ren),
    .b_bist_addr       (b_bist_addr),
    .b_bist_din        (b_bist_din),
    .b_bist_bm         (b_bist_bm),
    .fail              (bist_fail)
  );

  // READ STAGE
  logic read_valid;
  logic read_line;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_line <= 1'b0;
    end else begin
      read_valid <= |step;
      read_line <= phase[1];
    end
  end

  // FETCH STAGE
  // sample_index still holds this slot's n here, in phase 1 for line 0 and phase 3 for line 1.
  logic       fetch_valid;
  logic       fetch_line;
  logic       fetch_advanced;
  logic       fetch_below_zero;
  logic [3:0] fetch_fraction;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_line <= 1'b0;
      fetch_advanced <= 1'b0;
      fetch_below_zero <= 1'b0;
      fetch_fraction <= '0;
    end else begin
      fetch_valid <= read_valid;
      fetch_line <= read_line;
      fetch_advanced <= engine_advanced[read_line];
      fetch_below_zero <= sample_index < COUNT_BITS'(engine_lag[read_line]);
      fetch_fraction <= engine_fraction[read_line];
    end
  end

  // TAP WINDOWS
  logic [SAMPLE_BITS-1:0]           window_sample;
  logic [1:0]                       window_shift;
  logic [TAPS-1:0][SAMPLE_BITS-1:0] window [2];

  assign window_sample = fetch_below_zero ? '0 : read_data[SAMPLE_BITS-1:0];
  assign window_shift[0] = fetch_valid && fetch_advanced && !fetch_line;
  assign window_shift[1] = fetch_valid && fetch_advanced && fetch_line;

  for (genvar line = 0; line < 2; line++) begin : g_window
    tap_window u_tap_window (
      .clk    (datapath_clk),
      .rst_n  (rst_n),
      .clear  (window_clear),
      .shift  (window_shift[line]),
      .sample (window_sample),
      .taps   (window[line])
    );
  end

  // INTERPOLATOR
  logic                          interp_valid;
  logic                          interp_line;
  logic signed [INTERP_BITS-1:0] interp_sample;

  interp u_interp (
    .clk          (datapath_clk),
    .rst_n        (rst_n),
    .lookup_valid (fetch_valid),
    .lookup_line  (fetch_line),
    .fraction     (fetch_fraction),
    .window_line0 (window[0]),
    .window_line1 (window[1]),
    .out_valid    (interp_valid),
    .out_line     (interp_line),
    .out_sample   (interp_sample)
  );

  // APODIZER
  logic signed [APOD_BITS-1:0] apod_sample;

  apodize u_apodize (
    .clk        (datapath_clk),
    .rst_n      (rst_n),
    .in_valid   (interp_valid),
    .in_line    (interp_line),
    .in_sample  (interp_sample),
    .weight     (weight[interp_line]),
    .out_valid  (apod_valid),
    .out_line   (apod_line),
    .out_sample (apod_sample)
  );

  assign apod = apod_sample;

endmodule
