`timescale 1ns/1ps

module olifants_tb;

  // REGISTER MAP
  localparam logic [6:0] ID           = 7'h00;
  localparam logic [6:0] CTRL         = 7'h01;
  localparam logic [6:0] COMMAND      = 7'h02;
  localparam logic [6:0] STATUS       = 7'h03;
  localparam logic [6:0] FLAGS        = 7'h04;
  localparam logic [6:0] IRQ_MASK     = 7'h05;
  localparam logic [6:0] FIRE_LEN     = 7'h06;
  localparam logic [6:0] LINE_PAIR    = 7'h07;
  localparam logic [6:0] MBIST_RESULT = 7'h08;
  localparam logic [6:0] LAW_ADDR     = 7'h09;
  localparam logic [6:0] LAW_DATA0    = 7'h0A;
  localparam logic [6:0] LAW_RDATA0   = 7'h0E;

  localparam logic [6:0] UNUSED       = 7'h12;   // lowest unused address

  localparam logic [15:0] ID_BASE = 16'hB510;   // TAPS in bits 3:0

  localparam logic [15:0] MBIST_START = 16'h0001;
  localparam logic [15:0] LAW_WRITE   = 16'h0002;
  localparam logic [15:0] LAW_READ    = 16'h0004;

  localparam logic [7:0] TRIG_IGNORED  = 8'h01;
  localparam logic [7:0] RANGE         = 8'h02;
  localparam logic [7:0] OVERFLOW      = 8'h04;
  localparam logic [7:0] UNDERFLOW     = 8'h08;
  localparam logic [7:0] LAW_REFUSED   = 8'h10;
  localparam logic [7:0] MBIST_REFUSED = 8'h20;
  localparam logic [7:0] MBIST_DONE    = 8'h40;
  localparam logic [7:0] MBIST_FAIL    = 8'h80;

  // The slot whose phase 0 starts at T takes the word with its f1 edge in
  // (T - 100 ns, T - 60 ns], and either word within 1 ns of the ends.
  localparam real WORD_NEAREST_NS = 60.0;
  localparam real WORD_FARTHEST_NS = 100.0;
  localparam real DECISION_NS = 1.0;

  typedef struct packed {
    longint      cycle;
    logic [15:0] line0;
    logic [15:0] line1;
  } group_t;

  // CLOCK AND CYCLE COUNT
  real    period_ns = 10.0;
  logic   clk_core = 1'b0;
  longint cycle = 0;
  real    edge_ns [0:8191];

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  always @(posedge clk_core) begin
    cycle = cycle + 1;
    edge_ns[cycle % 8192] = $realtime;
  end

  // PINS
  logic rst_n = 1'b0;
  logic trig = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  wire        adc_clk;
  wire        adc_frame;
  wire [23:0] adc_data;
  wire        out_frame;
  wire        out_clk;
  wire [7:0]  out_data;
  wire        spi_sclk;
  wire        spi_cs_n;
  wire        spi_mosi;
  wire        spi_miso;
  wire        irq;

  olifants dut (
    .adc_clk   (adc_clk),
    .adc_frame (adc_frame),
    .adc_data  (adc_data),
    .out_frame (out_frame),
    .out_clk   (out_clk),
    .out_data  (out_data),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .clk_core  (clk_core),
    .spi_miso  (spi_miso),
    .trig      (trig),
    .rst_n     (rst_n),
    .irq       (irq)
  );

  adc_link_driver adc (
    .reference_clk (clk_core),
    .adc_clk       (adc_clk),
    .adc_frame     (adc_frame),
    .adc_data      (adc_data)
  );

  spi_master spi (
    .spi_sclk (spi_sclk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  link_monitor monitor (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .cycle     (cycle),
    .out_clk   (out_clk),
    .out_frame (out_frame),
    .out_data  (out_data)
  );

  // BENCH STATE
  int     errors = 0;
  string  test_name = "workload";
  int     seed = 1;
  real    watchdog_ns = 4.0e6;
  int     taps = 4;
  int     reach = 1;                    // window tap that the probe law reads
  int     cal_pair = 0;
  bit     grid_known = 0;
  longint grid = 0;                     // slot boundaries, cycle modulo 4
  longint reset_grid = 0;
  bit     cal_valid = 0;
  longint cal_word = 0;                 // word delivered as sample 0 of the probe firing
  longint cal_group = 0;                // cycle of that firing's first sum
  real    probe_latency_ns = 0.0;       // mean f1 edge to slot time of the last probe
  real    probe_latency_min_ns = 0.0;
  real    probe_latency_max_ns = 0.0;
  real    trigger_fraction = 0.7;
  logic [15:0] chip_fire_len = 16'h0200;
  logic [15:0] chip_line_pair = 16'h0000;
  logic [15:0] chip_irq_mask = 16'h00FF;
  logic [15:0] law_data_shadow [4];
  int     cycles_per_sum = 0;
  bit     scan_toggling = 0;
  event   start_test;

  // CASE DATA
  string       case_name = "";
  logic [31:0] params [0:7];
  logic [63:0] laws [0:15];
  logic [31:0] sums [0:4095];

  // CELL PROBES
  // The probes of tb/cell_probes.sv fill these from inside the chip. Only the probe bench adds
  // that file, because the sign-off bench must not reach inside the design, so the gates and
  // mbist_faults tests fail at once in the sign-off bench.
  int unsigned gate_edges [string];     // rising gated clock edges, by clock gate instance
  int          fault_memory = -1;       // memory whose read data has a stuck bit, -1 for none
  int          fault_probes = 0;

  // WATCHDOG
  initial begin
    #1.0;
    while ($realtime < watchdog_ns) #(10000.0);
    $display("[%0.1f ns] ERROR: watchdog expired in test %s", $realtime, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  // BASICS

  task automatic fail(string message);
    errors++;
    if (errors <= 40) $display("[%0.1f ns] ERROR: %s", $realtime, message);
  endtask

  task automatic note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endtask

  task automatic wait_for_cycle(longint target);
    while (cycle < target) begin
      @(posedge clk_core);
      #0.01;
    end
  endtask

  task automatic wait_cycles(int count);
    wait_for_cycle(cycle + count);
  endtask

  function automatic real random_fraction(real low, real high);
    return low + (high - low) * real'($urandom % 1001) / 1000.0;
  endfunction

  // REGISTERS

  // Bench copy of the registers that a write changes
  task automatic shadow_write(logic [6:0] address, logic [15:0] data);
    case (address)
      FIRE_LEN:  chip_fire_len = data & 16'h0FFF;
      LINE_PAIR: chip_line_pair = data & 16'h007F;
      IRQ_MASK:  chip_irq_mask = data & 16'h00FF;
      LAW_DATA0, LAW_DATA0 + 7'd1, LAW_DATA0 + 7'd2, LAW_DATA0 + 7'd3: law_data_shadow[address - LAW_DATA0] = data;
      default: ;
    endcase
  endtask

  task automatic reg_write(logic [6:0] address, logic [15:0] data);
    spi.write(address, data);
    shadow_write(address, data);
  endtask

  task automatic reg_read(logic [6:0] address, output logic [15:0] data);
    spi.read(address, data);
  endtask

  task automatic reg_expect(logic [6:0] address, logic [15:0] expected, logic [15:0] care, string what);
    logic [15:0] value;
    reg_read(address, value);
    if ((value & care) !== (expected & care)) begin
      fail($sformatf("%s: register %02h reads %04h, expected %04h (mask %04h)", what, address, value, expected, care));
    end
  endtask

  task automatic set_fire(int fire_len, int line_pair);
    if (chip_fire_len != 16'(fire_len)) reg_write(FIRE_LEN, 16'(fire_len));
    if (chip_line_pair != 16'(line_pair)) reg_write(LINE_PAIR, 16'(line_pair));
  endtask

  task automatic read_flags(output logic [7:0] flags);
    logic [15:0] value;
    reg_read(FLAGS, value);
    flags = value[7:0];
    if (value[15:8] != 8'h00) fail($sformatf("FLAGS unused bits read %02h", value[15:8]));
    #1.0;
    if (irq !== |(flags & chip_irq_mask[7:0])) begin
      fail($sformatf("irq is %b with FLAGS %02h and IRQ_MASK %02h", irq, flags, chip_irq_mask[7:0]));
    end
  endtask

  task automatic expect_flags(logic [7:0] expected, logic [7:0] care, string what);
    logic [7:0] flags;
    read_flags(flags);
    if ((flags & care) != (expected & care)) begin
      fail($sformatf("%s: FLAGS %02h, expected %02h under mask %02h", what, flags, expected, care));
    end
  endtask

  task automatic clear_flags();
    reg_write(FLAGS, 16'h00FF);
  endtask

  // Reset values of the registers the bench keeps a copy of
  task automatic after_reset();
    grid_known = 0;
    cal_valid = 0;
    chip_fire_len = 16'h0200;
    chip_line_pair = 16'h0000;
    chip_irq_mask = 16'h00FF;
    foreach (law_data_shadow[i]) law_data_shadow[i] = 16'h0000;
  endtask

  // LAWS

  task automatic law_write(int element, int line, logic [63:0] word);
    reg_write(LAW_ADDR, {5'b0, 3'(element), 8'(line)});
    for (int i = 0; i < 4; i++) begin
      if (law_data_shadow[i] != word[16*i +: 16]) begin
        reg_write(LAW_DATA0 + 7'(i), word[16*i +: 16]);
        law_data_shadow[i] = word[16*i +: 16];
      end
    end
    reg_write(COMMAND, LAW_WRITE);
  endtask

  task automatic law_read(int element, int line, output logic [63:0] word);
    logic [15:0] part;
    reg_write(LAW_ADDR, {5'b0, 3'(element), 8'(line)});
    reg_write(COMMAND, LAW_READ);
    for (int i = 0; i < 4; i++) begin
      reg_read(LAW_RDATA0 + 7'(i), part);
      word[16*i +: 16] = part;
    end
  endtask

  // Probe law: no step, phase on a filter node, so the sum equals one sample
  function automatic logic [63:0] probe_law(bit weighted);
    logic [12:0] tau0;
    tau0 = 13'(32 + ((taps % 2 == 1) ? 8 : 0));
    return {tau0, 20'h80000, 20'h00000, weighted ? 11'd1024 : 11'd0};
  endfunction

  task automatic load_probe_laws();
    for (int line = 0; line < 2; line++) begin
      for (int element = 0; element < 8; element++) begin
        law_write(element, 2 * cal_pair + line, probe_law((line == 0 && element == 0) || (line == 1 && element == 5)));
      end
    end
  endtask

  task automatic load_case_laws();
    for (int line = 0; line < 2; line++) begin
      for (int element = 0; element < 8; element++) begin
        law_write(element, 2 * int'(params[1]) + line, laws[8 * line + element]);
      end
    end
  endtask

  // CASES

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 0;
    $fclose(fd);
    return 1;
  endfunction

  task automatic load_case(string name, output bit ok);
    string folder;
    folder = $sformatf("tests/cases/%s", name);
    ok = 1;
    foreach (params[i]) params[i] = '0;
    foreach (laws[i]) laws[i] = '0;
    foreach (sums[i]) sums[i] = '0;
    if (!file_exists({folder, "/params.hex"}) || !file_exists({folder, "/laws.hex"}) ||
        !file_exists({folder, "/adc.hex"}) || !file_exists({folder, "/sums.hex"})) begin
      fail($sformatf("case %s is missing files", name));
      ok = 0;
      return;
    end
    $readmemh({folder, "/params.hex"}, params);
    $readmemh({folder, "/laws.hex"}, laws);
    $readmemh({folder, "/sums.hex"}, sums);
    adc.load_rows({folder, "/adc.hex"}, int'(params[3]));
    case_name = name;
    if (int'(params[2]) != taps) begin
      fail($sformatf("case %s was made for TAPS %0d, the chip has %0d", name, params[2], taps));
      ok = 0;
    end
    if (params[0] == 0 || params[0] > 4095 || params[3] < params[0]) begin
      fail($sformatf("case %s has bad params (FIRE_LEN %0d, rows %0d)", name, params[0], params[3]));
      ok = 0;
    end
  endtask

  // RESET AND START

  task automatic release_reset();
    @(posedge clk_core);
    #(period_ns * random_fraction(0.15, 0.85));
    rst_n = 1'b1;
    after_reset();
  endtask

  task automatic pulse_reset(real length_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    after_reset();
  endtask

  // Phase 0 starts at the second clk_core edge after rst_n rises
  always @(posedge rst_n) reset_grid = (cycle + 2) % 4;

  task automatic read_id();
    logic [15:0] value;
    reg_read(ID, value);
    if (value[15:4] != ID_BASE[15:4] || value[3:0] < 2 || value[3:0] > 6) begin
      fail($sformatf("ID reads %04h", value));
    end else begin
      taps = int'(value[3:0]);
    end
    reach = (taps - 1) / 2;
  endtask

  task automatic power_up(real phase_ns, real jitter_ns);
    adc.half_period_ns = period_ns;
    monitor.half_period_ns = period_ns / 2.0;
    spi.clock_period_ns = period_ns;
    rst_n = 1'b0;
    adc.start(phase_ns, jitter_ns, 0.0);
    #(150.0);
    release_reset();
    wait_cycles(4);
    read_id();
  endtask

  // TRIGGER

  function automatic longint boundary_from(longint from_edge);
    longint boundary;
    boundary = from_edge;
    while (boundary % 4 != grid) boundary++;
    return boundary;
  endfunction

  // Group cycle of the first sum for a trigger that rises just before edge first_edge
  function automatic longint predicted_group(longint first_edge);
    return boundary_from(first_edge + 2) + 28;
  endfunction

  // First edge for a trigger rise in phase 3, at least margin cycles ahead
  function automatic longint trigger_edge(int margin);
    if (!grid_known) return cycle + margin;
    return boundary_from(cycle + margin);
  endfunction

  task automatic pulse_trig(longint first_edge, real rise_fraction, real high_ns);
    real rise_ns;
    if (cycle >= first_edge) fail($sformatf("bench late for trigger edge %0d", first_edge));
    wait_for_cycle(first_edge - 1);

    // The rise is timed from the start of its cycle, which may already have begun
    rise_ns = edge_ns[(first_edge - 1) % 8192] + period_ns * rise_fraction - 0.01;
    if ($realtime > rise_ns) fail($sformatf("bench late for the trigger rise before edge %0d", first_edge));
    #(rise_ns - $realtime);
    trig = 1'b1;
    fork
      begin
        #(high_ns);
        trig = 1'b0;
      end
    join_none
  endtask

  task automatic take_groups(longint last_cycle, output group_t got [$]);
    got.delete();
    while (monitor.groups.size() > 0 && monitor.groups[0].cycle <= last_cycle) begin
      got.push_back(monitor.groups.pop_front());
    end
  endtask

  task automatic expect_no_groups(string what);
    if (monitor.groups.size() != 0) begin
      fail($sformatf("%s: %0d unexpected sums, first at cycle %0d", what, monitor.groups.size(), monitor.groups[0].cycle));
      monitor.groups.delete();
    end
  endtask

  // Collect the sums of one firing and check their cycles. A negative expected
  // cycle accepts the first sum anywhere in the window the firing sequence allows
  // and takes the slot grid from it.
  task automatic collect_firing(longint first_edge, longint expected, int count, string what,
                                output group_t got [$], output longint first_group);
    longint latest;
    latest = (expected >= 0) ? expected : first_edge + 34;
    wait_for_cycle(latest + 4 * count + 6);
    take_groups(latest + 4 * count, got);
    first_group = -1;
    if (got.size() != count) begin
      fail($sformatf("%s: %0d sums, expected %0d", what, got.size(), count));
    end
    if (got.size() == 0) return;
    first_group = got[0].cycle;
    if (expected >= 0) begin
      if (first_group != expected) begin
        fail($sformatf("%s: first sum at cycle %0d, expected %0d (trigger edge %0d)", what, first_group, expected, first_edge));
      end
    end else if (first_group - first_edge < 30 || first_group - first_edge > 34) begin
      fail($sformatf("%s: first sum %0d cycles after the trigger edge", what, first_group - first_edge));
    end
    if (!grid_known || expected < 0) begin
      grid = first_group % 4;
      grid_known = 1;
      if (grid != reset_grid) fail($sformatf("%s: slots begin at cycles %0d modulo 4, expected %0d from the reset", what, grid, reset_grid));
    end
    for (int n = 1; n < got.size(); n++) begin
      if (got[n].cycle != first_group + 4 * n) begin
        fail($sformatf("%s: sum %0d at cycle %0d, expected %0d", what, n, got[n].cycle, first_group + 4 * n));
        break;
      end
    end
  endtask

  function automatic int largest_spacing(group_t got [$]);
    int spacing;
    spacing = 0;
    for (int n = 1; n < got.size(); n++) begin
      if (int'(got[n].cycle - got[n - 1].cycle) > spacing) spacing = int'(got[n].cycle - got[n - 1].cycle);
    end
    return spacing;
  endfunction

  // PROBE FIRINGS

  function automatic logic [15:0] probe_sum(longint word, int line);
    logic [11:0] sample;
    sample = adc.probe_value(word, line == 0 ? 0 : 5);
    return {{4{sample[11]}}, sample};
  endfunction

  // Latest word whose f1 edge came before time_ns
  function automatic longint word_before(real time_ns);
    longint word;
    word = adc.next_word - 1;
    while (word >= 0 && adc.next_word - word < 4000) begin
      if (adc.f1_time_ns(word) >= 0.0 && adc.f1_time_ns(word) <= time_ns) return word;
      word--;
    end
    return -1;
  endfunction

  // Check a probe firing: every sum is one ADC word, in order and fresh. With
  // gaps allowed, runs of zero sums stand for missing words and a run may be
  // followed by a later word.
  task automatic check_probe(group_t got [$], bit allow_gaps, string what,
                             output bit ok, output longint first_word, output int zero_count);
    longint previous;
    bit     have_previous;
    bit     in_gap;
    longint newest;
    longint word;
    int     index;
    real    slot_ns;
    real    latency;
    real    latency_sum;
    int     latency_count;
    int     mismatches;
    ok = 1;
    first_word = -1;
    zero_count = 0;
    previous = -1;
    have_previous = 0;
    in_gap = 0;
    mismatches = 0;
    probe_latency_max_ns = 0.0;
    probe_latency_min_ns = 1.0e9;
    latency_sum = 0.0;
    latency_count = 0;
    for (int n = 0; n < got.size(); n++) begin
      if (n < 2 + reach) begin
        if (got[n].line0 != 0 || got[n].line1 != 0) begin
          if (mismatches++ < 4) fail($sformatf("%s: sum %0d reads %04h %04h before sample 0", what, n, got[n].line0, got[n].line1));
          ok = 0;
        end
        continue;
      end
      index = n - 2 - reach;
      if (got[n].line0 == 0 && got[n].line1 == 0) begin
        zero_count++;
        if (!allow_gaps) begin
          if (mismatches++ < 4) fail($sformatf("%s: sum %0d is zero, sample %0d missing", what, n, index));
          ok = 0;
        end
        in_gap = 1;
        continue;
      end
      if ($signed(got[n].line0) < 1 || $signed(got[n].line0) > 2047) begin
        if (mismatches++ < 4) fail($sformatf("%s: sum %0d line 0 reads %04h, not an ADC word", what, n, got[n].line0));
        ok = 0;
        continue;
      end
      slot_ns = edge_ns[(got[n].cycle - 4 * (2 + reach) - 12) % 8192];
      newest = word_before(slot_ns);
      word = newest - ((newest - longint'(got[n].line0) + 1) % 2047 + 2047) % 2047;
      latency = slot_ns - adc.f1_time_ns(word);
      if (got[n].line1 != probe_sum(word, 1)) begin
        if (mismatches++ < 4) fail($sformatf("%s: sum %0d line 1 reads %04h, expected %04h", what, n, got[n].line1, probe_sum(word, 1)));
        ok = 0;
      end
      if (newest < 0 || latency <= 40.0 || latency >= 140.0) begin
        if (mismatches++ < 4) fail($sformatf("%s: sample %0d is word %0d, f1 edge %0.1f ns before its slot", what, index, word, latency));
        ok = 0;
      end
      if (latency > probe_latency_max_ns) probe_latency_max_ns = latency;
      if (latency < probe_latency_min_ns) probe_latency_min_ns = latency;
      latency_sum += latency;
      latency_count++;
      if (have_previous && !in_gap && word != previous + 1) begin
        if (mismatches++ < 4) fail($sformatf("%s: sample %0d is word %0d after word %0d", what, index, word, previous));
        ok = 0;
      end
      if (have_previous && in_gap && word <= previous) begin
        if (mismatches++ < 4) fail($sformatf("%s: sample %0d repeats word %0d after a gap", what, index, word));
        ok = 0;
      end
      if (!have_previous) first_word = word - index;
      previous = word;
      have_previous = 1;
      in_gap = 0;
    end
    if (!have_previous) begin
      fail($sformatf("%s: no ADC word seen in %0d sums", what, got.size()));
      ok = 0;
    end else begin
      probe_latency_ns = latency_sum / real'(latency_count);
      if (!allow_gaps && (probe_latency_ns <= WORD_NEAREST_NS - DECISION_NS - adc.jitter_ns ||
                          probe_latency_ns > WORD_FARTHEST_NS + DECISION_NS + adc.jitter_ns)) begin
        fail($sformatf("%s: slots take words with their f1 edge %0.2f ns before phase 0", what, probe_latency_ns));
        ok = 0;
      end
    end
  endtask

  // Probe firing at a given trigger edge; sets the calibration when strict
  task automatic probe_firing(int fire_len, longint first_edge, bit allow_gaps, string what,
                              output bit ok, output int zero_count);
    group_t got [$];
    longint first_group;
    longint expected;
    longint first_word;
    set_fire(fire_len, cal_pair);
    if (first_edge < 0) first_edge = trigger_edge(12);
    expected = grid_known ? predicted_group(first_edge) : -1;
    pulse_trig(first_edge, 0.7, 60.0);
    collect_firing(first_edge, expected, fire_len, what, got, first_group);
    check_probe(got, allow_gaps, what, ok, first_word, zero_count);
    if (ok && zero_count == 0 && first_group >= 0) begin
      cal_valid = 1;
      cal_word = first_word;
      cal_group = first_group;
    end else begin
      cal_valid = 0;
    end
  endtask

  task automatic calibrate(string what);
    bit ok;
    int zero_count;
    probe_firing(2 + reach + 6, -1, 0, what, ok, zero_count);
    if (!cal_valid) fail($sformatf("%s: no calibration", what));
  endtask

  // CASE FIRINGS

  task automatic check_sums(group_t got [$], string what, output int mismatches);
    mismatches = 0;
    for (int n = 0; n < got.size(); n++) begin
      if (got[n].line0 != sums[n][31:16] || got[n].line1 != sums[n][15:0]) begin
        if (mismatches < 5) begin
          fail($sformatf("%s: sample %0d reads %04h %04h, expected %04h %04h", what, n,
                         got[n].line0, got[n].line1, sums[n][31:16], sums[n][15:0]));
        end
        mismatches++;
      end
    end
    if (mismatches > 0) fail($sformatf("%s: %0d of %0d samples differ", what, mismatches, got.size()));
  endtask

  // Run the loaded case a number of times back to back, with the case rows
  // starting again at each firing's sample 0.
  task automatic case_firings(int firings, string what);
    longint first_edge [8];
    longint expected [8];
    longint first_group;
    longint word;
    int     fire_len;
    int     mismatches;
    group_t got [$];
    fire_len = int'(params[0]);
    set_fire(fire_len, int'(params[1]));
    if (!cal_valid || !grid_known) begin
      fail($sformatf("%s: no calibration before the case firing", what));
      return;
    end
    first_edge[0] = trigger_edge(24);
    for (int f = 0; f < firings; f++) begin
      expected[f] = predicted_group(first_edge[f]);
      word = cal_word + (expected[f] - cal_group) / 4;
      if (word <= adc.next_word) fail($sformatf("%s: stream start word %0d already sent", what, word));
      adc.add_start(word);
      if (f + 1 < firings) first_edge[f + 1] = expected[f] - 28 + 4 * fire_len + 32;
    end
    fork
      begin
        for (int f = 0; f < firings; f++) pulse_trig(first_edge[f], 0.7, 60.0);
      end
    join_none
    for (int f = 0; f < firings; f++) begin
      collect_firing(first_edge[f], expected[f], fire_len, $sformatf("%s firing %0d", what, f), got, first_group);
      check_sums(got, $sformatf("%s firing %0d", what, f), mismatches);
      if (got.size() == fire_len && largest_spacing(got) > cycles_per_sum) cycles_per_sum = largest_spacing(got);
      if (got.size() != fire_len) cycles_per_sum = 9999;
    end
  endtask

  task automatic prepare(string cases [$], real phase_ns, real jitter_ns);
    bit ok;
    power_up(phase_ns, jitter_ns);
    cal_pair = 0;
    foreach (cases[i]) begin
      load_case(cases[i], ok);
      if (int'(params[1]) == 0 && cal_pair == 0) cal_pair = 1;
    end
    load_probe_laws();
  endtask

  task automatic run_case(string name, string what);
    bit ok;
    load_case(name, ok);
    if (!ok) return;
    load_case_laws();
    clear_flags();
    case_firings(int'(params[5]), what);
    expect_flags(params[4] != 0 ? RANGE : 8'h00, 8'hFF, {what, " flags"});
  endtask

  // TESTS

  // WORKLOAD
  task automatic test_workload();
    string cases [$];
    bit ok;
    cases.push_back("workload");
    watchdog_ns = 1.5e6;
    prepare(cases, 3.75, 0.3);
    load_case("workload", ok);
    if (!ok) return;
    load_case_laws();
    calibrate("workload probe");
    clear_flags();
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    case_firings(int'(params[5]), "workload");
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    expect_flags(params[4] != 0 ? RANGE : 8'h00, 8'hFF, "workload flags");
    $display("FIGURE cycles_per_sum %0d", cycles_per_sum);
  endtask

  // RANGES AND SATURATION
  task automatic test_ranges();
    string cases [$];
    cases.push_back("ranges");
    cases.push_back("saturation");
    watchdog_ns = 1.5e6;
    prepare(cases, 11.25, 0.3);
    calibrate("ranges probe");
    run_case("ranges", "ranges");
    run_case("saturation", "saturation");
  endtask

  // REGISTERS
  task automatic check_reset_values(string what);
    reg_expect(ID, ID_BASE + 16'(taps), 16'hFFFF, what);
    reg_expect(CTRL, 16'h0000, 16'hFFFF, what);
    reg_expect(COMMAND, 16'h0000, 16'hFFFF, what);
    reg_expect(STATUS, 16'h0000, 16'hFFFF, what);
    reg_expect(FLAGS, 16'h0000, 16'hFFFF, what);
    reg_expect(IRQ_MASK, 16'h00FF, 16'hFFFF, what);
    reg_expect(FIRE_LEN, 16'h0200, 16'hFFFF, what);
    reg_expect(LINE_PAIR, 16'h0000, 16'hFFFF, what);
    reg_expect(MBIST_RESULT, 16'h0000, 16'hFFFF, what);
    reg_expect(LAW_ADDR, 16'h0000, 16'hFFFF, what);
    for (int i = 0; i < 4; i++) reg_expect(LAW_DATA0 + 7'(i), 16'h0000, 16'hFFFF, what);
  endtask

  task automatic test_registers();
    logic [6:0]  rw_address [8];
    logic [15:0] rw_mask [8];
    logic [15:0] pattern;
    logic [15:0] value;
    logic [15:0] unused;
    logic [63:0] word;
    logic [63:0] written [6];
    int          law_element [6];
    int          law_line [6];
    logic [63:0] old_word [8];
    bit          seen_new;
    int          first_new;
    real         edge24;
    int          drop [8];
    int          low_count;
    int          drop_min;
    int          drop_max;
    longint      reference;
    longint      first_edge;
    group_t      got [$];
    longint      first_group;
    logic [7:0]  flags;

    watchdog_ns = 3.0e6;
    power_up(6.25, 0.3);

    // RESET VALUES
    check_reset_values("reset value");
    for (int i = 0; i < 4; i++) reg_expect(LAW_RDATA0 + 7'(i), 16'h0000, 16'hFFFF, "reset value");
    reg_expect(UNUSED, 16'h0000, 16'hFFFF, "unused address");
    reg_expect(7'h7F, 16'h0000, 16'hFFFF, "unused address");
    if (irq !== 1'b0) fail("irq set after reset");

    // READ-WRITE BITS
    rw_address = '{CTRL, IRQ_MASK, FIRE_LEN, LINE_PAIR, LAW_ADDR, LAW_DATA0, LAW_DATA0 + 7'd1, LAW_DATA0 + 7'd3};
    rw_mask = '{16'h0001, 16'h00FF, 16'h0FFF, 16'h007F, 16'h07FF, 16'hFFFF, 16'hFFFF, 16'hFFFF};
    for (int r = 0; r < 8; r++) begin
      for (int p = 0; p < 3; p++) begin
        pattern = (p == 0) ? 16'hFFFF : (p == 1) ? 16'h0000 : 16'($urandom);
        reg_write(rw_address[r], pattern);
        reg_expect(rw_address[r], pattern & rw_mask[r], 16'hFFFF, "read-write");
        if (rw_address[r] == CTRL && pattern[0]) reg_expect(STATUS, 16'h0008, 16'h0008, "ADC reset status");
      end
    end
    reg_write(CTRL, 16'h0000);
    reg_write(IRQ_MASK, 16'h00FF);
    reg_write(FIRE_LEN, 16'h0200);
    reg_write(LINE_PAIR, 16'h0000);
    reg_write(LAW_ADDR, 16'h0000);
    for (int i = 0; i < 4; i++) reg_write(LAW_DATA0 + 7'(i), 16'h0000);
    reg_expect(STATUS, 16'h0000, 16'hFFFF, "status after ADC reset");

    // READ-ONLY, WRITE-ONLY AND UNUSED
    reg_write(ID, 16'hFFFF);
    reg_write(STATUS, 16'hFFFF);
    reg_write(MBIST_RESULT, 16'hFFFF);
    for (int i = 0; i < 4; i++) reg_write(LAW_RDATA0 + 7'(i), 16'hFFFF);
    reg_write(COMMAND, 16'hFFF8);
    reg_write(UNUSED, 16'hFFFF);
    reg_write(7'h7F, 16'hFFFF);
    reg_expect(ID, ID_BASE + 16'(taps), 16'hFFFF, "read-only");
    reg_expect(STATUS, 16'h0000, 16'hFFFF, "read-only");
    reg_expect(MBIST_RESULT, 16'h0000, 16'hFFFF, "read-only");
    for (int i = 0; i < 4; i++) reg_expect(LAW_RDATA0 + 7'(i), 16'h0000, 16'hFFFF, "read-only");
    reg_expect(COMMAND, 16'h0000, 16'hFFFF, "write-only");
    reg_expect(FLAGS, 16'h0000, 16'hFFFF, "unused command bits");
    reg_expect(UNUSED, 16'h0000, 16'hFFFF, "unused address");
    reg_expect(7'h7F, 16'h0000, 16'hFFFF, "unused address");

    // LAW WORDS
    law_element = '{0, 3, 4, 7, 2, 5};
    law_line = '{0, 255, 128, 1, 77, 200};
    for (int i = 0; i < 6; i++) begin
      written[i] = {32'($urandom), 32'($urandom)};
      law_write(law_element[i], law_line[i], written[i]);
    end
    for (int i = 0; i < 6; i++) begin
      law_read(law_element[i], law_line[i], word);
      if (word != written[i]) fail($sformatf("law %0d/%0d reads %016h, written %016h", law_element[i], law_line[i], word, written[i]));
    end
    written[1][63:48] = ~written[1][63:48];
    law_write(law_element[1], law_line[1], written[1]);
    law_read(law_element[1], law_line[1], word);
    if (word != written[1]) fail($sformatf("law after a LAW_DATA3 change reads %016h, expected %016h", word, written[1]));
    reg_write(LAW_ADDR, {5'b0, 3'd6, 8'd99});
    for (int i = 0; i < 4; i++) reg_write(LAW_DATA0 + 7'(i), 16'($urandom));
    reg_write(COMMAND, LAW_WRITE | LAW_READ);
    for (int i = 0; i < 4; i++) begin
      reg_read(LAW_RDATA0 + 7'(i), value);
      if (value != law_data_shadow[i]) fail($sformatf("LAW_WRITE with LAW_READ returns %04h in part %0d, written %04h", value, i, law_data_shadow[i]));
    end
    reg_expect(FLAGS, 16'h0000, 16'hFFFF, "flags after law access");

    // SHORT AND LONG FRAMES
    spi.frame({1'b0, FIRE_LEN, 16'h0123}, 23, 0.0, unused);
    spi.frame({1'b0, FIRE_LEN, 16'h0456}, 1, 0.0, unused);
    spi.frame({1'b0, FIRE_LEN, 16'h0789}, 8, 0.0, unused);
    spi.frame({1'b0, FIRE_LEN, 16'h0ABC}, 16, 0.0, unused);
    reg_expect(FIRE_LEN, 16'h0200, 16'hFFFF, "short frame");
    spi.frame({1'b0, LINE_PAIR, 16'h0012}, 32, 0.0, unused);
    chip_line_pair = 16'h0012;
    reg_expect(LINE_PAIR, 16'h0012, 16'hFFFF, "long frame");
    spi.frame({1'b1, ID, 16'h0000}, 31, 0.0, value);
    if (value != ID_BASE + 16'(taps)) fail($sformatf("long read frame returns %04h", value));
    for (int i = 0; i < 8; i++) reg_expect(ID, ID_BASE + 16'(taps), 16'hFFFF, "read burst");

    // SPI DURING RESET
    rst_n = 1'b0;
    #(120.0);
    spi.write(LINE_PAIR, 16'h0033);
    #(120.0);
    release_reset();
    wait_cycles(4);
    reg_expect(LINE_PAIR, 16'h0000, 16'hFFFF, "write during reset");

    // RESET RELEASED AT EACH BIT
    for (int bit_number = 0; bit_number < 24; bit_number++) begin
      rst_n = 1'b0;
      #(120.0 + random_fraction(0.0, 10.0));
      fork
        spi.frame({1'b0, LINE_PAIR, 16'h002A}, 24, 0.0, unused);
        begin
          wait (!spi_cs_n);
          if (bit_number == 0) #(20.0);
          else begin
            wait (spi.edge_count == bit_number);
            #(60.0);
          end
          rst_n = 1'b1;
          after_reset();
        end
      join
      reg_expect(LINE_PAIR, 16'h0000, 16'hFFFF, $sformatf("reset released at bit %0d", bit_number));
    end
    check_reset_values("after the frame sweep");

    // RESET AFTER A LAW WRITE
    for (int d = 0; d < 8; d++) begin
      old_word[d] = {32'($urandom), 32'($urandom)};
      law_write(6, 10 + d, old_word[d]);
    end
    seen_new = 0;
    first_new = -1;
    for (int d = 0; d < 8; d++) begin
      reg_write(LAW_ADDR, {5'b0, 3'd6, 8'(10 + d)});
      for (int i = 0; i < 4; i++) reg_write(LAW_DATA0 + 7'(i), ~old_word[d][16*i +: 16]);
      reference = cycle;
      edge24 = edge_ns[reference % 8192] + 210.0 * period_ns + 0.3 * period_ns;
      fork
        spi.write_at(COMMAND, LAW_WRITE, edge24);
        begin
          wait ($realtime >= edge24);
          #(real'(d) * period_ns + 0.25 * period_ns);
          pulse_reset(100.0);
        end
      join
      wait_cycles(4);
      law_read(6, 10 + d, word);
      if (word == ~old_word[d]) begin
        if (!seen_new) first_new = d;
        seen_new = 1;
      end else if (word == old_word[d]) begin
        if (seen_new) fail($sformatf("law write lost with reset %0d cycles after it, kept at fewer", d));
      end else begin
        fail($sformatf("reset %0d cycles after a law write leaves %016h (old %016h)", d, word, old_word[d]));
      end
    end
    if (!seen_new) fail("no law write survived a reset up to 7 cycles after it");
    note($sformatf("law write completes before a reset %0d cycles after the 24th edge", first_new));
    for (int i = 0; i < 6; i++) begin
      law_read(law_element[i], law_line[i], word);
      if (word != written[i]) fail($sformatf("law %0d/%0d lost over resets", law_element[i], law_line[i]));
    end

    // SET WINS OVER CLEAR
    reg_write(FIRE_LEN, 16'd1000);
    first_edge = trigger_edge(12);
    pulse_trig(first_edge, 0.7, 60.0);
    wait_cycles(60);
    adc.stop();
    pulse_trig(cycle + 10, 0.5, 60.0);
    reg_write(IRQ_MASK, 16'h0008);
    wait_cycles(20);
    if (irq !== 1'b1) fail("irq not set by UNDERFLOW with adc_clk stopped");
    reference = cycle;
    for (int offset = 0; offset < 8; offset++) begin
      edge24 = edge_ns[reference % 8192] + real'(240 * (offset + 1) + offset) * period_ns + 0.3 * period_ns;
      fork
        spi.write_at(FLAGS, 16'h0008, edge24);
        begin
          wait ($realtime >= edge24);
          low_count = 0;
          repeat (30) begin
            @(negedge clk_core);
            if (!irq) low_count++;
          end
          drop[offset] = low_count;
        end
      join
    end
    drop_min = 99;
    drop_max = 0;
    foreach (drop[i]) begin
      if (drop[i] < drop_min) drop_min = drop[i];
      if (drop[i] > drop_max) drop_max = drop[i];
    end
    note($sformatf("UNDERFLOW clear sweep: irq low for %0d %0d %0d %0d %0d %0d %0d %0d cycles",
                   drop[0], drop[1], drop[2], drop[3], drop[4], drop[5], drop[6], drop[7]));
    if (drop_min != 0 || drop_max > 3) fail("a flag set in the cycle of its clear was lost");

    // RW1C
    read_flags(flags);
    if ((flags & (UNDERFLOW | TRIG_IGNORED)) != (UNDERFLOW | TRIG_IGNORED)) fail($sformatf("FLAGS %02h before RW1C", flags));
    reg_write(FLAGS, 16'h0000);
    expect_flags(UNDERFLOW | TRIG_IGNORED, UNDERFLOW | TRIG_IGNORED, "write of 0 to FLAGS");
    reg_write(FLAGS, 16'(TRIG_IGNORED));
    expect_flags(UNDERFLOW, UNDERFLOW | TRIG_IGNORED, "RW1C of one flag");
    adc.start(6.25, 0.3, 0.0);
    reg_write(CTRL, 16'h0001);
    reg_write(CTRL, 16'h0000);
    collect_firing(first_edge, -1, 1000, "firing with adc_clk stopped", got, first_group);
    reg_write(IRQ_MASK, 16'h00FF);
    clear_flags();
    wait_cycles(40);
    expect_flags(8'h00, 8'hFF, "after RW1C");
  endtask

  // SINGLE CASE FIRING IN TWO HALVES
  // The case rows start at sample 0 whatever FIRE_LEN and LINE_PAIR hold.
  task automatic trigger_case_firing(int margin, real high_ns, output longint first_edge, output longint expected);
    longint word;
    first_edge = trigger_edge(margin);
    expected = predicted_group(first_edge);
    word = cal_word + (expected - cal_group) / 4;
    if (!cal_valid) fail("case firing without calibration");
    if (word <= adc.next_word) fail($sformatf("stream start word %0d already sent", word));
    adc.add_start(word);
    fork
      pulse_trig(first_edge, trigger_fraction, high_ns);
    join_none
  endtask

  task automatic start_case_firing(int margin, real high_ns, output longint first_edge, output longint expected);
    set_fire(int'(params[0]), int'(params[1]));
    trigger_case_firing(margin, high_ns, first_edge, expected);
  endtask

  task automatic finish_case_firing(longint first_edge, longint expected, string what);
    group_t got [$];
    longint first_group;
    int     mismatches;
    collect_firing(first_edge, expected, int'(params[0]), what, got, first_group);
    check_sums(got, what, mismatches);
  endtask

  task automatic case_check(string what);
    clear_flags();
    case_firings(1, what);
    expect_flags(params[4] != 0 ? RANGE : 8'h00, 8'hFF, {what, " flags"});
  endtask

  // Firing with a second trigger whose first edge is extra_offset after the first's
  task automatic firing_with_extra(longint extra_offset, real first_high_ns, string what);
    longint first_edge;
    longint expected;
    start_case_firing(24, first_high_ns, first_edge, expected);
    fork
      pulse_trig(first_edge + extra_offset, 0.7, 50.0);
    join_none
    finish_case_firing(first_edge, expected, what);
    wait_cycles(60);
    expect_no_groups(what);
    expect_flags(TRIG_IGNORED | (params[4] != 0 ? RANGE : 8'h00), 8'hFF, {what, " flags"});
    clear_flags();
  endtask

  // Learn the slot grid after a reset from a firing of one sample
  task automatic grid_firing(string what);
    group_t got [$];
    longint first_group;
    longint first_edge;
    set_fire(1, cal_pair);
    first_edge = cycle + 12;
    pulse_trig(first_edge, 0.7, 60.0);
    collect_firing(first_edge, -1, 1, what, got, first_group);
  endtask

  function automatic int differing_sums(group_t got [$], group_t reference [$]);
    int count;
    count = (got.size() == reference.size()) ? 0 : 1;
    for (int n = 0; n < got.size() && n < reference.size(); n++) begin
      if (got[n].line0 != reference[n].line0 || got[n].line1 != reference[n].line1) count++;
    end
    return count;
  endfunction

  // Law write whose effect lands from two cycles before to thirteen cycles after
  // the accepted trigger edge. Before the edge's cycle the firing must use the
  // new word, and from that cycle to past the law load's reads the old one. The
  // new word changes only W, and every firing runs off the same ADC rows, so a
  // firing on the new word gives the reference.
  task automatic law_write_sweep(int element, string what);
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [63:0] word;
    longint      first_edge;
    longint      expected;
    longint      first_group;
    real         edge24;
    group_t      reference [$];
    group_t      got [$];
    group_t      old_sums [$];
    int          line;
    string       used;
    line = 2 * int'(params[1]);
    old_word = laws[element];
    new_word = old_word ^ 64'h0000_0000_0000_07FF;

    // REFERENCE ON THE NEW WORD
    law_write(element, line, new_word);
    start_case_firing(24, 60.0, first_edge, expected);
    collect_firing(first_edge, expected, int'(params[0]), {what, " reference"}, reference, first_group);
    for (int n = 0; n < int'(params[0]); n++) old_sums.push_back('{0, sums[n][31:16], sums[n][15:0]});
    if (differing_sums(reference, old_sums) == 0) fail($sformatf("%s: the new word leaves the sums unchanged", what));
    law_write(element, line, old_word);

    // SWEEP
    used = "";
    for (int offset = -2; offset <= 13; offset++) begin
      reg_write(LAW_DATA0, new_word[15:0]);
      start_case_firing(260, 60.0, first_edge, expected);
      edge24 = edge_ns[cycle % 8192] + real'(first_edge + offset - 3 - cycle) * period_ns + 0.3 * period_ns;
      spi.write_at(COMMAND, LAW_WRITE, edge24);
      collect_firing(first_edge, expected, int'(params[0]), $sformatf("%s at %0d", what, offset), got, first_group);
      if (differing_sums(got, old_sums) == 0) used = {used, "o"};
      else if (differing_sums(got, reference) == 0) used = {used, "n"};
      else used = {used, "x"};
      if (offset < 0 && differing_sums(got, reference) != 0) begin
        fail($sformatf("%s: write %0d cycles from the accepted edge, firing not on the new word", what, offset));
      end
      if (offset >= 0 && differing_sums(got, old_sums) != 0) begin
        fail($sformatf("%s: write %0d cycles after the accepted edge, firing not on the old word", what, offset));
      end
      reg_write(COMMAND, LAW_READ);
      for (int i = 0; i < 4; i++) reg_read(LAW_RDATA0 + 7'(i), word[16*i +: 16]);
      if (word != new_word) fail($sformatf("%s: write %0d cycles from the accepted edge leaves %016h", what, offset, word));
      reg_write(LAW_DATA0, old_word[15:0]);
      reg_write(COMMAND, LAW_WRITE);
    end
    note($sformatf("%s, writes -2..13 cycles from the accepted edge: %s (o old word, n new word)", what, used));
    reg_expect(STATUS, 16'h0000, 16'hFFFF, {what, " status"});
    expect_flags(params[4] != 0 ? RANGE : 8'h00, 8'hFF, {what, " flags"});
    clear_flags();
  endtask

  // Model sums of the loaded case, first count samples
  task automatic case_sums(int count, output group_t expected [$]);
    expected.delete();
    for (int n = 0; n < count; n++) expected.push_back('{0, sums[n][31:16], sums[n][15:0]});
  endtask

  // Sums of the probe laws on the case rows, which repeat channels 0 and 5 from 2 + reach samples late
  task automatic probe_case_sums(int count, output group_t expected [$]);
    logic [11:0] line0;
    logic [11:0] line1;
    expected.delete();
    for (int n = 0; n < count; n++) begin
      line0 = 12'h000;
      line1 = 12'h000;
      if (n >= 2 + reach) begin
        line0 = adc.rows[n - 2 - reach][11:0];
        line1 = adc.rows[n - 2 - reach][71:60];
      end
      expected.push_back('{0, {{4{line0[11]}}, line0}, {{4{line1[11]}}, line1}});
    end
  endtask

  // Sums of a firing of unknown length, at most longest, with the first at expected
  task automatic take_firing(longint expected, int longest, string what, output group_t got [$]);
    wait_for_cycle(expected + 4 * longest + 6);
    take_groups(expected + 4 * longest, got);
    if (got.size() == 0) begin
      fail($sformatf("%s: no sums", what));
      return;
    end
    if (got[0].cycle != expected) fail($sformatf("%s: first sum at cycle %0d, expected %0d", what, got[0].cycle, expected));
    for (int n = 1; n < got.size(); n++) begin
      if (got[n].cycle != got[0].cycle + 4 * n) begin
        fail($sformatf("%s: sum %0d at cycle %0d, expected %0d", what, n, got[n].cycle, got[0].cycle + 4 * n));
        break;
      end
    end
  endtask

  // Write of a register that a firing latches at its accepted edge. The write
  // takes effect offset edges after the edge that begins the cycle of the
  // accepted edge, so the firing must use the new value up to offset 0 and the
  // old one from offset 1 on, and the next firing the new one. Both values
  // run the loaded case, and old_sums and new_sums are their sums.
  task automatic latched_write_sweep(logic [6:0] address, logic [15:0] old_value, logic [15:0] new_value,
                                     group_t old_sums [$], group_t new_sums [$], int offsets [$], string what);
    longint first_edge;
    longint expected;
    real    edge24;
    int     longest;
    group_t got [$];
    string  used;
    string  label;
    longest = (old_sums.size() > new_sums.size()) ? old_sums.size() : new_sums.size();
    if (differing_sums(old_sums, new_sums) == 0) fail($sformatf("%s: both values give the same sums", what));
    used = "";
    foreach (offsets[i]) begin
      label = $sformatf("%s at %0d", what, offsets[i]);
      reg_write(address, old_value);
      trigger_case_firing(260, 60.0, first_edge, expected);
      edge24 = edge_ns[cycle % 8192] + real'(first_edge + offsets[i] - 3 - cycle) * period_ns + 0.3 * period_ns;
      spi.write_at(address, new_value, edge24);
      shadow_write(address, new_value);
      take_firing(expected, longest, label, got);
      if (differing_sums(got, old_sums) == 0) used = {used, "o"};
      else if (differing_sums(got, new_sums) == 0) used = {used, "n"};
      else used = {used, "x"};
      if (offsets[i] <= 0 && differing_sums(got, new_sums) != 0) begin
        fail($sformatf("%s: write taking effect %0d edges after the accepted edge's cycle began, firing not on the new value", what, offsets[i]));
      end
      if (offsets[i] > 0 && differing_sums(got, old_sums) != 0) begin
        fail($sformatf("%s: write taking effect %0d edges after the accepted edge's cycle began, firing not on the old value", what, offsets[i]));
      end

      // NEXT FIRING
      trigger_case_firing(24, 60.0, first_edge, expected);
      take_firing(expected, longest, {label, ", next firing"}, got);
      if (differing_sums(got, new_sums) != 0) fail($sformatf("%s: next firing not on the new value", label));
    end
    reg_write(address, old_value);
    note($sformatf("%s, taking effect at edges %0d..%0d from the one that begins the accepted edge's cycle: %s (o old value, n new value)",
                   what, offsets[0], offsets[offsets.size() - 1], used));
  endtask

  // COLLISIONS
  task automatic test_collide();
    string       cases [$];
    bit          ok;
    longint      first_edge;
    longint      expected;
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [63:0] word;
    real         edge24;
    bit          trigger_won [9];
    bit          mbist_ran;
    logic [7:0]  flags;
    logic [15:0] status;
    group_t      got [$];
    longint      first_group;
    int          mismatches;
    real         high_ns;
    group_t      old_sums [$];
    group_t      short_sums [$];
    group_t      probe_sums [$];
    int          offsets [$];

    cases.push_back("short");
    watchdog_ns = 3.5e6;
    prepare(cases, 8.75, 0.3);
    load_case("short", ok);
    if (!ok) return;
    load_case_laws();
    calibrate("collide probe");

    // BACK TO BACK
    clear_flags();
    case_firings(2, "back to back");
    expect_flags(params[4] != 0 ? RANGE : 8'h00, 8'hFF, "back to back flags");

    // TRIGGER IN EACH CYCLE OF THE LAW LOAD
    for (int j = -1; j < 16; j++) begin
      high_ns = (j < 0) ? 0.8 * period_ns : (j < 7) ? 1.5 * period_ns : 50.0;
      firing_with_extra(3 + j, high_ns, $sformatf("trigger in law load cycle %0d", j));
    end

    // TRIGGER DURING THE SAMPLES AND AT THE END OF BUSY
    firing_with_extra(40, 60.0, "trigger during the samples");
    firing_with_extra(4 * longint'(params[0]) + 33, 60.0, "trigger two cycles before the end of busy");

    // FIRE_LEN AND LINE_PAIR WRITTEN AROUND THE ACCEPTED EDGE AND DURING A FIRING
    // Slot L begins 1 to 4 edges after the accepted edge's cycle, so offsets 6 and 10 fall
    // in the law load's reads and 40 in the samples. The new line pair holds the probe laws.
    set_fire(int'(params[0]), int'(params[1]));
    case_sums(int'(params[0]), old_sums);
    case_sums(3, short_sums);
    probe_case_sums(int'(params[0]), probe_sums);
    offsets = '{-1, 0, 1, 2, 6, 10, 40};
    latched_write_sweep(FIRE_LEN, 16'(params[0]), 16'd3, old_sums, short_sums, offsets, "FIRE_LEN write");
    latched_write_sweep(LINE_PAIR, 16'(params[1]), 16'(cal_pair), old_sums, probe_sums, offsets, "LINE_PAIR write");
    expect_flags(params[4] != 0 ? RANGE : 8'h00, 8'hFF, "FIRE_LEN and LINE_PAIR writes");

    // FIRE_LEN 0
    // The law load runs and no sum leaves. The chip is idle again after slot L + 7.
    // The STATUS read samples about 20 cycles after the accepted edge.
    set_fire(0, int'(params[1]));
    first_edge = trigger_edge(100);
    fork
      pulse_trig(first_edge, 0.7, 60.0);
    join_none
    wait_for_cycle(first_edge - 42);
    reg_expect(STATUS, 16'h0001, 16'h0001, "firing of FIRE_LEN 0");
    wait_for_cycle(first_edge + 80);
    expect_no_groups("firing of FIRE_LEN 0");
    reg_expect(STATUS, 16'h0000, 16'hFFFF, "after a firing of FIRE_LEN 0");
    expect_flags(params[4] != 0 ? RANGE : 8'h00, 8'hFF, "firing of FIRE_LEN 0");
    case_check("firing after one of FIRE_LEN 0");

    // LAW WRITE AND READ DURING THE LAW LOAD
    old_word = laws[3];
    new_word = old_word ^ 64'hFFF8_0000_0000_07FF;
    reg_write(LAW_ADDR, {5'b0, 3'd3, 8'(2 * params[1])});
    for (int i = 0; i < 4; i++) reg_write(LAW_DATA0 + 7'(i), new_word[16*i +: 16]);
    start_case_firing(260, 60.0, first_edge, expected);
    edge24 = edge_ns[cycle % 8192] + real'(first_edge - 2 - cycle) * period_ns + 0.3 * period_ns;
    spi.write_at(COMMAND, LAW_WRITE, edge24);
    finish_case_firing(first_edge, expected, "law write during the law load");
    law_read(3, 2 * int'(params[1]), word);
    if (word != new_word) fail($sformatf("law written during a law load reads %016h, expected %016h", word, new_word));
    law_write(3, 2 * int'(params[1]), old_word);
    reg_write(LAW_ADDR, {5'b0, 3'd3, 8'(2 * params[1])});
    start_case_firing(260, 60.0, first_edge, expected);
    edge24 = edge_ns[cycle % 8192] + real'(first_edge - 2 - cycle) * period_ns + 0.3 * period_ns;
    spi.write_at(COMMAND, LAW_READ, edge24);
    finish_case_firing(first_edge, expected, "law read during the law load");
    for (int i = 0; i < 4; i++) begin
      reg_read(LAW_RDATA0 + 7'(i), word[16*i +: 16]);
    end
    if (word != old_word) fail($sformatf("law read during a law load returns %016h, expected %016h", word, old_word));
    expect_flags(params[4] != 0 ? RANGE : 8'h00, 8'hFF, "law access during the law load");
    clear_flags();

    // LAW WRITE SWEEP OVER THE LAW LOAD
    law_write_sweep(2, "west law write sweep");
    law_write_sweep(6, "east law write sweep");

    // TRIG HELD ACROSS RST_N
    rst_n = 1'b0;
    #(30.0);
    trig = 1'b1;
    #(70.0 + random_fraction(0.0, 10.0));
    rst_n = 1'b1;
    after_reset();
    #(400.0);
    trig = 1'b0;
    wait_cycles(80);
    expect_no_groups("trig held high across rst_n");
    expect_flags(8'h00, 8'hFF, "trig held high across rst_n");
    calibrate("probe after rst_n");
    start_case_firing(24, 60.0, first_edge, expected);
    wait_for_cycle(first_edge + 40);
    trig = 1'b1;
    pulse_reset(100.0);
    #(300.0);
    trig = 1'b0;
    wait_cycles(80);
    monitor.groups.delete();
    expect_flags(8'h00, 8'hFF, "trig raised in a firing and held across rst_n");

    // TRIG HELD ACROSS THE ADC RESET
    set_fire(int'(params[0]), int'(params[1]));
    reg_write(CTRL, 16'h0001);
    trig = 1'b1;
    reg_write(CTRL, 16'h0000);
    #(500.0);
    trig = 1'b0;
    wait_cycles(80);
    expect_no_groups("trig held high across the ADC reset");
    expect_flags(TRIG_IGNORED, 8'hFF, "trig held high across the ADC reset");
    clear_flags();
    calibrate("probe after the ADC reset");
    case_check("firing after the ADC reset");

    // TRIGGER AGAINST MBIST START
    mbist_ran = 0;
    for (int d = -4; d <= 4; d++) begin
      if (mbist_ran) grid_firing("grid after MBIST abort");
      set_fire(int'(params[0]), int'(params[1]));
      clear_flags();
      first_edge = trigger_edge(260);
      expected = predicted_group(first_edge);
      edge24 = edge_ns[cycle % 8192] + real'(first_edge + d - cycle) * period_ns + 0.3 * period_ns;
      fork
        pulse_trig(first_edge, 0.7, 60.0);
        spi.write_at(COMMAND, MBIST_START, edge24);
      join
      wait_for_cycle(expected + 8);
      trigger_won[d + 4] = monitor.groups.size() > 0;
      if (trigger_won[d + 4]) begin
        collect_firing(first_edge, expected, int'(params[0]), $sformatf("trigger against MBIST start %0d", d), got, first_group);
        if (!mbist_ran) check_sums(got, $sformatf("trigger against MBIST start %0d", d), mismatches);
        read_flags(flags);
        if ((flags & (MBIST_REFUSED | TRIG_IGNORED)) != MBIST_REFUSED) begin
          fail($sformatf("trigger won against MBIST start %0d but FLAGS are %02h", d, flags));
        end
        reg_expect(STATUS, 16'h0000, 16'h0004, "no MBIST after a refused start");
      end else begin
        read_flags(flags);
        reg_read(STATUS, status);
        if ((flags & (MBIST_REFUSED | TRIG_IGNORED)) != TRIG_IGNORED || !status[2]) begin
          fail($sformatf("MBIST start %0d won but FLAGS are %02h and STATUS %04h", d, flags, status));
        end
        mbist_ran = 1;
        pulse_reset(100.0);
        wait_cycles(4);
      end
    end
    note($sformatf("trigger against MBIST start, offsets -4..4: %b%b%b%b%b%b%b%b%b (1 = trigger accepted)",
                   trigger_won[0], trigger_won[1], trigger_won[2], trigger_won[3], trigger_won[4],
                   trigger_won[5], trigger_won[6], trigger_won[7], trigger_won[8]));
    for (int d = -4; d <= 4; d++) begin
      if (trigger_won[d + 4] != (d >= -3)) begin
        fail($sformatf("MBIST start taking effect %0d cycles from the trigger's accepted edge: %s won", d + 3,
                       trigger_won[d + 4] ? "trigger" : "MBIST"));
      end
    end
  endtask

  // Trigger rise in each cycle of the slot: one synchronizer latency must explain all four
  task automatic trigger_phases();
    group_t got [$];
    longint first_edge;
    longint first_group;
    longint count [4];
    bit     ok;
    int     zero_count;
    int     latency_found;
    longint boundary;
    set_fire(2 + reach + 2, cal_pair);
    for (int p = 0; p < 4; p++) begin
      first_edge = trigger_edge(12) + p;
      pulse_trig(first_edge, random_fraction(0.2, 0.8), 60.0);
      collect_firing(first_edge, -1, 2 + reach + 2, $sformatf("trigger in slot cycle %0d", p), got, first_group);
      count[p] = first_group - first_edge;
    end
    note($sformatf("trigger to first sum for a rise in slot cycles 0..3: %0d %0d %0d %0d cycles",
                   count[1], count[2], count[3], count[0]));
    latency_found = -1;
    for (int extra = 0; extra < 3 && latency_found < 0; extra++) begin
      ok = 1;
      for (int p = 0; p < 4; p++) begin
        boundary = longint'(p) + 2 + extra;
        while (boundary % 4 != 0) boundary++;
        if (count[p] != boundary + 28 - p) ok = 0;
      end
      if (ok) latency_found = extra;
    end
    if (latency_found < 0) fail("trigger to first sum is not one fixed synchronizer latency");
    else note($sformatf("trigger taken %0d cycles after the second synchronizer edge", latency_found));
  endtask

  // One start at a word phase: reset, probe and case firing
  task automatic phase_start(real phase, string what, output real latency, output real spread);
    rst_n = 1'b0;
    adc.stop();
    adc.start(phase, 0.8, 0.0);
    #(100.0);
    release_reset();
    wait_cycles(4);
    calibrate($sformatf("probe at %s %0.2f ns", what, phase));
    latency = probe_latency_ns;
    spread = probe_latency_max_ns - probe_latency_min_ns;
    trigger_fraction = random_fraction(0.2, 0.8);
    case_check($sformatf("firing at %s %0.2f ns", what, phase));
    trigger_fraction = 0.7;
  endtask

  // ADC CLOCK PHASES
  task automatic test_phases();
    string cases [$];
    bit    ok;
    real   phase;
    real   latency [2];
    real   spread [2];
    real   decision_phase;
    string window;
    cases.push_back("short");
    watchdog_ns = 3.0e6;
    prepare(cases, 1.25, 0.8);
    load_case("short", ok);
    if (!ok) return;
    load_case_laws();
    window = "";

    // WORD PHASES ACROSS 40 NS
    decision_phase = 0.0;
    for (int p = 0; p < 16; p++) begin
      phase = 1.25 + 2.5 * real'(p);
      for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
        phase_start(phase, "adc_clk phase", latency[repeat_index], spread[repeat_index]);
      end
      note($sformatf("adc_clk phase %0.2f ns: f1 edge %0.2f / %0.2f ns before phase 0, jitter spread %0.2f / %0.2f ns",
                     phase, latency[0], latency[1], spread[0], spread[1]));
      for (int r = 0; r < 2; r++) begin
        if (latency[r] < WORD_NEAREST_NS + DECISION_NS + adc.jitter_ns || latency[r] > WORD_FARTHEST_NS - DECISION_NS - adc.jitter_ns) begin
          window = {window, $sformatf(" %0.2f", phase)};
          break;
        end
      end
      if (p == 0) decision_phase = phase + latency[0] - WORD_FARTHEST_NS;
    end
    trigger_phases();
    if (window == "") note("no swept adc_clk phase lies in the decision window");
    else note($sformatf("swept adc_clk phases in the decision window (ns):%s", window));

    // AT THE DECISION POINT
    while (decision_phase < 0.5) decision_phase += 40.0;
    while (decision_phase >= 40.5) decision_phase -= 40.0;
    for (int r = 0; r < 4; r++) begin
      phase = decision_phase + 0.4 * (real'(r) - 1.5);
      phase_start(phase, "decision phase", latency[0], spread[0]);
      note($sformatf("adc_clk phase %0.2f ns at the decision point: f1 edge %0.2f ns before phase 0", phase, latency[0]));
    end
  endtask

  // FREQUENCY OFFSET
  task automatic test_offset();
    group_t got [$];
    longint first_group;
    longint first_edge;
    longint start_cycle;
    logic [7:0] expected;
    real ppm;
    watchdog_ns = 1.5e6;
    power_up(3.75, 0.3);
    cal_pair = 0;
    load_probe_laws();
    for (int direction = 0; direction < 2; direction++) begin
      ppm = (direction == 0) ? 2000.0 : -2000.0;
      expected = (ppm > 0.0) ? OVERFLOW : UNDERFLOW;
      reg_write(CTRL, 16'h0001);
      adc.stop();
      adc.start(3.75, 0.3, ppm);
      reg_write(CTRL, 16'h0000);
      clear_flags();
      reg_write(IRQ_MASK, 16'(OVERFLOW | UNDERFLOW));
      set_fire(4095, cal_pair);
      first_edge = cycle + 12;
      pulse_trig(first_edge, 0.7, 60.0);
      start_cycle = cycle;
      while (irq !== 1'b1 && cycle - start_cycle < 16000) begin
        @(posedge clk_core);
        #0.01;
      end
      if (irq !== 1'b1) fail($sformatf("no irq within 160 us at %0.0f ppm", ppm));
      else note($sformatf("irq %0d cycles into the firing at %0.0f ppm", cycle - start_cycle, ppm));
      expect_flags(expected, OVERFLOW | UNDERFLOW | TRIG_IGNORED, $sformatf("flags at %0.0f ppm", ppm));
      collect_firing(first_edge, -1, 4095, $sformatf("firing at %0.0f ppm", ppm), got, first_group);
    end
    reg_write(CTRL, 16'h0001);
    adc.stop();
    adc.start(3.75, 0.3, 0.0);
    reg_write(CTRL, 16'h0000);
    reg_write(IRQ_MASK, 16'h00FF);
    clear_flags();
    calibrate("probe after the offset");
    wait_cycles(2000);
    expect_flags(8'h00, 8'hFF, "locked again");
  endtask

  // Probe sums up to count, of a firing that a reset may cut short
  task automatic partial_probe(longint first_edge, int count, string what, output bit ok, output int zero_count);
    group_t got [$];
    longint first_word;
    wait_for_cycle(first_edge + 34 + 4 * count + 6);
    got.delete();
    while (monitor.groups.size() > 0 && got.size() < count) got.push_back(monitor.groups.pop_front());
    ok = 0;
    zero_count = 0;
    if (got.size() != count) begin
      fail($sformatf("%s: %0d sums, expected %0d", what, got.size(), count));
      return;
    end
    if (got[0].cycle - first_edge < 30 || got[0].cycle - first_edge > 34) begin
      fail($sformatf("%s: first sum %0d cycles after the trigger edge", what, got[0].cycle - first_edge));
    end
    grid = got[0].cycle % 4;
    grid_known = 1;
    if (grid != reset_grid) fail($sformatf("%s: slots begin at cycles %0d modulo 4, expected %0d from the reset", what, grid, reset_grid));
    for (int n = 1; n < count; n++) begin
      if (got[n].cycle != got[0].cycle + 4 * n) begin
        fail($sformatf("%s: sum %0d at cycle %0d, expected %0d", what, n, got[n].cycle, got[0].cycle + 4 * n));
        break;
      end
    end
    check_probe(got, 1, what, ok, first_word, zero_count);
  endtask

  // Trigger k cycles after the release and an SPI read whose spi_cs_n falls
  // just after edge select + 2 from the release; returns what was taken.
  task automatic access_after_reset(int k, int select, string what, output bit accepted, output bit read_taken);
    longint release_cycle;
    longint first_edge;
    bit     ok;
    int     zero_count;
    logic [7:0]  flags;
    logic [15:0] value;
    release_cycle = cycle;
    first_edge = release_cycle + 1 + k;
    fork
      begin
        wait_for_cycle(release_cycle + 2 + select);
        #(1.0);
        reg_read(ID, value);
        read_taken = value == ID_BASE + 16'(taps);
        if (!read_taken && value != 16'h0000) fail($sformatf("%s: ID reads %04h", what, value));
        if (!read_taken && select >= 2) fail($sformatf("%s: SPI frame with spi_cs_n high until cycle %0d after the release ignored", what, select + 2));
        if (read_taken && select <= 1) fail($sformatf("%s: SPI frame with spi_cs_n falling in cycle %0d after the release taken", what, select + 2));
      end
      begin
        if (k > 0) pulse_trig(first_edge, 0.5, 60.0);
        else begin
          #(1.0);
          trig = 1'b1;
          #(60.0);
          trig = 1'b0;
        end
      end
    join
    wait_for_cycle(first_edge + 40);
    accepted = monitor.groups.size() > 0;
    if (accepted && cal_pair == 0) begin
      partial_probe(first_edge, 40, what, ok, zero_count);
      read_flags(flags);
      if (zero_count > 0 && !(flags & UNDERFLOW)) fail($sformatf("%s: %0d samples missing without UNDERFLOW", what, zero_count));
      if (flags & OVERFLOW) fail($sformatf("%s: FLAGS %02h", what, flags));
    end
  endtask

  // RESETS
  task automatic test_resets();
    string  cases [$];
    bit     ok;
    bit     accepted;
    int     zero_count;
    int     first_accepted;
    int     first_read;
    bit     read_taken;
    real    assert_ns;
    real    release_ns;
    real    edge24;
    longint first_edge;
    logic [7:0] flags;
    group_t got [$];
    longint first_group;
    longint first_word;
    longint expected;
    longint now_cycle;
    longint rise_cycle;
    longint release_edge;
    real    rise_ns;
    real    rise_fraction;
    real    decision_ns;
    int     accepted_count;
    int     ignored_count;
    string  what;
    string  outcome;

    cases.push_back("short");
    watchdog_ns = 2.5e6;
    prepare(cases, 3.75, 0.3);
    load_case("short", ok);
    if (!ok) return;
    load_case_laws();
    if (cal_pair != 0) fail("probe laws are not on line pair 0");

    // RANDOM START STATE
    reg_write(IRQ_MASK, 16'($urandom));
    reg_write(CTRL, 16'h0001);
    reg_write(CTRL, 16'h0000);
    set_fire(512, 0);
    pulse_trig(cycle + 12, 0.7, 60.0);
    wait_cycles(100 + $urandom % 400);

    // CORE RESET AGAINST THE FIFO TRANSFER
    first_accepted = 99;
    first_read = 99;
    for (int i = 0; i < 40; i++) begin
      assert_ns = adc.last_word_ns + 120.0 + real'(i) + random_fraction(0.0, 0.5);
      #(assert_ns - $realtime);
      pulse_reset(100.0);
      monitor.groups.delete();
      access_after_reset(i % 12, 1 + i % 9, $sformatf("core reset %0d", i), accepted, read_taken);
      if (accepted && i % 12 < first_accepted) first_accepted = i % 12;
      if (read_taken && 1 + i % 9 < first_read) first_read = 1 + i % 9;
      if (!accepted && i % 12 >= 10) fail($sformatf("trigger %0d cycles after the core reset ignored", i % 12));
      wait_cycles($urandom % 40);
    end
    note($sformatf("first trigger taken %0d cycles after rst_n rises", first_accepted));
    note($sformatf("first SPI frame taken with spi_cs_n falling after edge %0d from the release", first_read + 2));
    pulse_reset(100.0);
    wait_cycles(4);
    monitor.groups.delete();

    // ADC RESET AGAINST THE FIFO TRANSFER AND THE STATUS FALL
    // The trigger rises from 0 to 115 ns after the clearing write's 24th edge.
    // Until that write takes effect STATUS bit 3 is 1 and the trigger must be
    // ignored, and from 100 ns on it is 0 and the trigger must be taken.
    grid_firing("grid after the core resets");
    set_fire(40, cal_pair);
    clear_flags();
    accepted_count = 0;
    ignored_count = 0;
    for (int i = 0; i < 20; i++) begin
      edge24 = adc.last_word_ns + 2000.0 + 2.0 * real'(i) + random_fraction(0.0, 1.0);
      spi.write_at(CTRL, 16'h0001, edge24);
      release_ns = $realtime + 100.0 + spi.edge24_offset();
      rise_ns = release_ns + 6.0 * real'((7 * i) % 20) + random_fraction(0.0, 1.0);
      now_cycle = cycle;
      rise_cycle = now_cycle + longint'($floor((rise_ns - edge_ns[now_cycle % 8192]) / period_ns));
      rise_fraction = (rise_ns - edge_ns[now_cycle % 8192]) / period_ns - real'(rise_cycle - now_cycle);
      if (rise_fraction < 0.15) rise_fraction = 0.15;
      if (rise_fraction > 0.85) rise_fraction = 0.85;
      rise_ns = edge_ns[now_cycle % 8192] + (real'(rise_cycle - now_cycle) + rise_fraction) * period_ns;
      first_edge = rise_cycle + 1;
      release_edge = now_cycle + 4 + longint'($floor((release_ns - edge_ns[now_cycle % 8192]) / period_ns));
      decision_ns = rise_ns + (2.0 - rise_fraction) * period_ns;
      fork
        spi.write_at(CTRL, 16'h0000, release_ns);
        pulse_trig(first_edge, rise_fraction, 60.0);
      join
      expected = predicted_group(first_edge);
      wait_for_cycle(expected + 8);
      accepted = monitor.groups.size() > 0;
      what = $sformatf("ADC reset %0d", i);
      if (accepted) begin
        accepted_count++;
        collect_firing(first_edge, expected, 40, what, got, first_group);
        check_probe(got, 1, what, ok, first_word, zero_count);
        read_flags(flags);
        if (zero_count > 0 && !(flags & UNDERFLOW)) fail($sformatf("%s: %0d samples missing without UNDERFLOW", what, zero_count));
        if ((flags & ~UNDERFLOW) != 0) fail($sformatf("%s: FLAGS %02h after an accepted trigger", what, flags));
        if (first_edge + 1 <= release_edge) fail($sformatf("%s: trigger decided before the clearing write took effect was accepted", what));
      end else begin
        ignored_count++;
        zero_count = 0;
        wait_for_cycle(expected + 4 * 40 + 6);
        expect_no_groups(what);
        read_flags(flags);
        if ((flags & ~UNDERFLOW) != TRIG_IGNORED) fail($sformatf("%s: FLAGS %02h after an ignored trigger", what, flags));
        if (decision_ns >= release_ns + 100.0) fail($sformatf("%s: trigger decided %0.1f ns after the clearing write ignored", what, decision_ns - release_ns));
      end
      outcome = accepted ? "accepted" : "ignored";
      note($sformatf("%s: trigger %0.1f ns after the clearing write, decided at %0.1f ns, %s, FLAGS %02h, %0d samples missing",
                     what, rise_ns - release_ns, decision_ns - release_ns, outcome, flags, zero_count));
      clear_flags();
    end
    note($sformatf("ADC reset sweep: %0d triggers accepted, %0d ignored", accepted_count, ignored_count));
    if (accepted_count == 0 || ignored_count == 0) fail("ADC reset sweep does not cross the fall of STATUS bit 3");

    // ADC RESET DURING A FIRING
    set_fire(300, cal_pair);
    first_edge = trigger_edge(12);
    expected = predicted_group(first_edge);
    pulse_trig(first_edge, 0.7, 60.0);
    wait_for_cycle(expected + 160);
    reg_write(CTRL, 16'h0001);
    reg_expect(STATUS, 16'h0009, 16'h0009, "ADC reset during a firing");
    reg_write(CTRL, 16'h0000);
    collect_firing(first_edge, expected, 300, "ADC reset during a firing", got, first_group);
    check_probe(got, 1, "ADC reset during a firing", ok, first_word, zero_count);
    if (zero_count == 0) fail("ADC reset during a firing left no sample missing");
    note($sformatf("ADC reset during a firing: %0d samples missing", zero_count));
    expect_flags(UNDERFLOW, 8'hFF, "ADC reset during a firing");
    clear_flags();

    // BOTH RESETS TOGETHER
    reg_write(CTRL, 16'h0001);
    #(random_fraction(0.0, 200.0));
    pulse_reset(100.0);
    monitor.groups.delete();
    access_after_reset(10, 8, "both resets", accepted, read_taken);
    if (!accepted) fail("trigger 10 cycles after both resets ignored");
    reg_expect(CTRL, 16'h0000, 16'hFFFF, "CTRL after both resets");
    wait_cycles(2200);
    monitor.groups.delete();

    // NORMAL FIRING AFTER THE RESETS
    calibrate("probe after the resets");
    case_check("firing after the resets");
  endtask

  // MBIST
  task automatic test_mbist();
    bit          ok;
    longint      start_cycle;
    longint      first_edge;
    longint      expected;
    real         edge24;
    logic [63:0] word;
    group_t      got [$];
    longint      first_group;
    logic [7:0]  expected_flags;
    int          cleared_element [4] = '{0, 3, 4, 7};
    int          cleared_line [4] = '{201, 130, 17, 255};
    logic [63:0] cleared_word [4] = '{64'hA5A5_0F0F_3C3C_FFFF, 64'h8000_0000_0000_0001, 64'h1234_5678_9ABC_DEF0, 64'hFFFF_FFFF_FFFF_FFFF};

    watchdog_ns = 2.5e6;
    power_up(13.75, 0.3);
    cal_pair = 0;
    set_fire(16, 0);
    reg_write(IRQ_MASK, 16'(MBIST_DONE | MBIST_FAIL));
    clear_flags();

    reg_write(CTRL, 16'h0001);
    reg_write(COMMAND, MBIST_START);
    reg_write(CTRL, 16'h0000);
    reg_expect(STATUS, 16'h0000, 16'hFFFF, "MBIST start during the ADC reset");
    expect_flags(MBIST_REFUSED, 8'hFF, "MBIST start during the ADC reset");
    clear_flags();

    // Words in both law memories, which the first run must leave at zero
    foreach (cleared_element[i]) law_write(cleared_element[i], cleared_line[i], cleared_word[i]);

    for (int run = 0; run < 4; run++) begin
      if (run == 3) begin
        law_write(1, 33, 64'hFEDC_BA98_7654_3210);
        reg_write(LAW_ADDR, {5'b0, 3'd1, 8'd33});
      end
      start_cycle = ((cycle + 220) / 4) * 4 + run;
      edge24 = edge_ns[cycle % 8192] + real'(start_cycle - cycle) * period_ns + 0.3 * period_ns;
      spi.write_at(COMMAND, (run == 3) ? (MBIST_START | LAW_READ) : MBIST_START, edge24);
      reg_expect(MBIST_RESULT, 16'h0000, 16'hFFFF, "MBIST_RESULT while MBIST runs");
      if (run == 0) begin
        reg_expect(STATUS, 16'h0004, 16'h0007, "MBIST running");
        law_write(2, 9, 64'h0123_4567_89AB_CDEF);
        pulse_trig(cycle + 10, 0.5, 60.0);
        wait_cycles(60);
        expect_no_groups("trigger during MBIST");
        reg_write(COMMAND, MBIST_START);
        wait_for_cycle(start_cycle + 9000);
        trig = 1'b1;
      end
      while (irq !== 1'b1 && cycle - start_cycle < 30000) begin
        @(posedge clk_core);
        #0.01;
      end
      if (irq !== 1'b1) fail($sformatf("MBIST %0d not done after 30000 cycles", run));
      note($sformatf("MBIST %0d with its 24th spi_sclk edge in cycle %0d: irq %0d cycles later", run, start_cycle, cycle - start_cycle));
      if (cycle - start_cycle < 10255 || cycle - start_cycle > 10258) fail($sformatf("MBIST %0d took %0d cycles", run, cycle - start_cycle));
      if (run == 0) begin
        wait_cycles(200);
        trig = 1'b0;
        wait_cycles(60);
        expect_no_groups("trig held high across MBIST");
      end
      expected_flags = MBIST_DONE | ((run == 0) ? (LAW_REFUSED | TRIG_IGNORED | MBIST_REFUSED) : 8'h00);
      expect_flags(expected_flags, 8'hFF, $sformatf("MBIST %0d", run));
      reg_expect(MBIST_RESULT, 16'h0000, 16'hFFFF, $sformatf("MBIST %0d result", run));
      reg_expect(STATUS, 16'h0000, 16'hFFFF, $sformatf("status after MBIST %0d", run));
      if (run == 3) begin
        for (int i = 0; i < 4; i++) reg_read(LAW_RDATA0 + 7'(i), word[16*i +: 16]);
        if (word != 64'hFEDC_BA98_7654_3210) fail($sformatf("LAW_READ with MBIST_START returns %016h", word));
      end
      clear_flags();
      #(20.0);
      if (irq !== 1'b0) fail("irq stays set after clearing MBIST_DONE");

      // FIRING RIGHT AFTER MBIST
      if (run == 0) begin
        first_edge = trigger_edge(4);
        pulse_trig(first_edge, 0.7, 60.0);
        collect_firing(first_edge, -1, 16, "firing right after MBIST", got, first_group);
        foreach (got[n]) begin
          if (got[n].line0 != 0 || got[n].line1 != 0) begin
            fail($sformatf("firing right after MBIST: sample %0d reads %04h %04h", n, got[n].line0, got[n].line1));
            break;
          end
        end
        expect_flags(RANGE, 8'hFF, "firing on zero laws");
        clear_flags();
        law_read(2, 9, word);
        if (word != 0) fail($sformatf("law written during MBIST reads %016h", word));
        law_read(5, 200, word);
        if (word != 0) fail($sformatf("law memory after MBIST reads %016h", word));
        foreach (cleared_element[i]) begin
          law_read(cleared_element[i], cleared_line[i], word);
          if (word != 0) fail($sformatf("law of element %0d, line %0d reads %016h after MBIST", cleared_element[i], cleared_line[i], word));
        end
      end
    end

    // MBIST REQUESTED DURING A FIRING
    reg_write(IRQ_MASK, 16'h00FF);
    load_case("short", ok);
    if (!ok) return;
    load_probe_laws();
    load_case_laws();
    calibrate("probe after MBIST");
    clear_flags();
    start_case_firing(260, 60.0, first_edge, expected);
    edge24 = edge_ns[cycle % 8192] + real'(first_edge + 40 - cycle) * period_ns + 0.3 * period_ns;
    spi.write_at(COMMAND, MBIST_START, edge24);
    finish_case_firing(first_edge, expected, "MBIST requested during a firing");
    expect_flags(MBIST_REFUSED | (params[4] != 0 ? RANGE : 8'h00), 8'hFF, "MBIST requested during a firing");
    reg_expect(STATUS, 16'h0000, 16'hFFFF, "status after a refused MBIST");
    clear_flags();
    case_check("firing after MBIST");
  endtask

  // Register, law and firing traffic whose results do not depend on scan_en
  task automatic scan_free_traffic(string what);
    logic [15:0] pattern;
    logic [63:0] word;
    logic [63:0] read_word;
    reg_expect(ID, ID_BASE + 16'(taps), 16'hFFFF, what);
    pattern = 16'($urandom);
    reg_write(IRQ_MASK, pattern);
    reg_expect(IRQ_MASK, pattern & 16'h00FF, 16'hFFFF, what);
    reg_write(IRQ_MASK, 16'h00FF);
    reg_write(LAW_ADDR, pattern);
    reg_expect(LAW_ADDR, pattern & 16'h07FF, 16'hFFFF, what);
    word = {32'($urandom), 32'($urandom)};
    law_write(6, 200, word);
    law_read(6, 200, read_word);
    if (read_word != word) fail($sformatf("%s: law reads %016h, written %016h", what, read_word, word));
    calibrate({what, ", probe"});
    case_check({what, ", firing"});
    reg_expect(STATUS, 16'h0000, 16'hFFFF, what);
  endtask

  // TEST MODE
  task automatic test_testmode();
    string cases [$];
    bit    ok;
    cases.push_back("short");
    watchdog_ns = 1.5e6;
    prepare(cases, 16.25, 0.3);
    load_case("short", ok);
    if (!ok) return;
    load_case_laws();
    calibrate("probe before test mode");
    case_check("firing before test mode");

    // SCAN_EN WITH TEST_MODE AT 0
    // scan_en counts only while test_mode is 1. It toggles at random and then stays high
    // through traffic that must give what it gives with scan_en low.
    scan_toggling = 1;
    fork
      begin
        while (scan_toggling) begin
          wait_cycles(1 + $urandom % 6);
          #(period_ns * random_fraction(0.1, 0.9));
          scan_en = 1'($urandom);
        end
      end
    join_none
    scan_free_traffic("scan_en toggling with test_mode at 0");
    scan_toggling = 0;
    wait_cycles(8);
    scan_en = 1'b1;
    scan_free_traffic("scan_en high with test_mode at 0");
    scan_en = 1'b0;
    scan_free_traffic("scan_en low again");

    for (int clock_running = 1; clock_running >= 0; clock_running--) begin
      rst_n = 1'b0;
      #(30.0);
      if (!clock_running) adc.stop();
      #(random_fraction(0.0, 20.0));
      test_mode = 1'b1;
      #(50.0);
      scan_en = 1'b1;
      wait_cycles(30);
      #(2.0);
      scan_en = 1'b0;
      #(random_fraction(20.0, 40.0));
      test_mode = 1'b0;
      #(30.0);
      if (!clock_running) adc.start(16.25, 0.3, 0.0);
      #(100.0);
      release_reset();
      wait_cycles(4);
      read_id();
      check_reset_values(clock_running ? "after test mode, adc_clk running" : "after test mode, adc_clk stopped");
      calibrate("probe after test mode");
      case_check(clock_running ? "firing after test mode, adc_clk running" : "firing after test mode, adc_clk stopped");
    end

    // CAPTURE WITH THE ADC DOMAIN ON CLK_CORE
    // In test mode the clock mux runs the ADC domain from clk_core, so a link
    // launched at every clk_core edge brings a word every two core cycles, twice
    // the rate at which the core takes them, and the FIFO must overflow without
    // ever running empty. The sums are not visible because out_data carries the
    // scan outputs while test_mode is 1, so the flags are checked instead.
    rst_n = 1'b0;
    #(30.0);
    adc.stop();
    test_mode = 1'b1;
    adc.start_stepped();
    #(150.0);
    release_reset();
    wait_cycles(4);
    read_id();
    reg_expect(STATUS, 16'h0000, 16'hFFFF, "test mode capture");
    expect_flags(OVERFLOW, 8'hFF, "test mode capture, idle");
    clear_flags();

    // ADC_RESET has no effect in test mode
    reg_write(CTRL, 16'h0001);
    reg_expect(STATUS, 16'h0000, 16'h0008, "ADC_RESET in test mode");
    clear_flags();
    wait_cycles(40);
    expect_flags(OVERFLOW, 8'hFF, "ADC_RESET in test mode");
    clear_flags();
    set_fire(300, cal_pair);
    pulse_trig(cycle + 10, 0.7, 60.0);
    wait_cycles(60);
    reg_expect(STATUS, 16'h0001, 16'h000B, "firing in test mode");
    wait_cycles(4 * 300 + 40);
    reg_expect(STATUS, 16'h0000, 16'hFFFF, "after the firing in test mode");
    expect_flags(OVERFLOW, 8'hFF, "firing in test mode");
    reg_write(CTRL, 16'h0000);

    // BACK TO FUNCTIONAL MODE
    rst_n = 1'b0;
    #(30.0);
    adc.stop_stepped();
    test_mode = 1'b0;
    adc.start(16.25, 0.3, 0.0);
    #(100.0);
    release_reset();
    wait_cycles(4);
    check_reset_values("after capture in test mode");
    calibrate("probe after capture in test mode");
    case_check("firing after capture in test mode");
  endtask

  // CLOCK GATES
  string       gate_groups [7] = '{"datapath", "collar", "sequencer", "law word west", "law word east",
                                   "register file", "law read-back"};
  int          gate_members [7] = '{8, 10, 1, 1, 1, 1, 1};
  int unsigned gate_start [string];
  int          gate_low [string];       // expected edges in the window, by group
  int          gate_high [string];
  int          gate_writes = 0;         // SPI write frames before the window

  function automatic bit has_part(string path, string part);
    for (int i = 0; i + part.len() <= path.len(); i++) begin
      if (path.substr(i, i + part.len() - 1) == part) return 1;
    end
    return 0;
  endfunction

  function automatic string gate_group(string path);
    if (has_part(path, "u_slice.u_clock_gate")) return "datapath";
    if (has_part(path, "u_collar.u_clock_gate")) return "collar";
    if (has_part(path, "u_mbist.u_clock_gate")) return "sequencer";
    if (has_part(path, "u_law_west.u_sram.u_output_gate")) return "law word west";
    if (has_part(path, "u_law_east.u_sram.u_output_gate")) return "law word east";
    if (has_part(path, "u_register_gate")) return "register file";
    if (has_part(path, "u_rdata_gate")) return "law read-back";
    return "";
  endfunction

  // Channel buffers 0 to 7, then the west and the east law memory, as in MBIST_RESULT
  function automatic int memory_number(string path);
    for (int i = 0; i + 9 < path.len(); i++) begin
      if (path.substr(i, i + 7) == "g_slice[" && path[i + 9] == "]" && path[i + 8] >= "0" && path[i + 8] <= "7") begin
        return int'(path[i + 8]) - int'("0");
      end
    end
    if (has_part(path, "u_law_west")) return 8;
    if (has_part(path, "u_law_east")) return 9;
    return -1;
  endfunction

  function automatic string memory_name(int number);
    if (number == 8) return "the west law memory";
    if (number == 9) return "the east law memory";
    return $sformatf("channel buffer %0d", number);
  endfunction

  // Every gate is then expected to give low to high edges until gates_expect narrows a group
  task automatic gates_open(int low, int high);
    gate_start = gate_edges;
    gate_writes = spi.writes;
    foreach (gate_groups[i]) begin
      gate_low[gate_groups[i]] = low;
      gate_high[gate_groups[i]] = high;
    end
  endtask

  task automatic gates_expect(string group, int low, int high);
    gate_low[group] = low;
    gate_high[group] = high;
  endtask

  // The register file clock also runs once for each SPI write frame in the window
  task automatic gates_check(string what);
    int    low [string];
    int    high [string];
    int    count;
    string group;
    gate_low["register file"] += spi.writes - gate_writes;
    gate_high["register file"] += spi.writes - gate_writes;
    foreach (gate_edges[path]) begin
      group = gate_group(path);
      count = int'(gate_edges[path] - gate_start[path]);
      if (count < gate_low[group] || count > gate_high[group]) begin
        if (gate_low[group] == gate_high[group]) fail($sformatf("%s: %0d edges of the gated clock at %s, expected %0d", what, count, path, gate_low[group]));
        else fail($sformatf("%s: %0d edges of the gated clock at %s, expected %0d to %0d", what, count, path, gate_low[group], gate_high[group]));
      end
      if (!low.exists(group) || count < low[group]) low[group] = count;
      if (!high.exists(group) || count > high[group]) high[group] = count;
    end
    foreach (low[g]) begin
      if (low[g] != high[g]) fail($sformatf("%s: the %s clocks gave %0d to %0d edges, not one count", what, g, low[g], high[g]));
    end
  endtask

  task automatic gates_window(int cycles, string what);
    gates_open(0, 0);
    wait_cycles(cycles);
    gates_check(what);
  endtask

  // Firing of fire_len samples. The chip is busy from the cycle after the accepted edge to the
  // end of slot L + fire_len + 7, and slot L begins one to four cycles after that edge.
  task automatic gated_firing(int fire_len, string what);
    longint first_edge;
    int     busy;
    set_fire(fire_len, 0);
    busy = 4 * (fire_len + 8);
    gates_open(0, 0);
    gates_expect("datapath", busy, busy + 3);
    gates_expect("law word west", 8, 8);
    gates_expect("law word east", 8, 8);
    first_edge = trigger_edge(8);
    pulse_trig(first_edge, 0.7, 60.0);
    wait_for_cycle(first_edge + busy + 40);
    gates_check(what);
    monitor.groups.delete();
  endtask

  task automatic test_gates();
    int          members [string];
    string       group;
    logic [63:0] word;
    logic [15:0] result;

    watchdog_ns = 1.0e6;

    // PROBES
    if (gate_edges.size() == 0) begin
      fail("no clock gate probes: this test needs tb/cell_probes.sv, which the probe bench adds");
      return;
    end
    foreach (gate_edges[path]) begin
      group = gate_group(path);
      if (group == "") fail($sformatf("clock gate %s belongs to no known group", path));
      else members[group]++;
    end
    foreach (gate_groups[i]) begin
      if (members[gate_groups[i]] != gate_members[i]) begin
        fail($sformatf("%0d %s clock gates found, %0d expected", members[gate_groups[i]], gate_groups[i], gate_members[i]));
      end
    end
    note($sformatf("%0d clock gates probed", gate_edges.size()));

    // FUNCTIONAL MODE
    power_up(13.75, 0.3);
    wait_cycles(20);
    gates_window(200, "idle");

    gates_open(0, 0);
    reg_write(IRQ_MASK, 16'(MBIST_DONE | MBIST_FAIL));
    reg_write(FIRE_LEN, 16'h0010);
    reg_expect(ID, ID_BASE + 16'(taps), 16'hFFFF, "ID");
    clear_flags();
    wait_cycles(10);
    gates_check("register writes and reads");

    // MBIST
    // The run is busy for 10,250 cycles and reads every law word five times. The sequencer
    // clock also runs in the grant and the done cycle, and the collar clocks one cycle after.
    gates_open(0, 0);
    gates_expect("law word west", 5120, 5120);
    gates_expect("law word east", 5120, 5120);
    gates_expect("sequencer", 10252, 10252);
    gates_expect("collar", 10251, 10251);
    reg_write(COMMAND, MBIST_START);
    wait_cycles(10400);
    if (irq !== 1'b1) fail("MBIST not done after 10400 cycles");
    gates_check("MBIST");
    reg_read(MBIST_RESULT, result);
    if (result != 16'h0000) fail($sformatf("MBIST_RESULT reads %04h", result));
    clear_flags();

    // LAW ACCESS
    gates_open(0, 0);
    gates_expect("law word east", 1, 1);
    gates_expect("law read-back", 1, 1);
    law_write(6, 3, 64'h0F1E_2D3C_4B5A_6978);
    law_read(6, 3, word);
    wait_cycles(10);
    gates_check("law write and read");
    if (word != 64'h0F1E_2D3C_4B5A_6978) fail($sformatf("law read returns %016h", word));

    gated_firing(12, "firing");
    clear_flags();

    // RESET
    // Every gate is open while the core reset is asserted, so that gated registers are cleared.
    rst_n = 1'b0;
    wait_cycles(3);
    gates_open(20, 20);
    wait_cycles(20);
    gates_check("reset");

    // TEST MODE, CAPTURE
    test_mode = 1'b1;
    #(50.0);
    release_reset();
    wait_cycles(4);
    read_id();
    gates_window(200, "test mode, scan_en low, idle");
    gates_open(0, 0);
    reg_write(IRQ_MASK, 16'(MBIST_DONE | MBIST_FAIL));
    wait_cycles(10);
    gates_check("test mode, scan_en low, register write");
    gated_firing(12, "test mode, scan_en low, firing");

    // TEST MODE, SHIFT
    // The netlists shift their scan chains here, so the chip is reset before it is used again.
    scan_en = 1'b1;
    wait_cycles(2);
    gates_open(100, 100);
    wait_cycles(100);
    gates_check("test mode, scan_en high");
    scan_en = 1'b0;
    wait_cycles(2);
    rst_n = 1'b0;
    #(30.0);
    test_mode = 1'b0;
    #(100.0);
    release_reset();
    wait_cycles(4);
    read_id();
    gates_window(200, "idle after test mode");
  endtask

  // MBIST WITH PLANTED FAULTS
  task automatic test_mbist_faults();
    logic [15:0] expected;
    longint      start_cycle;
    string       what;

    watchdog_ns = 1.5e6;
    if (fault_probes != 10) begin
      fail($sformatf("%0d memory fault probes, 10 expected: this test needs tb/cell_probes.sv, which the probe bench adds", fault_probes));
      return;
    end
    power_up(13.75, 0.3);
    reg_write(IRQ_MASK, 16'(MBIST_DONE | MBIST_FAIL));
    clear_flags();

    for (int memory = -1; memory < 10; memory++) begin
      fault_memory = memory;
      expected = (memory < 0) ? 16'h0000 : 16'(1 << memory);
      what = (memory < 0) ? "MBIST without a fault" : $sformatf("MBIST with a stuck read bit in %s", memory_name(memory));
      reg_write(COMMAND, MBIST_START);
      start_cycle = cycle;
      while (irq !== 1'b1 && cycle - start_cycle < 12000) begin
        @(posedge clk_core);
        #0.01;
      end
      if (irq !== 1'b1) fail($sformatf("%s: not done after 12000 cycles", what));
      expect_flags(MBIST_DONE | ((memory < 0) ? 8'h00 : MBIST_FAIL), 8'hFF, what);
      reg_expect(MBIST_RESULT, expected, 16'hFFFF, what);
      note($sformatf("%s: done", what));
      clear_flags();
    end
    fault_memory = -1;
  endtask

  // MAIN

  task automatic finish_test();
    wait_cycles(20);
    expect_no_groups("end of test");
    errors += spi.errors + monitor.errors;
    note($sformatf("%0d errors", errors));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    #0.5;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    note($sformatf("test %s, seed %0d, clk_core %0.2f ns", test_name, seed, period_ns));
    case (test_name)
      "workload", "registers", "ranges", "collide", "phases", "offset", "resets", "mbist", "testmode", "gates",
      "mbist_faults": -> start_test;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_test();
      end
    endcase
  end

  // TEST PROCESSES

  // Each test has its own process. The simulator inlines all tasks that a
  // process calls, and one process holding all tests takes about ten minutes
  // to compile.
  initial begin
    @(start_test);
    if (test_name == "workload") begin
      test_workload();
      finish_test();
    end
  end

  initial begin
    @(start_test);
    if (test_name == "registers") begin
      test_registers();
      finish_test();
    end
  end

  initial begin
    @(start_test);
    if (test_name == "ranges") begin
      test_ranges();
      finish_test();
    end
  end

  initial begin
    @(start_test);
    if (test_name == "collide") begin
      test_collide();
      finish_test();
    end
  end

  initial begin
    @(start_test);
    if (test_name == "phases") begin
      test_phases();
      finish_test();
    end
  end

  initial begin
    @(start_test);
    if (test_name == "offset") begin
      test_offset();
      finish_test();
    end
  end

  initial begin
    @(start_test);
    if (test_name == "resets") begin
      test_resets();
      finish_test();
    end
  end

  initial begin
    @(start_test);
    if (test_name == "mbist") begin
      test_mbist();
      finish_test();
    end
  end

  initial begin
    @(start_test);
    if (test_name == "testmode") begin
      test_testmode();
      finish_test();
    end
  end

  initial begin
    @(start_test);
    if (test_name == "gates") begin
      test_gates();
      finish_test();
    end
  end

  initial begin
    @(start_test);
    if (test_name == "mbist_faults") begin
      test_mbist_faults();
      finish_test();
    end
  end

endmodule
