source flow/libraries.tcl
read_db $::env(LMX_INPUT)
source $platform/setRC.tcl
source flow/constraints.tcl

set_dont_use $::env(LMX_PLACE_DONT_USE)
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(LMX_SIGNAL_LAYERS) -clock $::env(LMX_CLOCK_LAYERS)

# SRAM clock pins wait outside the tree
# the tree builder would put them on a macro tree of their own, clocked well before the
# registers that feed them, so they are taken off here and hung on a register leaf afterwards
set block [ord::get_db_block]
set hung {}
foreach inst [$block getInsts] {
  if {![string match fakeregfile* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    lappend hung $iterm [[$iterm getNet] getName]
    $iterm disconnect
  }
}

# UCIe capture registers wait outside the tree too
# they get a trunk of their own from the fclk pin after the tree is built, so that they see the
# clock early enough for the input's hold window
proc capture_register {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      return $inst
    }
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [capture_register [[$inst findITerm Y] getNet]]
    }
  }
  error "no capture register behind net [$net getName]"
}
set capture_lanes {}
if {[info exists ::env(LMX_CAPTURE_TRUNK)]} {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^rx_data\[(\d+)\]$} $name -> bit]} {
      set lane [expr {$bit / 8}]
    } elseif {$name eq "rx_valid"} {
      set lane valid
    } else {
      continue
    }
    set register [capture_register [$bterm getNet]]
    dict lappend capture_lanes $lane $register
    [$register findITerm CLK] disconnect
  }
  puts "capture registers: [llength [concat {*}[dict values $capture_lanes]]] in [dict size $capture_lanes] lanes"
}

# clock trees
# LVT buffers on M5, where the clock's wires have a third of the default resistance
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $clock_buffers -sink_clustering_enable \
  -sink_clustering_size 16 -sink_clustering_max_diameter 30 -balance_levels

# new clock buffers and nets
proc new_buffer {master name x y input output} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}
proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}
# each SRAM clock pin on the nearest net of the same clock that clocks registers or clock gates;
# the gates' input nets are as early as the gated registers that write the SRAMs, and a later
# ungated leaf would need hundreds of hold buffers at the SRAM inputs
proc clock_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      set is_clock [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}]
      if {![$iterm isInputSignal] && !$is_clock} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]] || [string match CLKBUF* [$master getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {$is_clock && ![$master isBlock]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}
set sram_clocks 0
foreach {iterm root_name} $hung {
  set leaves [clock_leaves [$block findNet $root_name]]
  set pin_xy [$iterm getAvgXY]
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    set output [$leaf getFirstOutput]
    if {$output eq "NULL"} {
      continue
    }
    set driver [$output getInst]
    set driver_xy [$driver getLocation]
    set distance [expr {abs([lindex $driver_xy 0] - [lindex $pin_xy 1]) + abs([lindex $driver_xy 1] - [lindex $pin_xy 2])}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }

  # a buffer of its own at the pin, fed from two levels above the leaf, clocks the SRAM about
  # one buffer earlier than the registers around it; the 50 ps hold of its inputs then needs
  # few hold buffers, and the short write and read paths keep their setup margin
  set parent $best
  for {set level 0} {$level < 2} {incr level} {
    set driver [$parent getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
      break
    }
    set parent [[[$driver getInst] findITerm A] getNet]
  }
  incr sram_clocks
  set pin_net [new_clock_net sram_clock_$sram_clocks]
  new_buffer BUFx8_ASAP7_75t_L sram_clock_buffer_$sram_clocks [expr {int([lindex $pin_xy 1])}] \
    [expr {int([lindex $pin_xy 2])}] $parent $pin_net
  $iterm connect $pin_net
  puts [format "clock pin %s/%s beside %s, %.1f um from its driver" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / 1000.0}]]
}

# capture trunk: a root buffer at the fclk pin, delay stages beside it, and one leaf buffer at
# each lane's eight registers; the latency is the late arrival at the slow corner
proc capture_latency {lanes} {
  set total 0.0
  set count 0
  foreach register [concat {*}[dict values $lanes]] {
    set pin [get_pins [$register getName]/CLK]
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}
if {[dict size $capture_lanes]} {
  set fclk_pin [lindex [[$block findBTerm fclk] getBPins] 0]
  set pin_box [$fclk_pin getBBox]
  set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set root_y [[$block getCoreArea] yMin]
  set trunk [new_clock_net capture_trunk]
  new_buffer BUFx16f_ASAP7_75t_L capture_root $root_x $root_y [$block findNet fclk] $trunk
  foreach lane [dict keys $capture_lanes] {
    set registers [dict get $capture_lanes $lane]
    set x 0
    set y 0
    foreach register $registers {
      set x [expr {$x + [lindex [$register getLocation] 0]}]
      set y [expr {$y + [lindex [$register getLocation] 1]}]
    }
    set leaf_net [new_clock_net capture_lane_$lane]
    new_buffer BUFx6f_ASAP7_75t_L capture_leaf_$lane [expr {$x / [llength $registers]}] [expr {$y / [llength $registers]}] $trunk $leaf_net
    foreach register $registers {
      [$register findITerm CLK] connect $leaf_net
    }
  }

  # delay stages between the root and the leaves bring the lanes near their target latency
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set latency [capture_latency $capture_lanes]
  set stages [expr {max(0, int(round(($::env(LMX_CAPTURE_LATENCY) - $latency) / 22.0)))}]
  set root [$block findInst capture_root]
  set input $trunk
  [$root findITerm Y] disconnect
  for {set stage $stages} {$stage > 0} {incr stage -1} {
    set output $input
    set input [new_clock_net capture_trunk_$stage]
    new_buffer BUFx12f_ASAP7_75t_L capture_delay_$stage $root_x $root_y $input $output
  }
  [$root findITerm Y] connect $input
  estimate_parasitics -placement
  puts [format "capture trunk: %d delay stages, mean latency %.1f ps before them and %.1f ps after" \
    $stages $latency [capture_latency $capture_lanes]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# constraints again, with port budgets at the built tree's mean arrival
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]

# repair at the slow and the fast corner
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(LMX_HOLD_MARGIN) -allow_setup_violations
detailed_placement
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
report_design_area
report_clock_skew
write_db $::env(LMX_OUTPUT)
source flow/timing_report.tcl
