# release 1.1: the top's synthesis settings on the patched copy of the RTL
include flow/lmx_top.mk
LMX_ECO_RTL ?= build/eco/src/rtl
export VERILOG_FILES = $(sort $(wildcard $(LMX_ECO_RTL)/*.sv))
export FLOW_VARIANT = eco
