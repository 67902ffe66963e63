# hold and slew repair after the functional ECO, with the extracted parasitics, limited to the
# ECO's own cells, the nets that it touched and the clock leaves of its new flops; the release
# flow's passes over the whole top are not run, since they pick every endpoint within their
# margins anywhere on the die
# LMX_ECO_HOLD_CELLS: delay cell, its hold step and setup cost, and the hold margin (ps)
source flow/libraries.tcl
source flow/eco_slew.tcl
source flow/hold_cells.tcl
read_db $::env(LMX_INPUT)
source $platform/setRC.tcl
if {[llength $corners] > 1} {
  foreach spef_corner $corners {
    read_spef -corner $spef_corner $::env(LMX_SPEF)
  }
} else {
  read_spef $::env(LMX_SPEF)
}
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(LMX_SIGNAL_LAYERS) -clock $::env(LMX_CLOCK_LAYERS)
set_dont_use $::env(LMX_PLACE_DONT_USE)
set block [ord::get_db_block]
set report [open $::env(LMX_ECO_REPORT) w]
proc note {text} {
  puts "eco repair: $text"
  puts $::report $text
}

# scope
set cells {}
set nets {}
set input [open $::env(LMX_ECO_SCOPE)]
while {[gets $input line] >= 0} {
  if {![regexp {^(\S+) (\S+)$} $line -> kind name]} {
    error "eco repair: unread line in $::env(LMX_ECO_SCOPE): $line"
  }
  switch $kind {
    cell {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco repair: cell $name not found"
      }
      dict set cells $name $inst
    }
    net {
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        dict set nets $name $net
      }
    }
  }
}
close $input

# endpoints in scope: the data and scan pins of the new flops, the pins that the new cells and
# touched nets reach as the first register or port, and every register on the new flops' clock
# leaves
set pins {}
proc add_endpoint {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] || [string match DFF* $master] || [[$inst getMaster] isBlock]} {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK}} {
      dict set ::pins "[$inst getName]/[[$iterm getMTerm] getName]" 1
    }
  }
}
set leaf_nets {}
dict for {name inst} $cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      dict set leaf_nets [$net getName] $net
    } else {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  foreach iterm [$net getITerms] {
    add_endpoint $iterm
  }
}
dict for {name net} $leaf_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach other [$inst getITerms] {
      add_endpoint $other
    }
  }
}
# the cones' output ports and the loads that the new cells drive through buffers
dict for {name inst} $cells {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set frontier [list [$iterm getNet]]
    set seen {}
    while {[llength $frontier]} {
      set net [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        dict set pins [$bterm getName] 1
      }
      foreach load [$net getITerms] {
        set master [[$load getInst] getMaster]
        if {[$load isInputSignal] && ([string match BUF* [$master getName]] || [string match HB* [$master getName]])} {
          set output [[$load getInst] findITerm Y]
          if {[$output getNet] ne "NULL"} {
            lappend frontier [$output getNet]
          }
        } else {
          add_endpoint $load
        }
      }
    }
  }
}
note "[dict size $cells] cells, [dict size $nets] nets, [dict size $leaf_nets] clock leaves, [dict size $pins] endpoints in scope"

proc scoped_pins {} {
  set found {}
  foreach name [dict keys $::pins] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
      set pin [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {$pin ne ""} {
      lappend found $pin
    }
  }
  return $found
}

# slack of the scope, before
proc scope_slack {label} {
  set worst_setup 1e30
  set worst_hold 1e30
  foreach pin [scoped_pins] {
    foreach path [find_timing_paths -to $pin -path_delay max -group_path_count 1] {
      set worst_setup [expr {min($worst_setup, [get_property $path slack])}]
    }
    foreach path [find_timing_paths -to $pin -path_delay min -group_path_count 1] {
      set worst_hold [expr {min($worst_hold, [get_property $path slack])}]
    }
  }
  note [format "%s: worst setup %.1f ps, worst hold %.1f ps over the scope" $label $worst_setup $worst_hold]
}
scope_slack "routed"

# hold: delay cells at the scoped pins that miss the margin, bounded by their setup slack
lassign $::env(LMX_ECO_HOLD_CELLS) cell step setup_cost margin
set plan {}
foreach pin [scoped_pins] {
  foreach path [find_timing_paths -to $pin -path_delay min -group_path_count 1] {
    set slack [get_property $path slack]
    if {$slack >= $margin} continue
    set endpoint [get_property $path endpoint]
    if {[get_property $endpoint is_port]} {
      note "left port [get_full_name $endpoint] at [format %.1f $slack] ps of hold"
      continue
    }
    set count [expr {min(6, int(ceil(($margin - $slack) / $step)))}]
    set setup [get_property $endpoint slack_max]
    if {$setup ne "" && $setup < 1e20} {
      set count [expr {max(0, min($count, int(floor(($setup - 20.0) / $setup_cost))))}]
    }
    if {$count > 0} {
      dict set plan [get_full_name $endpoint] [list $endpoint $count $slack]
    }
  }
}

# slew: drivers of scoped nets over their limit, the margin as in the release's ECO
set drivers {}
set limit [expr {320.0 * (1.0 - $::env(LMX_ECO_SLEW_MARGIN) / 100.0)}]
dict for {name driver} [lmx_eco_slew_pins $limit] {
  set inst [[sta::sta_to_db_pin $driver] getInst]
  set net [[sta::sta_to_db_pin $driver] getNet]
  if {[dict exists $cells [$inst getName]] || [dict exists $nets [$net getName]]} {
    dict set drivers $name $driver
  }
}
note "[dict size $plan] endpoints below the hold margin of $margin ps, [dict size $drivers] drivers over the slew margin"

set changed {}
if {[dict size $plan] || [dict size $drivers]} {
  # the fill goes around the pins that get cells and the drivers that are swapped
  set reach_x [expr {4 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set reach_y [[ord::get_db_tech] getDbUnitsPerMicron]
  set sites {}
  dict for {name entry} $plan {
    lappend sites [[sta::sta_to_db_pin [lindex $entry 0]] getInst]
  }
  dict for {name driver} $drivers {
    lappend sites [[sta::sta_to_db_pin $driver] getInst]
  }
  set points [lmap inst $sites { set box [$inst getBBox]; list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] }]
  set fill_removed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match FILLER* $master] && ![string match DECAP* $master]} continue
    set box [$inst getBBox]
    set fx [expr {([$box xMin] + [$box xMax]) / 2}]
    set fy [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach point $points {
      if {abs($fx - [lindex $point 0]) <= $reach_x && abs($fy - [lindex $point 1]) <= $reach_y} {
        odb::dbInst_destroy $inst
        incr fill_removed
        break
      }
    }
  }
  note "$fill_removed fill cells removed"
  set before {}
  set held {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  global_route -start_incremental
  lmx_eco_slew_drivers $drivers $::env(LMX_PLACE_DONT_USE)
  detailed_placement
  set inserted 0
  dict for {name entry} $plan {
    lassign $entry pin count slack
    set pin [lmx_hold_cells_target $pin]
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $cell -load_pins $pin -location $location \
        -buffer_name eco_hold_$inserted -net_name eco_hold_net_$inserted
      incr inserted
    }
    note "hold: $name at [format %.1f $slack] ps, $count cells"
  }
  foreach inst $held {
    if {[[$inst getMaster] getName] ne [dict get $before [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] || [[$inst getMaster] getName] ne [dict get $before [$inst getName]]} {
      lappend changed $inst
    }
  }
  set reroute {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set reroute [$net getName] $net
      }
    }
  }
  foreach net [dict values $reroute] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  note "$inserted delay cells, [llength $changed] cells new or resized, [dict size $reroute] nets to route again"
  global_route -end_incremental -allow_congestion
  if {[llength $changed]} {
    # the detailed route and the fill follow in rounds of their own (flow/eco_route.sh), from
    # this database and the list of the nets that it routes
    set free [open $::env(LMX_ECO_FREE_OUT) w]
    puts $free [join [dict keys $reroute] "\n"]
    close $free
    set cells [open $::env(LMX_ECO_CELLS_OUT) w]
    foreach inst $changed {
      puts $cells "cell [$inst getName]"
    }
    close $cells
    close $report
    write_db $::env(LMX_ECO_ROUTE_OUT)
    exit
  } else {
    # no cell changed and no wire was removed: the change stage's routing stands as it is, and
    # the router is not run over the whole die again (run so on the rebuild's change database,
    # its first pass found 84 M1 and M2 spacing markers spread over the die, on routing that
    # the change stage had left at 0 markers before it placed the fill; the kit's DRC deck at
    # sign-off judges the GDS); only the fill removed above is placed again
    file delete -force $::env(LMX_DRC_REPORT)
    note "no cell changed: no route, the fill is placed again"
  }
  lmx_eco_fill
  check_placement -verbose
} else {
  note "nothing to repair"
}
close $report
write_db $::env(LMX_OUTPUT)
