foreach name {LMX_PLACED LMX_INPUT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
  if {![file exists $::env($name)]} {
    error "$name: no file $::env($name)"
  }
}
foreach lef [expr {[info exists ::env(LMX_MACRO_LEFS)] ? $::env(LMX_MACRO_LEFS) : {}}] {
  if {![file exists $lef]} {
    error "LMX_MACRO_LEFS: no file $lef"
  }
}

source flow/libraries.tcl
set physical_only {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}

# instances of the placed database
set placed_db [odb::dbDatabase_create]
odb::read_db $placed_db $::env(LMX_PLACED)
set placed {}
set placed_area 0.0
set placed_block [[$placed_db getChip] getBlock]
foreach inst [$placed_block getInsts] {
  set master [$inst getMaster]
  dict set placed [$inst getName] [$master getName]
  if {[$master getType] ni $physical_only} {
    set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set placed_core [$placed_block getCoreArea]
set placed_utilization [expr {$placed_area / [$placed_core dx] / [$placed_core dy]}]
odb::dbDatabase_destroy $placed_db

read_db $::env(LMX_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

proc repeater {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

# the SRAM and partition views declare their clock pins as signals, so block pins ending in clk
# count as clock pins too
proc clock_pin {iterm} {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] eq "CLOCK"} {
    return 1
  }
  expr {[[$iterm getInst] isBlock] && [$mterm getIoType] eq "INPUT" && [string match *clk [$mterm getName]]}
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

proc is_iterm {term} {
  string match *dbITerm* $term
}

# start of a buffer chain: back through buffers and inverters to the first other driver
proc chain_start {net} {
  set term [driver $net]
  while {$term ne "" && [is_iterm $term] && [repeater [$term getInst]]} {
    set term [driver [[[$term getInst] findITerm A] getNet]]
  }
  return $term
}

# ends of a buffer chain: forward through buffers and inverters to every other load
proc chain_ends {net} {
  set ends {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && ![clock_pin $iterm]} continue
    set inst [$iterm getInst]
    set output [expr {[repeater $inst] ? [[$inst findITerm Y] getNet] : "NULL"}]
    if {$output ne "NULL"} {
      lappend ends {*}[chain_ends $output]
    } elseif {![repeater $inst]} {
      lappend ends $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend ends $bterm
    }
  }
  return $ends
}

# clock nets: back from every clock pin through buffers, inverters and clock gates
set clock_nets {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {![clock_pin $iterm] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    while {$net ne "NULL" && ![dict exists $clock_nets [$net getName]]} {
      dict set clock_nets [$net getName] 1
      set term [driver $net]
      if {$term eq "" || ![is_iterm $term]} break
      set upstream [[$term getInst] findITerm A]
      if {$upstream eq "NULL"} {
        set upstream [[$term getInst] findITerm CLK]
      }
      set net [expr {$upstream eq "NULL" ? "NULL" : [$upstream getNet]}]
    }
  }
}

proc flop {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && ![string match ICG* [$master getName]] && [$inst findITerm CLK] ne "NULL"}
}

proc leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  expr {$net eq "NULL" ? "" : [$net getName]}
}

# clock port behind a register
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set term [driver $net]
    if {$term eq ""} break
    if {![is_iterm $term]} {
      return [$term getName]
    }
    set upstream [[$term getInst] findITerm A]
    if {$upstream eq "NULL"} {
      set upstream [[$term getInst] findITerm CLK]
    }
    set net [expr {$upstream eq "NULL" ? "NULL" : [$upstream getNet]}]
  }
  return "no clock"
}

proc pin_name {term} {
  expr {[is_iterm $term] ? [[$term getMTerm] getName] : "port"}
}

# new cells by class
set skipped {}
set classes {}
set unclassified_names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name]} continue
  set master [$inst getMaster]
  if {[$master getType] in $physical_only} {
    dict incr skipped [$master getName]
    continue
  }
  set input [expr {[repeater $inst] ? [[$inst findITerm A] getNet] : "NULL"}]
  set output [expr {[repeater $inst] ? [[$inst findITerm Y] getNet] : "NULL"}]

  if {$input eq "NULL"} {
    set class unclassified
  } elseif {[dict exists $clock_nets [$input getName]] || ($output ne "NULL" && [dict exists $clock_nets [$output getName]])} {
    set class "clock tree"
  } else {
    set start [chain_start $input]
    set ends [expr {$output eq "NULL" ? {} : [chain_ends $output]}]
    set from_flop [expr {$start ne "" && [is_iterm $start] && [flop [$start getInst]]}]
    set from_port [expr {$start ne "" && ![is_iterm $start]}]
    set end_pins [lsort -unique [lmap term $ends {pin_name $term}]]
    set end_flops [lmap term $ends {expr {[is_iterm $term] && [flop [$term getInst]] ? [$term getInst] : [continue]}}]
    set end_names [lmap term $ends {expr {[is_iterm $term] ? [[$term getInst] getName] : [$term getName]}}]
    set scan_ends [lmap term $ends {expr {[pin_name $term] eq "SI" || [string match scan_in* [pin_name $term]] ? $term : [continue]}}]

    if {![llength $ends]} {
      set class unclassified
    } elseif {$start ne "" && [is_iterm $start] && [regexp {^u_capture\.} [[$start getInst] getName]] &&
              [llength [lsearch -all -not -regexp $end_names {^u_deskew\.}]] == 0} {
      set class "capture to deskew"
    } elseif {$from_flop && [pin_name $start] eq "QN" && $end_pins eq "SI" && [llength $end_flops] == [llength $ends]} {
      set leaves [lsort -unique [lmap flop [concat [list [$start getInst]] $end_flops] {leaf $flop}]]
      set class [expr {[llength $leaves] == 1 ? "scan shift hop within one leaf" : "scan shift hop across leaves"}]
    } elseif {$from_port && [llength $scan_ends] == [llength $ends]} {
      set class "scan input hold"
    } elseif {[string match hold* $name] && [llength $scan_ends]} {
      set class "hold shared by scan and functional loads"
    } elseif {[string match hold* $name]} {
      set roots [lsort -unique [lmap flop $end_flops {clock_root $flop}]]
      if {[llength $roots] != 1 && $from_flop} {
        set roots [list [clock_root [$start getInst]]]
      }
      if {[llength $roots] == 1} {
        set class "functional hold on [lindex $roots 0]"
      } elseif {[llength $roots] > 1} {
        set class "functional hold, mixed clocks"
      } else {
        set class "functional hold, no clock found"
      }
      set end_macros [lmap term $ends {expr {[is_iterm $term] && [[$term getInst] isBlock] ? $term : [continue]}}]
      if {$from_port} {
        append class ", from ports"
      } elseif {[llength $end_macros]} {
        append class ", to macros"
      }
    } elseif {[regexp {^(rebuffer|split)} $name]} {
      set class "setup repair"
    } elseif {[regexp {^(input|output)\d} $name]} {
      set class "port buffer"
    } elseif {[regexp {^(wire|load|place|repair|max_)} $name]} {
      set class "slew and load repair"
    } else {
      set class unclassified
    }
  }
  if {$class eq "unclassified"} {
    lappend unclassified_names $name
  }
  dict update classes $class entry {
    dict incr entry cells
    dict set entry area [expr {([dict exists $entry area] ? [dict get $entry area] : 0.0) + [area $master]}]
  }
}

puts "skipped fill, decap and tap masters:"
foreach master [lsort [dict keys $skipped]] {
  puts [format "  %-28s %6d" $master [dict get $skipped $master]]
}
puts ""

set order {"clock tree" "scan shift hop within one leaf" "scan shift hop across leaves" "capture to deskew"}
foreach class [lsort [dict keys $classes]] {
  if {[string match "functional hold*" $class]} {
    lappend order $class
  }
}
foreach class [lsort [dict keys $classes]] {
  if {$class ni $order && $class ne "unclassified"} {
    lappend order $class
  }
}
lappend order unclassified

puts [format "%-48s %7s %10s" class cells "area um2"]
set total_cells 0
set total_area 0.0
foreach class $order {
  set cells [expr {[dict exists $classes $class] ? [dict get $classes $class cells] : 0}]
  set class_area [expr {[dict exists $classes $class] ? [dict get $classes $class area] : 0.0}]
  puts [format "%-48s %7d %10.2f" $class $cells $class_area]
  incr total_cells $cells
  set total_area [expr {$total_area + $class_area}]
}
puts [format "%-48s %7d %10.2f" total $total_cells $total_area]
puts ""

# placed cells resized or removed later
set resized 0
set resized_area 0.0
set later {}
foreach inst [$block getInsts] {
  dict set later [$inst getName] 1
  set name [$inst getName]
  if {![dict exists $placed $name] || [dict get $placed $name] eq [[$inst getMaster] getName]} continue
  incr resized
  set before [[ord::get_db] findMaster [dict get $placed $name]]
  set resized_area [expr {$resized_area + [area [$inst getMaster]] - ($before eq "NULL" ? 0.0 : [area $before])}]
}
set removed [llength [lmap name [dict keys $placed] {expr {[dict exists $later $name] ? [continue] : $name}}]]
puts [format "placed cells resized later: %d (%+.2f um2), removed: %d" $resized $resized_area $removed]

# scan inputs by driver
set si_counts [dict create "flop QN directly" 0 "buffer chain within one leaf" 0 "buffer chain across leaves" 0 \
  "scan_in port" 0 other 0]
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL"} continue
  set start [chain_start [$si getNet]]
  set direct [expr {[driver [$si getNet]] eq $start}]
  if {$start ne "" && ![is_iterm $start]} {
    dict incr si_counts "scan_in port"
  } elseif {$start eq "" || [pin_name $start] ne "QN" || ![flop [$start getInst]]} {
    dict incr si_counts other
  } elseif {$direct} {
    dict incr si_counts "flop QN directly"
  } elseif {[leaf [$start getInst]] eq [leaf $inst]} {
    dict incr si_counts "buffer chain within one leaf"
  } else {
    dict incr si_counts "buffer chain across leaves"
  }
}
puts "SI pins by driver:"
dict for {kind count} $si_counts {
  puts [format "  %-30s %6d" $kind $count]
}
puts ""

# utilization of the later database
set cell_area 0.0
set macro_area 0.0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
  }
  if {[$master getType] in $physical_only} continue
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area $master]}]
  } else {
    set cell_area [expr {$cell_area + [area $master]}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "core area %.2f um2, standard cells %.2f um2, macros %.2f um2" $core_area $cell_area $macro_area]
puts [format "utilization %.2f%% (cells and macros over the core; fill, decap and the %d tap cells not counted)" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] $taps]
puts [format "utilization of the placed database %.2f%%, counted alike" [expr {100 * $placed_utilization}]]

puts "unclassified new cells: [llength $unclassified_names]"
if {[llength $unclassified_names]} {
  puts "  [lrange $unclassified_names 0 19]"
}
