deliberate test bug: LOCK_LOST is raised on any resync, from the bond's resync input, without the locked term,
so a resync while aligning sets it and a misalignment does not.
applied by the ECO configuration with patch -p4 -d build/eco/src, after make -f flow/Makefile eco-source.
--- a/build/eco/src/rtl/lmx_bond.sv
+++ b/build/eco/src/rtl/lmx_bond.sv
@@ -90,7 +90,7 @@
   assign write       = data_word & room;
   assign tx_overflow = data_word & ~room;
   assign misalign    = locked_q & mixed & ~any_resync;
-  assign lock_lost   = locked_last_q & ~locked_q;
+  assign lock_lost   = any_resync;
   assign marker_drop = ~locked_q & window_end_q & ~common_marker & any_marker;
   assign locked      = locked_q;
 
