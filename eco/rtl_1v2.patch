diff -ruN a/rtl/chan_slice.sv b/rtl/chan_slice.sv
--- a/rtl/chan_slice.sv
+++ b/rtl/chan_slice.sv
@@ -41,6 +41,7 @@
   output logic [APOD_BITS-1:0]     apod,
   output logic                     apod_valid,
   output logic                     apod_line,
+  input  logic                     element_drop,     // latched mask bit of this element
   output logic                     range_error
 );
 
@@ -109,6 +110,7 @@
       .fraction         (engine_fraction[line]),
       .lag              (engine_lag[line]),
       .advanced         (engine_advanced[line]),
+      .drop             (element_drop),
       .range_error      (engine_range[line])
     );
   end
diff -ruN a/rtl/focal_law.sv b/rtl/focal_law.sv
--- a/rtl/focal_law.sv
+++ b/rtl/focal_law.sv
@@ -18,6 +18,7 @@
   output logic [3:0]                      fraction,          // f = tau & 15
   output logic [TAU_BITS-5:0]             lag,               // tau >> 4
   output logic                            advanced,          // newest tap index moved on
+  input  logic                            drop,              // element dropped in this firing
   output logic                            range_error
 );
 
@@ -114,7 +115,7 @@
     if (!rst_n) begin
       range_error <= 1'b0;
     end else begin
-      range_error <= (preset && clamped) || (step && advance && at_limit);
+      range_error <= ((preset && clamped) || (step && advance && at_limit)) && !drop;
     end
   end
 
diff -ruN a/rtl/olifants_core.sv b/rtl/olifants_core.sv
--- a/rtl/olifants_core.sv
+++ b/rtl/olifants_core.sv
@@ -340,6 +340,7 @@
         .apod           (apod[c]),
         .apod_valid     (apod_valid[c]),
         .apod_line      (apod_line[c]),
+        .element_drop   (element_drop[c]),
         .range_error    (range_error[c])
       );
     end
diff -ruN a/rtl/spi_regs.sv b/rtl/spi_regs.sv
--- a/rtl/spi_regs.sv
+++ b/rtl/spi_regs.sv
@@ -22,7 +22,7 @@
 
   // EVENTS
   input  logic                  trig_ignored,
-  input  logic                  range_error,         // OR of the slices
+  input  logic                  range_error,         // OR of the slices, kept elements only
   input  logic                  fifo_overflow,
   input  logic                  fifo_underflow,
   input  logic                  mbist_refused,
@@ -65,7 +65,7 @@
   localparam logic [6:0] ADDRESS_LAW_RDATA0   = 7'h0E;
   localparam logic [6:0] ADDRESS_LAW_RDATA3   = 7'h11;
   localparam logic [6:0] ADDRESS_ELEMENT_MASK = 7'h12;
-  localparam logic [15:0] IDENTIFICATION      = 16'hB520 + 16'(TAPS);   // revision 2 in bits 7:4: release 1.1
+  localparam logic [15:0] IDENTIFICATION      = 16'hB530 + 16'(TAPS);   // revision 3 in bits 7:4: release 1.2
 
   // SPI FRAME
   // The chip-select synchronizer shows its reset value for two cycles after reset, so the
