// Four-word crossing from the ADC clock to the core clock, read at a fixed slot.
module sample_fifo
  import olifants_pkg::*;
(
  // ADC SIDE
  input  logic                                  adc_clk,
  input  logic [CHANNELS-1:0][SAMPLE_BITS-1:0]  adc_sample,
  input  logic                                  adc_word_end,

  // CORE SIDE
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  slot_start,
  input  logic                                  firing_busy,
  output logic [CHANNELS-1:0][SAMPLE_BITS-1:0]  fifo_sample,
  output logic                                  fifo_valid,
  output logic                                  adc_in_reset,
  output logic                                  overflow,
  output logic                                  underflow,

  // RESET
  input  logic                                  adc_reset_n,    // asynchronous, pin and ADC_RESET
  input  logic                                  test_mode
);

  localparam int DEPTH = 4;

  function automatic logic [2:0] to_gray(input logic [2:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [2:0] from_gray(input logic [2:0] gray);
    return {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  // RESETS
  logic write_rst_n;
  logic read_rst_n;

  reset_sync u_write_reset (
    .clk       (adc_clk),
    .rst_n     (adc_reset_n),
    .test_mode (test_mode),
    .rst_n_out (write_rst_n)
  );

  reset_sync u_read_reset (
    .clk       (clk),
    .rst_n     (adc_reset_n),
    .test_mode (test_mode),
    .rst_n_out (read_rst_n)
  );

  // POINTERS
  logic [2:0] write_binary;
  logic [2:0] write_gray;
  logic [2:0] read_binary;
  logic [2:0] read_gray;

  // WRITE SIDE
  logic [CHANNELS-1:0][SAMPLE_BITS-1:0] storage [DEPTH];
  logic [2:0] read_gray_seen;
  logic [2:0] read_binary_seen;
  logic       read_ready;
  logic       full;
  logic       overflow_toggle;

  // Words are taken only once the read side is out of reset, so that the first word written
  // after both releases is the first word the core sees.
  sync_2ff u_read_ready_sync (
    .clk   (adc_clk),
    .rst_n (write_rst_n),
    .d     (read_rst_n),
    .q     (read_ready)
  );

  generate
    for (genvar i = 0; i < 3; i++) begin : g_read_pointer_sync
      sync_2ff u_sync (
        .clk   (adc_clk),
        .rst_n (write_rst_n),
        .d     (read_gray[i]),
        .q     (read_gray_seen[i])
      );
    end
  endgenerate

  assign read_binary_seen = from_gray(read_gray_seen);
  assign full = (write_binary[2] != read_binary_seen[2]) && (write_binary[1:0] == read_binary_seen[1:0]);

  always_ff @(posedge adc_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
      overflow_toggle <= 1'b0;
      for (int i = 0; i < DEPTH; i++) begin
        storage[i] <= '0;
      end
    end else if (adc_word_end && read_ready) begin
      if (full) begin
        overflow_toggle <= !overflow_toggle;
      end else begin
        storage[write_binary[1:0]] <= adc_sample;
        write_binary <= write_binary + 3'd1;
        write_gray <= to_gray(write_binary + 3'd1);
      end
    end
  end

  // READ SIDE
  logic [2:0] write_gray_seen;
  logic       empty;
  logic       word_seen;
  logic       word_seen_delayed;
  logic       running;
  logic       pop;

  generate
    for (genvar i = 0; i < 3; i++) begin : g_write_pointer_sync
      sync_2ff u_sync (
        .clk   (clk),
        .rst_n (read_rst_n),
        .d     (write_gray[i]),
        .q     (write_gray_seen[i])
      );
    end
  endgenerate

  assign empty = (write_gray_seen == read_gray);

  // The first pop waits two cycles after the first word shows. Each word is then taken 4 to 8
  // cycles after its write, which leaves a cycle for a late synchronizer on either side, and
  // popping in every slot keeps that distance.
  always_ff @(posedge clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      word_seen <= 1'b0;
      word_seen_delayed <= 1'b0;
      running <= 1'b0;
    end else begin
      word_seen <= word_seen | !empty;
      word_seen_delayed <= word_seen;
      if (slot_start && word_seen_delayed) begin
        running <= 1'b1;
      end
    end
  end

  assign pop = slot_start && (running || word_seen_delayed) && !empty;

  always_ff @(posedge clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
      fifo_valid <= 1'b0;
      fifo_sample <= '0;
    end else if (slot_start) begin
      fifo_valid <= pop;
      if (pop) begin
        fifo_sample <= storage[read_binary[1:0]];
        read_binary <= read_binary + 3'd1;
        read_gray <= to_gray(read_binary + 3'd1);
      end
    end
  end

  // STATUS
  logic write_released;

  sync_2ff u_write_released_sync (
    .clk   (clk),
    .rst_n (read_rst_n),
    .d     (write_rst_n),
    .q     (write_released)
  );

  assign adc_in_reset = !(read_rst_n && write_released);

  // EVENTS
  logic overflow_seen;
  logic overflow_last;

  sync_2ff u_overflow_sync (
    .clk   (clk),
    .rst_n (read_rst_n),
    .d     (overflow_toggle),
    .q     (overflow_seen)
  );

  always_ff @(posedge clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      overflow_last <= 1'b0;
      overflow <= 1'b0;
    end else begin
      overflow_last <= overflow_seen;
      overflow <= overflow_seen ^ overflow_last;
    end
  end

  // A missing word counts only once the FIFO runs, or during a firing, so that a reset does not
  // set the flag by itself.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      underflow <= 1'b0;
    end else begin
      underflow <= slot_start && !pop && (running || firing_busy);
    end
  end

endmodule
