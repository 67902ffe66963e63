source flow/libraries.tcl
read_db $::env(LMX_INPUT)
read_spef $::env(LMX_SPEF)

# constraints of one mode on the routed clock trees
# the port budgets' reference registers are picked here on the extracted layout and written
# as plain pins, so the file needs no helper procs
set ::clock_tree_built 1
read_sdc $::env(LMX_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 3 $::env(LMX_OUTPUT)
