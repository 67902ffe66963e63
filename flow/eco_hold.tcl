# hold ECO on the routed database: delay cells at the pins that still miss hold with the
# extracted parasitics, placed without moving any other cell, and routed incrementally
# LMX_ECO_HOLD_CELLS (cell, its hold step and setup cost in ps, hold margin in ps) turns it on,
# and LMX_ECO_SLEW_MARGIN adds a slew repair ahead of the delay cells;
# without it the stage passes the database through unchanged
source flow/libraries.tcl
source flow/eco_slew.tcl
read_db $::env(LMX_INPUT)
source $platform/setRC.tcl

if {[info exists ::env(LMX_ECO_HOLD_CELLS)]} {
  # the SPEF for each loaded corner: read once, it left the fast corner's hold a few ps off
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
  # the flow's cell list: without it, the slew repair took HB1xp67 hold buffers as repeaters, and
  # one of them left 333 ps of slew at four inputs at SS (lmx_top/route@ab95cf4)
  set_dont_use $::env(LMX_PLACE_DONT_USE)
  source flow/hold_cells.tcl
  lassign $::env(LMX_ECO_HOLD_CELLS) cell step setup_cost margin
  set block [ord::get_db_block]

  # the fill goes, and every placed cell is held while the new and resized cells are legalized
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
  global_route -start_incremental

  # data slew with the extracted parasitics (LMX_ECO_SLEW_MARGIN, percent below the limit): the
  # repairs after the tree and at global route left 25 pins over the 320 ps limit at SS in the
  # routed top, up to 385 ps on the pass-through's long nets (lmx_top/route@b323b13); resized
  # cells are released to the legalizer with the new ones
  # repair_design times the nets by its own estimate, and left pins at up to 348 ps against the
  # 320 ps limit at SS with the extracted parasitics (lmx_top/route@bf654c0); so, first, the
  # driver of each pin over the margin with the extracted parasitics takes a stronger drive, the
  # margin taken from the cells' Liberty limit of 320 ps (default_max_transition); the pins that
  # routing leaves over their limit are mended after this stage (flow/eco_slew_route.tcl)
  if {[info exists ::env(LMX_ECO_SLEW_MARGIN)]} {
    lmx_eco_slew_drivers [lmx_eco_slew_pins [expr {320.0 * (1.0 - $::env(LMX_ECO_SLEW_MARGIN) / 100.0)}]] \
      $::env(LMX_PLACE_DONT_USE)
    repair_design -slew_margin $::env(LMX_ECO_SLEW_MARGIN)
  }

  # setup with the extracted parasitics (LMX_ECO_SETUP_MARGIN, ps): the rebuilt partition, in a
  # core sized for 58%, missed its out_data budget by 5.4 ps at SS after routing, where every
  # cell of those paths was already SLVT (lmx_rxpart/route@7a7c2ac); the margin covers the output
  # budget's reference register, which the sign-off command picks at each corner alone and this
  # two-corner session picks a few ps later; sizing only, since rebuffering on the global routes
  # stopped with RSZ-0074 there
  if {[info exists ::env(LMX_ECO_SETUP_MARGIN)]} {
    repair_timing -setup -setup_margin $::env(LMX_ECO_SETUP_MARGIN) -repair_tns 100 -skip_pin_swap -skip_gate_cloning \
      -skip_buffering -skip_buffer_removal
  }
  # long nets on the paths that still miss setup with the margin (LMX_ECO_SETUP_BUFFERS: buffer
  # cell, the distance in um and the slew in ps): sizing cannot mend a gate that has no larger
  # size, such as the AOI22x1 of the head select whose 92 um net to a head register took 72 ps
  # and left 192 ps of slew at the register (-3.4 ps at SS on lmx_rxpart/route@126c09f); each
  # stage whose load lies farther than the distance from its driver and sees more than that slew
  # gets a buffer beside the driver for that load
  set setup_buffers {}
  if {[info exists ::env(LMX_ECO_SETUP_BUFFERS)] && [info exists ::env(LMX_ECO_SETUP_MARGIN)]} {
    lassign $::env(LMX_ECO_SETUP_BUFFERS) buffer_cell reach_um slew_ps
    set dbu [$block getDbUnitsPerMicron]
    set stages {}
    foreach path [find_timing_paths -path_delay max -slack_max $::env(LMX_ECO_SETUP_MARGIN) -group_path_count 200 -endpoint_path_count 1] {
      set previous ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {$previous ne "" && [get_property $previous direction] eq "output" && [get_property $pin direction] eq "input"} {
          set driver [sta::sta_to_db_pin $previous]
          set load [sta::sta_to_db_pin $pin]
          set slew [get_property $pin slew_max]
          if {$driver ne "NULL" && $load ne "NULL" && ![[[$load getInst] getMaster] isBlock] && $slew > $slew_ps} {
            lassign [$driver getAvgXY] - dx dy
            lassign [$load getAvgXY] - lx ly
            set distance [expr {(abs($dx - $lx) + abs($dy - $ly)) / double($dbu)}]
            if {$distance > $reach_um} {
              dict set stages [get_full_name $pin] [list [[$driver getNet] getName] [expr {$dx + ($lx - $dx) / 8}] \
                [expr {$dy + ($ly - $dy) / 8}] $distance [get_full_name $previous] $slew $pin]
            }
          }
        }
        set previous $pin
      }
    }
    set index 0
    foreach {load stage} $stages {
      lassign $stage net x y distance driver slew load_pin
      set name lmx_eco_setup_buffer_$index
      insert_buffer -buffer_cell $buffer_cell -load_pins $load_pin \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name
      lappend setup_buffers $name
      puts [format "eco hold: setup buffer %s on %s for %s, %.1f um from %s, %.0f ps of slew" $name $net $load $distance $driver $slew]
      incr index
    }
    puts "eco hold: [llength $setup_buffers] setup buffers"
  }
  # scan outputs (LMX_ECO_PORT_BUFFERS, a port pattern): once the chains are stitched again after
  # the tree, a chain's last register lies up to 50 um from its port, and the port buffer placed
  # for the old chain stood between them; the partition's scan_out[1] then came 592 ps after the
  # clock at SS, and the top missed its scan_out budget by 63.3 ps after its tree, across the die
  # (lmx_top/cts@8e51868); each port buffer moves to its pin and the register that feeds it
  # takes the strongest drive of its kind
  set moved {}
  if {[info exists ::env(LMX_ECO_PORT_BUFFERS)]} {
    set core [$block getCoreArea]
    foreach bterm [$block getBTerms] {
      if {[$bterm getIoType] ne "OUTPUT" || ![string match $::env(LMX_ECO_PORT_BUFFERS) [$bterm getName]]} {
        continue
      }
      set driver [[$bterm getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set buffer [$driver getInst]
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
      set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
      $buffer setPlacementStatus PLACED
      $buffer setLocation $x $y
      lappend moved $buffer
      set source [[[$buffer findITerm A] getNet] getFirstOutput]
      if {$source ne "NULL" && [regexp {^SDFHx\d_ASAP7_75t_(\w+)$} [[[$source getInst] getMaster] getName] -> vt]} {
        set register [$source getInst]
        $register setPlacementStatus PLACED
        $register swapMaster [[ord::get_db] findMaster SDFHx4_ASAP7_75t_$vt]
        lappend moved $register
      }
    }
    puts "eco hold: [llength $moved] port buffers and registers moved or resized"
  }

  set resized 0
  foreach inst $held {
    if {[[$inst getMaster] getName] ne [dict get $masters [$inst getName]]} {
      $inst setPlacementStatus PLACED
      incr resized
    }
  }
  detailed_placement
  # the misses are read again after each round, up to LMX_ECO_HOLD_ROUNDS: a cell at one load
  # of a net takes that load off the driver, whose other loads then see their data earlier; one
  # round left g_lane[10]'s SRAM address input at -1.6 ps at FF, 9.6 ps below the margin, behind
  # an inverter whose other loads had taken cells (lmx_top/route@b85595c)
  set inserted 0
  set rounds [expr {[info exists ::env(LMX_ECO_HOLD_ROUNDS)] ? $::env(LMX_ECO_HOLD_ROUNDS) : 1}]
  for {set round 1} {$round <= $rounds} {incr round} {
    set added [lmx_hold_cells $margin $cell $step $setup_cost 20.0 6 hold_eco_r$round]
    puts "eco hold: round $round, $added delay cells"
    incr inserted $added
    detailed_placement
    if {$added == 0} {
      break
    }
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # the nets at the new cells lose their wires and are routed again, and so do the nets of the
  # cells beside them in their row: a first run stopped with DRT-1231 (no access point) at the
  # scan enable of a flop beside a new cell, whose net had kept its old wire
  # LMX_ECO_REROUTE_PINS names further pins (instance/pin) whose nets are routed again
  set new_cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $masters [$inst getName]] || [[$inst getMaster] getName] ne [dict get $masters [$inst getName]] ||
        [lsearch -exact $moved $inst] >= 0} {
      lappend new_cells $inst
    }
  }
  set unrouted [lmx_eco_unroute $block $new_cells]
  set port_buffers [llength [lmap inst $moved { expr {[string match BUF* [[$inst getMaster] getName]] ? $inst : [continue]} }]]
  puts "eco hold: $inserted delay cells, $resized cells resized, $port_buffers port buffers moved, [llength $setup_buffers] setup buffers and [expr {[llength $new_cells] - $inserted - $resized - $port_buffers - [llength $setup_buffers]}] buffers added by slew repair, $unrouted nets to route again"
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $::env(LMX_DRC_REPORT) -droute_end_iter 64 -verbose 1

  # fill again
  lmx_eco_fill
  check_placement -verbose
}
write_db $::env(LMX_OUTPUT)
