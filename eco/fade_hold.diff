diff -u a/rtl/estimator.sv b/rtl/estimator.sv
--- a/rtl/estimator.sv
+++ b/rtl/estimator.sv
@@ -4,7 +4,8 @@
 // averages are written back and solved at fixed cycles after the segment's last word, so that
 // the weights leave 19 cycles and the reference 28 cycles after it.
 module estimator #(
-  parameter int SAMPLE_WIDTH = 16
+  parameter int SAMPLE_WIDTH = 16,
+  parameter bit FADE_HOLD = 1'b0
 ) (
   input  logic                           clk,
   input  logic                           rst_n,
@@ -265,7 +266,8 @@ module estimator #(
   // Weights and reference
   estimator_solver #(
     .SAMPLE_WIDTH(SAMPLE_WIDTH),
-    .LAST_STEP(LAST_STEP)
+    .LAST_STEP(LAST_STEP),
+    .FADE_HOLD(FADE_HOLD)
   ) u_solver (
     .clk(gated_clk),
     .rst_n,
diff -u a/rtl/estimator_reference.sv b/rtl/estimator_reference.sv
--- a/rtl/estimator_reference.sv
+++ b/rtl/estimator_reference.sv
@@ -1,7 +1,10 @@
 // Phase reference register, loaded only through ref_update, with the fade-hold level beside it.
-module estimator_reference (
+module estimator_reference #(
+  parameter bit FADE_HOLD = 1'b0
+) (
   input  logic               clk,
   input  logic               ref_update,
+  input  logic               segment_zero,
   input  logic signed [15:0] next_re,
   input  logic signed [15:0] next_im,
   input  logic               level_load,
@@ -10,12 +13,23 @@ module estimator_reference (
   output logic signed [15:0] ref_im
 );
 
-  // Nothing reads the level in this revision. The fade-hold respin compares it with its floor and
-  // gates ref_update, so the register is kept to give that change its flops.
+  // The base revision reads nothing of the level, so the register is kept to give the fade hold
+  // its flops.
   (* keep *) logic [7:0] cross_level;
+  logic                  reference_load;
+
+  // Fade hold: below level 64 a segment after segment 0 keeps the previous reference
+  if (FADE_HOLD) begin : hold
+    logic faded;
+
+    assign faded = cross_level[7:6] == 2'b00;
+    assign reference_load = ref_update && !(faded && !segment_zero);
+  end else begin : no_hold
+    assign reference_load = ref_update;
+  end
 
   always_ff @(posedge clk) begin
-    if (ref_update) begin
+    if (reference_load) begin
       ref_re <= next_re;
       ref_im <= next_im;
     end
diff -u a/rtl/estimator_solver.sv b/rtl/estimator_solver.sv
--- a/rtl/estimator_solver.sv
+++ b/rtl/estimator_solver.sv
@@ -7,7 +7,8 @@ module estimator_solver #(
   parameter int SAMPLE_WIDTH = 16,
   parameter int STATE_WIDTH = 2 * SAMPLE_WIDTH + 14,
   parameter int LOW_WIDTH = (STATE_WIDTH + 1) / 2,
-  parameter int LAST_STEP = 38
+  parameter int LAST_STEP = 38,
+  parameter bit FADE_HOLD = 1'b0
 ) (
   input  logic                          clk,
   input  logic                          rst_n,
@@ -463,9 +464,10 @@ module estimator_solver #(
 
   assign ref_update = after_last[ROUND_R] && (segment_zero || !rho_zero);
 
-  estimator_reference u_reference (
+  estimator_reference #(.FADE_HOLD(FADE_HOLD)) u_reference (
     .clk,
     .ref_update,
+    .segment_zero,
     .next_re(segment_zero ? 16'sd32767 : unit[0]),
     .next_im(segment_zero ? 16'sd0 : unit[1]),
     .level_load(after_last[LEVEL]),
diff -u a/rtl/ofdr_combiner.sv b/rtl/ofdr_combiner.sv
--- a/rtl/ofdr_combiner.sv
+++ b/rtl/ofdr_combiner.sv
@@ -1,6 +1,7 @@
 // Polarization-diversity OFDR combiner: top level.
 module ofdr_combiner #(
-  parameter int SAMPLE_WIDTH = 16
+  parameter int SAMPLE_WIDTH = 16,
+  parameter bit FADE_HOLD = 1'b1
 ) (
   // west: samples and sample clock
   input  logic        clk_sample,
@@ -284,7 +285,7 @@ module ofdr_combiner #(
   logic signed [15:0] ref_re;
   logic signed [15:0] ref_im;
 
-  estimator #(.SAMPLE_WIDTH(W)) u_estimator (
+  estimator #(.SAMPLE_WIDTH(W), .FADE_HOLD(FADE_HOLD)) u_estimator (
     .clk               (clk_sample),
     .rst_n             (rst_n),
     .scan_en           (scan_en),
