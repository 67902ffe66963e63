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
--- a/design.json
+++ b/design.json
@@ -127,7 +127,8 @@
       "+test=skew_markers",
       "+test=resets",
       "+test=reset_sweep",
-      "+test=ahb"
+      "+test=ahb",
+      "+test=lock_lost"
     ]
   },
   "spec": "doc/specification.rst",
--- a/model/lmx_ref_model.sv
+++ b/model/lmx_ref_model.sv
@@ -384,6 +384,60 @@
     endfunction
   endclass
 
+  // LOCK_LOST (ERROR bit 8), set when the bond leaves the locked state while core_clk is out of reset
+  //
+  // the bench reports each resync that it causes, and a word that left after arriving later than the
+  // last resync or core reset shows that the bond has locked again. a misalignment always leaves the
+  // locked state, and an rx overflow leaves it when the bond is locked. the drop of the locked state
+  // at a core_clk reset is not recorded.
+  class lock_model;
+    bit  locked;
+    real resync_ns;
+    bit  lost;
+
+    function new();
+      locked = 0;
+      resync_ns = 0.0;
+      lost = 0;
+    endfunction
+
+    function void word_out(real arrival_ns);
+      if (arrival_ns > resync_ns) begin
+        locked = 1;
+      end
+    endfunction
+
+    function void resync(real now_ns);
+      if (locked) begin
+        lost = 1;
+      end
+      locked = 0;
+      resync_ns = now_ns;
+    endfunction
+
+    function void core_reset(real now_ns);
+      locked = 0;
+      resync_ns = now_ns;
+    endfunction
+
+    // write of 1 to the flag, or hresetn
+    function void clear(logic [8:0] bits);
+      if (bits[8]) begin
+        lost = 0;
+      end
+    endfunction
+
+    // ERROR bits that must be set, from the events that must have happened in bits 7 to 0
+    function logic [8:0] must(logic [7:0] events);
+      return {lost | events[4] | (locked & (|events[3:0])), events};
+    endfunction
+
+    // ERROR bits that may be set, from the events that may have happened
+    function logic [8:0] may(logic [7:0] events);
+      return {lost | events[4] | (|events[3:0]), events};
+    endfunction
+  endclass
+
   // bond, crossbar and elastic buffers as seen at the serdes lanes
   //
   // every data word is named by a global number g, registered with its period (the marker that
@@ -425,6 +479,7 @@
     int delivered;
     int garbage;
     int swaps_seen;
+    lock_model lock;
 
     logic [63:0] idle_now;
     logic [63:0] idle_before;
@@ -458,6 +513,7 @@
       delivered = 0;
       garbage = 0;
       swaps_seen = 0;
+      lock = new();
       idle_now = '0;
       idle_before = '0;
       idle_before_allowed = 0;
@@ -510,9 +566,10 @@
     endfunction
 
     // core_clk reset: identity map from the next realignment, pending swap abandoned
-    function void core_reset();
+    function void core_reset(real now_ns);
       pending = null;
       after_jump = identity;
+      lock.core_reset(now_ns);
     endfunction
 
     function void set_idle(logic [63:0] value, bit keep_old);
@@ -584,6 +641,7 @@
       end
       next_g = g + 1;
       delivered++;
+      lock.word_out(arrival_ns[g]);
       if (first_data_ns < 0.0) begin
         first_data_ns = now_ns;
       end
--- a/tb/lmx_tb.sv
+++ b/tb/lmx_tb.sv
@@ -25,6 +25,7 @@
   localparam logic [31:0] STATUS_RESETS = 32'h03F0_0000;
 
   localparam int ERROR_TX_UNDERRUN = 7;
+  localparam int ERROR_LOCK_LOST = 8;
 
   localparam logic [1:0] HTRANS_IDLE = 2'b00;
   localparam logic [1:0] HTRANS_BUSY = 2'b01;
@@ -484,7 +485,8 @@
 
   // error flags, with TX_UNDERRUN judged from the idle words seen
   task automatic clear_errors();
-    reg_write(REG_ERROR, 32'hFF);
+    reg_write(REG_ERROR, 32'h1FF);
+    traffic.sb.lock.clear(9'h1FF);
     error_clear_ns = $realtime;
     underrun_after_clear_ns = -1.0;
     underruns_at_clear = traffic.sb.underruns;
@@ -493,10 +495,10 @@
   // bits in must are set, bits outside must and may are clear; then all are cleared
   task automatic check_errors(logic [7:0] must, logic [7:0] may, string what);
     logic [31:0] value;
-    logic [7:0] must_all;
-    logic [7:0] may_all;
-    must_all = must;
-    may_all = must | may;
+    logic [8:0] must_all;
+    logic [8:0] may_all;
+    must_all = traffic.sb.lock.must(must);
+    may_all = must_all | traffic.sb.lock.may(must | may);
     if (underrun_after_clear_ns >= 0.0 && underrun_after_clear_ns < $realtime - underrun_margin_ns) begin
       must_all[ERROR_TX_UNDERRUN] = 1;
     end
@@ -504,8 +506,8 @@
       may_all[ERROR_TX_UNDERRUN] = 1;
     end
     reg_read(REG_ERROR, value);
-    if ((value[7:0] & must_all) !== must_all || (value[7:0] & ~may_all) !== 8'h00 || value[31:8] !== 24'h0) begin
-      bench_fail($sformatf("%s: ERROR reads %08h, must have %02h, may have %02h", what, value, must_all, may_all));
+    if ((value[8:0] & must_all) !== must_all || (value[8:0] & ~may_all) !== 9'h000 || value[31:9] !== 23'h0) begin
+      bench_fail($sformatf("%s: ERROR reads %08h, must have %03h, may have %03h", what, value, must_all, may_all));
     end
     clear_errors();
   endtask
@@ -513,10 +515,11 @@
   // resets
   function automatic void on_fclk_reset(int m);
     traffic.reset_module(m);
+    traffic.sb.lock.resync($realtime);
   endfunction
 
   function automatic void on_core_reset();
-    traffic.sb.core_reset();
+    traffic.sb.core_reset($realtime);
     traffic.sb.restart($realtime);
   endfunction
 
@@ -576,6 +579,7 @@
     @(posedge hclk);
     #(1.0);
     hresetn = 0;
+    traffic.sb.lock.clear(9'h1FF);
     repeat (edges) @(posedge hclk);
     #(1.0);
     hresetn = 1;
@@ -1400,6 +1404,7 @@
     int underruns;
     int single_underrun;
     int flag_cycle;
+    int lock_cycle;
     ahb_result_t result;
     watchdog_ns = 90000.0;
     start_up();
@@ -1476,13 +1481,21 @@
           ahb_push(0, REG_ERROR, 32'h0);
         end
         ahb_run(1);
+        lock_cycle = -1;
         for (int i = 0; i < 24; i++) begin
           result = result_pop(0, "ERROR after an overflow");
           if (flag_cycle < 0 && result.rdata[1]) begin
             flag_cycle = i;
           end
+          if (lock_cycle < 0 && result.rdata[ERROR_LOCK_LOST]) begin
+            lock_cycle = i;
+          end
+          expect_true((result.rdata & ~32'h182) == 32'h0 && (lock_cycle < 0 || result.rdata[ERROR_LOCK_LOST]),
+                      $sformatf("ERROR reads %08h %0d hclk cycles after an overflow burst", result.rdata, i));
         end
         expect_true(flag_cycle >= 0, "RX_OVERFLOW of partition 1 not seen within 24 hclk cycles of the burst");
+        expect_true((lock_cycle >= 0) == 1'(traffic.sb.lock.must(8'h02) >> ERROR_LOCK_LOST),
+                    $sformatf("LOCK_LOST first read set %0d hclk cycles after an overflow burst", lock_cycle));
       end else begin
         for (int i = 0; i <= flag_cycle; i++) begin
           ahb_push(0, REG_ID, 32'h0);
@@ -1857,7 +1870,7 @@
     // a handshake stays pending until its acknowledge has fallen, so only applied bits and resets are judged here
     expect_true((result.rdata & 32'hFFFE_C0FF) == 32'h0, $sformatf("STATUS %08h after hresetn", result.rdata));
     result = result_pop(0, "ERROR after hresetn");
-    expect_true(result.rdata == 32'h0, $sformatf("ERROR %08h after hresetn", result.rdata));
+    expect_true(result.rdata == 32'(traffic.sb.lock.must(8'h00)), $sformatf("ERROR %08h after hresetn", result.rdata));
     result = result_pop(0, "START_LEVEL after hresetn");
     expect_true(result.rdata == 32'd16, $sformatf("START_LEVEL %08h after hresetn", result.rdata));
     result = result_pop(0, "IDLE_LO after hresetn");
@@ -2019,6 +2032,7 @@
       core_rst_n = 0;
       serdes_tx_rst_n = 0;
       fclk_rst_n = 4'h0;
+      traffic.sb.lock.clear(9'h1FF);
       on_core_reset();
       on_serdes_reset();
       for (int m = 0; m < 4; m++) begin
@@ -2313,10 +2327,12 @@
     traffic.queue_periods(1, 64);
     wait_delivered(2000.0, "extra words");
     #(100.0);
+    reg_check(REG_ERROR, 32'(traffic.sb.lock.must(8'h10)), 32'h17F, "ERROR after a misalignment");
     reg_write(REG_ERROR, 32'hFFFF_FF6F);
-    reg_check(REG_ERROR, 32'h10, 32'h7F, "ERROR after writing zero to MISALIGN");
+    traffic.sb.lock.clear(9'h16F);
+    reg_check(REG_ERROR, 32'(traffic.sb.lock.must(8'h00)) | 32'h10, 32'h17F, "ERROR after writing zero to MISALIGN");
     reg_write(REG_ERROR, 32'h10);
-    reg_check(REG_ERROR, 32'h00, 32'h7F, "ERROR after writing one to MISALIGN");
+    reg_check(REG_ERROR, 32'(traffic.sb.lock.must(8'h00)), 32'h17F, "ERROR after writing one to MISALIGN");
     clear_errors();
 
     // start level after a core reset, and the first short burst
@@ -2389,6 +2405,271 @@
     check_errors(8'h00, 8'h00, "writes behind a transmit transfer");
   endtask
 
+  // LOCK_LOST: each cause, short losses of lock, a resync against a mixture, what leaves it clear, and a clear against an event
+  real slot_base_ns = 0.0;
+
+  // 941 ns is a whole number of core_clk and fclk periods, and 3,764 ns also of hclk periods
+  task automatic wait_slot(real slot_ns, real offset_ns);
+    real next_ns;
+    next_ns = slot_base_ns + offset_ns;
+    while (next_ns < $realtime + 1.0) begin
+      next_ns += slot_ns;
+    end
+    #(next_ns - $realtime);
+  endtask
+
+  // partition 1 overflows while the other modules' heads reach the bond around its resync
+  task automatic lock_trial(int lead, bit mixture, real offset_ns, output bit lost, output int period);
+    wait_sent();
+    #(60.0);
+    wait_slot(941.0, offset_ns);
+    mark_jumps();
+    traffic.sb.rule = JUMP_TO_PERIOD;
+    traffic.sb.strict_after_jump = 1;
+    period = traffic.queue_period_overflow(40, 1, lead, mixture);
+    void'(traffic.queue_period(40));
+    wait_delivered(3000.0, $sformatf("overflow with the other modules %0d cycles behind", lead));
+    lost = (traffic.sb.jumps.size() > jump_mark);
+    if (lost) begin
+      expect_jump_to(traffic.sb.first_of_period[period + 1], "overflow against the other markers");
+    end
+  endtask
+
+  task automatic test_lock_lost();
+    ahb_result_t result;
+    logic [31:0] value;
+    int period;
+    int words;
+    int kept;
+    int flag_cycle;
+    bit lost;
+    bit mixture_lost;
+    watchdog_ns = 120000.0;
+    start_up();
+    begin_traffic(0);
+    words = 100;
+    traffic.queue_periods(2, words);
+    wait_delivered(3000.0, "first traffic");
+    check_errors(8'h00, 8'h00, "first traffic");
+
+    // fclk3 reset in traffic, and an access in the first cycle after it
+    traffic.queue_periods(3, words);
+    wait_words(traffic.sb.delivered + 30);
+    period = traffic.current_period[0];
+    mark_jumps();
+    traffic.sb.rule = JUMP_TO_PERIOD;
+    traffic.sb.strict_after_jump = 1;
+    fclk_reset(3, 4, 1, 30.0);
+    ahb_push(0, REG_ERROR, 32'h0);
+    ahb_push(0, REG_STATUS, 32'h0);
+    ahb_run(1);
+    result = result_pop(0, "ERROR in the first cycle after fclk3_rst_n");
+    expect_true(result.rdata[ERROR_LOCK_LOST], $sformatf("ERROR %08h in the first cycle after fclk3_rst_n", result.rdata));
+    result = result_pop(0, "STATUS in the first cycle after fclk3_rst_n");
+    expect_true(result.rdata[23] && !result.rdata[16], $sformatf("STATUS %08h in the first cycle after fclk3_rst_n", result.rdata));
+    wait_out_of_reset();
+    wait_delivered(3000.0, "fclk3 reset");
+    expect_resume_by(period + 2, "fclk3 reset");
+    check_errors(8'h00, 8'h40, "fclk3 reset in traffic");
+
+    // an rx overflow, then a misalignment
+    mark_jumps();
+    traffic.sb.rule = JUMP_NONE;
+    void'(traffic.queue_period(words));
+    traffic.queue_extra_words(2, 17);
+    traffic.queue_gap(40);
+    traffic.queue_periods(1, words);
+    wait_delivered(3000.0, "partition FIFO overflow");
+    expect_no_jump("partition FIFO overflow");
+    check_errors(8'h04, 8'h00, "FIFO overflow of partition 2");
+    void'(traffic.queue_period(words));
+    traffic.queue_extra_words(0, 3);
+    traffic.queue_periods(2, words);
+    wait_delivered(3000.0, "misalignment");
+    expect_no_jump("misalignment");
+    check_errors(8'h10, 8'h00, "misalignment");
+
+    // markers that reach the bond before the resync are popped, and the period is lost. from the cycle of
+    // the resync on, the bond locks again at once or within the marker window and no word is lost, so the
+    // loss of lock is one or a few core cycles long. each slot shifts hclk by 1 ns against the other clocks,
+    // and each sweep moves fclk against core_clk. the same timing with an extra word ahead of the other
+    // markers makes a mixture, which is a misalignment only where it comes before the resync.
+    slot_base_ns = $realtime;
+    kept = 0;
+    for (int sweep = 0; sweep < 3; sweep++) begin
+      for (int lead = 12; lead < 18; lead++) begin
+        lock_trial(lead, 0, 5.0 * real'(sweep), lost, period);
+        if (!lost) begin
+          kept++;
+        end
+        check_errors(8'h02, 8'h00, $sformatf("overflow with markers %0d cycles behind", lead));
+        lock_trial(lead, 1, 5.0 * real'(sweep), mixture_lost, period);
+        check_errors(lost ? 8'h12 : 8'h02, 8'h00, $sformatf("overflow with a mixture %0d cycles behind", lead));
+        $display("lock_lost sweep %0d lead %0d: markers %s, mixture %s", sweep, lead, lost ? "lost the period" : "kept every word",
+                 mixture_lost ? "lost the period" : "kept every word");
+      end
+    end
+    $display("lock_lost: %0d of 18 overflows against markers kept every word", kept);
+    expect_true(kept > 0 && kept < 18, "overflow against markers: no trial on each side of the resync");
+
+    // a core_clk reset drops the lock and sets nothing, and an access in the first cycle after it
+    traffic.queue_periods(3, words);
+    wait_words(traffic.sb.delivered + 30);
+    period = traffic.current_period[0];
+    mark_jumps();
+    traffic.sb.rule = JUMP_TO_PERIOD;
+    traffic.sb.strict_after_jump = 1;
+    core_reset(4, 1, 16.0);
+    ahb_push(0, REG_ERROR, 32'h0);
+    ahb_push(0, REG_STATUS, 32'h0);
+    ahb_run(1);
+    result = result_pop(0, "ERROR in the first cycle after core_rst_n");
+    expect_true(!result.rdata[ERROR_LOCK_LOST], $sformatf("ERROR %08h in the first cycle after core_rst_n", result.rdata));
+    result = result_pop(0, "STATUS in the first cycle after core_rst_n");
+    expect_true(result.rdata[STATUS_CORE_RESET] && !result.rdata[16], $sformatf("STATUS %08h in the first cycle after core_rst_n", result.rdata));
+    wait_out_of_reset();
+    wait_delivered(3000.0, "core reset in traffic");
+    expect_resume_by(period + 2, "core reset in traffic");
+    check_errors(8'h00, 8'h60, "core reset in traffic");
+
+    // a resync and dropped words while core_clk is in reset
+    traffic.queue_periods(2, words);
+    wait_words(traffic.sb.delivered + 30);
+    mark_jumps();
+    traffic.sb.rule = JUMP_TO_PERIOD;
+    traffic.sb.strict_after_jump = 1;
+    @(negedge core_clk);
+    core_rst_n = 0;
+    on_core_reset();
+    wait_status_bit(STATUS_CORE_RESET, 1, "CORE_RESET");
+    fclk_reset(0);
+    traffic.queue_extra_words(2, 20);
+    #(60.0);
+    reg_check(REG_ERROR, 32'h0, 32'h17F, "ERROR while core_clk is in reset");
+    @(negedge core_clk);
+    core_rst_n = 1;
+    wait_out_of_reset();
+    traffic.queue_periods(1, words);
+    wait_delivered(3000.0, "resync while core_clk is in reset");
+    check_errors(8'h00, 8'h60, "resync while core_clk is in reset");
+
+    // a receive UPDATE that keeps framing
+    traffic.queue_periods(3, words);
+    wait_words(traffic.sb.delivered + 30);
+    mark_jumps();
+    traffic.sb.rule = JUMP_NONE;
+    for (int m = 0; m < 4; m++) begin
+      program_rx(m, '0);
+    end
+    update(6'b00_1111);
+    wait_applied(6'b00_1111, "receive UPDATE in traffic");
+    wait_delivered(3000.0, "receive UPDATE in traffic");
+    expect_no_jump("receive UPDATE in traffic");
+    check_errors(8'h00, 8'h00, "receive UPDATE that keeps framing");
+
+    // a resync while locked and idle sets the flag, a second one while aligning does not
+    wait_sent();
+    #(100.0);
+    fclk_reset(0);
+    wait_out_of_reset();
+    #(40.0);
+    check_errors(8'h00, 8'h00, "resync while locked");
+    fclk_reset(2);
+    wait_out_of_reset();
+    #(40.0);
+    check_errors(8'h00, 8'h00, "resync while aligning");
+
+    // a write of 1 at the edge that sets the flag leaves it set, one an edge later clears it
+    slot_base_ns = $realtime;
+    flag_cycle = -1;
+    for (int trial = 0; trial < 3; trial++) begin
+      mark_jumps();
+      traffic.sb.rule = JUMP_NONE;
+      void'(traffic.queue_period(20));
+      wait_delivered(3000.0, "lock before a clear against an event");
+      #(60.0);
+      check_errors(8'h00, 8'h00, "lock before a clear against an event");
+      wait_slot(3764.0, 0.0);
+      @(posedge hclk);
+      #(1.0);
+      if (trial == 0) begin
+        for (int i = 0; i < 24; i++) begin
+          ahb_push(0, REG_ERROR, 32'h0);
+        end
+      end else begin
+        for (int i = 0; i < flag_cycle - 2 + trial; i++) begin
+          ahb_push(0, REG_ID, 32'h0);
+        end
+        ahb_push(1, REG_ERROR, 32'h100);
+        for (int i = 0; i < 4; i++) begin
+          ahb_push(0, REG_ERROR, 32'h0);
+        end
+      end
+      fork
+        ahb_run(1);
+        fclk_reset(1);
+      join
+      if (trial == 0) begin
+        for (int i = 0; i < 24; i++) begin
+          result = result_pop(0, "ERROR after fclk1_rst_n");
+          if (flag_cycle < 0 && result.rdata[ERROR_LOCK_LOST]) begin
+            flag_cycle = i;
+          end
+          expect_true((result.rdata & ~32'h180) == 32'h0 && (flag_cycle < 0 || result.rdata[ERROR_LOCK_LOST]),
+                      $sformatf("ERROR reads %08h %0d hclk cycles after fclk1_rst_n", result.rdata, i));
+        end
+        $display("lock_lost: LOCK_LOST first read set %0d hclk cycles after fclk1_rst_n", flag_cycle);
+        expect_true(flag_cycle > 2, "LOCK_LOST not seen within 24 hclk cycles of fclk1_rst_n");
+      end else begin
+        for (int i = 0; i < flag_cycle - 1 + trial; i++) begin
+          void'(result_pop(0, "accesses before a write to ERROR"));
+        end
+        for (int i = 0; i < 4; i++) begin
+          result = result_pop(0, "ERROR after a write of 1 to LOCK_LOST");
+          expect_true(result.rdata[ERROR_LOCK_LOST] == (trial == 1),
+                      $sformatf("ERROR reads %08h after a write of 1 to LOCK_LOST %s the edge that sets it", result.rdata,
+                                (trial == 1) ? "at" : "one cycle after"));
+        end
+        if (trial == 2) begin
+          traffic.sb.lock.clear(9'h100);
+        end
+      end
+      wait_out_of_reset();
+      check_errors(8'h00, 8'h00, "clear against an event");
+    end
+
+    // serdes_tx_rst_n and hresetn, each with an access in the first cycle after it
+    serdes_reset(4, 1, 16.0);
+    ahb_push(0, REG_ERROR, 32'h0);
+    ahb_push(0, REG_STATUS, 32'h0);
+    ahb_run(1);
+    result = result_pop(0, "ERROR in the first cycle after serdes_tx_rst_n");
+    expect_true(!result.rdata[ERROR_LOCK_LOST], $sformatf("ERROR %08h in the first cycle after serdes_tx_rst_n", result.rdata));
+    result = result_pop(0, "STATUS in the first cycle after serdes_tx_rst_n");
+    expect_true(result.rdata[STATUS_TX_RESET], $sformatf("STATUS %08h in the first cycle after serdes_tx_rst_n", result.rdata));
+    wait_out_of_reset();
+    traffic.sb.idle_before_allowed = 0;
+    fclk_reset(2);
+    wait_out_of_reset();
+    #(40.0);
+    reg_check(REG_ERROR, 32'(traffic.sb.lock.must(8'h00)), 32'h17F, "ERROR before hresetn");
+    fabric_reset();
+    ahb_push(0, REG_ERROR, 32'h0);
+    ahb_push(0, REG_STATUS, 32'h0);
+    ahb_run(1);
+    result = result_pop(0, "ERROR in the first cycle after hresetn");
+    expect_true(result.rdata == 32'(traffic.sb.lock.must(8'h00)), $sformatf("ERROR %08h in the first cycle after hresetn", result.rdata));
+    void'(result_pop(0, "STATUS in the first cycle after hresetn"));
+    error_clear_ns = $realtime;
+    underrun_after_clear_ns = -1.0;
+    underruns_at_clear = traffic.sb.underruns;
+    mark_jumps();
+    traffic.sb.rule = JUMP_NONE;
+    void'(traffic.queue_period(words));
+    wait_delivered(3000.0, "end of lock_lost");
+    check_errors(8'h00, 8'h00, "end of lock_lost");
+  endtask
+
   // run selection: each run is a process of its own, which keeps the generated code of each small
   bit started = 0;
   bit known_test = 0;
@@ -2473,6 +2754,14 @@
     end
   end
 
+  initial begin : run_lock_lost
+    wait (started);
+    if (test_name == "lock_lost") begin
+      test_lock_lost();
+      finish_run();
+    end
+  end
+
   initial begin : watchdog
     #(1.0);
     #(watchdog_ns);
@@ -2485,7 +2774,7 @@
       core_period = period;
     end
     void'($value$plusargs("test=%s", test_name));
-    if (!(test_name == "workload" || test_name == "remap" || test_name == "repair" || test_name == "x16_traffic" || test_name == "prbs" || test_name == "ppm" || test_name == "skew_markers" || test_name == "resets" || test_name == "reset_sweep" || test_name == "ahb")) begin
+    if (!(test_name == "workload" || test_name == "remap" || test_name == "repair" || test_name == "x16_traffic" || test_name == "prbs" || test_name == "ppm" || test_name == "skew_markers" || test_name == "resets" || test_name == "reset_sweep" || test_name == "ahb" || test_name == "lock_lost")) begin
       bench_fail($sformatf("unknown test %s", test_name));
     end
     started = 1;
--- a/tb/lmx_tb_traffic.sv
+++ b/tb/lmx_tb_traffic.sv
@@ -310,6 +310,43 @@
       return period;
     endfunction
 
+    // module ahead leads the others by lead cycles, fills its FIFO with its marker and fifteen words,
+    // and overflows it with one extra word; the others open with their marker, or with an extra word
+    // ahead of it when mixture is set. every queue ends with the same length.
+    function int queue_period_overflow(int words, int ahead, int lead, bit mixture);
+      int period;
+      int g;
+      period = next_period++;
+      for (int m = 0; m < 4; m++) begin
+        if (m == ahead) begin
+          push_item(m, ITEM_MARKER, '0, period);
+        end else begin
+          queue_idle(m, lead);
+          if (mixture) begin
+            push_item(m, ITEM_DATA, random256(), -2);
+          end
+          push_item(m, ITEM_MARKER, '0, period);
+        end
+      end
+      for (int i = 0; i < words; i++) begin
+        g = next_word++;
+        sb.register_word(g, period, i);
+        for (int m = 0; m < 4; m++) begin
+          queue_word(m, random256(), g);
+          if (m == ahead && i == 14) begin
+            push_item(m, ITEM_DATA, random256(), -2);
+            queue_idle(m, lead + 1);
+          end
+        end
+      end
+      for (int m = 0; m < 4; m++) begin
+        if (m != ahead) begin
+          queue_idle(m, 2 - int'(mixture));
+        end
+      end
+      return period;
+    endfunction
+
     function void queue_periods(int count, int words);
       for (int i = 0; i < count; i++) begin
         void'(queue_period(words));
