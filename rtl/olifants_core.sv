// Olifants-RBF core: every unit inside the pad ring.
module olifants_core
  import olifants_pkg::*;
(
  input  logic        adc_clk,
  input  logic        adc_frame,
  input  logic [23:0] adc_data,
  output logic        out_frame,
  output logic        out_clk,
  output logic [7:0]  out_data,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  input  logic        clk_core,
  output logic        spi_miso,
  output logic        spi_miso_enable,
  input  logic        trig,
  input  logic        rst_n,
  output logic        irq
);

  // CLOCKS AND TEST
  logic adc_domain_clk;
  logic test_enable;

  clock_mux u_adc_clock_mux (
    .functional_clk (adc_clk),
    .test_clk       (clk_core),
    .test_mode      (test_mode),
    .clk_out        (adc_domain_clk)
  );

  assign test_enable = scan_en & test_mode;

  // RESETS
  logic core_rst_n;
  logic adc_reset_n;
  logic adc_rst_n;
  logic ctrl_adc_reset;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  assign adc_reset_n = rst_n & !ctrl_adc_reset;

  reset_sync u_adc_reset (
    .clk       (adc_domain_clk),
    .rst_n     (adc_reset_n),
    .test_mode (test_mode),
    .rst_n_out (adc_rst_n)
  );

  // INPUT SYNCHRONIZERS
  logic spi_sclk_sync;
  logic spi_cs_n_sync;
  logic spi_mosi_sync;
  logic trig_sync;

  sync_2ff u_spi_sclk_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (spi_sclk),
    .q     (spi_sclk_sync)
  );

  // Chip select resets to 0, not to its idle level, so that the slave arms only on a real high
  sync_2ff u_spi_cs_n_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (spi_cs_n),
    .q     (spi_cs_n_sync)
  );

  sync_2ff u_spi_mosi_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (spi_mosi),
    .q     (spi_mosi_sync)
  );

  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_trig_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (trig),
    .q     (trig_sync)
  );

  // ADC RECEIVERS
  logic                                 adc_word_end;
  logic [CHANNELS-1:0][SAMPLE_BITS-1:0] adc_sample;

  adc_frame_rx u_adc_frame_rx (
    .adc_clk   (adc_domain_clk),
    .rst_n     (adc_rst_n),
    .adc_frame (adc_frame),
    .word_end  (adc_word_end)
  );

  generate
    for (genvar c = 0; c < CHANNELS; c++) begin : g_adc
      adc_rx u_adc_rx (
        .adc_clk  (adc_domain_clk),
        .rst_n    (adc_rst_n),
        .adc_data (adc_data[3 * c +: 3]),
        .sample   (adc_sample[c])
      );
    end
  endgenerate

  // SAMPLE FIFO
  logic                                 slot_start;
  logic                                 firing_busy;
  logic [CHANNELS-1:0][SAMPLE_BITS-1:0] fifo_sample;
  logic                                 fifo_valid;
  logic                                 adc_in_reset;
  logic                                 fifo_overflow;
  logic                                 fifo_underflow;

  sample_fifo u_sample_fifo (
    .adc_clk      (adc_domain_clk),
    .adc_sample   (adc_sample),
    .adc_word_end (adc_word_end),
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .slot_start   (slot_start),
    .firing_busy  (firing_busy),
    .fifo_sample  (fifo_sample),
    .fifo_valid   (fifo_valid),
    .adc_in_reset (adc_in_reset),
    .overflow     (fifo_overflow),
    .underflow    (fifo_underflow),
    .adc_reset_n  (adc_reset_n),
    .test_mode    (test_mode)
  );

  // FIRING CONTROL
  logic [1:0]            phase;
  logic                  law_load_busy;
  logic                  trig_ignored;
  logic                  mbist_refused;
  logic                  mbist_start;
  logic                  mbist_busy;
  logic                  mbist_request;
  logic [COUNT_BITS-1:0] fire_len;
  logic [6:0]            line_pair;
  logic                  law_hold;
  logic                  law_read;
  logic [LAW_ADDR-1:0]   law_read_addr;
  logic                  law_preset;
  logic                  preset_line;
  logic [1:0]            preset_element;
  logic                  window_clear;
  logic                  sample_active;
  logic [COUNT_BITS-1:0] sample_index;

  firing_ctrl u_firing_ctrl (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .trig_sync      (trig_sync),
    .adc_in_reset   (adc_in_reset),
    .mbist_busy     (mbist_busy),
    .mbist_request  (mbist_request),
    .fire_len       (fire_len),
    .line_pair      (line_pair),
    .phase          (phase),
    .slot_start     (slot_start),
    .firing_busy    (firing_busy),
    .law_load_busy  (law_load_busy),
    .trig_ignored   (trig_ignored),
    .mbist_refused  (mbist_refused),
    .mbist_start    (mbist_start),
    .law_hold       (law_hold),
    .law_read       (law_read),
    .law_read_addr  (law_read_addr),
    .law_preset     (law_preset),
    .preset_line    (preset_line),
    .preset_element (preset_element),
    .window_clear   (window_clear),
    .sample_active  (sample_active),
    .sample_index   (sample_index)
  );

  // MBIST SEQUENCER
  logic       mbist_done;
  logic [9:0] mbist_result;
  logic [9:0] mbist_fail;
  logic       bist_run;
  logic       bist_clear;
  logic       bist_hold;
  logic       bist_enable;
  logic       law_bist_access;
  logic       law_bist_write;
  logic       law_bist_read;
  logic [9:0] law_bist_addr;
  logic       law_bist_data;
  logic       buffer_bist_access;
  logic       buffer_bist_write;
  logic       buffer_bist_read;
  logic [8:0] buffer_bist_addr;
  logic       buffer_bist_data;

  mbist u_mbist (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .test_enable        (test_enable),
    .start              (mbist_start),
    .busy               (mbist_busy),
    .done               (mbist_done),
    .result             (mbist_result),
    .fail               (mbist_fail),
    .bist_run           (bist_run),
    .bist_clear         (bist_clear),
    .bist_hold          (bist_hold),
    .bist_enable        (bist_enable),
    .law_bist_access    (law_bist_access),
    .law_bist_write     (law_bist_write),
    .law_bist_read      (law_bist_read),
    .law_bist_addr      (law_bist_addr),
    .law_bist_data      (law_bist_data),
    .buffer_bist_access (buffer_bist_access),
    .buffer_bist_write  (buffer_bist_write),
    .buffer_bist_read   (buffer_bist_read),
    .buffer_bist_addr   (buffer_bist_addr),
    .buffer_bist_data   (buffer_bist_data)
  );

  // LAW MEMORIES
  logic [1:0]          law_write;
  logic [1:0]          law_spi_read;
  logic [LAW_ADDR-1:0] law_addr;
  logic [LAW_BITS-1:0] law_write_data;
  logic [1:0]          law_pending;
  logic [1:0]          law_read_done;
  logic [1:0]          law_refused;
  logic [LAW_BITS-1:0] law_word_west;
  logic [LAW_BITS-1:0] law_word_east;

  law_mem u_law_west (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .test_enable    (test_enable),
    .law_hold       (law_hold),
    .law_read       (law_read),
    .law_read_addr  (law_read_addr),
    .law_word       (law_word_west),
    .spi_write      (law_write[0]),
    .spi_read       (law_spi_read[0]),
    .spi_addr       (law_addr),
    .spi_write_data (law_write_data),
    .spi_pending    (law_pending[0]),
    .spi_read_done  (law_read_done[0]),
    .spi_refused    (law_refused[0]),
    .bist_run       (bist_run),
    .bist_clear     (bist_clear),
    .bist_hold      (bist_hold),
    .bist_enable    (bist_enable),
    .bist_access    (law_bist_access),
    .bist_write     (law_bist_write),
    .bist_read      (law_bist_read),
    .bist_addr      (law_bist_addr),
    .bist_data      (law_bist_data),
    .bist_fail      (mbist_fail[8])
  );

  law_mem u_law_east (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .test_enable    (test_enable),
    .law_hold       (law_hold),
    .law_read       (law_read),
    .law_read_addr  (law_read_addr),
    .law_word       (law_word_east),
    .spi_write      (law_write[1]),
    .spi_read       (law_spi_read[1]),
    .spi_addr       (law_addr),
    .spi_write_data (law_write_data),
    .spi_pending    (law_pending[1]),
    .spi_read_done  (law_read_done[1]),
    .spi_refused    (law_refused[1]),
    .bist_run       (bist_run),
    .bist_clear     (bist_clear),
    .bist_hold      (bist_hold),
    .bist_enable    (bist_enable),
    .bist_access    (law_bist_access),
    .bist_write     (law_bist_write),
    .bist_read      (law_bist_read),
    .bist_addr      (law_bist_addr),
    .bist_data      (law_bist_data),
    .bist_fail      (mbist_fail[9])
  );

  // CHANNEL SLICES
  logic [CHANNELS-1:0][APOD_BITS-1:0] apod;
  logic [CHANNELS-1:0]                apod_valid;
  logic [CHANNELS-1:0]                apod_line;
  logic [CHANNELS-1:0]                range_error;

  // Slices 0 to 3 take their presets from the west memory and 4 to 7 from the east one
  generate
    for (genvar c = 0; c < CHANNELS; c++) begin : g_slice
      chan_slice #(
        .CHANNEL (c)
      ) u_slice (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .test_enable    (test_enable),
        .phase          (phase),
        .firing_busy    (firing_busy),
        .window_clear   (window_clear),
        .sample_active  (sample_active),
        .sample_index   (sample_index),
        .law_preset     (law_preset),
        .preset_line    (preset_line),
        .preset_element (preset_element),
        .law_word       ((c < CHANNELS / 2) ? law_word_west : law_word_east),
        .fifo_sample    (fifo_sample[c]),
        .fifo_valid     (fifo_valid),
        .bist_run       (bist_run),
        .bist_clear     (bist_clear),
        .bist_hold      (bist_hold),
        .bist_enable    (bist_enable),
        .bist_access    (buffer_bist_access),
        .bist_write     (buffer_bist_write),
        .bist_read      (buffer_bist_read),
        .bist_addr      (buffer_bist_addr),
        .bist_data      (buffer_bist_data),
        .bist_fail      (mbist_fail[c]),
        .apod           (apod[c]),
        .apod_valid     (apod_valid[c]),
        .apod_line      (apod_line[c]),
        .range_error    (range_error[c])
      );
    end
  endgenerate

  // ADDER TREE
  logic signed [SUM_BITS-1:0] sum;
  logic                       sum_valid;
  logic                       sum_line;

  // All slices run in lockstep, so slice 0 alone tags the sums
  assert property (@(posedge clk_core) disable iff (!core_rst_n)
    (apod_valid == {CHANNELS{apod_valid[0]}}) && (apod_line == {CHANNELS{apod_line[0]}}));

  adder_tree u_adder_tree (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .apod       (apod),
    .apod_valid (apod_valid[0]),
    .apod_line  (apod_line[0]),
    .sum        (sum),
    .sum_valid  (sum_valid),
    .sum_line   (sum_line)
  );

  // OUTPUT LINK
  out_link u_out_link (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .phase     (phase),
    .sum       (sum),
    .sum_valid (sum_valid),
    .sum_line  (sum_line),
    .out_data  (out_data),
    .out_frame (out_frame),
    .out_clk   (out_clk)
  );

  // REGISTERS AND SPI
  spi_regs u_spi_regs (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .test_enable     (test_enable),
    .spi_sclk_sync   (spi_sclk_sync),
    .spi_cs_n_sync   (spi_cs_n_sync),
    .spi_mosi_sync   (spi_mosi_sync),
    .spi_miso        (spi_miso),
    .spi_miso_enable (spi_miso_enable),
    .firing_busy     (firing_busy),
    .law_load_busy   (law_load_busy),
    .mbist_busy      (mbist_busy),
    .adc_in_reset    (adc_in_reset),
    .trig_ignored    (trig_ignored),
    .range_error     (|range_error),
    .fifo_overflow   (fifo_overflow),
    .fifo_underflow  (fifo_underflow),
    .mbist_refused   (mbist_refused),
    .mbist_done      (mbist_done),
    .mbist_result    (mbist_result),
    .law_write       (law_write),
    .law_read        (law_spi_read),
    .law_addr        (law_addr),
    .law_write_data  (law_write_data),
    .law_pending     (law_pending),
    .law_read_done   (law_read_done),
    .law_refused     (law_refused),
    .law_word_west   (law_word_west),
    .law_word_east   (law_word_east),
    .irq             (irq),
    .ctrl_adc_reset  (ctrl_adc_reset),
    .fire_len        (fire_len),
    .line_pair       (line_pair),
    .mbist_request   (mbist_request)
  );

endmodule
