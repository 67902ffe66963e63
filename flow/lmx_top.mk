export PLATFORM         = asap7
export DESIGN_NAME      = lmx_top
export DESIGN_NICKNAME  = lmx_top

# sources and constraints; the partitions and the SRAMs are black boxes
export VERILOG_FILES    = $(sort $(wildcard rtl/*.sv))
export SDC_FILE         = constraints/lmx_top.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = lmx_rxpart
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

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
export SYNTH_REPLICATED = c:*g_pair*
