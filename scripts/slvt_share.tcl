read_db $::env(LMX_INPUT)

set level $::env(LMX_LEVEL)
set limit [expr {[info exists ::env(LMX_SLVT_LIMIT)] ? $::env(LMX_SLVT_LIMIT) : 0.32}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# logic cells by threshold; fill, decap, tap and end cells and macros are left out
set cells [dict create L 0 R 0 SL 0]
set areas [dict create L 0.0 R 0.0 SL 0.0]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    lappend unknown [$master getName]
    continue
  }
  dict incr cells $vt
  dict set areas $vt [expr {[dict get $areas $vt] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set total [tcl::mathop::+ {*}[dict values $cells]]
set total_area [tcl::mathop::+ {*}[dict values $areas]]

if {$total == 0 || [llength $unknown]} {
  set ok 0
  set line [format "%s: %d logic cells, %d of no known threshold %s" $level $total [llength $unknown] [lrange [lsort -unique $unknown] 0 3]]
} else {
  set share [expr {double([dict get $cells SL]) / $total}]
  set ok [expr {$share <= $limit}]
  set line [format "%s: SLVT %d of %d cells, %.1f%% (at most %.0f%%); LVT %.1f%%, RVT %.1f%%; SLVT %.1f%% of the cell area" \
    $level [dict get $cells SL] $total [expr {100 * $share}] [expr {100 * $limit}] \
    [expr {100.0 * [dict get $cells L] / $total}] [expr {100.0 * [dict get $cells R] / $total}] \
    [expr {100 * [dict get $areas SL] / $total_area}]]
}
set line [format "%-4s  %s" [expr {$ok ? "PASS" : "FAIL"}] $line]
set verdict [expr {$ok ? "CHECK PASSED" : "CHECK FAILED: 1"}]

set report [open $::env(LMX_REPORT) w]
puts $report $line\n$verdict
close $report
puts $line\n$verdict
if {!$ok} {
  exit 1
}
