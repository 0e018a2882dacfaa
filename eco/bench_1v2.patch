diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -73,7 +73,8 @@
       "+test=mbist +seed=8",
       "+test=testmode +seed=9",
       "+test=element_mask +seed=12",
-      "+test=mask_resets +seed=13"
+      "+test=mask_resets +seed=13",
+      "+test=range_events +seed=14"
     ]
   },
   "spec": "doc/interface.rst",
diff -ruN a/tb/cell_probes.sv b/tb/cell_probes.sv
--- a/tb/cell_probes.sv
+++ b/tb/cell_probes.sv
@@ -57,6 +57,40 @@
 
 endmodule
 
+// IRQ AGAINST THE FLAG REGISTER
+// In every cycle irq must be 1 exactly when a flag is set whose IRQ_MASK bit was 1 in the cycle
+// before. A scan shift leaves the registers unknown until the next reset.
+module irq_probe (
+  input wire       clk,
+  input wire       rst_n,
+  input wire [7:0] flags,
+  input wire [7:0] irq_mask,
+  input wire       irq
+);
+
+  bit         shifted = 0;
+  logic [7:0] mask_before = 8'hFF;
+
+  always @(negedge clk) begin
+    if (olifants_tb.test_mode && olifants_tb.scan_en) begin
+      shifted = 1;
+    end else if (!rst_n) begin
+      shifted = 0;
+    end else if (!shifted) begin
+      olifants_tb.irq_probe_cycles++;
+      if (irq !== |(flags & mask_before)) begin
+        olifants_tb.irq_probe_errors++;
+        if (olifants_tb.irq_probe_errors <= 10) begin
+          $display("[%0.1f ns] ERROR: irq is %b in cycle %0d with FLAGS %02h and IRQ_MASK %02h in the cycle before", $realtime,
+                   irq, olifants_tb.cycle, flags, mask_before);
+        end
+      end
+    end
+    mask_before = irq_mask;
+  end
+
+endmodule
+
 // Kit cells and macros keep their instance names through synthesis and layout, so these binds
 // find the same 23 clock gates and ten memories in the RTL and in both netlists run with the
 // kit's cell models. A netlist whose cells are replaced by their Liberty functions, as the
@@ -65,3 +99,7 @@
 bind sg13g2_slgcp_1 gate_probe u_gate_probe (.GCLK(GCLK));
 bind RM_IHPSG13_2P_512x16_c2_bm_bist buffer_fault u_fault ();
 bind RM_IHPSG13_1P_1024x64_c2_bm_bist law_fault u_fault ();
+
+// The register file is no kit cell, so this bind finds it in the RTL as written, and nothing
+// where the RTL is flattened or synthesized.
+bind spi_regs irq_probe u_irq_probe (.clk(clk), .rst_n(rst_n), .flags(flags), .irq_mask(irq_mask), .irq(irq));
diff -ruN a/tb/olifants_tb.sv b/tb/olifants_tb.sv
--- a/tb/olifants_tb.sv
+++ b/tb/olifants_tb.sv
@@ -19,7 +19,7 @@
 
   localparam logic [6:0] UNUSED       = 7'h13;   // lowest unused address
 
-  localparam logic [15:0] ID_BASE = 16'hB520;   // TAPS in bits 3:0
+  localparam logic [15:0] ID_BASE = 16'hB530;   // TAPS in bits 3:0
 
   localparam logic [15:0] MBIST_START = 16'h0001;
   localparam logic [15:0] LAW_WRITE   = 16'h0002;
@@ -164,6 +164,8 @@
   int unsigned gate_edges [string];     // rising gated clock edges, by clock gate instance
   int          fault_memory = -1;       // memory whose read data has a stuck bit, -1 for none
   int          fault_probes = 0;
+  int          irq_probe_cycles = 0;    // cycles in which the probe held irq to the flag register
+  int          irq_probe_errors = 0;
 
   // WATCHDOG
   initial begin
@@ -268,6 +270,176 @@
     foreach (law_data_shadow[i]) law_data_shadow[i] = 16'h0000;
   endtask
 
+  // IRQ AGAINST FLAGS AND IRQ_MASK
+  // The frames are decoded at the pins. Flags are set only by events and cleared only by a write
+  // or a reset, so a FLAGS read bounds them from below in every later cycle, and from above in
+  // every earlier cycle back to the last clear. irq is held to those bounds and to the IRQ_MASK
+  // of the cycle before in every cycle, and it may fall only at an edge at which a FLAGS clear
+  // takes effect, one edge after an IRQ_MASK write takes effect, or in reset.
+  localparam int IRQ_HISTORY = 32768;
+
+  logic        irq_history [IRQ_HISTORY];
+  logic [7:0]  mask_any_history [IRQ_HISTORY];   // OR of the IRQ_MASK values the cycle before can have
+  logic [7:0]  mask_all_history [IRQ_HISTORY];   // AND of them
+  bit          fall_allowed [longint];
+  logic [7:0]  mask_old = 8'hFF;
+  logic [7:0]  mask_new = 8'hFF;
+  longint      mask_first = 0;                    // edges at which the last IRQ_MASK write can reach irq
+  longint      mask_last = 0;
+  logic [7:0]  flags_floor = 8'h00;               // flags known to be set
+  longint      bound_start = 0;                   // first cycle after the last clear or reset
+  bit          irq_tracking = 0;
+  logic        irq_before = 1'b0;
+  int          irq_check_errors = 0;
+  int          frame_bits = 0;
+  logic [23:0] frame_word = '0;
+  logic [15:0] frame_read = '0;
+  bit          frame_taken = 0;
+  bit          slave_armed = 0;
+  int          release_edges = 0;
+  longint      read_first = 0;                    // cycles in which a FLAGS read can sample
+  longint      read_last = 0;
+
+  task automatic irq_fail(string message);
+    irq_check_errors++;
+    if (irq_check_errors <= 10) fail(message);
+    else errors++;
+  endtask
+
+  function automatic logic [7:0] mask_any(longint at);
+    if (at >= mask_last) return mask_new;
+    if (at >= mask_first) return mask_old | mask_new;
+    return mask_old;
+  endfunction
+
+  function automatic logic [7:0] mask_all(longint at);
+    if (at >= mask_last) return mask_new;
+    if (at >= mask_first) return mask_old & mask_new;
+    return mask_old;
+  endfunction
+
+  // The slave takes a frame whose spi_cs_n falls once it has seen spi_cs_n high at the fourth
+  // edge after the release or later
+  always @(posedge clk_core or negedge rst_n) begin
+    if (!rst_n) begin
+      slave_armed <= 0;
+      release_edges <= 0;
+    end else begin
+      release_edges <= release_edges + 1;
+      if (release_edges >= 3 && spi_cs_n) slave_armed <= 1;
+    end
+  end
+
+  always @(negedge spi_cs_n) begin
+    frame_bits = 0;
+    frame_taken = slave_armed && rst_n;
+  end
+
+  always @(negedge rst_n) frame_taken = 0;
+
+  always @(posedge spi_sclk) begin
+    if (!spi_cs_n && frame_bits < 24) begin
+      frame_word[23 - frame_bits] = spi_mosi;
+      if (frame_bits >= 8) frame_read[23 - frame_bits] = spi_miso;
+      frame_bits++;
+      if (frame_bits == 8) begin
+        read_first = cycle;
+        read_last = cycle + 4;
+      end
+      if (frame_bits == 24 && frame_taken && irq_tracking) frame_done();
+    end
+  end
+
+  // A write takes effect at the fourth edge after the 24th spi_sclk edge, or at a neighbour
+  // where that spi_sclk edge lies within 1 ns of a clk_core edge. IRQ_MASK reaches irq an edge later.
+  task automatic frame_done();
+    logic [6:0]  address;
+    logic [15:0] data;
+    longint      first;
+    longint      last;
+    real         since;
+    address = frame_word[22:16];
+    data = frame_word[15:0];
+    since = $realtime - edge_ns[cycle % 8192];
+    first = cycle + 4;
+    last = cycle + 4;
+    if (since < 1.0) first = cycle + 3;
+    if (period_ns - since < 1.0) last = cycle + 5;
+    if (!frame_word[23] && address == IRQ_MASK) begin
+      mask_old = mask_new;
+      mask_new = data[7:0];
+      mask_first = first + 1;
+      mask_last = last + 1;
+      for (longint c = first + 1; c <= last + 1; c++) fall_allowed[c] = 1;
+    end
+    if (!frame_word[23] && address == FLAGS && data[7:0] != 8'h00) begin
+      flags_floor &= ~data[7:0];
+      bound_start = last;
+      for (longint c = first; c <= last; c++) fall_allowed[c] = 1;
+    end
+    if (frame_word[23] && address == FLAGS) flags_read(frame_read[7:0]);
+  endtask
+
+  task automatic flags_read(logic [7:0] value);
+    longint start;
+    start = bound_start;
+    if (start < read_first - IRQ_HISTORY + 64) start = read_first - IRQ_HISTORY + 64;
+    for (longint c = start; c < read_first; c++) begin
+      if (irq_history[c % IRQ_HISTORY] === 1'b1 && (value & mask_any_history[c % IRQ_HISTORY]) == 8'h00) begin
+        irq_fail($sformatf("irq high in cycle %0d, before a FLAGS read of %02h with no clear between, IRQ_MASK %02h",
+                           c, value, mask_any_history[c % IRQ_HISTORY]));
+        break;
+      end
+    end
+    for (longint c = read_last + 1; c < cycle; c++) begin
+      if (irq_history[c % IRQ_HISTORY] === 1'b0 && (value & mask_all_history[c % IRQ_HISTORY]) != 8'h00) begin
+        irq_fail($sformatf("irq low in cycle %0d, after a FLAGS read of %02h, IRQ_MASK %02h",
+                           c, value, mask_all_history[c % IRQ_HISTORY]));
+        break;
+      end
+    end
+    flags_floor |= value;
+  endtask
+
+  // Checked in the middle of every cycle; a scan shift leaves the registers unknown until a reset
+  always @(negedge clk_core) begin
+    longint     now;
+    logic [7:0] any;
+    logic [7:0] all;
+    now = cycle;
+    if (test_mode && scan_en) begin
+      irq_tracking = 0;
+    end else if (rst_n !== 1'b1) begin
+      if (irq !== 1'b0 && now > 2) irq_fail($sformatf("irq is %b in cycle %0d with rst_n low", irq, now));
+      mask_old = 8'hFF;
+      mask_new = 8'hFF;
+      mask_first = 0;
+      mask_last = 0;
+      flags_floor = 8'h00;
+      bound_start = now + 1;
+      fall_allowed.delete();
+      irq_tracking = 1;
+      irq_before = 1'b0;
+    end else if (irq_tracking) begin
+      any = mask_any(now);
+      all = mask_all(now);
+      if (irq !== 1'b0 && irq !== 1'b1) begin
+        irq_fail($sformatf("irq is %b in cycle %0d", irq, now));
+      end else if (irq == 1'b0 && (flags_floor & all) != 8'h00) begin
+        irq_fail($sformatf("irq low in cycle %0d with FLAGS holding %02h and IRQ_MASK %02h", now, flags_floor, all));
+      end else if (irq == 1'b1 && any == 8'h00) begin
+        irq_fail($sformatf("irq high in cycle %0d with IRQ_MASK 00", now));
+      end else if (irq == 1'b0 && irq_before == 1'b1 && !fall_allowed.exists(now)) begin
+        irq_fail($sformatf("irq fell in cycle %0d, whose edge takes no FLAGS clear or IRQ_MASK write", now));
+      end
+      if (fall_allowed.exists(now - 8)) fall_allowed.delete(now - 8);
+      irq_history[now % IRQ_HISTORY] = irq;
+      mask_any_history[now % IRQ_HISTORY] = any;
+      mask_all_history[now % IRQ_HISTORY] = all;
+      irq_before = irq;
+    end
+  end
+
   // LAWS
 
   task automatic law_write(int element, int line, logic [63:0] word);
@@ -2138,6 +2310,762 @@
     reg_write(ELEMENT_MASK, 16'h0000);
   endtask
 
+  // RANGE EVENTS
+  // The range pair holds laws that never step, with element 0 weighted on line 0 and element 5 on
+  // line 1, and one engine at a time takes a law with a range event. Every engine of the clamped
+  // pair has one. A step law first advances, at TAU_MAX, in the last sample of the firing length
+  // that it was made for.
+  localparam int RANGE_PAIR = 80;
+  localparam int CLAMPED_PAIR = 81;
+
+  typedef enum int {CLAMP_LOW, CLAMP_HIGH, STEP_AT_LIMIT} range_kind_t;
+
+  // IRQ EDGES
+  // Cycles in which irq is seen high after low, and low after high, at the falling clk_core edge
+  longint irq_rises [$];
+  longint irq_falls [$];
+  logic   irq_last = 1'b0;
+  event   range_mask_done;
+
+  always @(negedge clk_core) begin
+    if (irq === 1'b1 && irq_last !== 1'b1) irq_rises.push_back(cycle);
+    if (irq !== 1'b1 && irq_last === 1'b1) irq_falls.push_back(cycle);
+    irq_last = irq;
+  end
+
+  function automatic int tau_limit();
+    return 16 * (512 - taps) + 15;
+  endfunction
+
+  function automatic string kind_name(range_kind_t kind);
+    case (kind)
+      CLAMP_LOW: return "clamp at TAU_MIN";
+      CLAMP_HIGH: return "clamp at TAU_MAX";
+      default: return "step at TAU_MAX";
+    endcase
+  endfunction
+
+  function automatic logic [63:0] quiet_law(int element, int line);
+    return probe_law((line == 0 && element == 0) || (line == 1 && element == 5));
+  endfunction
+
+  function automatic logic [63:0] event_law(range_kind_t kind, int element, int fire_len);
+    logic [12:0] tau0;
+    if (kind == STEP_AT_LIMIT) return {13'(tau_limit()), 20'(-fire_len), 20'd1, 11'd0};
+    if (kind == CLAMP_LOW) tau0 = (element % 2 == 1) ? 13'd31 : 13'd0;
+    else tau0 = (element % 2 == 1) ? 13'(tau_limit() + 1) : 13'h1FFF;
+    return {tau0, 20'h80000, 20'h00000, 11'd0};
+  endfunction
+
+  function automatic range_kind_t clamped_kind(int element, int line);
+    if (element == 7) return STEP_AT_LIMIT;
+    case ((element + line) % 3)
+      0: return CLAMP_LOW;
+      1: return CLAMP_HIGH;
+      default: return STEP_AT_LIMIT;
+    endcase
+  endfunction
+
+  task automatic load_quiet_laws();
+    for (int line = 0; line < 2; line++) begin
+      for (int element = 0; element < 8; element++) law_write(element, 2 * RANGE_PAIR + line, quiet_law(element, line));
+    end
+  endtask
+
+  // Cycle from which FLAGS.RANGE reads 1, and irq is high, for a kept engine's event: the second
+  // cycle after its preset in the law load, or after the read cycle of the last output sample
+  function automatic longint range_rise(range_kind_t kind, longint slot_l, int element, int line, int fire_len);
+    if (kind == STEP_AT_LIMIT) return slot_l + 4 * (4 + fire_len - 1) + 2 * line + 2;
+    return slot_l + 2 + 4 * line + element % 4 + 2;
+  endfunction
+
+  // First rise for an element of the clamped pair, whose both engines are out of range
+  function automatic longint clamped_rise(int element, longint slot_l, int fire_len);
+    longint rise;
+    longint earliest;
+    earliest = -1;
+    for (int line = 0; line < 2; line++) begin
+      if (clamped_kind(element, line) == STEP_AT_LIMIT && fire_len == 0) continue;
+      rise = range_rise(clamped_kind(element, line), slot_l, element, line, fire_len);
+      if (earliest < 0 || rise < earliest) earliest = rise;
+    end
+    return earliest;
+  endfunction
+
+  function automatic real edge_time(longint target);
+    return edge_ns[cycle % 8192] + real'(target - cycle) * period_ns;
+  endfunction
+
+  // Write that takes effect at rising edge effect_edge
+  task automatic write_taking_effect(logic [6:0] address, logic [15:0] data, longint effect_edge);
+    spi.write_at(address, data, edge_time(effect_edge - 4) + 0.3 * period_ns);
+  endtask
+
+  task automatic clear_range();
+    clear_flags();
+    irq_rises.delete();
+    irq_falls.delete();
+  endtask
+
+  // Firing on the registers that the chip holds, with its sums and the first cycle of slot L
+  task automatic range_firing(int fire_len, int line_pair, string what, output group_t got [$], output longint slot_l);
+    longint first_edge;
+    longint expected;
+    longint first_group;
+    if (!grid_known && fire_len == 0) fail($sformatf("%s: no slot grid", what));
+    set_fire(fire_len, line_pair);
+    first_edge = trigger_edge(12);
+    expected = grid_known ? predicted_group(first_edge) : -1;
+    pulse_trig(first_edge, 0.7, 60.0);
+    collect_firing(first_edge, expected, fire_len, what, got, first_group);
+    slot_l = boundary_from(first_edge + 2);
+  endtask
+
+  // FLAGS hold RANGE and extra, or extra alone, and irq rose once in cycles first to last, or never
+  task automatic expect_range(bit range_set, logic [7:0] extra, longint first, longint last, logic [7:0] care, string what);
+    int in_window;
+    in_window = 0;
+    foreach (irq_rises[i]) begin
+      if (irq_rises[i] >= first && irq_rises[i] <= last) in_window++;
+    end
+    if (range_set && (irq_rises.size() != 1 || in_window != 1)) begin
+      fail($sformatf("%s: irq rose %0d times, %0d of them in cycles %0d to %0d", what, irq_rises.size(), in_window, first, last));
+    end
+    if (!range_set && irq_rises.size() != 0) begin
+      fail($sformatf("%s: irq rose at cycle %0d without a kept element's range event", what, irq_rises[0]));
+    end
+    expect_flags((range_set ? RANGE : 8'h00) | extra, care, what);
+  endtask
+
+  // Line 0 carries channel 0 and line 1 channel 5 of one ADC word from sample 2 + reach on, and a
+  // line whose weighted element is dropped carries 0
+  task automatic check_range_sums(group_t got [$], bit line0_on, bit line1_on, string what);
+    int          mismatches;
+    int          word;
+    int          previous;
+    logic [15:0] line1;
+    mismatches = 0;
+    previous = -1;
+    for (int n = 0; n < got.size(); n++) begin
+      word = -1;
+      if (n < 2 + reach || !line0_on) begin
+        if (got[n].line0 != 16'h0000) begin
+          if (mismatches++ < 4) fail($sformatf("%s: sample %0d line 0 reads %04h, expected 0", what, n, got[n].line0));
+        end
+      end else if ($signed(got[n].line0) < 1 || $signed(got[n].line0) > 2047) begin
+        if (mismatches++ < 4) fail($sformatf("%s: sample %0d line 0 reads %04h, not channel 0 of an ADC word", what, n, got[n].line0));
+      end else begin
+        word = int'(got[n].line0) - 1;
+      end
+      if (n < 2 + reach || !line1_on) begin
+        if (got[n].line1 != 16'h0000) begin
+          if (mismatches++ < 4) fail($sformatf("%s: sample %0d line 1 reads %04h, expected 0", what, n, got[n].line1));
+        end
+      end else if ($signed(got[n].line1) > -1 || $signed(got[n].line1) < -2047) begin
+        if (mismatches++ < 4) fail($sformatf("%s: sample %0d line 1 reads %04h, not channel 5 of an ADC word", what, n, got[n].line1));
+      end else if (word >= 0) begin
+        line1 = 16'(-(1 + (word + 1000) % 2047));
+        if (got[n].line1 != line1) begin
+          if (mismatches++ < 4) fail($sformatf("%s: sample %0d line 1 reads %04h, expected %04h", what, n, got[n].line1, line1));
+        end
+      end else begin
+        word = ((-int'($signed(got[n].line1)) - 1 - 1000) % 2047 + 2047) % 2047;
+      end
+      if (word >= 0 && previous >= 0 && word != (previous + 1) % 2047) begin
+        if (mismatches++ < 4) fail($sformatf("%s: sample %0d is word %0d after word %0d", what, n, word, previous));
+      end
+      previous = word;
+    end
+  endtask
+
+  function automatic bit line_on(int line, logic [7:0] mask, int event_element, int event_line);
+    int weighted;
+    weighted = (line == 0) ? 0 : 5;
+    return !mask[weighted] && !(event_element == weighted && event_line == line);
+  endfunction
+
+  // One engine out of range, dropped in one firing and kept in the next
+  task automatic range_case(range_kind_t kind, int element, int line, int fire_len, logic [7:0] dropped, logic [7:0] kept);
+    group_t got [$];
+    longint slot_l;
+    longint first;
+    longint last;
+    string  what;
+    string  label;
+    what = $sformatf("element %0d line %0d, %s", element, line, kind_name(kind));
+    law_write(element, 2 * RANGE_PAIR + line, event_law(kind, element, fire_len));
+
+    // DROPPED
+    label = $sformatf("%s, ELEMENT_MASK %02h", what, dropped);
+    reg_write(ELEMENT_MASK, 16'(dropped));
+    clear_range();
+    range_firing(fire_len, RANGE_PAIR, label, got, slot_l);
+    check_range_sums(got, line_on(0, dropped, element, line), line_on(1, dropped, element, line), label);
+    expect_range(0, 8'h00, 0, 0, 8'hFF, label);
+
+    // KEPT
+    label = $sformatf("%s, ELEMENT_MASK %02h", what, kept);
+    reg_write(ELEMENT_MASK, 16'(kept));
+    clear_range();
+    range_firing(fire_len, RANGE_PAIR, label, got, slot_l);
+    check_range_sums(got, line_on(0, kept, element, line), line_on(1, kept, element, line), label);
+    first = range_rise(kind, slot_l, element, line, fire_len);
+    expect_range(1, 8'h00, first, first, 8'hFF, label);
+
+    law_write(element, 2 * RANGE_PAIR + line, quiet_law(element, line));
+  endtask
+
+  // ELEMENT_MASK write that takes effect offset edges after the edge that begins the cycle of the
+  // accepted edge, with element 1 clamped on line 0; the next firing runs on the new mask
+  task automatic accepted_edge_case(logic [7:0] old_mask, logic [7:0] new_mask, int offset, int fire_len);
+    group_t     got [$];
+    longint     first_edge;
+    longint     expected;
+    longint     first_group;
+    longint     slot_l;
+    logic [7:0] used;
+    string      label;
+    longint     rise;
+    label = $sformatf("ELEMENT_MASK %02h to %02h taking effect %0d edges after the accepted edge's cycle began", old_mask, new_mask, offset);
+    used = (offset <= 0) ? new_mask : old_mask;
+    reg_write(ELEMENT_MASK, 16'(old_mask));
+    set_fire(fire_len, RANGE_PAIR);
+    clear_range();
+    first_edge = trigger_edge(260);
+    expected = predicted_group(first_edge);
+    slot_l = boundary_from(first_edge + 2);
+    fork
+      pulse_trig(first_edge, 0.7, 60.0);
+    join_none
+    write_taking_effect(ELEMENT_MASK, 16'(new_mask), first_edge + 1 + offset);
+    collect_firing(first_edge, expected, fire_len, label, got, first_group);
+    check_range_sums(got, !used[0], !used[5], label);
+    rise = range_rise(CLAMP_LOW, slot_l, 1, 0, fire_len);
+    expect_range(!used[1], 8'h00, rise, rise, 8'hFF, label);
+
+    // NEXT FIRING
+    clear_range();
+    range_firing(fire_len, RANGE_PAIR, {label, ", next firing"}, got, slot_l);
+    check_range_sums(got, !new_mask[0], !new_mask[5], {label, ", next firing"});
+    rise = range_rise(CLAMP_LOW, slot_l, 1, 0, fire_len);
+    expect_range(!new_mask[1], 8'h00, rise, rise, 8'hFF, {label, ", next firing"});
+  endtask
+
+  // DROPPED AND KEPT ELEMENTS
+  task automatic test_range_mask();
+    group_t      got [$];
+    longint      slot_l;
+    longint      first;
+    longint      last;
+    logic [15:0] value;
+    logic [63:0] word;
+    logic [7:0]  dropped;
+    logic [7:0]  kept;
+    logic [7:0]  others;
+    range_kind_t kind;
+    int          line;
+    int          count;
+    int          fire_len;
+    int          offsets [4] = '{-1, 0, 1, 2};
+    logic [7:0]  irq_masks [5] = '{8'hFD, 8'h02, 8'h00, 8'hFF, 8'h02};
+    logic [7:0]  previous_mask;
+    longint      effect;
+    string       label;
+
+    fire_len = 8;
+    power_up(8.75, 0.3);
+
+    // REVISION
+    reg_read(ID, value);
+    if (value[15:8] != 8'hB5 || value[7:4] != 4'd3 || int'(value[3:0]) != taps) begin
+      fail($sformatf("ID reads %04h, expected revision 3 (%04h)", value, ID_BASE + 16'(taps)));
+    end
+
+    // QUIET LAWS
+    reg_write(IRQ_MASK, 16'(RANGE));
+    load_quiet_laws();
+    clear_range();
+    range_firing(fire_len, RANGE_PAIR, "quiet laws", got, slot_l);
+    check_range_sums(got, 1, 1, "quiet laws");
+    expect_range(0, 8'h00, 0, 0, 8'hFF, "quiet laws");
+
+    // LAW ACCESS AND IDLE CYCLES
+    word = event_law(CLAMP_LOW, 3, fire_len);
+    law_write(3, 2 * RANGE_PAIR, word);
+    law_read(3, 2 * RANGE_PAIR, word);
+    if (word != event_law(CLAMP_LOW, 3, fire_len)) fail($sformatf("out-of-range law reads %016h", word));
+    wait_cycles(200);
+    expect_range(0, 8'h00, 0, 0, 8'hFF, "law write and read of an out-of-range law");
+    law_write(3, 2 * RANGE_PAIR, quiet_law(3, 0));
+
+    // EACH ELEMENT ON BOTH LINES
+    // Both lines clamp at TAU_MIN, then one clamps at TAU_MAX and the other steps there. The masks
+    // drop the element alone, with all others, or with some, and keep it alone, with all others
+    // dropped, or among some.
+    count = 0;
+    for (int element = 0; element < 8; element++) begin
+      for (int pass = 0; pass < 4; pass++) begin
+        line = (pass < 2) ? pass : (pass == 2) ? element % 2 : 1 - element % 2;
+        kind = (pass < 2) ? CLAMP_LOW : (pass == 2) ? CLAMP_HIGH : STEP_AT_LIMIT;
+        others = 8'($urandom) & ~8'(1 << element);
+        case (count % 3)
+          0: begin
+            dropped = 8'(1 << element);
+            kept = 8'h00;
+          end
+          1: begin
+            dropped = 8'hFF;
+            kept = ~8'(1 << element);
+          end
+          default: begin
+            dropped = others | 8'(1 << element);
+            kept = others;
+          end
+        endcase
+        range_case(kind, element, line, fire_len, dropped, kept);
+        count++;
+      end
+    end
+    note($sformatf("%0d range events, each dropped and kept", count));
+
+    // RANGE STAYS SET
+    previous_mask = RANGE;
+    law_write(2, 2 * RANGE_PAIR + 1, event_law(CLAMP_HIGH, 2, fire_len));
+    reg_write(ELEMENT_MASK, 16'h0000);
+    clear_range();
+    range_firing(fire_len, RANGE_PAIR, "RANGE set", got, slot_l);
+    irq_rises.delete();
+    reg_write(ELEMENT_MASK, 16'h0004);
+    range_firing(fire_len, RANGE_PAIR, "dropped element's clamp with RANGE set", got, slot_l);
+    expect_flags(RANGE, 8'hFF, "dropped element's clamp with RANGE set");
+    if (irq_rises.size() != 0 || irq_falls.size() != 0) fail("irq moved in a firing with RANGE set");
+
+    // IRQ_MASK WRITTEN WITH RANGE SET
+    // irq follows the new mask from the edge after the one at which the write takes effect.
+    foreach (irq_masks[i]) begin
+      irq_rises.delete();
+      irq_falls.delete();
+      effect = cycle + 240;
+      write_taking_effect(IRQ_MASK, 16'(irq_masks[i]), effect);
+      shadow_write(IRQ_MASK, 16'(irq_masks[i]));
+      wait_for_cycle(effect + 8);
+      label = $sformatf("IRQ_MASK %02h after %02h with RANGE set, taking effect at cycle %0d", irq_masks[i], previous_mask, effect);
+      if (irq_masks[i][1] == previous_mask[1] && (irq_rises.size() != 0 || irq_falls.size() != 0)) fail($sformatf("%s: irq moved", label));
+      if (irq_masks[i][1] && !previous_mask[1] && (irq_rises.size() != 1 || irq_rises[0] != effect + 1 || irq_falls.size() != 0)) begin
+        fail($sformatf("%s: irq rose %0d times, first at cycle %0d", label, irq_rises.size(), (irq_rises.size() > 0) ? irq_rises[0] : -1));
+      end
+      if (!irq_masks[i][1] && previous_mask[1] && (irq_falls.size() != 1 || irq_falls[0] != effect + 1 || irq_rises.size() != 0)) begin
+        fail($sformatf("%s: irq fell %0d times, first at cycle %0d", label, irq_falls.size(), (irq_falls.size() > 0) ? irq_falls[0] : -1));
+      end
+      previous_mask = irq_masks[i];
+    end
+    expect_flags(RANGE, 8'hFF, "IRQ_MASK written with RANGE set");
+
+    // RANGE OFF IRQ
+    reg_write(IRQ_MASK, 16'h00FD);
+    reg_write(ELEMENT_MASK, 16'h0000);
+    clear_range();
+    range_firing(fire_len, RANGE_PAIR, "kept element's clamp with IRQ_MASK bit 1 at 0", got, slot_l);
+    expect_range(0, RANGE, 0, 0, 8'hFF, "kept element's clamp with IRQ_MASK bit 1 at 0");
+    reg_write(IRQ_MASK, 16'(RANGE));
+    law_write(2, 2 * RANGE_PAIR + 1, quiet_law(2, 1));
+
+    // EVERY ENGINE OUT OF RANGE
+    // Element 7 steps on both lines, so with FIRE_LEN 0 it makes no event.
+    for (int line_index = 0; line_index < 2; line_index++) begin
+      for (int element = 0; element < 8; element++) begin
+        law_write(element, 2 * CLAMPED_PAIR + line_index, event_law(clamped_kind(element, line_index), element, fire_len));
+      end
+    end
+    reg_write(ELEMENT_MASK, 16'h00FF);
+    clear_range();
+    range_firing(fire_len, CLAMPED_PAIR, "every engine out of range, all dropped", got, slot_l);
+    check_range_sums(got, 0, 0, "every engine out of range, all dropped");
+    expect_range(0, 8'h00, 0, 0, 8'hFF, "every engine out of range, all dropped");
+    for (int element = 0; element < 8; element++) begin
+      reg_write(ELEMENT_MASK, 16'(~8'(1 << element)));
+      clear_range();
+      range_firing(fire_len, CLAMPED_PAIR, $sformatf("every engine out of range, element %0d kept", element), got, slot_l);
+      first = clamped_rise(element, slot_l, fire_len);
+      expect_range(1, 8'h00, first, first, 8'hFF, $sformatf("every engine out of range, element %0d kept", element));
+    end
+
+    // FIRE_LEN 0
+    reg_write(ELEMENT_MASK, 16'h00FF);
+    clear_range();
+    range_firing(0, CLAMPED_PAIR, "FIRE_LEN 0, all dropped", got, slot_l);
+    expect_range(0, 8'h00, 0, 0, 8'hFF, "FIRE_LEN 0, all dropped");
+    reg_write(ELEMENT_MASK, 16'h007F);
+    clear_range();
+    range_firing(0, CLAMPED_PAIR, "FIRE_LEN 0, only the stepping element kept", got, slot_l);
+    expect_range(0, 8'h00, 0, 0, 8'hFF, "FIRE_LEN 0, only the stepping element kept");
+    reg_write(ELEMENT_MASK, 16'h00FE);
+    clear_range();
+    range_firing(0, CLAMPED_PAIR, "FIRE_LEN 0, element 0 kept", got, slot_l);
+    first = clamped_rise(0, slot_l, 0);
+    expect_range(1, 8'h00, first, first, 8'hFF, "FIRE_LEN 0, element 0 kept");
+
+    // ELEMENT_MASK WRITTEN AT THE ACCEPTED EDGE
+    // Element 1 clamps on line 0. Mask 23 drops it with both weighted elements.
+    law_write(1, 2 * RANGE_PAIR, event_law(CLAMP_LOW, 1, fire_len));
+    foreach (offsets[i]) begin
+      accepted_edge_case(8'h23, 8'h00, offsets[i], fire_len);
+      accepted_edge_case(8'h00, 8'h23, offsets[i], fire_len);
+    end
+    law_write(1, 2 * RANGE_PAIR, quiet_law(1, 0));
+    reg_write(ELEMENT_MASK, 16'h0000);
+    clear_range();
+  endtask
+
+  // Two firings on one step law, the second decided in the first idle cycle after the first. The
+  // first firing's event comes in its last sample, the mask write takes effect at mask_edge, and
+  // FLAGS are cleared in the second firing's samples so that its own event shows apart.
+  task automatic boundary_case(int element, int line, int fire_len, logic [7:0] first_mask, logic [7:0] second_mask,
+                               int place, string what);
+    longint     first_edge [2];
+    longint     slot_l [2];
+    longint     expected [2];
+    longint     mask_edge;
+    longint     clear_edge;
+    longint     last_slot;
+    longint     first;
+    longint     last;
+    longint     first_group;
+    logic [7:0] used [2];
+    group_t     got_first [$];
+    group_t     got_second [$];
+    int         early_rises;
+    int         in_window;
+    string      label;
+
+    law_write(element, 2 * RANGE_PAIR + line, event_law(STEP_AT_LIMIT, element, fire_len));
+    reg_write(ELEMENT_MASK, 16'(first_mask));
+    set_fire(fire_len, RANGE_PAIR);
+    clear_range();
+    first_edge[0] = trigger_edge(24);
+    slot_l[0] = boundary_from(first_edge[0] + 2);
+    last_slot = slot_l[0] + 4 * (fire_len + 3);
+    first_edge[1] = slot_l[0] + 4 * (fire_len + 8) - 1;
+    slot_l[1] = boundary_from(first_edge[1] + 2);
+    expected[0] = slot_l[0] + 28;
+    expected[1] = slot_l[1] + 28;
+    case (place)
+      0: mask_edge = last_slot - 8;
+      1, 2, 3, 4, 5: mask_edge = last_slot + place - 1;
+      6: mask_edge = last_slot + 12;
+      7: mask_edge = first_edge[1] + 1;
+      default: mask_edge = first_edge[1] + 2;
+    endcase
+    clear_edge = slot_l[1] + 4 * (fire_len - 12);
+    used[0] = first_mask;
+    used[1] = (mask_edge <= first_edge[1] + 1) ? second_mask : first_mask;
+    label = $sformatf("%s, element %0d line %0d, ELEMENT_MASK %02h to %02h at cycle %0d of the last slot",
+                      what, element, line, first_mask, second_mask, mask_edge - last_slot);
+    fork
+      begin
+        pulse_trig(first_edge[0], 0.7, 60.0);
+        pulse_trig(first_edge[1], 0.7, 60.0);
+      end
+      begin
+        write_taking_effect(ELEMENT_MASK, 16'(second_mask), mask_edge);
+        write_taking_effect(FLAGS, 16'h00FF, clear_edge);
+      end
+      begin
+        collect_firing(first_edge[0], expected[0], fire_len, {label, ", first firing"}, got_first, first_group);
+        collect_firing(first_edge[1], expected[1], fire_len, {label, ", second firing"}, got_second, first_group);
+      end
+    join
+    check_range_sums(got_first, line_on(0, used[0], element, line), line_on(1, used[0], element, line), {label, ", first firing"});
+    check_range_sums(got_second, line_on(0, used[1], element, line), line_on(1, used[1], element, line), {label, ", second firing"});
+
+    // FIRST FIRING'S EVENT
+    first = range_rise(STEP_AT_LIMIT, slot_l[0], element, line, fire_len);
+    last = first;
+    early_rises = 0;
+    in_window = 0;
+    foreach (irq_rises[i]) begin
+      if (irq_rises[i] < clear_edge) early_rises++;
+      if (irq_rises[i] >= first && irq_rises[i] <= last) in_window++;
+    end
+    if (!used[0][element] && (early_rises != 1 || in_window != 1)) begin
+      fail($sformatf("%s: kept in the first firing, irq rose %0d times before the clear, %0d of them in cycles %0d to %0d",
+                     label, early_rises, in_window, first, last));
+    end
+    if (used[0][element] && early_rises != 0) fail($sformatf("%s: dropped in the first firing, irq rose at cycle %0d", label, irq_rises[0]));
+    if (!used[0][element] && (irq_falls.size() != 1 || irq_falls[0] != clear_edge)) begin
+      fail($sformatf("%s: irq fell %0d times, expected once at cycle %0d of the FLAGS clear", label, irq_falls.size(), clear_edge));
+    end
+
+    // SECOND FIRING'S EVENT
+    first = range_rise(STEP_AT_LIMIT, slot_l[1], element, line, fire_len);
+    last = first;
+    in_window = 0;
+    foreach (irq_rises[i]) begin
+      if (irq_rises[i] >= first && irq_rises[i] <= last) in_window++;
+    end
+    if (!used[1][element] && (irq_rises.size() != early_rises + 1 || in_window != 1)) begin
+      fail($sformatf("%s: kept in the second firing, irq rose %0d times after the clear, %0d of them in cycles %0d to %0d",
+                     label, irq_rises.size() - early_rises, in_window, first, last));
+    end
+    if (used[1][element] && irq_rises.size() != early_rises) fail($sformatf("%s: dropped in the second firing, irq rose after the clear", label));
+    expect_flags(used[1][element] ? 8'h00 : RANGE, 8'hFF, label);
+
+    // NEXT FIRING
+    // With the write at the edge that ends the accepted edge's cycle, the new mask comes one firing later.
+    if (used[1] != second_mask) begin
+      clear_range();
+      range_firing(fire_len, RANGE_PAIR, {label, ", third firing"}, got_first, slot_l[0]);
+      first = range_rise(STEP_AT_LIMIT, slot_l[0], element, line, fire_len);
+      last = first;
+      expect_range(!second_mask[element], 8'h00, first, last, 8'hFF, {label, ", third firing"});
+    end
+    law_write(element, 2 * RANGE_PAIR + line, quiet_law(element, line));
+  endtask
+
+  // After a core reset in mid-firing the firing has ended, and FLAGS, irq and ELEMENT_MASK are clear
+  task automatic range_reset(longint fall_cycle, string what);
+    rst_n = 1'b0;
+    #(100.0 + random_fraction(0.0, 10.0));
+    release_reset();
+    wait_cycles(40);
+    grid = reset_grid;
+    grid_known = 1;
+    foreach (monitor.groups[i]) begin
+      if (monitor.groups[i].cycle > fall_cycle) fail($sformatf("%s: sum at cycle %0d, after rst_n fell in cycle %0d", what, monitor.groups[i].cycle, fall_cycle));
+    end
+    monitor.groups.delete();
+    foreach (irq_rises[i]) begin
+      if (irq_rises[i] > fall_cycle) fail($sformatf("%s: irq rose at cycle %0d, after rst_n fell in cycle %0d", what, irq_rises[i], fall_cycle));
+    end
+    if (irq !== 1'b0) fail($sformatf("%s: irq is %b after the reset", what, irq));
+    reg_expect(ELEMENT_MASK, 16'h0000, 16'hFFFF, what);
+    expect_flags(8'h00, 8'hFF, what);
+    reg_write(IRQ_MASK, 16'(RANGE));
+    irq_rises.delete();
+    irq_falls.delete();
+  endtask
+
+  // FLAGS clear that takes effect offset edges after the one at which a kept engine's event sets
+  // RANGE: up to offset 0 the set wins, and from offset 1 on the flag is clear
+  task automatic clear_at_set(range_kind_t kind, int element, int line, int fire_len, int offset);
+    group_t got [$];
+    longint first_edge;
+    longint first_group;
+    longint slot_l;
+    longint rise;
+    string  label;
+    label = $sformatf("element %0d line %0d, %s, FLAGS clear %0d cycles from the set of RANGE", element, line, kind_name(kind), offset);
+    set_fire(fire_len, RANGE_PAIR);
+    clear_range();
+    first_edge = trigger_edge(260);
+    slot_l = boundary_from(first_edge + 2);
+    rise = range_rise(kind, slot_l, element, line, fire_len);
+    fork
+      pulse_trig(first_edge, 0.7, 60.0);
+    join_none
+    write_taking_effect(FLAGS, 16'h00FF, rise + offset);
+    collect_firing(first_edge, slot_l + 28, fire_len, label, got, first_group);
+    if (irq_rises.size() != 1 || irq_rises[0] != rise) begin
+      fail($sformatf("%s: irq rose %0d times, first at cycle %0d, expected once at cycle %0d", label, irq_rises.size(),
+                     (irq_rises.size() > 0) ? irq_rises[0] : -1, rise));
+    end
+    if (offset <= 0 && irq_falls.size() != 0) fail($sformatf("%s: irq fell at cycle %0d", label, irq_falls[0]));
+    if (offset > 0 && (irq_falls.size() != 1 || irq_falls[0] != rise + offset)) begin
+      fail($sformatf("%s: irq fell %0d times, expected once at cycle %0d", label, irq_falls.size(), rise + offset));
+    end
+    expect_flags((offset <= 0) ? RANGE : 8'h00, 8'hFF, label);
+  endtask
+
+  // FIRING BOUNDARY, IGNORED TRIGGER, CLEAR AND RESET AROUND A RANGE EVENT
+  task automatic test_range_boundary();
+    group_t      got [$];
+    longint      slot_l;
+    longint      first;
+    longint      last;
+    longint      first_edge;
+    longint      first_group;
+    longint      fall_cycle;
+    longint      rise_offset;
+    range_kind_t kind;
+    logic [7:0]  dropping;
+    logic [7:0]  keeping;
+    logic [7:0]  first_mask;
+    logic [7:0]  second_mask;
+    int          element;
+    int          line;
+    int          fire_len;
+    bit          flagged;
+    string       label;
+
+    // The quiet laws and the slot grid of the mask tests stand.
+    fire_len = 80;
+    reg_write(IRQ_MASK, 16'(RANGE));
+    reg_write(ELEMENT_MASK, 16'h0000);
+    clear_range();
+
+    // EVENT AT THE LAST SAMPLE, NEW MASK AND THE NEXT TRIGGER AT ONCE
+    for (int place = 0; place < 9; place++) begin
+      for (int direction = 0; direction < 2; direction++) begin
+        element = (3 * place + 5 * direction + 1) % 8;
+        line = (place + direction) % 2;
+        keeping = 8'($urandom) & ~8'(1 << element);
+        dropping = 8'($urandom) | 8'(1 << element);
+        first_mask = (direction == 0) ? dropping : keeping;
+        second_mask = (direction == 0) ? keeping : dropping;
+        boundary_case(element, line, fire_len, first_mask, second_mask, place, "firing boundary");
+      end
+    end
+
+    // TRIGGER DECIDED IN THE LAST BUSY CYCLE
+    label = "trigger decided in the last busy cycle";
+    set_fire(8, RANGE_PAIR);
+    clear_range();
+    first_edge = trigger_edge(24);
+    slot_l = boundary_from(first_edge + 2);
+    fork
+      pulse_trig(first_edge, 0.7, 60.0);
+      pulse_trig(slot_l + 4 * (8 + 8) - 2, 0.7, 60.0);
+      collect_firing(first_edge, slot_l + 28, 8, label, got, first_group);
+    join
+    wait_cycles(60);
+    expect_no_groups(label);
+    expect_range(0, TRIG_IGNORED, 0, 0, 8'hFF, label);
+
+    // TRIGGER IGNORED IN A FIRING WITH A RANGE EVENT
+    for (int direction = 0; direction < 2; direction++) begin
+      element = 6;
+      line = direction;
+      first_mask = (direction == 0) ? 8'h40 : 8'h00;
+      second_mask = (direction == 0) ? 8'h00 : 8'h40;
+      label = $sformatf("trigger ignored, ELEMENT_MASK %02h to %02h in the firing", first_mask, second_mask);
+      law_write(element, 2 * RANGE_PAIR + line, event_law(STEP_AT_LIMIT, element, fire_len));
+      reg_write(ELEMENT_MASK, 16'(first_mask));
+      set_fire(fire_len, RANGE_PAIR);
+      clear_range();
+      first_edge = trigger_edge(24);
+      slot_l = boundary_from(first_edge + 2);
+      fork
+        pulse_trig(first_edge, 0.7, 60.0);
+        begin
+          write_taking_effect(ELEMENT_MASK, 16'(second_mask), slot_l + 200);
+          pulse_trig(slot_l + 260, 0.7, 60.0);
+        end
+        collect_firing(first_edge, slot_l + 28, fire_len, label, got, first_group);
+      join
+      wait_cycles(60);
+      expect_no_groups(label);
+      first = range_rise(STEP_AT_LIMIT, slot_l, element, line, fire_len);
+      last = first;
+      expect_range(!first_mask[element], TRIG_IGNORED, first, last, 8'hFF, label);
+      clear_range();
+      range_firing(fire_len, RANGE_PAIR, {label, ", next firing"}, got, slot_l);
+      first = range_rise(STEP_AT_LIMIT, slot_l, element, line, fire_len);
+      last = first;
+      expect_range(!second_mask[element], 8'h00, first, last, 8'hFF, {label, ", next firing"});
+      law_write(element, 2 * RANGE_PAIR + line, quiet_law(element, line));
+    end
+
+    // RANGE SET IN THE CYCLE OF ITS CLEAR
+    // The set wins at its own edge, so a clear at that edge and one an edge later fix the cycle
+    // in which the flag rises. Steps on both lines and a clamp in each cycle of the presets.
+    fire_len = 16;
+    element = 4;
+    line = 1;
+    reg_write(ELEMENT_MASK, 16'h0081);
+    law_write(element, 2 * RANGE_PAIR + line, event_law(STEP_AT_LIMIT, element, fire_len));
+    for (int offset = -2; offset <= 2; offset++) clear_at_set(STEP_AT_LIMIT, element, line, fire_len, offset);
+    law_write(element, 2 * RANGE_PAIR + line, quiet_law(element, line));
+    law_write(3, 2 * RANGE_PAIR, event_law(STEP_AT_LIMIT, 3, fire_len));
+    for (int offset = 0; offset <= 1; offset++) clear_at_set(STEP_AT_LIMIT, 3, 0, fire_len, offset);
+    law_write(3, 2 * RANGE_PAIR, quiet_law(3, 0));
+    fire_len = 4;
+    for (int line_index = 0; line_index < 2; line_index++) begin
+      for (int preset = 0; preset < 4; preset++) begin
+        element = preset + 4 * ((line_index + preset) % 2);
+        kind = ((line_index + preset) % 2 == 1) ? CLAMP_HIGH : CLAMP_LOW;
+        reg_write(ELEMENT_MASK, 16'(8'h81 & ~8'(1 << element)));
+        law_write(element, 2 * RANGE_PAIR + line_index, event_law(kind, element, fire_len));
+        for (int offset = 0; offset <= 1; offset++) clear_at_set(kind, element, line_index, fire_len, offset);
+        law_write(element, 2 * RANGE_PAIR + line_index, quiet_law(element, line_index));
+      end
+    end
+
+    // CORE RESET BEFORE A DROPPED ELEMENT'S EVENT
+    // The next firing latches the cleared mask and keeps the element.
+    fire_len = 80;
+    element = 2;
+    line = 0;
+    law_write(element, 2 * RANGE_PAIR + line, event_law(STEP_AT_LIMIT, element, fire_len));
+    reg_write(ELEMENT_MASK, 16'h0014);
+    set_fire(fire_len, RANGE_PAIR);
+    clear_range();
+    first_edge = trigger_edge(24);
+    slot_l = boundary_from(first_edge + 2);
+    pulse_trig(first_edge, 0.7, 60.0);
+    fall_cycle = slot_l + 4 * (4 + 40);
+    wait_for_cycle(fall_cycle);
+    #(0.3 * period_ns);
+    range_reset(fall_cycle, "core reset before a dropped element's event");
+    clear_range();
+    range_firing(fire_len, RANGE_PAIR, "firing after a reset before a dropped element's event", got, slot_l);
+    first = range_rise(STEP_AT_LIMIT, slot_l, element, line, fire_len);
+    last = first;
+    expect_range(1, 8'h00, first, last, ~UNDERFLOW, "firing after a reset before a dropped element's event");
+
+    // CORE RESET AFTER A KEPT ELEMENT'S CLAMP
+    // The next firing latches the mask written after the reset and drops the element.
+    law_write(element, 2 * RANGE_PAIR + line, quiet_law(element, line));
+    element = 3;
+    line = 1;
+    law_write(element, 2 * RANGE_PAIR + line, event_law(CLAMP_HIGH, element, fire_len));
+    reg_write(ELEMENT_MASK, 16'h0081);
+    clear_range();
+    first_edge = trigger_edge(24);
+    slot_l = boundary_from(first_edge + 2);
+    pulse_trig(first_edge, 0.7, 60.0);
+    fall_cycle = slot_l + 4 * (4 + 20);
+    wait_for_cycle(fall_cycle);
+    #(0.3 * period_ns);
+    if (irq !== 1'b1) fail("kept element's clamp: irq low before the reset");
+    range_reset(fall_cycle, "core reset after a kept element's clamp");
+    reg_write(ELEMENT_MASK, 16'h0008);
+    clear_range();
+    range_firing(fire_len, RANGE_PAIR, "firing after a reset after a kept element's clamp", got, slot_l);
+    expect_range(0, 8'h00, 0, 0, ~UNDERFLOW, "firing after a reset after a kept element's clamp");
+    law_write(element, 2 * RANGE_PAIR + line, quiet_law(element, line));
+
+    // RST_N FALLING AROUND A KEPT ELEMENT'S STEP
+    // A negative offset puts the fall before the flag rises, one of them in the event's own cycle,
+    // and then nothing is set.
+    fire_len = 8;
+    element = 7;
+    line = 1;
+    law_write(element, 2 * RANGE_PAIR + line, event_law(STEP_AT_LIMIT, element, fire_len));
+    reg_write(ELEMENT_MASK, 16'h0042);
+    clear_range();
+    range_firing(fire_len, RANGE_PAIR, "reset reference", got, slot_l);
+    first = range_rise(STEP_AT_LIMIT, slot_l, element, line, fire_len);
+    expect_range(1, 8'h00, first, first, ~UNDERFLOW, "reset reference");
+    rise_offset = first - slot_l;
+    for (int offset = -3; offset <= 2; offset++) begin
+      label = $sformatf("rst_n falling %0d cycles from the set of RANGE", offset);
+      reg_write(ELEMENT_MASK, 16'h0042);
+      set_fire(fire_len, RANGE_PAIR);
+      clear_range();
+      first_edge = trigger_edge(24);
+      slot_l = boundary_from(first_edge + 2);
+      pulse_trig(first_edge, 0.7, 60.0);
+      fall_cycle = slot_l + rise_offset + offset;
+      wait_for_cycle(fall_cycle);
+      #(0.3 * period_ns);
+      flagged = irq === 1'b1;
+      if (flagged != (offset >= 0)) fail($sformatf("%s: irq is %b when rst_n falls", label, irq));
+      range_reset(fall_cycle, label);
+    end
+    law_write(element, 2 * RANGE_PAIR + line, quiet_law(element, line));
+    reg_write(ELEMENT_MASK, 16'h0000);
+  endtask
+
   // TEST MODE
   task automatic test_testmode();
     string cases [$];
@@ -2498,7 +3426,8 @@
   task automatic finish_test();
     wait_cycles(20);
     expect_no_groups("end of test");
-    errors += spi.errors + monitor.errors;
+    if (irq_probe_cycles > 0) note($sformatf("irq held to the flag register in %0d cycles", irq_probe_cycles));
+    errors += spi.errors + monitor.errors + irq_probe_errors;
     note($sformatf("%0d errors", errors));
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL");
@@ -2513,7 +3442,7 @@
     note($sformatf("test %s, seed %0d, clk_core %0.2f ns", test_name, seed, period_ns));
     case (test_name)
       "workload", "registers", "ranges", "collide", "phases", "offset", "resets", "mbist", "testmode", "gates",
-      "mbist_faults", "element_mask", "mask_resets": -> start_test;
+      "mbist_faults", "element_mask", "mask_resets", "range_events": -> start_test;
       default: begin
         fail($sformatf("unknown test %s", test_name));
         finish_test();
@@ -2613,6 +3542,25 @@
       finish_test();
     end
   end
+
+  // The range events test runs in two processes to keep each one's compile short
+  initial begin
+    @(start_test);
+    if (test_name == "range_events") begin
+      watchdog_ns = 4.0e6;
+      test_range_mask();
+      -> range_mask_done;
+    end
+  end
+
+  initial begin
+    @(start_test);
+    if (test_name == "range_events") begin
+      @(range_mask_done);
+      test_range_boundary();
+      finish_test();
+    end
+  end
 
   initial begin
     @(start_test);
diff -ruN a/tb/runs.txt b/tb/runs.txt
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -9,3 +9,4 @@
 +test=testmode +seed=9
 +test=element_mask +seed=12
 +test=mask_resets +seed=13
++test=range_events +seed=14
