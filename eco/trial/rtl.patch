--- a/rtl/ind_ring.sv
+++ b/rtl/ind_ring.sv
@@ -2,7 +2,7 @@
 module ind_ring #(
   parameter int         NUM_CHANNELS = 8,
   parameter logic [3:0] RING_NODE = 4'h1,
-  parameter logic [7:0] REVISION = 8'h01
+  parameter logic [7:0] REVISION = 8'h02
 ) (
   input  logic                         clk,
   input  logic                         reset,
@@ -44,7 +44,7 @@
 
   localparam ind_pkg::ring_config_t CONFIG_DEFAULT = '{
     clear_status: 1'b0,
-    k:            12'h030,
+    k:            12'h038,
     iir_shift:    5'd12,
     ratio:        8'h40,
     holdoff:      8'd0,
--- a/rtl/ind_shadow.sv
+++ b/rtl/ind_shadow.sv
@@ -75,7 +75,7 @@
       cfg_holdoff   <= 8'd0;
       cfg_ratio     <= 8'h40;
       cfg_iir_shift <= 5'd12;
-      cfg_k         <= 12'h030;
+      cfg_k         <= 12'h038;
       for (int c = 0; c < NUM_CHANNELS; c++) begin
         cfg_ch_enable[c]             <= 1'b0;
         cfg_ch_span[12*c +: 12]      <= 12'd0;
