diff -u a/rtl/estimator.sv b/rtl/estimator.sv
--- a/rtl/estimator.sv
+++ b/rtl/estimator.sv
@@ -31,7 +31,8 @@ module estimator #(
   output logic                           reference_valid,
   output logic [4:0]                     reference_segment,
   output logic signed [15:0]             ref_re,
-  output logic signed [15:0]             ref_im
+  output logic signed [15:0]             ref_im,
+  output logic                           fade_hold
 );
 
   localparam int STATE_WIDTH = 2 * SAMPLE_WIDTH + 14;
@@ -281,7 +282,8 @@ module estimator #(
     .w_b_re,
     .w_b_im,
     .ref_re,
-    .ref_im
+    .ref_im,
+    .fade_hold
   );
 
   always_ff @(posedge gated_clk or negedge rst_n) begin
diff -u a/rtl/estimator_reference.sv b/rtl/estimator_reference.sv
--- a/rtl/estimator_reference.sv
+++ b/rtl/estimator_reference.sv
@@ -4,13 +4,15 @@ module estimator_reference #(
 ) (
   input  logic               clk,
   input  logic               ref_update,
+  input  logic               reference_step,
   input  logic               segment_zero,
   input  logic signed [15:0] next_re,
   input  logic signed [15:0] next_im,
   input  logic               level_load,
   input  logic [7:0]         next_level,
   output logic signed [15:0] ref_re,
-  output logic signed [15:0] ref_im
+  output logic signed [15:0] ref_im,
+  output logic               fade_hold
 );
 
   // The base revision reads nothing of the level, so the register is kept to give the fade hold
@@ -24,8 +26,10 @@ module estimator_reference #(
 
     assign faded = cross_level[7:6] == 2'b00;
     assign reference_load = ref_update && !(faded && !segment_zero);
+    assign fade_hold = reference_step && faded && !segment_zero;
   end else begin : no_hold
     assign reference_load = ref_update;
+    assign fade_hold = 1'b0;
   end
 
   always_ff @(posedge clk) begin
diff -u a/rtl/estimator_solver.sv b/rtl/estimator_solver.sv
--- a/rtl/estimator_solver.sv
+++ b/rtl/estimator_solver.sv
@@ -22,7 +22,8 @@ module estimator_solver #(
   output logic signed [15:0]            w_b_re,
   output logic signed [15:0]            w_b_im,
   output logic signed [15:0]            ref_re,
-  output logic signed [15:0]            ref_im
+  output logic signed [15:0]            ref_im,
+  output logic                          fade_hold
 );
 
   localparam int HIGH_WIDTH = STATE_WIDTH - LOW_WIDTH;
@@ -467,13 +468,15 @@ module estimator_solver #(
   estimator_reference #(.FADE_HOLD(FADE_HOLD)) u_reference (
     .clk,
     .ref_update,
+    .reference_step(after_last[ROUND_R]),
     .segment_zero,
     .next_re(segment_zero ? 16'sd32767 : unit[0]),
     .next_im(segment_zero ? 16'sd0 : unit[1]),
     .level_load(after_last[LEVEL]),
     .next_level(cross_level_next),
     .ref_re,
-    .ref_im
+    .ref_im,
+    .fade_hold
   );
 
   // Applied weights W = ref * w from M3, one product a cycle, two products a component
diff -u a/rtl/ofdr_combiner.sv b/rtl/ofdr_combiner.sv
--- a/rtl/ofdr_combiner.sv
+++ b/rtl/ofdr_combiner.sv
@@ -284,6 +284,7 @@ module ofdr_combiner #(
   logic [4:0]         reference_segment;
   logic signed [15:0] ref_re;
   logic signed [15:0] ref_im;
+  logic               fade_hold;
 
   estimator #(.SAMPLE_WIDTH(W), .FADE_HOLD(FADE_HOLD)) u_estimator (
     .clk               (clk_sample),
@@ -310,7 +311,8 @@ module ofdr_combiner #(
     .reference_valid   (reference_valid),
     .reference_segment (reference_segment),
     .ref_re            (ref_re),
-    .ref_im            (ref_im)
+    .ref_im            (ref_im),
+    .fade_hold         (fade_hold)
   );
 
   // Segment buffer
@@ -484,6 +486,7 @@ module ofdr_combiner #(
     .stopped              (stopped),
     .early_start          (early_start),
     .overflow             (overflow),
+    .fade_hold            (fade_hold),
     .sweep_delivered      (sweep_delivered),
     .sweep_dropped        (sweep_dropped),
     .enable               (enable),
diff -u a/rtl/sample_registers.sv b/rtl/sample_registers.sv
--- a/rtl/sample_registers.sv
+++ b/rtl/sample_registers.sv
@@ -29,6 +29,7 @@ module sample_registers (
   input  logic        stopped,
   input  logic        early_start,
   input  logic        overflow,
+  input  logic        fade_hold,
   input  logic        sweep_delivered,
   input  logic        sweep_dropped,
   output logic        enable,
@@ -91,9 +92,16 @@ module sample_registers (
   end
 
   // sticky status bits
-  // Bit 2 has no set source yet. It keeps the same flops and handshake as the
-  // others so that a later metal-only change can give it one.
-  assign sticky_set = {1'b0, early_start, overflow};
+  // The fade event comes from the estimator, about 3 mm away, so it is registered once before it
+  // sets bit 2, and the bit is set one cycle later. The flop needs no reset, because the event is
+  // low while the estimator is in reset.
+  logic fade_hold_q;
+
+  always_ff @(posedge clk) begin
+    fade_hold_q <= fade_hold;
+  end
+
+  assign sticky_set = {fade_hold_q, early_start, overflow};
   assign clear_take = clear_request_sync & ~clear_acknowledge;
   assign sticky_clear = clear_take ? clear_mask : 3'b000;
 
