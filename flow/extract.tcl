source flow/libraries.tcl
read_db $::env(LMX_INPUT)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(LMX_OUTPUT)
