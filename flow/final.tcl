source flow/libraries.tcl
read_db $::env(LMX_INPUT)
source $platform/setRC.tcl

# the database and the DEF first, since extraction drops the router's patches
set prefix $::env(LMX_OUTPUT_PREFIX)
write_db $prefix.odb
write_def $prefix.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $prefix.v

# parasitics, one rule set for every corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $prefix.spef

# the SPEF read back serves every loaded corner, where the extraction gave only the first
read_spef $prefix.spef

# timing with extracted parasitics
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
report_design_area
report_clock_skew
source flow/timing_report.tcl
