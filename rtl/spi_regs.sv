// SPI slave and register file.
module spi_regs
  import olifants_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  test_enable,

  // SPI
  input  logic                  spi_sclk_sync,
  input  logic                  spi_cs_n_sync,
  input  logic                  spi_mosi_sync,
  output logic                  spi_miso,
  output logic                  spi_miso_enable,

  // STATUS
  input  logic                  firing_busy,
  input  logic                  law_load_busy,
  input  logic                  mbist_busy,
  input  logic                  adc_in_reset,

  // EVENTS
  input  logic                  trig_ignored,
  input  logic                  range_error,         // OR of the slices
  input  logic                  fifo_overflow,
  input  logic                  fifo_underflow,
  input  logic                  mbist_refused,
  input  logic                  mbist_done,
  input  logic [9:0]            mbist_result,

  // LAW MEMORIES, INDEX 0 WEST AND 1 EAST
  output logic [1:0]            law_write,
  output logic [1:0]            law_read,
  output logic [LAW_ADDR-1:0]   law_addr,            // {line[7:0], element[1:0]}
  output logic [LAW_BITS-1:0]   law_write_data,
  input  logic [1:0]            law_pending,
  input  logic [1:0]            law_read_done,
  input  logic [1:0]            law_refused,
  input  logic [LAW_BITS-1:0]   law_word_west,
  input  logic [LAW_BITS-1:0]   law_word_east,

  // CONTROL
  output logic                  irq,
  output logic                  ctrl_adc_reset,
  output logic [COUNT_BITS-1:0] fire_len,
  output logic [6:0]            line_pair,
  output logic                  mbist_request
);

  // REGISTER ADDRESSES
  localparam logic [6:0] ADDRESS_ID           = 7'h00;
  localparam logic [6:0] ADDRESS_CTRL         = 7'h01;
  localparam logic [6:0] ADDRESS_COMMAND      = 7'h02;
  localparam logic [6:0] ADDRESS_STATUS       = 7'h03;
  localparam logic [6:0] ADDRESS_FLAGS        = 7'h04;
  localparam logic [6:0] ADDRESS_IRQ_MASK     = 7'h05;
  localparam logic [6:0] ADDRESS_FIRE_LEN     = 7'h06;
  localparam logic [6:0] ADDRESS_LINE_PAIR    = 7'h07;
  localparam logic [6:0] ADDRESS_MBIST_RESULT = 7'h08;
  localparam logic [6:0] ADDRESS_LAW_ADDR     = 7'h09;
  localparam logic [6:0] ADDRESS_LAW_DATA0    = 7'h0A;
  localparam logic [6:0] ADDRESS_LAW_DATA3    = 7'h0D;
  localparam logic [6:0] ADDRESS_LAW_RDATA0   = 7'h0E;
  localparam logic [6:0] ADDRESS_LAW_RDATA3   = 7'h11;
  localparam logic [15:0] IDENTIFICATION      = 16'hB510 + 16'(TAPS);

  // SPI FRAME
  // The chip-select synchronizer shows its reset value for two cycles after reset, so the
  // slave waits for settle to saturate before it trusts spi_cs_n, arms or turns the MISO pad on.
  logic        sclk_history;
  logic        sclk_rise;
  logic [1:0]  settle;
  logic        armed;
  logic [4:0]  bit_count;
  logic [22:0] frame;                                  // bits 2 to 24 once complete
  logic [15:0] miso_shift;
  logic        frame_write;
  logic [6:0]  read_address;
  logic [15:0] read_value;
  logic [6:0]  write_address;
  logic [15:0] write_data;

  assign sclk_rise = spi_sclk_sync && !sclk_history;
  assign read_address = {frame[5:0], spi_mosi_sync};
  assign write_address = frame[22:16];
  assign write_data = frame[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sclk_history <= 1'b0;
      settle <= '0;
      armed <= 1'b0;
      bit_count <= '0;
      frame <= '0;
      miso_shift <= '0;
      frame_write <= 1'b0;
      spi_miso_enable <= 1'b0;
    end else begin
      sclk_history <= spi_sclk_sync;
      spi_miso_enable <= !spi_cs_n_sync && settle == 2'd3;
      frame_write <= 1'b0;
      if (settle != 2'd3) begin
        settle <= settle + 2'd1;
      end
      if (spi_cs_n_sync) begin
        armed <= armed || settle == 2'd3;
        bit_count <= '0;
        miso_shift <= '0;
      end else if (armed && sclk_rise && bit_count != 5'd24) begin
        frame <= {frame[21:0], spi_mosi_sync};
        bit_count <= bit_count + 5'd1;
        if (bit_count == 5'd7 && frame[6]) begin
          miso_shift <= read_value;
        end else begin
          miso_shift <= {miso_shift[14:0], 1'b0};
        end
        if (bit_count == 5'd23) begin
          frame_write <= !frame[22];
        end
      end
    end
  end

  assign spi_miso = miso_shift[15];

  // REGISTER FILE
  logic                  register_clk;
  logic                  adc_reset;
  logic [7:0]            irq_mask;
  logic [10:0]           law_target;                   // {element[2:0], line[7:0]}
  logic [3:0][15:0]      law_data;
  logic [1:0]            write_word;

  assign write_word = write_address[1:0] - 2'd2;

  // Open during reset, so gated registers are cleared from any power-up state of the reset synchronizer
  clock_gate u_register_gate (
    .clk         (clk),
    .enable      (frame_write | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (register_clk)
  );

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      adc_reset <= 1'b0;
      irq_mask <= 8'hFF;
      fire_len <= 12'h200;
      line_pair <= '0;
      law_target <= '0;
      law_data <= '0;
    end else if (frame_write) begin
      case (write_address)
        ADDRESS_CTRL: adc_reset <= write_data[0];
        ADDRESS_IRQ_MASK: irq_mask <= write_data[7:0];
        ADDRESS_FIRE_LEN: fire_len <= write_data[COUNT_BITS-1:0];
        ADDRESS_LINE_PAIR: line_pair <= write_data[6:0];
        ADDRESS_LAW_ADDR: law_target <= write_data[10:0];
        default: begin
          if (write_address >= ADDRESS_LAW_DATA0 && write_address <= ADDRESS_LAW_DATA3) begin
            law_data[write_word] <= write_data;
          end
        end
      endcase
    end
  end

  // The soft reset must never reach the ADC domain during scan shift
  assign ctrl_adc_reset = adc_reset && !test_mode;

  // COMMANDS
  logic command_write;
  logic east;

  assign command_write = frame_write && write_address == ADDRESS_COMMAND;
  assign east = law_target[10];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_request <= 1'b0;
      law_write <= '0;
      law_read <= '0;
    end else begin
      mbist_request <= command_write && write_data[0];
      law_write <= {2{command_write && write_data[1]}} & {east, !east};
      law_read <= {2{command_write && write_data[2]}} & {east, !east};
    end
  end

  assign law_addr = {law_target[7:0], law_target[9:8]};
  assign law_write_data = law_data;

  // LAW READ-BACK
  logic                rdata_clk;
  logic [LAW_BITS-1:0] law_rdata;

  clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (|law_read_done | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      law_rdata <= '0;
    end else if (law_read_done[1]) begin
      law_rdata <= law_word_east;
    end else if (law_read_done[0]) begin
      law_rdata <= law_word_west;
    end
  end

  // FLAGS
  // A flag set in the cycle of its clear stays set.
  logic [7:0] flags;
  logic [7:0] flags_set;
  logic [7:0] flags_clear;
  logic [7:0] flags_next;

  assign flags_set = {
    mbist_done && |mbist_result,
    mbist_done,
    mbist_refused,
    |law_refused,
    fifo_underflow,
    fifo_overflow,
    range_error,
    trig_ignored
  };
  assign flags_clear = frame_write && write_address == ADDRESS_FLAGS ? write_data[7:0] : 8'h00;
  assign flags_next = (flags & ~flags_clear) | flags_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags <= '0;
      irq <= 1'b0;
    end else begin
      flags <= flags_next;
      irq <= |(flags_next & irq_mask);
    end
  end

  // READ MULTIPLEXER
  logic [15:0] status;
  logic [1:0]  read_word;                              // word of LAW_DATA or LAW_RDATA

  assign read_word = read_address[1:0] - 2'd2;
  assign status = {11'h000, |law_pending, adc_in_reset, mbist_busy, law_load_busy, firing_busy};

  always_comb begin
    read_value = 16'h0000;
    case (read_address)
      ADDRESS_ID: read_value = IDENTIFICATION;
      ADDRESS_CTRL: read_value = {15'h0000, adc_reset};
      ADDRESS_STATUS: read_value = status;
      ADDRESS_FLAGS: read_value = {8'h00, flags};
      ADDRESS_IRQ_MASK: read_value = {8'h00, irq_mask};
      ADDRESS_FIRE_LEN: read_value = {4'h0, fire_len};
      ADDRESS_LINE_PAIR: read_value = {9'h000, line_pair};
      ADDRESS_MBIST_RESULT: read_value = {6'h00, mbist_result};
      ADDRESS_LAW_ADDR: read_value = {5'h00, law_target};
      default: begin
        if (read_address >= ADDRESS_LAW_DATA0 && read_address <= ADDRESS_LAW_DATA3) begin
          read_value = law_data[read_word];
        end else if (read_address >= ADDRESS_LAW_RDATA0 && read_address <= ADDRESS_LAW_RDATA3) begin
          read_value = law_rdata[16 * read_word +: 16];
        end
      end
    endcase
  end

endmodule
