# closing ECO on the routed top, after the connection stage, timed as the sign-off command times
# it: one corner a session, with the parasitics extracted from this database
#
# The repair sessions before this stage load the slow and the fast corner together, and there the
# port budgets count from a mean clock arrival that the sign-off command, with one corner a
# session, reads a few ps earlier; no session of the flow times the typical corner, at which the
# sign-off command bounds the clock pins' slew. LMX_CLOSE_STEP picks the session:
#
#   setup   (LMX_CORNERS=SS) every cell on a path with less setup slack than LMX_CLOSE_SETUP_MARGIN
#           (ps) takes the SLVT cell of its footprint, a few rounds; then, on the paths still
#           within the margin, each cell with more output slew than LMX_CLOSE_SETUP_SLEW (ps)
#           takes a stronger drive, listed in LMX_CLOSE_RESIZED; the routing stays, and the
#           resized cells stand where they stood until the hold session
#   clocks  (LMX_CORNERS=TT) lists in LMX_CLOSE_CLOCK_PINS the register and macro clock pins over
#           the sign-off's clock-pin slew bound (LMX_CLOSE_CLOCK_SLEW_BOUND) less
#           LMX_CLOSE_CLOCK_SLEW_MARGIN (ps); it writes no database
#   hold    (LMX_CORNERS='SS FF') the resized cells are legalized, the listed clock pins of each
#           net move to a new
#           LMX_CLOSE_CLOCK_BUFFER at their centre, delay cells go at the pins that then miss hold
#           (LMX_ECO_HOLD_CELLS, as in flow/eco_hold.tcl), and the nets at the new cells are
#           routed again, in one route; with nothing to do, the session writes nothing and says so
#   report  (LMX_CORNERS=SS or TT) figures only: setup and hold at SS, or the worst clock pin at TT
#
# each session prints the figures that it acts on, read before it acts, and the caller extracts
# the parasitics again after a session that routes
source flow/libraries.tcl
source flow/eco_slew.tcl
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
set_dont_use $::env(LMX_PLACE_DONT_USE)
set block [ord::get_db_block]
set step $::env(LMX_CLOSE_STEP)

# an instance of the database by its timing name, whose brackets the database keeps escaped
proc db_inst {name} {
  return [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
}
# the SLVT cell of an instance's footprint, or "" where it has none or is SLVT already
proc slvt_master {inst} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> stem]} {
    return ""
  }
  set faster [[ord::get_db] findMaster ${stem}SL]
  return [expr {$faster eq "NULL" ? "" : $faster}]
}
proc group_slacks {side} {
  set slacks {}
  foreach group [lsort [sta::path_group_names]] {
    set worst [lindex [find_timing_paths -path_group [list $group] -path_delay $side] 0]
    if {$worst ne ""} {
      lappend slacks $group [format %.2f [get_property $worst slack]]
    }
  }
  return $slacks
}

# the clock pins of every register and macro, as the timer finds them, by the net that
# reaches them
proc clock_loads {bound} {
  set over {}
  set worst 0.0
  set worst_pin ""
  foreach pin [get_pins -quiet [all_registers -clock_pins]] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew > 1e20} {
      continue
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $bound} {
      set net [get_nets -of_objects $pin]
      set ::clock_net([get_full_name $net]) $net
      dict lappend over [get_full_name $net] [list [get_full_name $pin] $slew]
    }
  }
  return [list $over $worst $worst_pin]
}

switch -- $step {
  setup {
    set margin $::env(LMX_CLOSE_SETUP_MARGIN)
    set masters {}
    puts "eco close: setup before, worst by group (ps): [group_slacks max]"
    set swapped 0
    for {set round 1} {$round <= 4} {incr round} {
      set names {}
      set paths 0
      foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 500 -endpoint_path_count 1] {
        incr paths
        if {$round == 1} {
          puts [format "eco close: %s to %s, %.2f ps" [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]] [get_property $path slack]]
        }
        foreach point [get_property $path points] {
          set pin_name [get_full_name [get_property $point pin]]
          set separator [string last / $pin_name]
          if {$separator > 0} {
            dict set names [string range $pin_name 0 [expr {$separator - 1}]] 1
          }
        }
      }
      set swaps 0
      foreach name [dict keys $names] {
        set inst [db_inst $name]
        if {$inst eq "NULL"} {
          continue
        }
        set faster [slvt_master $inst]
        if {$faster ne ""} {
          puts "eco close: $name [[$inst getMaster] getName] -> [$faster getName]"
          $inst swapMaster $faster
          incr swaps
        }
      }
      puts "eco close: round $round, $paths paths within $margin ps, [dict size $names] cells on them, $swaps in SLVT"
      incr swapped $swaps
      if {$swaps == 0} {
        break
      }
    }
    puts "eco close: setup after $swapped swaps, worst by group (ps): [group_slacks max]"

    # stages that still drive slowly: the SLVT swaps gave the hresp path of the rebuilt top of
    # 9f1695c nothing more, since its cells were SLVT from the ECO stage, and two BUFx2 of
    # ahb_hwdata[16] drove 20 and 30 fF with 131 and 171 ps of slew at SS at global route; on
    # each path still within the margin, the cell whose output sees more than
    # LMX_CLOSE_SETUP_SLEW (ps) takes a stronger drive of its kind and threshold (the smallest of
    # at least x4, flow/eco_slew.tcl), once; LMX_CLOSE_RESIZED lists them for the hold session,
    # which legalizes them and routes their nets again
    set resized {}
    for {set round 1} {$round <= 3} {incr round} {
      set drivers {}
      foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 500 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
          set pin [get_property $point pin]
          if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
            continue
          }
          set inst [[sta::sta_to_db_pin $pin] getInst]
          if {[dict exists $resized [$inst getName]] || [get_property $pin slew_max] <= $::env(LMX_CLOSE_SETUP_SLEW)} {
            continue
          }
          dict set drivers [get_full_name $pin] $pin
          dict set masters [$inst getName] [list $inst [[$inst getMaster] getName]]
        }
      }
      if {![dict size $drivers]} {
        break
      }
      lmx_eco_slew_drivers $drivers $::env(LMX_PLACE_DONT_USE)
      set changed 0
      dict for {name entry} $masters {
        lassign $entry inst master
        if {[[$inst getMaster] getName] ne $master && ![dict exists $resized $name]} {
          dict set resized $name [[$inst getMaster] getName]
          incr changed
        }
      }
      puts "eco close: sizing round $round, [dict size $drivers] slow stages, $changed cells resized"
      puts "eco close: setup after sizing round $round, worst by group (ps): [group_slacks max]"
      if {!$changed} {
        break
      }
    }
    set list [open $::env(LMX_CLOSE_RESIZED) w]
    dict for {name master} $resized {
      puts $list "$name $master"
    }
    close $list
    puts "eco close: [dict size $resized] cells resized for setup, for the hold session to legalize"
    puts "eco close: hold at this corner after, worst by group (ps): [group_slacks min]"
  }
  clocks {
    # the pins over the bound, a line for each (net, pin, slew in ps), for the hold session
    set bound [expr {$::env(LMX_CLOSE_CLOCK_SLEW_BOUND) - $::env(LMX_CLOSE_CLOCK_SLEW_MARGIN)}]
    lassign [clock_loads $bound] over worst worst_pin
    puts [format "eco close: clock pins, worst %.2f ps at %s; %d nets with a pin over %.1f ps" \
      $worst $worst_pin [dict size $over] $bound]
    set list [open $::env(LMX_CLOSE_CLOCK_PINS) w]
    dict for {name pins} $over {
      foreach entry $pins {
        lassign $entry pin_name slew
        puts [format "eco close: %s on %s, %.2f ps" $pin_name $name $slew]
        puts $list [format "%s %s %.2f" $name $pin_name $slew]
      }
    }
    close $list
    exit
  }
  report {
    # figures only, with this database's own extraction: setup at SS alone, or the clock pins'
    # slew at TT alone, as LMX_CORNER gives
    if {$corners eq "TT"} {
      lassign [clock_loads 0.0] over worst worst_pin
      puts [format "eco close: clock pins, worst %.2f ps at %s" $worst $worst_pin]
    } else {
      puts "eco close: setup, worst by group (ps): [group_slacks max]"
      puts "eco close: hold at this corner, worst by group (ps): [group_slacks min]"
    }
    exit
  }
  hold {
    source flow/hold_cells.tcl
    lassign $::env(LMX_ECO_HOLD_CELLS) cell cell_step setup_cost margin
    puts "eco close: hold before, worst by group (ps): [group_slacks min]"
    remove_fillers
    set held {}
    set masters {}
    foreach inst [$block getInsts] {
      dict set masters [$inst getName] [[$inst getMaster] getName]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    # the cells that the setup session resized go to the legalizer
    set resized {}
    set list [open $::env(LMX_CLOSE_RESIZED)]
    while {[gets $list line] >= 0} {
      # names as the database holds them, brackets escaped, so the line is split, not read as a list
      set words [regexp -all -inline {\S+} $line]
      if {[llength $words] != 2} {
        error "eco close: line not understood in $::env(LMX_CLOSE_RESIZED): $line"
      }
      lassign $words name master
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        error "eco close: $name is not a $master in $::env(LMX_INPUT)"
      }
      $inst setPlacementStatus PLACED
      lappend resized $inst
    }
    close $list
    set_routing_layers -signal $::env(LMX_SIGNAL_LAYERS) -clock $::env(LMX_CLOCK_LAYERS)
    global_route -start_incremental
    detailed_placement

    # clock pins over the bound at TT (the clocks session's list): a stronger or faster leaf
    # driver does little where the wire sets the slew (an SLVT leaf driver took a partition
    # register's 48.9 ps at TT to 46.9 ps on the partition of 9f1695c, routed, before its ECO),
    # so the listed pins of each net move to a new buffer at their centre, whose input takes
    # their place on the leaf net; the buffer's delay moves their clock later, and the delay
    # cells below mend what that costs; the new nets have no parasitics until the route
    set over {}
    set list [open $::env(LMX_CLOSE_CLOCK_PINS)]
    while {[gets $list line] >= 0} {
      set words [regexp -all -inline {\S+} $line]
      if {[llength $words] != 3} {
        error "eco close: line not understood in $::env(LMX_CLOSE_CLOCK_PINS): $line"
      }
      dict lappend over [lindex $words 0] [lindex $words 1]
    }
    close $list
    set dbu [$block getDbUnitsPerMicron]
    set buffers 0
    dict for {name pin_names} $over {
      set loads {}
      set sx 0.0
      set sy 0.0
      foreach pin_name $pin_names {
        set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
        if {[llength $pin] != 1} {
          error "eco close: clock pin $pin_name not found"
        }
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
        set sx [expr {$sx + $x / double([llength $pin_names])}]
        set sy [expr {$sy + $y / double([llength $pin_names])}]
        lappend loads $pin
      }
      # insert_buffer appends a number to the names that it is given
      set added [insert_buffer -buffer_cell $::env(LMX_CLOSE_CLOCK_BUFFER) -load_pins $loads \
        -location [list [expr {$sx / $dbu}] [expr {$sy / $dbu}]] -buffer_name lmx_close_clock_buffer_$buffers \
        -net_name lmx_close_clock_net_$buffers]
      set inst [$block findInst [get_full_name $added]]
      [[$inst findITerm Y] getNet] setSigType CLOCK
      puts [format "eco close: %s (%s) at (%.1f, %.1f) um drives %d pins of %s" [$inst getName] \
        $::env(LMX_CLOSE_CLOCK_BUFFER) [expr {$sx / $dbu}] [expr {$sy / $dbu}] [llength $loads] $name]
      incr buffers
    }
    if {$buffers} {
      detailed_placement
    }

    set inserted 0
    set rounds [expr {[info exists ::env(LMX_ECO_HOLD_ROUNDS)] ? $::env(LMX_ECO_HOLD_ROUNDS) : 1}]
    for {set round 1} {$round <= $rounds} {incr round} {
      set added [lmx_hold_cells $margin $cell $cell_step $setup_cost 20.0 6 close_hold_r$round]
      puts "eco close: round $round, $added delay cells"
      incr inserted $added
      detailed_placement
      if {$added == 0} {
        break
      }
    }
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    if {$buffers == 0 && $inserted == 0 && ![llength $resized]} {
      puts "eco close: no cell resized, no clock pin listed and no hold miss within $margin ps; the database stays as it is"
      exit
    }
    set new_cells $resized
    foreach inst [$block getInsts] {
      if {![dict exists $masters [$inst getName]]} {
        lappend new_cells $inst
      }
    }
    set unrouted [lmx_eco_unroute $block $new_cells]
    puts "eco close: [llength $resized] cells resized, $buffers clock buffers, $inserted delay cells, $unrouted nets to route again"
    global_route -end_incremental -allow_congestion
    detailed_route -output_drc $::env(LMX_DRC_REPORT) -droute_end_iter 64 -verbose 1
    lmx_eco_fill
    check_placement -verbose
  }
  default {
    error "eco close: LMX_CLOSE_STEP $step is none of setup, clocks, hold, report"
  }
}
write_db $::env(LMX_OUTPUT)
