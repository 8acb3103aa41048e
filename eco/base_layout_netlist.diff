Synthesis patch of the base's layout netlist (SYNTH_PATCHES in the Makefile): the base's layout is
release 1.2's, laid out with the enable synchronizer of the sample registers reset with the sample
domain, and the ECO stage then takes that synchronizer's flops out of reset (flow/eco_unreset.tcl),
which gives the RTL without this patch.

--- a/rtl/sample_registers.sv
+++ b/rtl/sample_registers.sv
@@ -47,13 +47,9 @@
   logic [31:0] dropped_count;
 
   // synchronizers from the fabric
-  // The enable has no reset: a reset of this domain leaves CONTROL.ENABLE set in the fabric, so
-  // the synchronizer keeps following it, and a sweep start in the first cycle after the reset
-  // sees the enable. The request synchronizers are reset, so that each handshake starts again
-  // from idle after the reset.
   synchronizer u_enable_sync (
     .clk      (clk),
-    .rst_n    (1'b1),
+    .rst_n    (rst_n),
     .async_in (control_enable),
     .sync_out (enable)
   );
