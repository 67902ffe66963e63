# delay cells at the pins of hold misses on the routed database (flow/eco_hold.tcl)
# at the top, hclk's registers behind the clock gates read up to about 30 ps later against the
# free ones with global-route parasitics than with the placement estimate against which the
# clock tree stage repaired hold, and repair_timing -hold with global-route parasitics did not
# finish one pass in 15 minutes there; so each endpoint that still misses gets a short chain of
# delay cells at its pin, sized by its miss and bounded by its setup slack
# lmx_hold_cells margin cell step setup_cost setup_reserve max_cells prefix
#   margin        hold slack to reach at each endpoint (ps)
#   cell          the delay cell
#   step          the cell's delay counted against a hold miss, at the corner that misses (ps)
#   setup_cost    the cell's delay counted against setup slack, at the slow corner (ps)
#   setup_reserve setup slack that every endpoint keeps (ps)
#   max_cells     cells at one pin in one call
#   prefix        start of the new cells' and nets' names (insert_buffer without names crashed)
# returns the number of cells inserted; the caller runs it inside global_route
# -start_incremental and -end_incremental, legalizes the new cells and routes their nets
proc lmx_hold_cells {margin cell step setup_cost setup_reserve max_cells prefix} {
  set block [ord::get_db_block]
  set plan {}
  set ports 0
  set bound 0
  # path objects last only until the next search, so the misses are read out first
  set misses {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    set name [get_full_name $endpoint]
    if {[dict exists $misses $name]} {
      continue
    }
    if {[get_property $endpoint is_port]} {
      incr ports
      continue
    }
    dict set misses $name [list $endpoint [get_property $path slack]]
  }
  dict for {name miss} $misses {
    lassign $miss pin slack
    set need [expr {$margin - $slack}]
    set cells [expr {min($max_cells, int(ceil($need / $step)))}]
    set setup [get_property $pin slack_max]
    if {$setup ne "" && $setup < 1e20} {
      set allowed [expr {int(floor(($setup - $setup_reserve) / $setup_cost))}]
      if {$allowed < $cells} {
        set cells [expr {max(0, $allowed)}]
        incr bound
      }
    }
    if {$cells > 0} {
      dict set plan $name [list $pin $cells]
    }
  }
  set inserted 0
  # insert_buffer legalizes each new cell through the detailed placer, whose grid exists only
  # after one detailed_placement in the session (without it, a floating-point exception)
  # with global-route parasitics, each insert_buffer reroutes the dirty nets in the incremental
  # global router before it returns (about a minute a cell at the top); ::lmx_hold_cells_parasitics
  # names the estimate to switch to once the misses are read, such as -placement
  if {[dict size $plan] && [info exists ::lmx_hold_cells_parasitics]} {
    estimate_parasitics $::lmx_hold_cells_parasitics
  }
  if {[dict size $plan]} {
    detailed_placement
  }
  dict for {name step_plan} $plan {
    lassign $step_plan pin cells
    # at a block's pin whose net has that pin as its only load and a buffer as its driver, the
    # cells go at the buffer's input, so that the buffer still drives the pin: a BUFx2 at the
    # pin drove a partition's scan input (19 fF) with 155 ps of slew at SS, against the 80 ps
    # that the partition's view allows (lmx_top/route@bf654c0); the hold check at the pin sees
    # the same delay either way
    set pin [lmx_hold_cells_target $pin]
    # at a cell's pin the cells go at the pin; at a macro's pin insert_buffer places them itself
    # (a location on the macro stopped it in the legalizer with a floating-point exception)
    set iterm [sta::sta_to_db_pin $pin]
    set location {}
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set box [$iterm getBBox]
      set location [list -location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]]
    }
    for {set i 0} {$i < $cells} {incr i} {
      insert_buffer -buffer_cell $cell -load_pins $pin {*}$location \
        -buffer_name ${prefix}_$inserted -net_name ${prefix}_net_$inserted
      incr inserted
    }
  }
  puts "hold cells: [dict size $plan] endpoints, $inserted cells of $cell, $bound bounded by setup slack, $ports output ports left"
  return $inserted
}

# the pin that a hold miss at pin gets its cells at: the pin itself, or for a block's pin that
# is its net's only load, the input of the buffer that drives it
proc lmx_hold_cells_target {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isBlock]} {
    return $pin
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 2} {
    return $pin
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return $pin
  }
  set input [[$driver getInst] findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return $pin
  }
  return [get_pins [[$driver getInst] getName]/A]
}
