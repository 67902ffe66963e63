read_sdc $::env(LMX_SDC)

# test controls
# the flow leaves scan_en and test_mode free, so that the scan paths are repaired together with
# the functional ones; both are static in each mode, so nothing is timed from them here
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_false_path -from [get_ports {scan_en test_mode}]
