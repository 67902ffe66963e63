source flow/libraries.tcl
read_db $::env(LMX_INPUT)
source $platform/setRC.tcl

# timing view of one corner
# the views are taken from the database after the clock tree and global route, with estimated
# wires, so that the top can start while the partition is detail routed
# the session holds this corner alone, and the SDC is read without its driving cells, which
# write_timing_model would otherwise count into every arc
set ::env(LMX_TIMING_VIEW) 1
set ::clock_tree_built 1
read_sdc $::env(LMX_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
write_timing_model -library_name lmx_rxpart_$corner -cell_name lmx_rxpart $::env(LMX_OUTPUT_LIB)

# physical view
if {[info exists ::env(LMX_OUTPUT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LMX_OUTPUT_LEF)
}
