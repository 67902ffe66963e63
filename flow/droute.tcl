source flow/libraries.tcl
read_db $::env(LMX_INPUT)
source $platform/setRC.tcl
read_guides $::env(LMX_INPUT).guides
set_routing_layers -signal $::env(LMX_SIGNAL_LAYERS) -clock $::env(LMX_CLOCK_LAYERS)

# detailed route
detailed_route -output_drc $::env(LMX_DRC_REPORT) -droute_end_iter 64 -verbose 1

# fill every gap in the rows
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $::env(LMX_OUTPUT)
