source scripts/flat_session.tcl

proc driver_pin {name} {
  if {[llength [get_ports -quiet $name]] == 1} {
    return [[sta::top_instance] find_pin $name]
  }
  set pins [get_pins -quiet $name]
  return [expr {[llength $pins] == 1 ? $pins : ""}]
}

# a top-level port reaches its net through its terminal
proc driver_net {pin} {
  return [expr {[$pin is_top_level_port] ? [[$pin term] net] : [$pin net]}]
}

# leaf input pins and output ports on the net, across the hierarchy
proc net_loads {net driver} {
  set loads {}
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {$pin eq $driver || ![$pin is_load]} continue
    if {[$pin is_leaf] || [$pin is_top_level_port]} {
      lappend loads [get_full_name $pin]
    }
  }
  $pins finish
  return $loads
}

# drivers in the annotation report
# with_output_to_variable swallows an error of the command, so a report without both counts fails
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set expected [dict create none "" partial ""]
set listed [dict create none {} partial {}]
set section ""
set stray {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partly]} {
    set section [expr {$partly eq "" ? "none" : "partial"}]
    if {[dict get $expected $section] ne ""} {
      lappend stray $line
    }
    dict set expected $section $count
  } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> driver]} {
    dict lappend listed $section $driver
  } elseif {$section eq "partial" && [regexp {^  \S+$} $line]} {
    continue
  } elseif {[string trim $line] ne ""} {
    lappend stray $line
  }
}
set understood [expr {![llength $stray]}]
foreach section {none partial} {
  if {[dict get $expected $section] eq "" || [dict get $expected $section] != [llength [dict get $listed $section]]} {
    set understood 0
  }
}
if {!$understood} {
  verdict 0 "unannotated nets: annotation report not understood (counts [dict values $expected], listed\
    [llength [dict get $listed none]] and [llength [dict get $listed partial]], other lines [lrange $stray 0 2])"
  finish
}

# each driver's net and its loads
set unresolved {}
set loaded {}
set netless 0
set cells [dict create]
foreach section {none partial} {
  foreach driver [dict get $listed $section] {
    set pin [driver_pin $driver]
    if {$pin eq ""} {
      lappend unresolved $driver
      continue
    }
    set net [driver_net $pin]
    if {$net eq "NULL"} {
      set name "none"
      set loads {}
      incr netless
    } else {
      set name [get_full_name $net]
      set loads [net_loads $net $pin]
    }
    if {[llength $loads] || $section eq "partial"} {
      lappend loaded $driver
    }
    set cell [expr {[$pin is_top_level_port] ? "port" : [get_property [get_cells -of_objects $pin] ref_name]}]
    dict incr cells $cell
    note [format "%-7s %-48s net %-40s loads %d %s" \
      [expr {$section eq "none" ? "none" : "partly"}] $driver $name [llength $loads] [lrange $loads 0 1]]
  }
}

set total [expr {[llength [dict get $listed none]] + [llength [dict get $listed partial]]}]
note "unannotated drivers by cell: [lsort -stride 2 -index 1 -integer -decreasing $cells]"
set text "unannotated nets: $total drivers ([llength [dict get $listed partial]] partly annotated), $netless without a net,\
  [llength $loaded] with loads"
if {[llength $loaded]} {
  append text " ([lrange $loaded 0 3])"
}
if {[llength $unresolved]} {
  append text ", [llength $unresolved] not found ([lrange $unresolved 0 3])"
}
verdict [expr {![llength $unresolved] && ![llength $loaded]}] $text

finish
