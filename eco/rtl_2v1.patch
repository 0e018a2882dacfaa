diff -ru a/rtl/mbist.sv b/rtl/mbist.sv
--- a/rtl/mbist.sv
+++ b/rtl/mbist.sv
@@ -18,7 +18,7 @@
   output logic                   bist_enable,
 
   // LAW MEMORY BUS
-  output logic [1:0]             law_bist_access,     // [0] low pair, [1] high pair
+  output logic [1:0]             law_bist_access,     // [0] first pass, [1] second pass
   output logic                   law_bist_write,
   output logic                   law_bist_read,
   output logic [9:0]             law_bist_addr,
@@ -54,7 +54,7 @@
   state_t     state;
   logic [2:0] step;
   logic [1:0] finishing;                               // engine on its last operation or done
-  logic       second_pass;                             // high law pair under test
+  logic       second_pass;                             // three law memories under test
   logic       pass_end;
 
   always_ff @(posedge sequencer_clk or negedge rst_n) begin
@@ -115,9 +115,9 @@
   assign bist_enable = (state == ENTER && step >= 3'd3) || state == MARCH || (state == LEAVE && step == 3'd0);
 
   // MARCH ENGINES
-  // Engine 0 walks the low law pair and then the high one, and engine 1 the channel buffers,
-  // which finish halfway through the first pass and then stay idle. Only one law pair is
-  // accessed at a time, to keep the SRAM current of the test at that of ten memories.
+  // Engine 0 walks the west low law memory and then the other three, and engine 1 the
+  // channel buffers, which finish halfway through the first pass and then stay idle. The
+  // passes keep the SRAM current of the test at that of ten memories or fewer.
   generate
     for (genvar engine = 0; engine < 2; engine++) begin : g_engine
       localparam int WIDTH = engine == 0 ? 10 : 9;
diff -ru a/rtl/olifants_core.sv b/rtl/olifants_core.sv
--- a/rtl/olifants_core.sv
+++ b/rtl/olifants_core.sv
@@ -302,7 +302,7 @@
     .bist_clear     (bist_clear),
     .bist_hold      (bist_hold),
     .bist_enable    (bist_enable),
-    .bist_access    (law_bist_access[0]),
+    .bist_access    (law_bist_access[1]),
     .bist_write     (law_bist_write),
     .bist_read      (law_bist_read),
     .bist_addr      (law_bist_addr),
