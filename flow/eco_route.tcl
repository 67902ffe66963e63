# one round of the ECO's detailed route (driven by flow/eco_route.sh; judged by flow/eco_check.tcl)
#
# held mode: every routed release net that is not free is held (flow/eco_freeze.tcl), the
# router routes the free nets, and the held nets come back with their wires unchanged. Free are
# the ECO's nets, the nets that the check of an earlier round freed (they get guides over their
# box), and the release nets with a shape on M1 or M2 within 0.2 um of a new cell or of a
# near box: a new cell placed under a held wire is a conflict between two fixed objects, which
# neither the router nor its checker in the same session sees (on the top the first rounds
# left 22 such shorts on M2, found by sign-off's lvs). free mode: one route with every net
# free, the last resort, which may move any release net.
source flow/libraries.tcl
source flow/eco_slew.tcl
source flow/eco_freeze.tcl
read_db $::env(LMX_INPUT)
set_routing_layers -signal $::env(LMX_SIGNAL_LAYERS) -clock $::env(LMX_CLOCK_LAYERS)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set round $::env(LMX_ECO_ROUND)
set report [open $::env(LMX_ECO_REPORT) a]
proc note {text} {
  puts "eco: $text"
  puts $::report "route round $::round: $text"
  flush $::report
}
set guide_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend guide_layers [$layer getName]
  }
  if {[$layer getName] eq [lindex [split $::env(LMX_SIGNAL_LAYERS) -] 1]} break
}

# free nets: one name a line; near: 'inst NAME' or 'box X1 Y1 X2 Y2' (database units) a line
proc read_lines {file} {
  if {![file exists $file]} {
    return {}
  }
  set input [open $file]
  set lines [split [string trim [read $input]] "\n"]
  close $input
  return [lsearch -all -inline -not -exact $lines {}]
}
set free {}
foreach name [read_lines $::env(LMX_ECO_FREE)] {
  if {[$block findNet $name] eq "NULL"} {
    error "eco: free net $name not in the database"
  }
  dict set free $name 1
}
# the nets that the last check freed get guides over their box
set newly 0
foreach name [read_lines $::env(LMX_ECO_NEWFREE)] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: freed net $name not in the database"
  }
  if {![dict exists $free $name]} {
    lmx_eco_box_guides $net $guide_layers $dbu
    dict set free $name 1
    incr newly
  }
}
set near {}
set reach [expr {$dbu / 5}]
# a name is the rest of its line as written, since names hold backslashes
proc line_name {line} {
  return [string range $line [expr {[string first " " $line] + 1}] end]
}
foreach line [read_lines $::env(LMX_ECO_NEAR)] {
  switch -- [lindex [split $line] 0] {
    inst {
      set inst [$block findInst [line_name $line]]
      if {$inst eq "NULL"} {
        error "eco: near instance [line_name $line] not in the database"
      }
      set box [$inst getBBox]
      lappend near [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}] 0]
    }
    box {
      lassign [lrange [split $line] 1 4] x1 y1 x2 y2
      lappend near [list [expr {$x1 - $reach}] [expr {$y1 - $reach}] [expr {$x2 + $reach}] [expr {$y2 + $reach}] 0]
    }
    default {
      error "eco: near line not understood: $line"
    }
  }
}
foreach line [read_lines $::env(LMX_ECO_CELLS)] {
  if {[lindex [split $line] 0] ne "cell"} continue
  set inst [$block findInst [line_name $line]]
  if {$inst eq "NULL"} {
    error "eco: new cell [line_name $line] not in the database"
  }
  set box [$inst getBBox]
  lappend near [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}] 1]
}

set start [clock seconds]
if {$::env(LMX_ECO_MODE) eq "held"} {
  lassign [lmx_eco_hold $free $near] held freed
  foreach name $freed {
    lmx_eco_box_guides [$block findNet $name] $guide_layers $dbu
    dict set free $name 1
  }
  note "[dict size $free] nets free ($newly freed by the last check, [llength $freed] near [llength $near] boxes), [expr {[llength $held] / 2}] release nets held"
  lmx_eco_clear_access
  detailed_route -output_drc $::env(LMX_DRC_REPORT) -droute_end_iter $::env(LMX_ECO_ITERS) -verbose 1
  set differ [lmx_eco_release $held]
  note "held route: [lmx_eco_markers $::env(LMX_DRC_REPORT)] markers among the free nets; $differ held nets differ after it"
  if {$differ} {
    error "eco: $differ held nets changed in the held route"
  }
} elseif {$::env(LMX_ECO_MODE) eq "free"} {
  note "route with every net free"
  detailed_route -output_drc $::env(LMX_DRC_REPORT) -droute_end_iter $::env(LMX_ECO_ITERS) -verbose 1
} else {
  error "eco: route mode $::env(LMX_ECO_MODE) not known"
}
set output [open $::env(LMX_ECO_FREE) w]
puts $output [join [dict keys $free] "\n"]
close $output
write_db $::env(LMX_OUTPUT)
close $report
