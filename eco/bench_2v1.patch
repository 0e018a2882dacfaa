diff -ru a/tb/olifants_tb.sv b/tb/olifants_tb.sv
--- a/tb/olifants_tb.sv
+++ b/tb/olifants_tb.sv
@@ -1964,7 +1964,10 @@
     longint      release_cycle;
     longint      reset_cycle;
     logic [15:0] value;
-    logic [63:0] kept_word;
+    logic [63:0] kept_word [3] = '{64'hC3C3_5A5A_0FF0_9669, 64'h3C3C_A5A5_F00F_6996, 64'h5AA5_C33C_9669_0FF0};
+    int          kept_element [3] = '{5, 2, 6};   // east low, west high, east high
+    int          kept_line [3] = '{57, 257, 457};
+    bit          tested;
 
     watchdog_ns = 4.5e6;
     power_up(13.75, 0.3);
@@ -2071,11 +2074,11 @@
     // The run ends without MBIST_DONE, with FLAGS and MBIST_RESULT at 0, and the first frame that
     // the slave can take after the release is read. The memories are back on their functional
     // ports and hold what the run wrote: 4,500 cycles into a pass its third March element (up r1
-    // w0) has rewritten address 0 to zeros and not yet reached address 1023, which holds ones. A
-    // word of the pair that the first pass leaves alone survives it.
-    kept_word = 64'hC3C3_5A5A_0FF0_9669;
+    // w0) has rewritten address 0 to zeros and not yet reached address 1023, which holds ones in
+    // the law memories of that pass. The first pass tests the west low law memory alone, so words
+    // of the other three survive it.
     for (int pass = 0; pass < 2; pass++) begin
-      law_write(2, 257, kept_word);
+      foreach (kept_word[i]) law_write(kept_element[i], kept_line[i], kept_word[i]);
       reg_write(IRQ_MASK, 16'(MBIST_DONE | MBIST_FAIL));
       clear_flags();
       reg_write(COMMAND, MBIST_START);
@@ -2093,16 +2096,21 @@
       if (value !== 16'h0000) fail($sformatf("reset in MBIST pass %0d: FLAGS in the first frame after the release read %04h", pass + 1, value));
       reg_expect(MBIST_RESULT, 16'h0000, 16'hFFFF, $sformatf("reset in MBIST pass %0d", pass + 1));
       reg_expect(STATUS, 16'h0000, 16'hFFFF, $sformatf("reset in MBIST pass %0d", pass + 1));
-      for (int high = 0; high < 2; high++) begin
-        law_read(0, 256 * high, word);
-        if (word != 64'h0) fail($sformatf("reset in MBIST pass %0d: address 0 of pair %0d reads %016h", pass + 1, high + 1, word));
-        law_read(7, 256 * high + 255, word);
-        if (word != ((high == pass) ? 64'hFFFF_FFFF_FFFF_FFFF : 64'h0)) begin
-          fail($sformatf("reset in MBIST pass %0d: address 1023 of pair %0d reads %016h", pass + 1, high + 1, word));
+      for (int memory = 8; memory < 12; memory++) begin
+        tested = (pass == 0) == (memory == 8);
+        law_read(4 * (memory % 2), 256 * ((memory - 8) / 2), word);
+        if (word != 64'h0) fail($sformatf("reset in MBIST pass %0d: address 0 of %s reads %016h", pass + 1, memory_name(memory), word));
+        law_read(4 * (memory % 2) + 3, 256 * ((memory - 8) / 2) + 255, word);
+        if (word != (tested ? 64'hFFFF_FFFF_FFFF_FFFF : 64'h0)) begin
+          fail($sformatf("reset in MBIST pass %0d: address 1023 of %s reads %016h", pass + 1, memory_name(memory), word));
+        end
+      end
+      foreach (kept_word[i]) begin
+        law_read(kept_element[i], kept_line[i], word);
+        if (pass == 0 && word != kept_word[i]) begin
+          fail($sformatf("reset in MBIST pass 1: the word of %s reads %016h", memory_name(law_memory(kept_element[i], kept_line[i])), word));
         end
       end
-      law_read(2, 257, word);
-      if (pass == 0 && word != kept_word) fail($sformatf("reset in MBIST pass 1: the high pair's word reads %016h", word));
       law_write(5, 200 + 256 * pass, cleared_word[pass]);
       law_read(5, 200 + 256 * pass, word);
       if (word != cleared_word[pass]) fail($sformatf("reset in MBIST pass %0d: law written after it reads %016h", pass + 1, word));
