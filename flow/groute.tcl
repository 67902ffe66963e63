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
global_route -congestion_iterations 50 -congestion_report_file $::env(LMX_CONGESTION_REPORT) -verbose

# repair with global-route parasitics, at the slow and the fast corner
estimate_parasitics -global_routing
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(LMX_HOLD_MARGIN) -allow_setup_violations
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(LMX_CONGESTION_REPORT).repair
check_placement -verbose
global_connect

# reports
estimate_parasitics -global_routing
report_design_area
write_db $::env(LMX_OUTPUT)
write_guides $::env(LMX_OUTPUT).guides
source flow/timing_report.tcl
