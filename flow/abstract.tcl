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

# the view's setup and hold constraints are scalars, whatever the input slew, and it sets no slew
# limit, so the top neither saw nor repaired 1,070 ps of slew at partition 3's PRBS lane select
# pins (flat timing of lmx_top/route@d26f4ec); the view takes the cells' own limit of 320 ps as
# its default, which the top's repair_design then keeps at the pins
set file [open $::env(LMX_OUTPUT_LIB)]
set text [read $file]
close $file
if {![regsub {(\n\s*time_unit\s*:\s*"1ps";)} $text "\\1\n  default_max_transition : 320;" text]} {
  error "no time_unit of 1ps in [file tail $::env(LMX_OUTPUT_LIB)]"
}
set file [open $::env(LMX_OUTPUT_LIB) w]
puts -nonewline $file $text
close $file

# physical view
if {[info exists ::env(LMX_OUTPUT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LMX_OUTPUT_LEF)
}
