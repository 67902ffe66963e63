read_db $::env(LMX_INPUT)

set low [expr {[info exists ::env(LMX_UTILIZATION_MIN)] ? $::env(LMX_UTILIZATION_MIN) : 0.56}]
set high [expr {[info exists ::env(LMX_UTILIZATION_MAX)] ? $::env(LMX_UTILIZATION_MAX) : 0.64}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# standard-cell area over the core; fill, decap, tap and end cells are left out, as when the core was sized
set cell_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

if {[$block getName] ne "lmx_rxpart" || $macros || $cells == 0 || $core_area <= 0.0} {
  set ok 0
  set line [format "utilization: block %s, %d cells, %d macros, core %.1f um2; wants the partition's database" \
    [$block getName] $cells $macros $core_area]
} else {
  set utilization [expr {$cell_area / $core_area}]
  set ok [expr {$utilization >= $low && $utilization <= $high}]
  set line [format "utilization: %.1f%% (%d cells, %.1f of %.1f um2), sized at 58%%, held to %.0f to %.0f%%" \
    [expr {100 * $utilization}] $cells $cell_area $core_area [expr {100 * $low}] [expr {100 * $high}]]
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
