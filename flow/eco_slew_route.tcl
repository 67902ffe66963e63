# data slew on the routed database after the hold ECO (with LMX_ECO_SLEW_MARGIN), one pass a
# session, each on a fresh extraction: the nets that the hold ECO routes again beside its new
# cells can take longer ways, and one scan flop's net went from 277 to 329 ps at SS there, over
# the 320 ps limit (lmx_top/route@bf654c0); the driver of each pin over its limit takes a
# stronger drive, and its nets and its neighbours' are routed again
# the extraction runs in a session of its own: after extract_parasitics in the routing session,
# detailed_route stopped on 4,683 untouched nets with 'checkConnectivity break'
# with no pin over its limit, or none whose driver has a stronger drive, the session writes
# nothing and says so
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
set_routing_layers -signal $::env(LMX_SIGNAL_LAYERS) -clock $::env(LMX_CLOCK_LAYERS)
set_dont_use $::env(LMX_PLACE_DONT_USE)
set block [ord::get_db_block]

set drivers [lmx_eco_slew_pins]
if {![dict size $drivers]} {
  puts "eco slew: no pin over its limit after routing"
  exit
}
remove_fillers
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
set changed {}
foreach inst $held {
  if {[[$inst getMaster] getName] ne [dict get $before [$inst getName]]} {
    $inst setPlacementStatus PLACED
    lappend changed $inst
  }
}
if {[llength $changed]} {
  detailed_placement
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
if {![llength $changed]} {
  puts "eco slew: no driver could be swapped"
  exit
}
set unrouted [lmx_eco_unroute $block $changed]
puts "eco slew: [llength $changed] cells swapped after routing, $unrouted nets to route again"
global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(LMX_DRC_REPORT) -droute_end_iter 64 -verbose 1
lmx_eco_fill
check_placement -verbose
write_db $::env(LMX_OUTPUT)
