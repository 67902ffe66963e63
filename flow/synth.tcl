source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# replicated registers
# copies that the RTL places beside each SRAM pair have equal inputs, and opt_merge
# would fold them into one flop that drives the whole row
if {[env_var_exists_and_non_empty SYNTH_REPLICATED]} {
  foreach pattern $::env(SYNTH_REPLICATED) {
    setattr -set keep 1 {*}$pattern
  }
}

# coarse
if {$::env(SYNTH_HIERARCHICAL)} {
  synth -run :fine
  convert_liberty_areas
  keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
  synth -flatten -run coarse:fine {*}$::env(SYNTH_ARGS)
} else {
  synth -flatten -run :fine {*}$::env(SYNTH_ARGS)
}

# fine
synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS)
chformal -remove
delete t:\$print
renames -wire
opt -purge

# clock gates
# each group of flops that share a clock and an enable gets one ICG; the test enable is
# tied low here and joined to scan_en when the chains are stitched
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(SYNTH_CLOCKGATE_MIN)

# flops and logic
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap -liberty [lindex $::env(WC_NLDM_DFF_LIB_FILE) 0] {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
