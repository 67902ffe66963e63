source flow/libraries.tcl
read_db $::env(LMX_INPUT)
source $platform/setRC.tcl
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]

set_dont_use $::env(LMX_PLACE_DONT_USE)
set_routing_layers -signal $::env(LMX_SIGNAL_LAYERS) -clock $::env(LMX_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(LMX_SIGNAL_LAYERS) 0.25

# global route
pin_access
# at the top, a few hundred overflowing edges at the register file, the crossbar and the
# pass-through mouth are left to the detailed router, which the congestion passes only delay
set congestion [expr {[info exists ::env(LMX_CONGESTION_ITERATIONS)] ? \
  [list -congestion_iterations $::env(LMX_CONGESTION_ITERATIONS) -allow_congestion] : [list -congestion_iterations 50]}]
global_route {*}$congestion -congestion_report_file $::env(LMX_CONGESTION_REPORT) -verbose

# repair with global-route parasitics, at the slow and the fast corner
estimate_parasitics -global_routing
repair_design -slew_margin [expr {[info exists ::env(LMX_SLEW_MARGIN)] ? $::env(LMX_SLEW_MARGIN) : 0}]
# LMX_SETUP_MARGIN keeps setup slack in hand for what routing takes (the partition's out_data
# outputs lost about 20 ps from global to detailed route)
set setup_margin [expr {[info exists ::env(LMX_SETUP_MARGIN)] ? $::env(LMX_SETUP_MARGIN) : 0}]
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
# at the top, hold repair with global-route parasitics ran for over 15 minutes without one
# pass, so it is left to the routed database there
# inputs that hold repair leaves alone (LMX_HOLD_SKIP_INPUTS, flow/cts.tcl), restored after it
if {![info exists ::env(LMX_SKIP_ROUTE_HOLD)]} {
  if {[info exists ::env(LMX_HOLD_SKIP_INPUTS)]} {
    set_false_path -hold -from [get_ports $::env(LMX_HOLD_SKIP_INPUTS)]
  }
  repair_timing -hold -hold_margin $::env(LMX_HOLD_MARGIN) -allow_setup_violations
  if {[info exists ::env(LMX_HOLD_SKIP_INPUTS)]} {
    source flow/constraints.tcl
    set_propagated_clock [all_clocks]
  }
}
# the incremental session takes the congestion setting too: the hold cells' timing queries reroute
# the moved cells' nets, which stopped with GRT-0232 at the top's few overflowing edges
global_route -start_incremental {*}[lrange $congestion 2 end]
detailed_placement
# LMX_ROUTE_HOLD_CELLS (cell, its hold step and setup cost in ps, hold margin in ps): delay cells at
# the pins that miss hold with global-route parasitics (flow/hold_cells.tcl), so that the
# detailed router routes them with the rest; the top's hold ECO on the routed database stopped
# twice on DRT-1231 (lmx_top/route@d26f4ec), and global-route parasitics read its hclk misses
# within 5 ps of the extracted ones there (29.2 against 24.0 ps)
if {[info exists ::env(LMX_ROUTE_HOLD_CELLS)]} {
  source flow/hold_cells.tcl
  lassign $::env(LMX_ROUTE_HOLD_CELLS) cell step setup_cost margin
  set ::lmx_hold_cells_parasitics -placement
  lmx_hold_cells $margin $cell $step $setup_cost 20.0 6 hold_route
  detailed_placement
  # the new cells' input nets get the same slew repair as the rest: a delay cell put at its
  # load pin, far from its driver, saw 421 ps of slew at SS after routing (lmx_top/route@11ab7cf)
  repair_design -slew_margin [expr {[info exists ::env(LMX_SLEW_MARGIN)] ? $::env(LMX_SLEW_MARGIN) : 0}]
  detailed_placement
}
global_route -end_incremental {*}[lrange $congestion 2 end] -congestion_report_file $::env(LMX_CONGESTION_REPORT).repair
check_placement -verbose
global_connect

# reports
estimate_parasitics -global_routing
report_design_area
write_db $::env(LMX_OUTPUT)
write_guides $::env(LMX_OUTPUT).guides
source flow/timing_report.tcl
