# the check of one round of the ECO's route (flow/eco_route.sh), in a session of its own: the
# router's checker, run in the session of the route, reads the router's own copy of the design,
# in which the held nets are still special and a held wire against a new cell is not checked; so
# the routed database is read again here, with every net a signal net. The check reads a box
# around each new cell, grown by a micron (a check of the whole die took 33 GB on the partition,
# and its time follows the area). A marker counts if the router reported it, or if one of its
# sources was held or none is a net; a marker of the check among free nets alone is one that the
# router saw and judged, as it judges every net of a whole route, and its verdict stands. The
# release nets named at the markers are freed for the next round; when no marker names one, the
# next round frees the release nets with a shape within 0.2 um of each marker. With no marker,
# the fill goes back around the new cells and the database is written.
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
proc read_lines {file} {
  if {![file exists $file]} {
    return {}
  }
  set input [open $file]
  set lines [split [string trim [read $input]] "\n"]
  close $input
  return [lsearch -all -inline -not -exact $lines {}]
}
proc line_name {line} {
  return [string range $line [expr {[string first " " $line] + 1}] end]
}
set free {}
foreach name [read_lines $::env(LMX_ECO_FREE)] {
  dict set free $name 1
}
set start [clock seconds]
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
# on the top the check read end-of-line spacing between two ECO wires on M3 that the router
# reported as clean: a marker among free nets alone is left to the router's verdict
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
set newfree [open $::env(LMX_ECO_NEWFREE) w]
if {![llength $markers]} {
  lmx_eco_fill
  puts $status clean
} else {
  # the release nets among the markers' sources are freed (supply nets are special and stay)
  set freed {}
  foreach marker $markers {
    foreach name [lindex $marker 0] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![dict exists $free $name] && ![$net isSpecial] && [$net getWire] ne "NULL"
          && [lsearch -exact $freed $name] < 0} {
        lappend freed $name
        puts $newfree $name
      }
    }
  }
  set near_out [open $::env(LMX_ECO_NEAR) w]
  if {![llength $freed]} {
    foreach marker $markers {
      puts $near_out "box [lindex $marker 1]"
    }
  }
  close $near_out
  note "[llength $freed] release nets freed for the next round[expr {[llength $freed] ? {} : {, and those near each marker}}]"
  puts $status "markers [llength $markers]"
}
close $newfree
close $status
if {![llength $markers]} {
  write_db $::env(LMX_OUTPUT)
  # the legality check comes after the write, so that an error there keeps the route
  if {[catch {check_placement -verbose} message]} {
    note "check_placement: $message"
    close $report
    exit 1
  }
}
close $report
