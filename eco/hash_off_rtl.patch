Hash off (release 1.3): configuration bit 9 in the lane, the token builder
and the top's configuration decoder.

diff -ruN a/rtl/vac_lane.sv b/rtl/vac_lane.sv
--- a/rtl/vac_lane.sv
+++ b/rtl/vac_lane.sv
@@ -248,6 +248,19 @@
     lookup_fill     <= fill;
   end
 
+  // Hash off is taken from a configuration entry in the lookup stage, one
+  // edge after its start. Entries start at least two edges apart, so every
+  // record still reads, at E2, the setting of the entries that started ahead
+  // of it and of none behind it (starts_apart).
+  logic config_hash_off;
+
+  always_ff @(posedge clk) begin
+    if (!lane_rst_n)
+      config_hash_off <= 1'b0;
+    else if (lookup_valid && lookup_cfg)
+      config_hash_off <= lookup_record[CFG_HASH_OFF_BIT];
+  end
+
   // ===========================================================================
   // Hash-head table
   // ===========================================================================
@@ -469,7 +482,7 @@
     compare_flush              <= fetch_flush;
     compare_position           <= fetch_position;
     compare_previous_ok        <= fetch_previous_ok;
-    compare_candidate_ok       <= fetch_candidate_ok;
+    compare_candidate_ok       <= fetch_candidate_ok && !config_hash_off;
     compare_candidate_position <= fetch_candidate_position;
   end
 
@@ -614,6 +627,7 @@
     .width_code (result_code),
     .enables    (result_enables),
     .flush      (result_flush),
+    .hash_off   (result_record[CFG_HASH_OFF_BIT]),
     .record     (result_record),
     .deltas     (result_deltas),
     .data       (token_data),
@@ -687,4 +701,10 @@
   always_ff @(posedge output_clk)
     tok_data <= token_next[TOKEN_BITS-1:0];
 
+  // ===========================================================================
+  // Assertions
+  // ===========================================================================
+  starts_apart : assert property (@(posedge clk) disable iff (!lane_rst_n)
+    start_last |-> !start);
+
 endmodule
diff -ruN a/rtl/vac_lane_token_build.sv b/rtl/vac_lane_token_build.sv
--- a/rtl/vac_lane_token_build.sv
+++ b/rtl/vac_lane_token_build.sv
@@ -9,6 +9,7 @@
   input  logic [1:0]   width_code,
   input  logic [3:0]   enables,
   input  logic         flush,
+  input  logic         hash_off,
   input  logic [127:0] record,
   input  logic [63:0]  deltas,
   output logic [159:0] data,
@@ -41,7 +42,8 @@
   assign header[14:13] = (is_near || is_config) ? width_code : 2'd0;
   assign header[12:9]  = is_config ? enables : 4'd0;
   assign header[8]     = is_config && flush;
-  assign header[7:0]   = 8'd0;
+  assign header[7]     = is_config && hash_off;
+  assign header[6:0]   = 7'd0;
 
   // ===========================================================================
   // Delta field
diff -ruN a/rtl/vac_pkg.sv b/rtl/vac_pkg.sv
--- a/rtl/vac_pkg.sv
+++ b/rtl/vac_pkg.sv
@@ -33,6 +33,7 @@
   localparam int CFG_WIDTH_LSB  = 0;
   localparam int CFG_ENABLE_LSB = 4;
   localparam int CFG_FLUSH_BIT  = 8;
+  localparam int CFG_HASH_OFF_BIT = 9;
 
   // ---------------------------------------------------------------------------
   // Lane tables
diff -ruN a/rtl/vac_top_ingress.sv b/rtl/vac_top_ingress.sv
--- a/rtl/vac_top_ingress.sv
+++ b/rtl/vac_top_ingress.sv
@@ -30,11 +30,12 @@
   localparam int QUEUE_DEPTH  = vac_pkg::INPUT_QUEUE_DEPTH;
   localparam int CREDIT_BITS  = $clog2(QUEUE_DEPTH + 1);
 
-  // width code, enables and flush of a configuration packet
+  // width code, enables, flush and hash off of a configuration packet
   localparam logic [RECORD_BITS-1:0] CONFIG_FIELDS =
     (RECORD_BITS'(3)  << vac_pkg::CFG_WIDTH_LSB)  |
     (RECORD_BITS'(15) << vac_pkg::CFG_ENABLE_LSB) |
-    (RECORD_BITS'(1)  << vac_pkg::CFG_FLUSH_BIT);
+    (RECORD_BITS'(1)  << vac_pkg::CFG_FLUSH_BIT)  |
+    (RECORD_BITS'(1)  << vac_pkg::CFG_HASH_OFF_BIT);
 
   // ===========================================================================
   // Ingress register
