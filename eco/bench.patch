diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -71,7 +71,9 @@
       "+test=offset +seed=6",
       "+test=resets +seed=7",
       "+test=mbist +seed=8",
-      "+test=testmode +seed=9"
+      "+test=testmode +seed=9",
+      "+test=element_mask +seed=12",
+      "+test=mask_resets +seed=13"
     ]
   },
   "spec": "doc/interface.rst",
diff -ruN a/tb/olifants_tb.sv b/tb/olifants_tb.sv
--- a/tb/olifants_tb.sv
+++ b/tb/olifants_tb.sv
@@ -15,10 +15,11 @@
   localparam logic [6:0] LAW_ADDR     = 7'h09;
   localparam logic [6:0] LAW_DATA0    = 7'h0A;
   localparam logic [6:0] LAW_RDATA0   = 7'h0E;
+  localparam logic [6:0] ELEMENT_MASK = 7'h12;
 
-  localparam logic [6:0] UNUSED       = 7'h12;   // lowest unused address
+  localparam logic [6:0] UNUSED       = 7'h13;   // lowest unused address
 
-  localparam logic [15:0] ID_BASE = 16'hB510;   // TAPS in bits 3:0
+  localparam logic [15:0] ID_BASE = 16'hB520;   // TAPS in bits 3:0
 
   localparam logic [15:0] MBIST_START = 16'h0001;
   localparam logic [15:0] LAW_WRITE   = 16'h0002;
@@ -152,6 +153,9 @@
   logic [31:0] params [0:7];
   logic [63:0] laws [0:15];
   logic [31:0] sums [0:4095];
+  logic [7:0]  masks [0:15];            // ELEMENT_MASK values of the masks case
+  logic [31:0] masked_sums [0:1023];    // their sums, one firing after another
+  int          mask_count = 0;
 
   // CELL PROBES
   // The probes of tb/cell_probes.sv fill these from inside the chip. Only the probe bench adds
@@ -743,14 +747,15 @@
     reg_expect(IRQ_MASK, 16'h00FF, 16'hFFFF, what);
     reg_expect(FIRE_LEN, 16'h0200, 16'hFFFF, what);
     reg_expect(LINE_PAIR, 16'h0000, 16'hFFFF, what);
+    reg_expect(ELEMENT_MASK, 16'h0000, 16'hFFFF, what);
     reg_expect(MBIST_RESULT, 16'h0000, 16'hFFFF, what);
     reg_expect(LAW_ADDR, 16'h0000, 16'hFFFF, what);
     for (int i = 0; i < 4; i++) reg_expect(LAW_DATA0 + 7'(i), 16'h0000, 16'hFFFF, what);
   endtask
 
   task automatic test_registers();
-    logic [6:0]  rw_address [8];
-    logic [15:0] rw_mask [8];
+    logic [6:0]  rw_address [9];
+    logic [15:0] rw_mask [9];
     logic [15:0] pattern;
     logic [15:0] value;
     logic [15:0] unused;
@@ -783,9 +788,9 @@
     if (irq !== 1'b0) fail("irq set after reset");
 
     // READ-WRITE BITS
-    rw_address = '{CTRL, IRQ_MASK, FIRE_LEN, LINE_PAIR, LAW_ADDR, LAW_DATA0, LAW_DATA0 + 7'd1, LAW_DATA0 + 7'd3};
-    rw_mask = '{16'h0001, 16'h00FF, 16'h0FFF, 16'h007F, 16'h07FF, 16'hFFFF, 16'hFFFF, 16'hFFFF};
-    for (int r = 0; r < 8; r++) begin
+    rw_address = '{CTRL, IRQ_MASK, FIRE_LEN, LINE_PAIR, LAW_ADDR, LAW_DATA0, LAW_DATA0 + 7'd1, LAW_DATA0 + 7'd3, ELEMENT_MASK};
+    rw_mask = '{16'h0001, 16'h00FF, 16'h0FFF, 16'h007F, 16'h07FF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'h00FF};
+    for (int r = 0; r < 9; r++) begin
       for (int p = 0; p < 3; p++) begin
         pattern = (p == 0) ? 16'hFFFF : (p == 1) ? 16'h0000 : 16'($urandom);
         reg_write(rw_address[r], pattern);
@@ -799,6 +804,7 @@
     reg_write(LINE_PAIR, 16'h0000);
     reg_write(LAW_ADDR, 16'h0000);
     for (int i = 0; i < 4; i++) reg_write(LAW_DATA0 + 7'(i), 16'h0000);
+    reg_write(ELEMENT_MASK, 16'h0000);
     reg_expect(STATUS, 16'h0000, 16'hFFFF, "status after ADC reset");
 
     // READ-ONLY, WRITE-ONLY AND UNUSED
@@ -1875,6 +1881,263 @@
     reg_expect(STATUS, 16'h0000, 16'hFFFF, what);
   endtask
 
+  // ELEMENT MASK CASE
+  task automatic load_masks(output bit ok);
+    string folder;
+    folder = "tests/cases/masks";
+    ok = 1;
+    foreach (masks[i]) masks[i] = 8'h00;
+    foreach (masked_sums[i]) masked_sums[i] = '0;
+    if (!file_exists({folder, "/masks.hex"}) || !file_exists({folder, "/masked_sums.hex"})) begin
+      fail("case masks has no masked sums");
+      ok = 0;
+      return;
+    end
+    $readmemh({folder, "/masks.hex"}, masks);
+    $readmemh({folder, "/masked_sums.hex"}, masked_sums);
+    mask_count = 0;
+    while (mask_count < 16 && masks[mask_count] != 8'h00) mask_count++;
+    if (mask_count == 0 || mask_count * int'(params[0]) > 1024) begin
+      fail($sformatf("case masks has %0d masks of %0d samples", mask_count, params[0]));
+      ok = 0;
+    end
+  endtask
+
+  // Model sums of the masks case with ELEMENT_MASK at mask
+  task automatic mask_sums(logic [7:0] mask, output group_t expected [$]);
+    int index;
+    int row;
+    expected.delete();
+    if (mask == 8'h00) begin
+      case_sums(int'(params[0]), expected);
+      return;
+    end
+    index = -1;
+    for (int i = 0; i < mask_count; i++) begin
+      if (masks[i] == mask) index = i;
+    end
+    if (index < 0) begin
+      fail($sformatf("case masks has no sums for ELEMENT_MASK %02h", mask));
+      return;
+    end
+    for (int n = 0; n < int'(params[0]); n++) begin
+      row = index * int'(params[0]) + n;
+      expected.push_back('{0, masked_sums[row][31:16], masked_sums[row][15:0]});
+    end
+  endtask
+
+  task automatic expect_sums(group_t got [$], group_t expected [$], string what);
+    int mismatches;
+    mismatches = 0;
+    if (got.size() != expected.size()) fail($sformatf("%s: %0d sums, expected %0d", what, got.size(), expected.size()));
+    for (int n = 0; n < got.size() && n < expected.size(); n++) begin
+      if (got[n].line0 != expected[n].line0 || got[n].line1 != expected[n].line1) begin
+        if (mismatches < 4) begin
+          fail($sformatf("%s: sample %0d reads %04h %04h, expected %04h %04h", what, n,
+                         got[n].line0, got[n].line1, expected[n].line0, expected[n].line1));
+        end
+        mismatches++;
+      end
+    end
+  endtask
+
+  // Case firing on the ELEMENT_MASK value that the chip already holds
+  task automatic masked_firing(logic [7:0] mask, string what);
+    group_t expected_sums [$];
+    group_t got [$];
+    longint first_edge;
+    longint expected;
+    mask_sums(mask, expected_sums);
+    start_case_firing(24, 60.0, first_edge, expected);
+    take_firing(expected, int'(params[0]), what, got);
+    expect_sums(got, expected_sums, what);
+  endtask
+
+  task automatic prepare_masks(real phase_ns, output bit ok);
+    string cases [$];
+    cases.push_back("masks");
+    prepare(cases, phase_ns, 0.3);
+    load_case("masks", ok);
+    if (ok) load_masks(ok);
+    if (!ok) return;
+    load_case_laws();
+    calibrate("masks probe");
+  endtask
+
+  // ELEMENTS DROPPED
+  task automatic test_element_mask();
+    bit     ok;
+    group_t plain [$];
+    group_t dropped [$];
+    group_t silent [$];
+    int     offsets [$];
+
+    watchdog_ns = 1.5e6;
+    prepare_masks(8.75, ok);
+    if (!ok) return;
+
+    // REGISTER
+    reg_expect(ELEMENT_MASK, 16'h0000, 16'hFFFF, "ELEMENT_MASK after reset");
+    reg_write(ELEMENT_MASK, 16'hFF5A);
+    reg_expect(ELEMENT_MASK, 16'h005A, 16'hFFFF, "ELEMENT_MASK unused bits");
+    reg_write(ELEMENT_MASK, 16'h0000);
+
+    // EACH ELEMENT IN TURN, ALL EIGHT AND GROUPS
+    clear_flags();
+    masked_firing(8'h00, "no element dropped");
+    for (int i = 0; i < mask_count; i++) begin
+      reg_write(ELEMENT_MASK, 16'(masks[i]));
+      masked_firing(masks[i], $sformatf("ELEMENT_MASK %02h", masks[i]));
+    end
+    mask_sums(8'hFF, silent);
+    foreach (silent[n]) begin
+      if (silent[n].line0 != 16'h0000 || silent[n].line1 != 16'h0000) fail("case masks gives sums with every element dropped");
+    end
+    reg_write(ELEMENT_MASK, 16'h0000);
+    masked_firing(8'h00, "ELEMENT_MASK cleared");
+    expect_flags(params[4] != 0 ? RANGE : 8'h00, 8'hFF, "element mask firings");
+
+    // WRITES AROUND THE ACCEPTED EDGE AND DURING A FIRING
+    // Offsets 6 and 10 fall in the law load and 40 in the samples.
+    mask_sums(8'h00, plain);
+    mask_sums(8'hA5, dropped);
+    offsets = '{-1, 0, 1, 2, 6, 10, 40};
+    latched_write_sweep(ELEMENT_MASK, 16'h0000, 16'h00A5, plain, dropped, offsets, "ELEMENT_MASK write");
+    offsets = '{0, 1, 40};
+    latched_write_sweep(ELEMENT_MASK, 16'h00FF, 16'h0000, silent, plain, offsets, "ELEMENT_MASK clear");
+    reg_write(ELEMENT_MASK, 16'h0000);
+    expect_flags(params[4] != 0 ? RANGE : 8'h00, 8'hFF, "element mask writes");
+  endtask
+
+  // ELEMENT MASK AGAINST RESETS AND MBIST
+  task automatic test_mask_resets();
+    bit          ok;
+    group_t      expected_sums [$];
+    group_t      got [$];
+    longint      first_edge;
+    longint      expected;
+    longint      release_cycle;
+    longint      start_cycle;
+    logic [15:0] value;
+    logic [15:0] unused;
+    int          cut_bits [3] = '{1, 12, 23};
+
+    watchdog_ns = 1.5e6;
+    prepare_masks(13.75, ok);
+    if (!ok) return;
+
+    // CORE RESET IN MID-FIRING
+    // The sums before the reset are on the mask, and the next firing sums every element.
+    reg_write(ELEMENT_MASK, 16'h003C);
+    mask_sums(8'h3C, expected_sums);
+    start_case_firing(24, 60.0, first_edge, expected);
+    wait_for_cycle(expected + 4 * 8 + 2);
+    pulse_reset(100.0);
+    take_groups(cycle, got);
+    monitor.groups.delete();
+    if (got.size() != 8) fail($sformatf("reset in mid-firing: %0d sums before the reset, expected 8", got.size()));
+    for (int n = 0; n < got.size() && n < expected_sums.size(); n++) begin
+      if (got[n].line0 != expected_sums[n].line0 || got[n].line1 != expected_sums[n].line1) begin
+        fail($sformatf("reset in mid-firing: sample %0d reads %04h %04h, expected %04h %04h", n,
+                       got[n].line0, got[n].line1, expected_sums[n].line0, expected_sums[n].line1));
+      end
+    end
+    wait_cycles(4);
+    reg_expect(ELEMENT_MASK, 16'h0000, 16'hFFFF, "ELEMENT_MASK after a reset in mid-firing");
+    calibrate("probe after a reset in mid-firing");
+    clear_flags();
+    masked_firing(8'h00, "firing after a reset in mid-firing");
+
+    // SPI ACCESS IN THE FIRST CYCLE AFTER THE CORE RESET
+    // The slave arms at the fourth edge after rst_n rises, so a frame whose spi_cs_n falls
+    // just after that edge is taken, and one that falls an edge earlier is ignored.
+    reg_write(ELEMENT_MASK, 16'h0081);
+    for (int attempt = 0; attempt < 3; attempt++) begin
+      rst_n = 1'b0;
+      #(100.0 + random_fraction(0.0, 10.0));
+      release_reset();
+      release_cycle = cycle;
+      wait_for_cycle(release_cycle + ((attempt == 2) ? 3 : 4));
+      #(1.0);
+      case (attempt)
+        0: begin
+          spi.write(ELEMENT_MASK, 16'h0042);
+          reg_expect(ELEMENT_MASK, 16'h0042, 16'hFFFF, "ELEMENT_MASK write in the first cycle after the core reset");
+        end
+        1: begin
+          reg_read(ELEMENT_MASK, value);
+          if (value !== 16'h0000) fail($sformatf("ELEMENT_MASK read in the first cycle after the core reset returns %04h", value));
+          reg_expect(ID, ID_BASE + 16'(taps), 16'hFFFF, "ID after a read in the first cycle");
+        end
+        default: begin
+          spi.write(ELEMENT_MASK, 16'h0024);
+          reg_expect(ELEMENT_MASK, 16'h0000, 16'hFFFF, "ELEMENT_MASK write with spi_cs_n falling before the slave arms");
+        end
+      endcase
+    end
+
+    // ELEMENT_MASK WRITES DURING THE CORE RESET AND ACROSS ITS RELEASE
+    rst_n = 1'b0;
+    #(120.0);
+    spi.write(ELEMENT_MASK, 16'h00FF);
+    #(120.0);
+    release_reset();
+    wait_cycles(4);
+    reg_expect(ELEMENT_MASK, 16'h0000, 16'hFFFF, "ELEMENT_MASK write during the core reset");
+    foreach (cut_bits[i]) begin
+      rst_n = 1'b0;
+      #(120.0 + random_fraction(0.0, 10.0));
+      fork
+        spi.frame({1'b0, ELEMENT_MASK, 16'h00FF}, 24, 0.0, unused);
+        begin
+          wait (!spi_cs_n);
+          wait (spi.edge_count == cut_bits[i]);
+          #(60.0);
+          rst_n = 1'b1;
+          after_reset();
+        end
+      join
+      reg_expect(ELEMENT_MASK, 16'h0000, 16'hFFFF, $sformatf("ELEMENT_MASK frame with the reset released at bit %0d", cut_bits[i]));
+    end
+
+    // ADC RESET
+    // The mask holds through the ADC reset and takes writes during it, and the first frame after
+    // the clearing write reads the new value, which the next firing uses.
+    reg_write(ELEMENT_MASK, 16'h0018);
+    reg_write(CTRL, 16'h0001);
+    reg_expect(ELEMENT_MASK, 16'h0018, 16'hFFFF, "ELEMENT_MASK during the ADC reset");
+    reg_write(ELEMENT_MASK, 16'h005A);
+    reg_write(CTRL, 16'h0000);
+    reg_expect(ELEMENT_MASK, 16'h005A, 16'hFFFF, "ELEMENT_MASK in the first frame after the ADC reset");
+    calibrate("probe after the ADC reset");
+    clear_flags();
+    masked_firing(8'h5A, "firing after the ADC reset");
+
+    // MBIST
+    // A write during MBIST is taken at once and leaves MBIST clean. The laws are then zero and
+    // loaded again, and the next firing uses the mask.
+    reg_write(ELEMENT_MASK, 16'h0000);
+    clear_flags();
+    reg_write(COMMAND, MBIST_START);
+    start_cycle = cycle;
+    reg_write(ELEMENT_MASK, 16'h00DA);
+    reg_expect(ELEMENT_MASK, 16'h00DA, 16'hFFFF, "ELEMENT_MASK written during MBIST");
+    reg_expect(STATUS, 16'h0004, 16'hFFFF, "MBIST running after an ELEMENT_MASK write");
+    while (irq !== 1'b1 && cycle - start_cycle < 12000) begin
+      @(posedge clk_core);
+      #0.01;
+    end
+    if (irq !== 1'b1) fail("MBIST with an ELEMENT_MASK write not done after 12000 cycles");
+    expect_flags(MBIST_DONE, 8'hFF, "MBIST with an ELEMENT_MASK write");
+    reg_expect(MBIST_RESULT, 16'h0000, 16'hFFFF, "MBIST with an ELEMENT_MASK write");
+    clear_flags();
+    load_probe_laws();
+    load_case_laws();
+    calibrate("probe after MBIST");
+    masked_firing(8'hDA, "firing after MBIST");
+    reg_write(ELEMENT_MASK, 16'h0000);
+  endtask
+
   // TEST MODE
   task automatic test_testmode();
     string cases [$];
@@ -2250,7 +2513,7 @@
     note($sformatf("test %s, seed %0d, clk_core %0.2f ns", test_name, seed, period_ns));
     case (test_name)
       "workload", "registers", "ranges", "collide", "phases", "offset", "resets", "mbist", "testmode", "gates",
-      "mbist_faults": -> start_test;
+      "mbist_faults", "element_mask", "mask_resets": -> start_test;
       default: begin
         fail($sformatf("unknown test %s", test_name));
         finish_test();
@@ -2334,6 +2597,22 @@
       finish_test();
     end
   end
+
+  initial begin
+    @(start_test);
+    if (test_name == "element_mask") begin
+      test_element_mask();
+      finish_test();
+    end
+  end
+
+  initial begin
+    @(start_test);
+    if (test_name == "mask_resets") begin
+      test_mask_resets();
+      finish_test();
+    end
+  end
 
   initial begin
     @(start_test);
diff -ruN a/tb/runs.txt b/tb/runs.txt
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -7,3 +7,5 @@
 +test=resets +seed=7
 +test=mbist +seed=8
 +test=testmode +seed=9
++test=element_mask +seed=12
++test=mask_resets +seed=13
