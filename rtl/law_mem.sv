// One law memory with firing-read priority and SPI access.
module law_mem (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // FIRING READS
  input  logic        law_hold,            // law load owns the memory
  input  logic        law_read,
  input  logic [9:0]  law_read_addr,
  output logic [63:0] law_word,            // valid two cycles after law_read

  // SPI ACCESS
  input  logic        spi_write,
  input  logic        spi_read,
  input  logic [9:0]  spi_addr,            // {line[7:0], element[1:0]}
  input  logic [63:0] spi_write_data,
  output logic        spi_pending,
  output logic        spi_read_done,       // law_word holds the SPI read word
  output logic        spi_refused,

  // MBIST BUS
  input  logic        bist_run,
  input  logic        bist_clear,
  input  logic        bist_hold,
  input  logic        bist_enable,
  input  logic        bist_access,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [9:0]  bist_addr,
  input  logic        bist_data,
  output logic        bist_fail
);

  // SPI ARBITRATION
  // A law write and read requested together are done in that order, so the read returns the new word.
  logic write_waiting;
  logic read_waiting;
  logic spi_free;
  logic issue_write;
  logic issue_read;
  logic [1:0] read_stage;

  assign spi_free = !law_hold && !law_read;
  assign issue_write = write_waiting && spi_free;
  assign issue_read = read_waiting && !write_waiting && spi_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_waiting <= 1'b0;
      read_waiting <= 1'b0;
      read_stage <= '0;
      spi_refused <= 1'b0;
    end else begin
      write_waiting <= (write_waiting && !issue_write) || (spi_write && !bist_run);
      read_waiting <= (read_waiting && !issue_read) || (spi_read && !bist_run);
      read_stage <= {read_stage[0], issue_read};
      spi_refused <= (spi_write || spi_read) && bist_run;
    end
  end

  assign spi_pending = write_waiting || read_waiting;
  assign spi_read_done = read_stage[1];

  // MACRO ACCESS
  // spi_addr and spi_write_data come straight from the register file. The longest wait is 12
  // cycles, far shorter than one SPI frame, so they cannot change before the access is done.
  logic        functional_enable;
  logic        mem_enable;
  logic        write_enable;
  logic        read_enable;
  logic [9:0]  addr;

  assign mem_enable = functional_enable && (law_read || issue_write || issue_read);
  assign write_enable = issue_write;
  assign read_enable = law_read || issue_read;
  assign addr = law_read ? law_read_addr : spi_addr;

  // MEMORY
  logic        a_bist_clk;
  logic        a_bist_en;
  logic        a_bist_men;
  logic        a_bist_wen;
  logic        a_bist_ren;
  logic [9:0]  a_bist_addr;
  logic [63:0] a_bist_din;
  logic [63:0] a_bist_bm;

  sram_1p_1024x64 u_sram (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .mem_enable   (mem_enable),
    .write_enable (write_enable),
    .read_enable  (read_enable),
    .addr         (addr),
    .write_data   (spi_write_data),
    .read_data    (law_word),
    .bist_clk     (a_bist_clk),
    .bist_en      (a_bist_en),
    .bist_men     (a_bist_men),
    .bist_wen     (a_bist_wen),
    .bist_ren     (a_bist_ren),
    .bist_addr    (a_bist_addr),
    .bist_din     (a_bist_din),
    .bist_bm      (a_bist_bm)
  );

  // MBIST COLLAR
  mbist_collar #(
    .ADDR_BITS (10),
    .DATA_BITS (64),
    .TWO_PORT  (1'b0)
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
    .read_data         (law_word),
    .a_bist_clk        (a_bist_clk),
    .a_bist_en         (a_bist_en),
    .a_bist_men        (a_bist_men),
    .a_bist_wen        (a_bist_wen),
    .a_bist_ren        (a_bist_ren),
    .a_bist_addr       (a_bist_addr),
    .a_bist_din        (a_bist_din),
    .a_bist_bm         (a_bist_bm),
    .b_bist_clk        (),
    .b_bist_en         (),
    .b_bist_men        (),
    .b_bist_wen        (),
    .b_bist_ren        (),
    .b_bist_addr       (),
    .b_bist_din        (),
    .b_bist_bm         (),
    .fail              (bist_fail)
  );

endmodule
