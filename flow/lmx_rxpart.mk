export PLATFORM         = asap7
export DESIGN_NAME      = lmx_rxpart
export DESIGN_NICKNAME  = lmx_rxpart

# sources and constraints
export VERILOG_FILES    = $(sort $(wildcard rtl/*.sv))
export SDC_FILE         = constraints/lmx_rxpart.sdc
export SYNTH_HDL_FRONTEND = slang

# slow corner, three thresholds, LVT flops and clock buffers
export CORNER           = WC
export ASAP7_USE_VT     = LVT RVT SLVT

# synthesis
export SYNTH_SCRIPT     = flow/synth.tcl
export SYNTH_ARGS       = -noabc
export ADDER_MAP_FILE   =
export ABC_AREA         = 1
export ABC_CLOCK_PERIOD_IN_PS = 941
export SYNTH_HIERARCHICAL = 0
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_CLOCKGATE_MIN = 8
