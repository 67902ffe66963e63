diff -ruN a/rtl/lmx_bond.sv b/rtl/lmx_bond.sv
--- a/rtl/lmx_bond.sv
+++ b/rtl/lmx_bond.sv
@@ -10,6 +10,7 @@
   output logic        common_marker,
   output logic        locked,
   output logic        misalign,
+  output logic        lock_lost,
   output logic        marker_drop,
   output logic        tx_overflow
 );
@@ -25,6 +26,7 @@
   logic       mixed;
   logic       data_word;
   logic       locked_q;
+  logic       locked_last_q;
   logic [2:0] window_count_q;
   logic       window_end_q;
 
@@ -66,6 +68,11 @@
     end
   end
 
+  // leaving the locked state, a cycle late; the event toggle ignores it in reset
+  always_ff @(posedge clk) begin
+    locked_last_q <= locked_q;
+  end
+
   // marker window, opened by the first held marker
   always_ff @(posedge clk) begin
     if (rst | locked_q | common_marker | window_end_q) begin
@@ -83,6 +90,7 @@
   assign write       = data_word & room;
   assign tx_overflow = data_word & ~room;
   assign misalign    = locked_q & mixed & ~any_resync;
+  assign lock_lost   = locked_last_q & ~locked_q;
   assign marker_drop = ~locked_q & window_end_q & ~common_marker & any_marker;
   assign locked      = locked_q;
 
diff -ruN a/rtl/lmx_reg_events.sv b/rtl/lmx_reg_events.sv
--- a/rtl/lmx_reg_events.sv
+++ b/rtl/lmx_reg_events.sv
@@ -1,19 +1,19 @@
 module lmx_reg_events (
   input  logic       clk,
   input  logic       rst,
-  input  logic [7:0] toggle,
-  input  logic [7:0] in_reset,
-  input  logic [7:0] clear,
-  output logic [7:0] flags
+  input  logic [8:0] toggle,
+  input  logic [8:0] in_reset,
+  input  logic [8:0] clear,
+  output logic [8:0] flags
 );
 
-  logic [7:0] toggle_sync;
-  logic [7:0] toggle_delay_q;
-  logic [7:0] toggle_last_q;
-  logic [7:0] event_seen;
-  logic [7:0] flags_q;
+  logic [8:0] toggle_sync;
+  logic [8:0] toggle_delay_q;
+  logic [8:0] toggle_last_q;
+  logic [8:0] event_seen;
+  logic [8:0] flags_q;
 
-  lmx_sync #(.WIDTH(8)) u_toggle_sync (
+  lmx_sync #(.WIDTH(9)) u_toggle_sync (
     .clk (clk),
     .d   (toggle),
     .q   (toggle_sync)
diff -ruN a/rtl/lmx_regfile.sv b/rtl/lmx_regfile.sv
--- a/rtl/lmx_regfile.sv
+++ b/rtl/lmx_regfile.sv
@@ -38,6 +38,7 @@
   input  logic             tx_overflow_toggle,
   input  logic             marker_drop_toggle,
   input  logic             tx_underrun_toggle,
+  input  logic             lock_lost_toggle,
   input  logic             bond_locked,
   input  logic [3:0]       fclk_in_reset,
   input  logic             core_in_reset,
@@ -116,8 +117,8 @@
   logic                  prbs_blocked;
   logic [3:0]            prbs_capture;
   logic [15:0]           prbs_captured;
-  logic [7:0]            error_clear;
-  logic [7:0]            error_flags;
+  logic [8:0]            error_clear;
+  logic [8:0]            error_flags;
   logic [31:0]           status;
   logic [31:0]           prbs_ctrl;
   logic [16*32-1:0]      rx_view;
@@ -339,13 +340,13 @@
   end
 
   // error flags
-  assign error_clear = {8{write_target_q[REG_ERROR]}} & ahb_hwdata[7:0];
+  assign error_clear = {9{write_target_q[REG_ERROR]}} & ahb_hwdata[8:0];
 
   lmx_reg_events u_events (
     .clk      (hclk),
     .rst      (rst),
-    .toggle   ({tx_underrun_toggle, marker_drop_toggle, tx_overflow_toggle, misalign_toggle, rx_ovf_toggle}),
-    .in_reset ({in_reset_sync[TX], {3{in_reset_sync[MAP]}}, in_reset_sync[3:0]}),
+    .toggle   ({lock_lost_toggle, tx_underrun_toggle, marker_drop_toggle, tx_overflow_toggle, misalign_toggle, rx_ovf_toggle}),
+    .in_reset ({in_reset_sync[MAP], in_reset_sync[TX], {3{in_reset_sync[MAP]}}, in_reset_sync[3:0]}),
     .clear    (error_clear),
     .flags    (error_flags)
   );
@@ -360,7 +361,7 @@
 
   assign read_data = ({32{read_target_q[REG_ID]}} & ID_VALUE)
                    | ({32{read_target_q[REG_STATUS]}} & status)
-                   | ({32{read_target_q[REG_ERROR]}} & {24'b0, error_flags})
+                   | ({32{read_target_q[REG_ERROR]}} & {23'b0, error_flags})
                    | ({32{read_target_q[REG_IDLE_LO]}} & idle_lo_q)
                    | ({32{read_target_q[REG_IDLE_HI]}} & idle_hi_q)
                    | ({32{read_target_q[REG_START_LEVEL]}} & {26'b0, start_level_q})
diff -ruN a/rtl/lmx_top.sv b/rtl/lmx_top.sv
--- a/rtl/lmx_top.sv
+++ b/rtl/lmx_top.sv
@@ -99,6 +99,8 @@
   logic                        tx_overflow;
   logic                        underrun;
   logic                        misalign_toggle;
+  logic                        lock_lost;
+  logic                        lock_lost_toggle;
   logic                        marker_drop_toggle;
   logic                        tx_overflow_toggle;
   logic                        tx_underrun_toggle;
@@ -274,6 +276,7 @@
     .common_marker (common_marker),
     .locked        (locked),
     .misalign      (misalign),
+    .lock_lost     (lock_lost),
     .marker_drop   (marker_drop),
     .tx_overflow   (tx_overflow)
   );
@@ -399,6 +402,13 @@
     .toggle   (tx_overflow_toggle)
   );
 
+  lmx_event_toggle u_lock_lost_toggle (
+    .clk      (core_clk),
+    .rst      (core_rst),
+    .event_in (lock_lost),
+    .toggle   (lock_lost_toggle)
+  );
+
   lmx_event_toggle u_tx_underrun_toggle (
     .clk      (serdes_tx_clk),
     .rst      (tx_rst),
@@ -445,6 +455,7 @@
     .tx_overflow_toggle (tx_overflow_toggle),
     .marker_drop_toggle (marker_drop_toggle),
     .tx_underrun_toggle (tx_underrun_toggle),
+    .lock_lost_toggle   (lock_lost_toggle),
     .bond_locked        (locked),
     .fclk_in_reset      (fclk_in_reset),
     .core_in_reset      (core_in_reset),
