diff --git a/rtl/adder_tree.sv b/rtl/adder_tree.sv
--- a/rtl/adder_tree.sv
+++ b/rtl/adder_tree.sv
@@ -7,6 +7,7 @@
   input  logic [CHANNELS-1:0][APOD_BITS-1:0]       apod,
   input  logic                                     apod_valid,   // from slice 0, all slices run in lockstep
   input  logic                                     apod_line,
+  input  logic [CHANNELS-1:0]                      element_drop, // 1 drops the element from both lines' sums
 
   output logic signed [SUM_BITS-1:0]               sum,
   output logic                                     sum_valid,
@@ -18,9 +19,17 @@
   localparam logic signed [TOTAL_BITS-2:0] SUM_LOW  = -(1 <<< (SUM_BITS - 1));
 
   // LEVEL 1
-  logic signed [APOD_BITS:0] pair [4];
-  logic                      pair_valid;
-  logic                      pair_line;
+  // A dropped element enters the first level as 0.
+  logic [CHANNELS-1:0][APOD_BITS-1:0] kept;
+  logic signed [APOD_BITS:0]          pair [4];
+  logic                               pair_valid;
+  logic                               pair_line;
+
+  always_comb begin
+    for (int e = 0; e < CHANNELS; e++) begin
+      kept[e] = element_drop[e] ? '0 : apod[e];
+    end
+  end
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -33,7 +42,7 @@
       pair_valid <= apod_valid;
       pair_line <= apod_line;
       for (int i = 0; i < 4; i++) begin
-        pair[i] <= $signed(apod[2 * i]) + $signed(apod[2 * i + 1]);
+        pair[i] <= $signed(kept[2 * i]) + $signed(kept[2 * i + 1]);
       end
     end
   end
diff --git a/rtl/firing_ctrl.sv b/rtl/firing_ctrl.sv
--- a/rtl/firing_ctrl.sv
+++ b/rtl/firing_ctrl.sv
@@ -12,6 +12,7 @@
   input  logic                  mbist_request,
   input  logic [COUNT_BITS-1:0] fire_len,
   input  logic [6:0]            line_pair,
+  input  logic [CHANNELS-1:0]   element_mask,
 
   // SCHEDULE
   output logic [1:0]            phase,
@@ -34,6 +35,7 @@
   output logic                  window_clear,
 
   // SAMPLES
+  output logic [CHANNELS-1:0]   element_drop,        // ELEMENT_MASK as latched at the accepted edge
   output logic                  sample_active,
   output logic [COUNT_BITS-1:0] sample_index
 );
@@ -108,6 +110,16 @@
     end
   end
 
+  // ELEMENT MASK
+  // Kept apart from the settings above, so that 1.0's registers keep their cones.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      element_drop <= '0;
+    end else if (accept) begin
+      element_drop <= element_mask;
+    end
+  end
+
   assign line_pair_next = accept ? line_pair : line_pair_latched;
 
   // SEQUENCE
diff --git a/rtl/olifants_core.sv b/rtl/olifants_core.sv
--- a/rtl/olifants_core.sv
+++ b/rtl/olifants_core.sv
@@ -151,6 +151,8 @@
   logic                  mbist_request;
   logic [COUNT_BITS-1:0] fire_len;
   logic [6:0]            line_pair;
+  logic [CHANNELS-1:0]   element_mask;
+  logic [CHANNELS-1:0]   element_drop;
   logic                  law_hold;
   logic                  law_read;
   logic [LAW_ADDR-1:0]   law_read_addr;
@@ -170,6 +172,7 @@
     .mbist_request  (mbist_request),
     .fire_len       (fire_len),
     .line_pair      (line_pair),
+    .element_mask   (element_mask),
     .phase          (phase),
     .slot_start     (slot_start),
     .firing_busy    (firing_busy),
@@ -184,6 +187,7 @@
     .preset_line    (preset_line),
     .preset_element (preset_element),
     .window_clear   (window_clear),
+    .element_drop   (element_drop),
     .sample_active  (sample_active),
     .sample_index   (sample_index)
   );
@@ -356,6 +360,7 @@
     .apod       (apod),
     .apod_valid (apod_valid[0]),
     .apod_line  (apod_line[0]),
+    .element_drop (element_drop),
     .sum        (sum),
     .sum_valid  (sum_valid),
     .sum_line   (sum_line)
@@ -409,6 +414,7 @@
     .ctrl_adc_reset  (ctrl_adc_reset),
     .fire_len        (fire_len),
     .line_pair       (line_pair),
+    .element_mask    (element_mask),
     .mbist_request   (mbist_request)
   );
 
diff --git a/rtl/spi_regs.sv b/rtl/spi_regs.sv
--- a/rtl/spi_regs.sv
+++ b/rtl/spi_regs.sv
@@ -45,6 +45,7 @@
   output logic                  ctrl_adc_reset,
   output logic [COUNT_BITS-1:0] fire_len,
   output logic [6:0]            line_pair,
+  output logic [CHANNELS-1:0]   element_mask,
   output logic                  mbist_request
 );
 
@@ -63,7 +64,8 @@
   localparam logic [6:0] ADDRESS_LAW_DATA3    = 7'h0D;
   localparam logic [6:0] ADDRESS_LAW_RDATA0   = 7'h0E;
   localparam logic [6:0] ADDRESS_LAW_RDATA3   = 7'h11;
-  localparam logic [15:0] IDENTIFICATION      = 16'hB510 + 16'(TAPS);
+  localparam logic [6:0] ADDRESS_ELEMENT_MASK = 7'h12;
+  localparam logic [15:0] IDENTIFICATION      = 16'hB520 + 16'(TAPS);   // revision 2 in bits 7:4: release 1.1
 
   // SPI FRAME
   // The chip-select synchronizer shows its reset value for two cycles after reset, so the
@@ -148,6 +150,7 @@
       irq_mask <= 8'hFF;
       fire_len <= 12'h200;
       line_pair <= '0;
+      element_mask <= '0;
       law_target <= '0;
       law_data <= '0;
     end else if (frame_write) begin
@@ -156,6 +159,7 @@
         ADDRESS_IRQ_MASK: irq_mask <= write_data[7:0];
         ADDRESS_FIRE_LEN: fire_len <= write_data[COUNT_BITS-1:0];
         ADDRESS_LINE_PAIR: line_pair <= write_data[6:0];
+        ADDRESS_ELEMENT_MASK: element_mask <= write_data[CHANNELS-1:0];
         ADDRESS_LAW_ADDR: law_target <= write_data[10:0];
         default: begin
           if (write_address >= ADDRESS_LAW_DATA0 && write_address <= ADDRESS_LAW_DATA3) begin
@@ -261,6 +265,7 @@
       ADDRESS_LINE_PAIR: read_value = {9'h000, line_pair};
       ADDRESS_MBIST_RESULT: read_value = {6'h00, mbist_result};
       ADDRESS_LAW_ADDR: read_value = {5'h00, law_target};
+      ADDRESS_ELEMENT_MASK: read_value = {8'h00, element_mask};
       default: begin
         if (read_address >= ADDRESS_LAW_DATA0 && read_address <= ADDRESS_LAW_DATA3) begin
           read_value = law_data[read_word];
