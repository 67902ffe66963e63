deliberate test bug: LOCK_LOST is set from the falling edge of LOCKED synchronized into hclk (locked_sync)
instead of the core_clk event toggle, so a loss of lock of one or two core cycles is missed at most hclk phases.
applied by the ECO configuration with patch -p4 -d build/eco/src, after make -f flow/Makefile eco-source.
--- a/build/eco/src/rtl/lmx_regfile.sv
+++ b/build/eco/src/rtl/lmx_regfile.sv
@@ -72,6 +72,8 @@
   logic [5:0]            in_reset_sync;
   logic [3:0]            prbs_ack_sync;
   logic                  locked_sync;
+  logic                  locked_sync_last_q;
+  logic                  lock_drop_toggle_q;
   logic                  access;
   logic                  word_access;
   logic [9:0]            word;
@@ -342,10 +344,20 @@
   // error flags
   assign error_clear = {9{write_target_q[REG_ERROR]}} & ahb_hwdata[8:0];
 
+  always_ff @(posedge hclk) begin
+    if (rst) begin
+      locked_sync_last_q <= 1'b0;
+      lock_drop_toggle_q <= 1'b0;
+    end else begin
+      locked_sync_last_q <= locked_sync;
+      lock_drop_toggle_q <= lock_drop_toggle_q ^ (locked_sync_last_q & ~locked_sync);
+    end
+  end
+
   lmx_reg_events u_events (
     .clk      (hclk),
     .rst      (rst),
-    .toggle   ({lock_lost_toggle, tx_underrun_toggle, marker_drop_toggle, tx_overflow_toggle, misalign_toggle, rx_ovf_toggle}),
+    .toggle   ({lock_drop_toggle_q, tx_underrun_toggle, marker_drop_toggle, tx_overflow_toggle, misalign_toggle, rx_ovf_toggle}),
     .in_reset ({in_reset_sync[MAP], in_reset_sync[TX], {3{in_reset_sync[MAP]}}, in_reset_sync[3:0]}),
     .clear    (error_clear),
     .flags    (error_flags)
