# one round of the ECO's detailed route (driven by flow/eco_route.sh)
#
# held mode: every routed release net that is not free is held (flow/eco_freeze.tcl), the
# router routes the free nets, and the held nets come back with their wires unchanged; then the
# router's own checker reads the boxes around the new cells with every net a signal net again,
# so that it also sees what the held route could not (a new cell against a held wire). A marker's
# release nets are freed for the next round; when no marker names one, the next round frees the
# release nets with a shape within a fifth of a micron of each marker. free mode: one route with
# every net free, the last resort, which may move any release net.
# With no marker left, the fill goes back around the new cells and the database is written.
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
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    box {
      lassign [lrange [split $line] 1 4] x1 y1 x2 y2
      lappend near [list [expr {$x1 - $reach}] [expr {$y1 - $reach}] [expr {$x2 + $reach}] [expr {$y2 + $reach}]]
    }
    default {
      error "eco: near line not understood: $line"
    }
  }
}

set start [clock seconds]
if {$::env(LMX_ECO_MODE) eq "held"} {
  lassign [lmx_eco_hold $free $near] held freed
  foreach name $freed {
    lmx_eco_box_guides [$block findNet $name] $guide_layers $dbu
    dict set free $name 1
  }
  note "[dict size $free] nets free ([llength $freed] freed near [llength $near] boxes), [expr {[llength $held] / 2}] release nets held"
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
# the router reports every marker that has a free net among its sources; a held wire against
# a new cell is between two fixed objects, which it does not check, so the router's checker
# reads a box around each new cell, grown by a micron (a check of the whole die took 33 GB on
# the partition, and its time follows the area)
set boxes {}
foreach line [read_lines $::env(LMX_ECO_CELLS)] {
  if {[lindex [split $line] 0] ne "cell"} continue
  set inst [$block findInst [line_name $line]]
  if {$inst eq "NULL"} {
    error "eco: new cell [line_name $line] not in the database"
  }
  set box [$inst getBBox]
  set grown [list [expr {[$box xMin] - $dbu}] [expr {[$box yMin] - $dbu}] [expr {[$box xMax] + $dbu}] [expr {[$box yMax] + $dbu}]]
  # boxes that overlap are merged
  set merged 1
  while {$merged} {
    set merged 0
    set kept {}
    foreach other $boxes {
      lassign $grown x1 y1 x2 y2
      lassign $other ox1 oy1 ox2 oy2
      if {$ox1 <= $x2 && $ox2 >= $x1 && $oy1 <= $y2 && $oy2 >= $y1} {
        set grown [list [expr {min($x1, $ox1)}] [expr {min($y1, $oy1)}] [expr {max($x2, $ox2)}] [expr {max($y2, $oy2)}]]
        set merged 1
      } else {
        lappend kept $other
      }
    }
    set boxes $kept
  }
  lappend boxes $grown
}
if {![llength $boxes]} {
  error "eco: no new cell read from $::env(LMX_ECO_CELLS)"
}
set check [open $::env(LMX_ECO_CHECK) w]
set index 0
foreach box $boxes {
  drt::check_drc -output_file $::env(LMX_ECO_CHECK).$index -box $box
  set input [open $::env(LMX_ECO_CHECK).$index]
  puts -nonewline $check [read $input]
  close $input
  file delete $::env(LMX_ECO_CHECK).$index
  incr index
}
close $check
# the check's markers count where a source was held, or where none is a net (a new cell against
# a fixed object); a marker of the check among free nets alone is one that the router saw and
# judged, as it judges every net of a whole route, and its verdict stands (on the top the check
# read end-of-line spacing between two ECO wires on M3 that the router reported as clean)
set markers [lmx_eco_marker_list $::env(LMX_DRC_REPORT)]
set judged 0
foreach marker [lmx_eco_marker_list $::env(LMX_ECO_CHECK)] {
  if {[lsearch -exact $markers $marker] >= 0} continue
  set held_source [expr {![llength [lindex $marker 0]]}]
  foreach name [lindex $marker 0] {
    if {![dict exists $free $name]} {
      set held_source 1
    }
  }
  if {$held_source} {
    lappend markers $marker
  } else {
    incr judged
  }
}
note "[llength $markers] markers: the router's and the check of [llength $boxes] boxes around the new cells; $judged more of the check among free nets alone, left to the router's verdict ([expr {[clock seconds] - $start}] s)"

set status [open $::env(LMX_ECO_STATUS) w]
if {![llength $markers]} {
  lmx_eco_fill
  puts $status clean
} else {
  # the release nets among the markers' sources are freed (supply nets are special and stay);
  # only when no marker names one does the next round free the nets around each marker, since
  # on the top that freed 260 nets at the 16 markers that named none, most of them between two
  # nets already free, which another round may clear alone
  set freed 0
  foreach marker $markers {
    lassign $marker nets box
    foreach name $nets {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![dict exists $free $name] && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        lmx_eco_box_guides $net $guide_layers $dbu
        dict set free $name 1
        incr freed
      }
    }
  }
  set near_out [open $::env(LMX_ECO_NEAR) w]
  if {!$freed} {
    foreach marker $markers {
      puts $near_out "box [lindex $marker 1]"
    }
  }
  close $near_out
  set output [open $::env(LMX_ECO_FREE) w]
  puts $output [join [dict keys $free] "\n"]
  close $output
  note "$freed release nets freed for the next round[expr {$freed ? {} : {, and those near each marker}}]"
  puts $status "markers [llength $markers]"
}
close $status
write_db $::env(LMX_OUTPUT)
# the legality check comes after the write, so that an error there keeps the route
if {![llength $markers] && [catch {check_placement -verbose} message]} {
  note "check_placement: $message"
  close $report
  exit 1
}
close $report
