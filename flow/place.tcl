source flow/libraries.tcl
read_db $::env(LMX_INPUT)
source $platform/setRC.tcl
source flow/constraints.tcl

set_dont_use $::env(LMX_PLACE_DONT_USE)
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(LMX_SIGNAL_LAYERS) -clock $::env(LMX_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(LMX_SIGNAL_LAYERS) 0.25

# port buffers
buffer_ports -inputs -outputs

# global placement
# at the top the timing-driven passes stop with RSZ-2008 while rebuffering a port buffer's long
# net, so the top is placed for wire length and routing and repaired afterwards
set drivers [expr {$::env(LMX_TIMING_DRIVEN) ? "-timing_driven" : ""}]
global_placement {*}$drivers -routability_driven -density $::env(LMX_PLACE_DENSITY)

# tie cells beside their loads; synthesis leaves one of each for the whole level
foreach tie {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
  repair_tie_fanout -separation 0.5 -max_fanout 64 $tie
}

# electrical repair
estimate_parasitics -placement
repair_design
detailed_placement

# setup repair
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement

# placement regions have served their purpose here, and check_placement fails on a design that
# still holds them (a vector range error), so they are removed before the check
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
check_placement -verbose

# supplies of the cells added since the grid
global_connect

# reports
estimate_parasitics -placement
report_design_area
write_db $::env(LMX_OUTPUT)
source flow/timing_report.tcl
