# hold ECO on the routed database: delay cells at the pins that still miss hold with the
# extracted parasitics, placed without moving any other cell, and routed incrementally
# LMX_ECO_HOLD_CELLS (cell, its hold step and setup cost in ps, hold margin in ps) turns it on;
# without it the stage passes the database through unchanged
source flow/libraries.tcl
read_db $::env(LMX_INPUT)
source $platform/setRC.tcl

if {[info exists ::env(LMX_ECO_HOLD_CELLS)]} {
  read_spef $::env(LMX_SPEF)
  set ::clock_tree_built 1
  source flow/constraints.tcl
  set_propagated_clock [all_clocks]
  set_routing_layers -signal $::env(LMX_SIGNAL_LAYERS) -clock $::env(LMX_CLOCK_LAYERS)
  source flow/hold_cells.tcl
  lassign $::env(LMX_ECO_HOLD_CELLS) cell step setup_cost margin
  set block [ord::get_db_block]

  # the fill goes, and every placed cell is held while the new cells are legalized
  remove_fillers
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  global_route -start_incremental
  set inserted [lmx_hold_cells $margin $cell $step $setup_cost 20.0 6 hold_eco]
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # the nets at the new cells lose their wires and are routed again
  set nets {}
  foreach inst [$block getInsts] {
    if {![string match hold_eco_* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco hold: $inserted cells, [dict size $nets] nets to route again"
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $::env(LMX_DRC_REPORT) -droute_end_iter 64 -verbose 1

  # fill again
  set fill_cells {}
  foreach vt {L R SL} {
    foreach fill {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend fill_cells ${fill}_ASAP7_75t_$vt
    }
  }
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
}
write_db $::env(LMX_OUTPUT)
