source flow/libraries.tcl
read_db $::env(LMX_INPUT)
source $platform/setRC.tcl

# timing view of one corner
# the views are taken from the routed database with its extracted SPEF: views from global route
# let the top start early, but their estimated clock latency differs from the routed block's,
# and a top balanced to them misses hold on the final views
# the session holds this corner alone, and the SDC is read without its driving cells, which
# write_timing_model would otherwise count into every arc
# the SPEF is read again after the SDC, whose loads are timed wrongly until then
set ::env(LMX_TIMING_VIEW) 1
set ::clock_tree_built 1
read_spef $::env(LMX_SPEF)
read_sdc $::env(LMX_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LMX_SPEF)
write_timing_model -library_name lmx_rxpart_$corner -cell_name lmx_rxpart $::env(LMX_OUTPUT_LIB)

# physical view
if {[info exists ::env(LMX_OUTPUT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LMX_OUTPUT_LEF)
}
