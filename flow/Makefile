# Run from the project's root: make -f flow/Makefile TARGET
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
# the signed-off runs used 10 threads; the routers' results change with the count
THREADS ?= 10
BUILD := build/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3

# the platform sets its own list, so this one goes on each command line
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export DONT_USE_CELLS := $(DONT_USE)

# once the scan flops are in, repair may size them: the core_clk outputs have 150 ps from the edge
export LMX_PLACE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(BUILD) \
  NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)'
OPENROAD = TMPDIR=/tmp openroad -no_init -threads $(THREADS) -exit

# floorplan and placement settings
export LMX_UTILIZATION := 0.58
# routed over synthesized cell area, from lmx_rxpart/cts on the tree-order chains (5,435 um2 at the
# clock tree against 5,049 synthesized, and about 30 um2 more from routing's hold and slew repair)
export LMX_CELL_GROWTH := 1.08
export LMX_BAND_UM := 60
export LMX_PLACE_DENSITY := 0.65
PART_PLACE := LMX_SIGNAL_LAYERS=M2-M6 LMX_CLOCK_LAYERS=M4-M6 LMX_TIMING_DRIVEN=1
TOP_PLACE := LMX_SIGNAL_LAYERS=M2-M7 LMX_CLOCK_LAYERS=M4-M7 LMX_TIMING_DRIVEN=0

# clock tree and routing settings
PART_CHAINS := fclk {0 1 2 3 4 5 6 7} core_clk {8}
TOP_CHAINS := core_clk {36 37 38 39} serdes_tx_clk {40 41} hclk {42 43}
# hold is repaired with margin in the partition, since flat timing reads it a few ps worse; the
# SRAM inputs at the top get their own margin in the top's constraints
# the scan chains are stitched again along the built tree's leaves and hold repair may use the
# kit's delay cells, which took the partition's hold buffers at the tree from 6,220 to 800 (trials
# on the placements of 11ab7cf and 7a7c2ac)
PART_ROUTE := $(PART_PLACE) LMX_HOLD_MARGIN=8 LMX_SETUP_MARGIN=15 LMX_CORNERS='SS FF' LMX_CAPTURE_TRUNK=1 LMX_CAPTURE_BEFORE_MEAN=20 \
  LMX_RESTITCH=1 LMX_SCAN_CHAINS='$(PART_CHAINS)' LMX_HOLD_CELLS='HB*_ASAP7_75t_*' LMX_PORT_REGISTERS='out_*' \
  LMX_HOLD_SKIP_INPUTS='rx_data[*] rx_valid'
# setup ECO on the routed partition, 8 ps over its output budgets: in the core sized for 58% the
# out_data and out_level outputs missed their 150 ps by up to 5.4 ps at SS after routing, with every
# cell on them in SLVT (lmx_rxpart/route@7a7c2ac); the ECO's two-corner session reads those budgets
# about 4 ps looser than the sign-off command, which picks their reference register at each corner
# alone; hold cells at a 3 ps margin catch what the repair costs
# the scan outputs' port buffers move to their pins, and a net longer than 30 um on a path within
# the setup margin takes a buffer beside its driver where its load sees over 80 ps of slew (see
# flow/eco_hold.tcl)
PART_ECO := LMX_ECO_HOLD_CELLS='BUFx2_ASAP7_75t_R 10 25 3' LMX_ECO_HOLD_ROUNDS=3 LMX_ECO_SETUP_MARGIN=8 LMX_ECO_SETUP_BUFFERS='BUFx4f_ASAP7_75t_SL 30 80' LMX_ECO_PORT_BUFFERS='scan_out*'
# a slew margin for the data slew that routing added (lmx_top/route@d26f4ec), a setup margin for
# the partitions' inner paths that flat timing reads worse than their views (20 ps, since flat
# timing read core_clk 21.6 ps short where the flow read 18.0 ps of slack on
# lmx_top/route@b323b13), clock leaves of 16
# sinks within 30 um with their far registers moved to nearer leaves (leaves of 12 sinks within
# 20 um had still spread over 96 um and widened the skew on lmx_top/route@b323b13), buffers
# at the partitions' core_clk pins with repeaters at most 60 um apart; each SRAM clock pin lands
# at least 10 ps after the earliest register of its clock (the read clocks of lanes 11 and 10 had
# come 21.5 and 10.9 ps before it at SS on lmx_top/route@a280091)
TOP_ROUTE := $(TOP_PLACE) LMX_HOLD_MARGIN=10 LMX_SETUP_MARGIN=20 LMX_SLEW_MARGIN=20 LMX_CORNERS='SS FF' LMX_BALANCE_GATED=hclk \
  LMX_HOLD_EXTRA='serdes_tx_clk 10' LMX_LEAF_REACH=20 LMX_BLOCK_CLOCK_BUFFERS=60 LMX_SRAM_CLOCK_WINDOW=10 \
  LMX_RESTITCH=1 LMX_SCAN_CHAINS='$(TOP_CHAINS)' LMX_HOLD_CELLS='HB*_ASAP7_75t_*'
# hold at the top: delay cells at the pins that miss with global-route parasitics (cell, its hold
# step and setup cost, margin in ps), since repair_timing -hold there did not finish a pass
TOP_GROUTE := LMX_CONGESTION_ITERATIONS=15 LMX_SKIP_ROUTE_HOLD=1 LMX_ROUTE_HOLD_CELLS='BUFx2_ASAP7_75t_R 10 25 12'
# hold ECO on the routed top: delay cell, its hold step and setup cost, and the hold margin (ps);
# the delay cells placed at global route left a few SRAM data inputs missing hold, which got no
# cell there (up to -29.4 ps with global-route parasitics at g_lane[7]'s wdata_in[24]; why the
# step did not see them is not settled); the ECO retries with the pins that its router reports
# without access (DRT-1231); the cells at global route left hold misses at 2 endpoints of up to
# 8.8 ps at SS in sign-off (lmx_top/route@b323b13), which a trial of this ECO on that run met in
# the flow's extracted timing; the ECO also repairs the data slew that routing added (25 pins
# over the limit at SS there), 10% below the limit
TOP_ECO := LMX_ECO_HOLD_CELLS='BUFx2_ASAP7_75t_R 10 25 8' LMX_ECO_HOLD_ROUNDS=3 LMX_ECO_SLEW_MARGIN=10

PART := $(BUILD)/lmx_rxpart
TOP := $(BUILD)/lmx_top
RTL := $(sort $(wildcard rtl/*.sv))
CORNERS := SS TT FF

.DELETE_ON_ERROR:

.PHONY: all synth-rxpart floorplan-rxpart place-rxpart views-rxpart synth-top floorplan-top place-top \
  check-rxpart check-top early-rxpart early-top ci gds-rxpart gds-top pictures FORCE
all: gds-rxpart views-rxpart place-top gds-top check-rxpart check-top

# A stage reruns when the content of its inputs or settings changes: each stage depends on a
# stamp that holds their hashes and is rewritten only when they differ.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis, by ORFS with the project's own script
$(PART)/synth.inputs: FORCE $(RTL) constraints/lmx_rxpart.sdc flow/lmx_rxpart.mk flow/synth.tcl
	$(call stamp,$(DONT_USE))
$(PART)/1_synth.v: $(PART)/synth.inputs
	rm -f $(BUILD)/results/asap7/lmx_rxpart/base/1_*
	$(ORFS) DESIGN_CONFIG=flow/lmx_rxpart.mk $(BUILD)/results/asap7/lmx_rxpart/base/1_2_yosys.v > $(PART)/1_synth.log 2>&1
	cp $(BUILD)/results/asap7/lmx_rxpart/base/1_2_yosys.v $@
	cp $(BUILD)/reports/asap7/lmx_rxpart/base/synth_stat.txt $(PART)/synth_stat.txt
synth-rxpart: $(PART)/1_synth.v

$(TOP)/synth.inputs: FORCE $(RTL) constraints/lmx_top.sdc flow/lmx_top.mk flow/synth.tcl
	$(call stamp,$(DONT_USE))
$(TOP)/1_synth.v: $(TOP)/synth.inputs
	rm -f $(BUILD)/results/asap7/lmx_top/base/1_*
	$(ORFS) DESIGN_CONFIG=flow/lmx_top.mk $(BUILD)/results/asap7/lmx_top/base/1_2_yosys.v > $(TOP)/1_synth.log 2>&1
	cp $(BUILD)/results/asap7/lmx_top/base/1_2_yosys.v $@
	cp $(BUILD)/reports/asap7/lmx_top/base/synth_stat.txt $(TOP)/synth_stat.txt
synth-top: $(TOP)/1_synth.v

# partition
$(PART)/floorplan.inputs: FORCE $(PART)/1_synth.v flow/floorplan_rxpart.tcl flow/outline.tcl flow/libraries.tcl
	$(call stamp,$(LMX_UTILIZATION) $(LMX_CELL_GROWTH) $(LMX_BAND_UM))
$(PART)/2_floorplan.odb: $(PART)/floorplan.inputs
	LMX_NETLIST=$(PART)/1_synth.v LMX_OUTPUT=$@ $(OPENROAD) flow/floorplan_rxpart.tcl > $(PART)/2_floorplan.log 2>&1
floorplan-rxpart: $(PART)/2_floorplan.odb

$(PART)/pdn.inputs: FORCE $(PART)/2_floorplan.odb flow/pdn_rxpart.tcl
	$(stamp)
$(PART)/3_pdn.odb: $(PART)/pdn.inputs
	LMX_INPUT=$(PART)/2_floorplan.odb LMX_OUTPUT=$@ $(OPENROAD) flow/pdn_rxpart.tcl > $(PART)/3_pdn.log 2>&1

$(PART)/scan.inputs: FORCE $(PART)/3_pdn.odb flow/scan.tcl
	$(call stamp,$(PART_CHAINS) $(LMX_PLACE_DENSITY) $(DONT_USE))
$(PART)/4_scan.odb: $(PART)/scan.inputs
	LMX_INPUT=$(PART)/3_pdn.odb LMX_OUTPUT=$@ LMX_SCAN_REPORT=$(PART)/scan_chains.txt LMX_SCAN_CHAINS='$(PART_CHAINS)' \
	  $(OPENROAD) flow/scan.tcl > $(PART)/4_scan.log 2>&1

$(PART)/place.inputs: FORCE $(PART)/4_scan.odb flow/place.tcl flow/timing_report.tcl constraints/lmx_rxpart.sdc
	$(call stamp,$(LMX_PLACE_DENSITY) $(LMX_PLACE_DONT_USE) $(PART_PLACE))
$(PART)/5_place.odb: $(PART)/place.inputs
	$(PART_PLACE) LMX_MODE=func LMX_SDC=constraints/lmx_rxpart.sdc LMX_INPUT=$(PART)/4_scan.odb LMX_OUTPUT=$@ \
	  LMX_TIMING_REPORT=$(PART)/place_timing.txt LMX_PATH_REPORT=$(PART)/place_paths.txt \
	  $(OPENROAD) flow/place.tcl > $(PART)/5_place.log 2>&1
place-rxpart: $(PART)/5_place.odb

# partition views for the top, one corner a session, the three side by side
# each input's setup and hold are tabled at LMX_VIEW_INPUT_SLEWS, and LMX_VIEW_INPUT_LIMIT is its slew limit
VIEW_SETTINGS := LMX_VIEW_INPUT_SLEWS='0 40 80 160 320' LMX_VIEW_INPUT_LIMIT=80
$(PART)/views.inputs: FORCE $(PART)/6_final.odb $(PART)/6_final.spef flow/abstract.tcl constraints/lmx_rxpart.sdc
	$(call stamp,$(VIEW_SETTINGS))
$(PART)/lmx_rxpart.lef $(foreach corner,$(CORNERS),$(PART)/lmx_rxpart_$(corner).lib) &: $(PART)/views.inputs
	LMX_CORNER=SS LMX_MODE=func LMX_SDC=constraints/lmx_rxpart.sdc LMX_INPUT=$(PART)/6_final.odb LMX_SPEF=$(PART)/6_final.spef \
	  LMX_OUTPUT_LIB=$(PART)/lmx_rxpart_SS.lib LMX_OUTPUT_LEF=$(PART)/lmx_rxpart.lef $(VIEW_SETTINGS) \
	  $(OPENROAD) flow/abstract.tcl > $(PART)/views_SS.log 2>&1 & ss=$$!; \
	for corner in TT FF; do \
	  LMX_CORNER=$$corner LMX_MODE=func LMX_SDC=constraints/lmx_rxpart.sdc LMX_INPUT=$(PART)/6_final.odb LMX_SPEF=$(PART)/6_final.spef \
	    LMX_OUTPUT_LIB=$(PART)/lmx_rxpart_$$corner.lib $(VIEW_SETTINGS) $(OPENROAD) flow/abstract.tcl > $(PART)/views_$$corner.log 2>&1 & \
	  eval pid_$$corner=$$!; \
	done; \
	wait $$ss && wait $$pid_TT && wait $$pid_FF
views-rxpart: $(PART)/lmx_rxpart.lef

# clock tree, global route, detailed route, final files and GDS of a level
# $(1) level, $(2) its folder, $(3) settings, $(4) macro views, $(5) the placed database,
# $(6) global route settings, $(7) timing views that the clock tree and later stages read,
# $(8) settings of the hold ECO on the routed database, $(9) the database that the final stage reads
define route_stages
$(2)/cts.inputs: FORCE $(5) $(7) flow/cts.tcl flow/restitch.tcl flow/constraints.tcl flow/libraries.tcl flow/timing_report.tcl constraints/$(1).sdc
	$$(call stamp,$(3) $(LMX_PLACE_DONT_USE))
$(2)/6_1_cts.odb: $(2)/cts.inputs
	$(4) $(3) LMX_MODE=func LMX_SDC=constraints/$(1).sdc LMX_INPUT=$(5) LMX_OUTPUT=$$@ LMX_SCAN_REPORT=$(2)/scan_chains.txt \
	  LMX_TIMING_REPORT=$(2)/cts_timing.txt LMX_PATH_REPORT=$(2)/cts_paths.txt \
	  $$(OPENROAD) flow/cts.tcl > $(2)/6_1_cts.log 2>&1

$(2)/groute.inputs: FORCE $(2)/6_1_cts.odb flow/groute.tcl flow/hold_cells.tcl
	$$(call stamp,$(3) $(LMX_PLACE_DONT_USE) $(6))
$(2)/6_2_groute.odb: $(2)/groute.inputs
	$(4) $(3) $(6) LMX_MODE=func LMX_SDC=constraints/$(1).sdc LMX_INPUT=$(2)/6_1_cts.odb LMX_OUTPUT=$$@ \
	  LMX_CONGESTION_REPORT=$(2)/congestion.rpt LMX_TIMING_REPORT=$(2)/groute_timing.txt LMX_PATH_REPORT=$(2)/groute_paths.txt \
	  $$(OPENROAD) flow/groute.tcl > $(2)/6_2_groute.log 2>&1

$(2)/droute.inputs: FORCE $(2)/6_2_groute.odb flow/droute.tcl
	$$(call stamp,$(3))
$(2)/6_3_route.odb: $(2)/droute.inputs
	$(4) $(3) LMX_INPUT=$(2)/6_2_groute.odb LMX_OUTPUT=$$@ LMX_DRC_REPORT=$(2)/route_drc.rpt \
	  $$(OPENROAD) flow/droute.tcl > $(2)/6_3_route.log 2>&1

$(2)/eco.inputs: FORCE $(2)/6_3_route.odb flow/extract.tcl flow/eco.tcl flow/eco_hold.tcl flow/hold_cells.tcl flow/eco_slew.tcl flow/eco_slew_route.tcl constraints/$(1).sdc
	$$(call stamp,$(3) $(LMX_PLACE_DONT_USE) $(8))
$(2)/6_4_eco.odb: $(2)/eco.inputs
	$(4) $(3) LMX_INPUT=$(2)/6_3_route.odb LMX_OUTPUT=$(2)/6_3_route.spef $$(OPENROAD) flow/extract.tcl > $(2)/6_4_extract.log 2>&1
	$(4) $(3) LMX_MODE=func LMX_SDC=constraints/$(1).sdc LMX_INPUT=$(2)/6_3_route.odb LMX_SPEF=$(2)/6_3_route.spef LMX_OUTPUT=$(2)/6_4_swap.odb \
	  LMX_TIMING_REPORT=$(2)/eco_timing.txt LMX_PATH_REPORT=$(2)/eco_paths.txt \
	  $$(OPENROAD) flow/eco.tcl > $(2)/6_4_eco.log 2>&1
	# the hold ECO again, up to twice, with the pins that its router found without access (DRT-1231)
	pins=''; for attempt in 1 2 3; do \
	  LMX_ECO_REROUTE_PINS="$$$$pins" $(4) $(3) $(8) LMX_MODE=func LMX_SDC=constraints/$(1).sdc LMX_INPUT=$(2)/6_4_swap.odb \
	    LMX_SPEF=$(2)/6_3_route.spef LMX_OUTPUT=$$@ LMX_DRC_REPORT=$(2)/eco_hold_drc.rpt \
	    $$(OPENROAD) flow/eco_hold.tcl > $(2)/6_4_hold.log 2>&1 && break; \
	  cp $(2)/6_4_hold.log $(2)/6_4_hold_$$$$attempt.log; \
	  found=$$$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(2)/6_4_hold.log); \
	  if [ -z "$$$$found" ] || [ $$$$attempt -eq 3 ]; then exit 1; fi; \
	  pins="$$$$pins $$$$found"; \
	done
	# data slew after the route, up to two passes, each on its own extraction (flow/eco_slew_route.tcl)
	$(if $(findstring LMX_ECO_SLEW_MARGIN,$(8)),for pass in 1 2; do \
	  rm -f $(2)/6_4_slew.odb; \
	  $(4) $(3) LMX_INPUT=$$@ LMX_OUTPUT=$(2)/6_4_eco.spef $$(OPENROAD) flow/extract.tcl > $(2)/6_4_slew_extract_$$$$pass.log 2>&1 || exit 1; \
	  $(4) $(3) $(8) LMX_MODE=func LMX_SDC=constraints/$(1).sdc LMX_INPUT=$$@ LMX_SPEF=$(2)/6_4_eco.spef \
	    LMX_OUTPUT=$(2)/6_4_slew.odb LMX_DRC_REPORT=$(2)/eco_slew_drc.rpt \
	    $$(OPENROAD) flow/eco_slew_route.tcl > $(2)/6_4_slew_$$$$pass.log 2>&1 || exit 1; \
	  test -f $(2)/6_4_slew.odb || break; \
	  mv $(2)/6_4_slew.odb $$@; \
	done)

$(2)/final.inputs: FORCE $(9) flow/final.tcl
	$$(call stamp,$(3))
$(2)/6_final.odb $(2)/6_final.def $(2)/6_final.v $(2)/6_final.spef &: $(2)/final.inputs
	$(4) $(3) LMX_MODE=func LMX_SDC=constraints/$(1).sdc LMX_INPUT=$(9) LMX_OUTPUT_PREFIX=$(2)/6_final \
	  LMX_TIMING_REPORT=$(2)/final_timing.txt LMX_PATH_REPORT=$(2)/final_paths.txt \
	  $$(OPENROAD) flow/final.tcl > $(2)/6_final.log 2>&1
endef
$(eval $(call route_stages,lmx_rxpart,$(PART),$(PART_ROUTE),,$(PART)/5_place.odb,,,$(PART_ECO),$(PART)/6_4_eco.odb))

# GDS, streamed from the DEF beside a layer technology generated for its folder
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(PART)/6_final.gds: $(PART)/6_final.def
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) --output $(PART)/klayout.lyt \
	  --lef-files $(CELL_LEFS) --reference-dir $(PART)
	klayout -zz -rd design_name=lmx_rxpart -rd in_def=$< -rd in_files='$(CELL_GDS)' -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(PART)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(PART)/6_gds.log 2>&1
gds-rxpart: $(PART)/6_final.gds

# top, with the partition's views and the SRAM
TOP_MACROS = LMX_MACRO_LEFS='$(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PART)/lmx_rxpart.lef' \
  LMX_MACRO_LIBS='$(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PART)/lmx_rxpart_%CORNER%.lib'

$(TOP)/floorplan.inputs: FORCE $(TOP)/1_synth.v $(PART)/lmx_rxpart.lef flow/floorplan_top.tcl flow/outline.tcl flow/libraries.tcl
	$(call stamp,$(LMX_BAND_UM))
$(TOP)/2_floorplan.odb: $(TOP)/floorplan.inputs
	$(TOP_MACROS) LMX_NETLIST=$(TOP)/1_synth.v LMX_OUTPUT=$@ $(OPENROAD) flow/floorplan_top.tcl > $(TOP)/2_floorplan.log 2>&1
floorplan-top: $(TOP)/2_floorplan.odb

$(TOP)/pdn.inputs: FORCE $(TOP)/2_floorplan.odb flow/pdn_top.tcl
	$(stamp)
$(TOP)/3_pdn.odb: $(TOP)/pdn.inputs
	$(TOP_MACROS) LMX_INPUT=$(TOP)/2_floorplan.odb LMX_OUTPUT=$@ $(OPENROAD) flow/pdn_top.tcl > $(TOP)/3_pdn.log 2>&1

$(TOP)/scan.inputs: FORCE $(TOP)/3_pdn.odb flow/scan.tcl
	$(call stamp,$(TOP_CHAINS) $(LMX_PLACE_DENSITY) $(DONT_USE))
$(TOP)/4_scan.odb: $(TOP)/scan.inputs
	$(TOP_MACROS) LMX_INPUT=$(TOP)/3_pdn.odb LMX_OUTPUT=$@ LMX_SCAN_REPORT=$(TOP)/scan_chains.txt LMX_SCAN_CHAINS='$(TOP_CHAINS)' \
	  $(OPENROAD) flow/scan.tcl > $(TOP)/4_scan.log 2>&1

$(TOP)/place.inputs: FORCE $(TOP)/4_scan.odb flow/place.tcl flow/timing_report.tcl constraints/lmx_top.sdc
	$(call stamp,$(LMX_PLACE_DENSITY) $(LMX_PLACE_DONT_USE) $(TOP_PLACE))
$(TOP)/5_place.odb: $(TOP)/place.inputs
	$(TOP_MACROS) $(TOP_PLACE) LMX_MODE=func LMX_SDC=constraints/lmx_top.sdc LMX_INPUT=$(TOP)/4_scan.odb LMX_OUTPUT=$@ \
	  LMX_TIMING_REPORT=$(TOP)/place_timing.txt LMX_PATH_REPORT=$(TOP)/place_paths.txt \
	  $(OPENROAD) flow/place.tcl > $(TOP)/5_place.log 2>&1

# trial global route of the placed top, with pictures of the layout and its congestion
$(BUILD)/lmx_top_congestion.png: $(TOP)/5_place.odb flow/congestion.tcl
	$(TOP_MACROS) $(TOP_PLACE) LMX_INPUT=$< LMX_IMAGES=$(BUILD) QT_QPA_PLATFORM=offscreen \
	  TMPDIR=/tmp openroad -no_init -gui -threads $(THREADS) flow/congestion.tcl > $(TOP)/congestion.log 2>&1
place-top: $(TOP)/5_place.odb $(BUILD)/lmx_top_congestion.png

# floorplan and scan targets
check-rxpart: $(PART)/5_place.odb
	$(PART_PLACE) LMX_LEVEL=partition LMX_INPUT=$< LMX_SCAN_CHAINS='$(PART_CHAINS)' \
	  $(OPENROAD) scripts/check_floorplan.tcl
check-top: $(TOP)/5_place.odb
	$(TOP_MACROS) $(TOP_PLACE) LMX_LEVEL=top LMX_INPUT=$< LMX_SCAN_CHAINS='$(TOP_CHAINS)' \
	  $(OPENROAD) scripts/check_floorplan.tcl

# early sign-off of each level
early-rxpart: $(PART)/5_place.odb
	signoff run signoff/lmx_rxpart.toml --early $< --out build/signoff/lmx_rxpart.early -j $(THREADS)
early-top: $(TOP)/1_synth.v
	signoff run signoff/lmx_top.toml --early $< --out build/signoff/lmx_top.early -j $(THREADS)

# continuous integration: the partition through placement, then its constraints, macros and supplies
ci: $(PART)/5_place.odb
	for mode in func shift; do \
	  LMX_MODE=$$mode LMX_INPUT=$< LMX_SDC=constraints/lmx_rxpart.sdc $(OPENROAD) flow/ci_check.tcl || exit 1; \
	done

# buffers at the clock ports that reach only partitions, and at the partition outputs that the
# bond reads (see flow/clock_ports.tcl)
TOP_OUTPUT_BUFFERS := BUFx4f_ASAP7_75t_SL out_resync out_level* out_marker
$(TOP)/ports.inputs: FORCE $(TOP)/5_place.odb flow/clock_ports.tcl
	$(call stamp,$(TOP_OUTPUT_BUFFERS))
$(TOP)/5_1_ports.odb: $(TOP)/ports.inputs
	$(TOP_MACROS) LMX_BLOCK_OUTPUT_BUFFERS='$(TOP_OUTPUT_BUFFERS)' LMX_MODE=func LMX_SDC=constraints/lmx_top.sdc LMX_INPUT=$(TOP)/5_place.odb LMX_OUTPUT=$@ \
	  $(OPENROAD) flow/clock_ports.tcl > $(TOP)/5_1_ports.log 2>&1

$(eval $(call route_stages,lmx_top,$(TOP),$(TOP_ROUTE),$(TOP_MACROS),$(TOP)/5_1_ports.odb,$(TOP_GROUTE),$(foreach corner,$(CORNERS),$(PART)/lmx_rxpart_$(corner).lib),$(TOP_ECO),$(TOP)/6_6_close.odb))

# connection ECO on the routed top, between the hold ECO and the final files (flow/eco_connect.tcl):
# the pins that flow/lmx_top_connect.txt lists go back to their synthesized drivers' nets, the
# partition output buffers lose the brackets of their names, and hold and the route are mended;
# then one data slew pass as after the hold ECO
$(TOP)/connect.inputs: FORCE $(TOP)/6_4_eco.odb flow/extract.tcl flow/eco_connect.tcl flow/eco_slew.tcl flow/eco_slew_route.tcl \
  flow/hold_cells.tcl flow/lmx_top_connect.txt constraints/lmx_top.sdc
	$(call stamp,$(TOP_ROUTE) $(LMX_PLACE_DONT_USE) $(TOP_ECO))
$(TOP)/6_5_connect.odb: $(TOP)/connect.inputs
	$(TOP_MACROS) $(TOP_ROUTE) LMX_INPUT=$(TOP)/6_4_eco.odb LMX_OUTPUT=$(TOP)/6_5_connect_in.spef $(OPENROAD) flow/extract.tcl > $(TOP)/6_5_extract.log 2>&1
	$(TOP_MACROS) $(TOP_ROUTE) $(TOP_ECO) LMX_ECO_CONNECT=flow/lmx_top_connect.txt LMX_MODE=func LMX_SDC=constraints/lmx_top.sdc \
	  LMX_INPUT=$(TOP)/6_4_eco.odb LMX_SPEF=$(TOP)/6_5_connect_in.spef LMX_OUTPUT=$@ LMX_DRC_REPORT=$(TOP)/eco_connect_drc.rpt \
	  $(OPENROAD) flow/eco_connect.tcl > $(TOP)/6_5_connect.log 2>&1
	rm -f $(TOP)/6_5_slew.odb
	$(TOP_MACROS) $(TOP_ROUTE) LMX_INPUT=$@ LMX_OUTPUT=$(TOP)/6_5_connect.spef $(OPENROAD) flow/extract.tcl > $(TOP)/6_5_slew_extract.log 2>&1
	$(TOP_MACROS) $(TOP_ROUTE) $(TOP_ECO) LMX_MODE=func LMX_SDC=constraints/lmx_top.sdc LMX_INPUT=$@ LMX_SPEF=$(TOP)/6_5_connect.spef \
	  LMX_OUTPUT=$(TOP)/6_5_slew.odb LMX_DRC_REPORT=$(TOP)/eco_connect_slew_drc.rpt $(OPENROAD) flow/eco_slew_route.tcl > $(TOP)/6_5_slew.log 2>&1
	if [ -f $(TOP)/6_5_slew.odb ]; then mv $(TOP)/6_5_slew.odb $@; fi

# closing ECO on the routed top, after the connection stage, timed one corner a session as the
# sign-off command times it (flow/eco_close.tcl): the sessions before it time the slow and the
# fast corner together, and the top of 9f1695c, built from an empty build folder, missed the hclk
# budget from ahb_hwdata[16] to ahb_hresp by 6.2 ps at SS in sign-off, with a register clock pin
# at 73.6 ps of slew at TT against the bound of 60; setup within LMX_CLOSE_SETUP_MARGIN (ps) at SS
# takes SLVT cells and then stronger drives where a stage's output slew is over
# LMX_CLOSE_SETUP_SLEW (ps), clock pins within LMX_CLOSE_CLOCK_SLEW_MARGIN (ps) of the bound at TT
# get a buffer of their own, and hold is mended after both, in one route
TOP_CLOSE := LMX_CLOSE_SETUP_MARGIN=5 LMX_CLOSE_SETUP_SLEW=80 LMX_CLOSE_CLOCK_SLEW_BOUND=60 LMX_CLOSE_CLOCK_SLEW_MARGIN=8 \
  LMX_CLOSE_CLOCK_BUFFER=BUFx4_ASAP7_75t_L
$(TOP)/close.inputs: FORCE $(TOP)/6_5_connect.odb flow/extract.tcl flow/eco_close.tcl flow/eco_slew.tcl flow/hold_cells.tcl \
  constraints/lmx_top.sdc
	$(call stamp,$(TOP_ROUTE) $(LMX_PLACE_DONT_USE) $(TOP_ECO) $(TOP_CLOSE))
$(TOP)/6_6_close.odb: $(TOP)/close.inputs
	rm -f $(TOP)/6_6_hold.odb $(TOP)/close_clock_pins.txt $(TOP)/close_resized.txt
	$(TOP_MACROS) $(TOP_ROUTE) LMX_INPUT=$(TOP)/6_5_connect.odb LMX_OUTPUT=$(TOP)/6_6_close_in.spef $(OPENROAD) flow/extract.tcl > $(TOP)/6_6_extract.log 2>&1
	$(TOP_MACROS) $(TOP_ROUTE) $(TOP_CLOSE) LMX_CORNERS=SS LMX_CLOSE_STEP=setup LMX_MODE=func LMX_SDC=constraints/lmx_top.sdc \
	  LMX_INPUT=$(TOP)/6_5_connect.odb LMX_SPEF=$(TOP)/6_6_close_in.spef LMX_OUTPUT=$(TOP)/6_6_setup.odb \
	  LMX_CLOSE_RESIZED=$(TOP)/close_resized.txt $(OPENROAD) flow/eco_close.tcl > $(TOP)/6_6_setup.log 2>&1
	$(TOP_MACROS) $(TOP_ROUTE) $(TOP_CLOSE) LMX_CORNERS=TT LMX_CLOSE_STEP=clocks LMX_MODE=func LMX_SDC=constraints/lmx_top.sdc \
	  LMX_INPUT=$(TOP)/6_6_setup.odb LMX_SPEF=$(TOP)/6_6_close_in.spef LMX_CLOSE_CLOCK_PINS=$(TOP)/close_clock_pins.txt \
	  $(OPENROAD) flow/eco_close.tcl > $(TOP)/6_6_clocks.log 2>&1
	test -f $(TOP)/close_clock_pins.txt && test -f $(TOP)/close_resized.txt
	# the hold session again, up to twice, with the pins that its router found without access
	# (DRT-1231), as in the ECO stage: the trial of this session on the rebuild of 9f1695c stopped
	# at the same pin as that rebuild's hold ECO
	pins=''; for attempt in 1 2 3; do \
	  LMX_ECO_REROUTE_PINS="$$pins" $(TOP_MACROS) $(TOP_ROUTE) $(TOP_ECO) $(TOP_CLOSE) LMX_CLOSE_STEP=hold LMX_MODE=func \
	    LMX_SDC=constraints/lmx_top.sdc LMX_INPUT=$(TOP)/6_6_setup.odb LMX_SPEF=$(TOP)/6_6_close_in.spef \
	    LMX_CLOSE_CLOCK_PINS=$(TOP)/close_clock_pins.txt LMX_CLOSE_RESIZED=$(TOP)/close_resized.txt LMX_OUTPUT=$(TOP)/6_6_hold.odb \
	    LMX_DRC_REPORT=$(TOP)/eco_close_drc.rpt $(OPENROAD) flow/eco_close.tcl > $(TOP)/6_6_hold.log 2>&1 && break; \
	  cp $(TOP)/6_6_hold.log $(TOP)/6_6_hold_$$attempt.log; \
	  found=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(TOP)/6_6_hold.log); \
	  if [ -z "$$found" ] || [ $$attempt -eq 3 ]; then exit 1; fi; \
	  pins="$$pins $$found"; \
	done
	if [ -f $(TOP)/6_6_hold.odb ]; then mv $(TOP)/6_6_hold.odb $(TOP)/6_6_closed.odb; else cp $(TOP)/6_6_setup.odb $(TOP)/6_6_closed.odb; fi
	# the figures of the closed database, each corner alone on its own extraction
	$(TOP_MACROS) $(TOP_ROUTE) LMX_INPUT=$(TOP)/6_6_closed.odb LMX_OUTPUT=$(TOP)/6_6_close.spef $(OPENROAD) flow/extract.tcl > $(TOP)/6_6_close_extract.log 2>&1
	for corner in SS TT; do \
	  $(TOP_MACROS) $(TOP_ROUTE) $(TOP_CLOSE) LMX_CORNERS=$$corner LMX_CLOSE_STEP=report LMX_MODE=func LMX_SDC=constraints/lmx_top.sdc \
	    LMX_INPUT=$(TOP)/6_6_closed.odb LMX_SPEF=$(TOP)/6_6_close.spef $(OPENROAD) flow/eco_close.tcl > $(TOP)/6_6_report_$$corner.log 2>&1 || exit 1; \
	  grep '^eco close:' $(TOP)/6_6_report_$$corner.log || exit 1; \
	done
	mv $(TOP)/6_6_closed.odb $@

# the top's GDS takes in the partition's; the SRAM has no layout and stays an empty cell
$(TOP)/6_final.gds: $(TOP)/6_final.def $(PART)/6_final.gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) --output $(TOP)/klayout.lyt \
	  --lef-files $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PART)/lmx_rxpart.lef --reference-dir $(TOP)
	GDS_ALLOW_EMPTY='fakeregfile.*' klayout -zz -rd design_name=lmx_top -rd in_def=$< -rd in_files='$(CELL_GDS) $(PART)/6_final.gds' \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(TOP)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(TOP)/6_gds.log 2>&1
gds-top: $(TOP)/6_final.gds

# pictures of the routed levels, the top's units and its congestion after global route
pictures: $(PART)/6_final.odb $(TOP)/6_final.odb $(TOP)/6_2_groute.odb
	QT_QPA_PLATFORM=offscreen LMX_INPUT=$(PART)/6_final.odb LMX_IMAGE=$(BUILD)/lmx_rxpart_layout.png LMX_IMAGE_WIDTH=400 \
	  TMPDIR=/tmp openroad -no_init -gui -threads $(THREADS) flow/picture.tcl > $(PART)/picture.log 2>&1
	$(TOP_MACROS) QT_QPA_PLATFORM=offscreen LMX_INPUT=$(TOP)/6_final.odb LMX_IMAGE=$(BUILD)/lmx_top_routed.png LMX_IMAGE_WIDTH=800 \
	  TMPDIR=/tmp openroad -no_init -gui -threads $(THREADS) flow/picture.tcl > $(TOP)/picture.log 2>&1
	$(TOP_MACROS) $(TOP_PLACE) LMX_INPUT=$(TOP)/6_2_groute.odb LMX_IMAGES=$(BUILD) QT_QPA_PLATFORM=offscreen \
	  TMPDIR=/tmp openroad -no_init -gui -threads $(THREADS) flow/congestion.tcl > $(TOP)/congestion_routed.log 2>&1
	$(TOP_MACROS) QT_QPA_PLATFORM=offscreen LMX_INPUT=$(TOP)/6_final.odb LMX_IMAGE=$(BUILD)/lmx_top_units.png LMX_IMAGE_WIDTH=600 \
	  TMPDIR=/tmp openroad -no_init -gui -threads $(THREADS) flow/picture_units.tcl > $(TOP)/picture_units.log 2>&1
	for picture in lmx_rxpart_layout lmx_top_routed lmx_top_congestion; do \
	  convert $(BUILD)/$$picture.png -resize 600x -colors 64 runs/$$picture.png || exit 1; \
	done
	convert $(BUILD)/lmx_top_units.png -level 0%,40% -resize 600x -colors 64 runs/lmx_top_units.png

# hand-off files of both levels, from the final databases as they stand
# no stage is rebuilt here, so a missing input stops the target
HANDOFF := build/handoff
HANDOFF_TOP ?= $(TOP)
HANDOFF_INPUTS = $(foreach level,$(PART) $(HANDOFF_TOP),$(addprefix $(level)/,6_final.odb 6_final.v 6_final.spef 6_final.gds)) \
  $(PART)/lmx_rxpart.lef $(foreach corner,$(CORNERS),$(PART)/lmx_rxpart_$(corner).lib)
.PHONY: handoff
handoff:
	@for file in $(HANDOFF_INPUTS); do \
	  test -s $$file || { echo "handoff: $$file is missing; make layout builds it"; exit 1; }; \
	done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/lmx_rxpart $(HANDOFF)/lmx_top $(HANDOFF)/logs

	for level in lmx_rxpart:$(PART) lmx_top:$(HANDOFF_TOP); do \
	  for type in gds v spef; do cp $${level#*:}/6_final.$$type $(HANDOFF)/$${level%%:*}/$${level%%:*}.$$type || exit 1; done; \
	done
	cp $(PART)/lmx_rxpart.lef $(foreach corner,$(CORNERS),$(PART)/lmx_rxpart_$(corner).lib) $(HANDOFF)/lmx_rxpart/

	pids=''; for corner in $(CORNERS); do \
	  lef=$$([ $$corner = SS ] && echo LMX_OUTPUT_LEF=$(HANDOFF)/lmx_top/lmx_top.lef); \
	  env $$lef $(TOP_MACROS) LMX_CORNER=$$corner LMX_MODE=func LMX_SDC=constraints/lmx_top.sdc LMX_INPUT=$(HANDOFF_TOP)/6_final.odb \
	    LMX_SPEF=$(HANDOFF_TOP)/6_final.spef LMX_OUTPUT_LIB=$(HANDOFF)/lmx_top/lmx_top_$$corner.lib $(VIEW_SETTINGS) \
	    $(OPENROAD) flow/abstract.tcl > $(HANDOFF)/logs/lmx_top_views_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status

	for mode in func shift; do \
	  LMX_CORNERS='SS FF' LMX_MODE=$$mode LMX_SDC=constraints/lmx_rxpart.sdc LMX_INPUT=$(PART)/6_final.odb LMX_SPEF=$(PART)/6_final.spef \
	    LMX_OUTPUT=$(HANDOFF)/lmx_rxpart/lmx_rxpart_$$mode.sdc $(OPENROAD) flow/handoff_sdc.tcl > $(HANDOFF)/logs/lmx_rxpart_$$mode.log 2>&1 || exit 1; \
	  $(TOP_MACROS) LMX_CORNERS='SS FF' LMX_MODE=$$mode LMX_SDC=constraints/lmx_top.sdc LMX_INPUT=$(HANDOFF_TOP)/6_final.odb LMX_SPEF=$(HANDOFF_TOP)/6_final.spef \
	    LMX_OUTPUT=$(HANDOFF)/lmx_top/lmx_top_$$mode.sdc $(OPENROAD) flow/handoff_sdc.tcl > $(HANDOFF)/logs/lmx_top_$$mode.log 2>&1 || exit 1; \
	done

# project's own checks of the routed levels, one corner and mode a session
# every session runs, so that one failure does not hide another; one SPEF serves both corners,
# since ASAP7 has a single extraction rule set
CHECK_TOP ?= $(TOP)
CHECKS ?= build/checks
STA = TMPDIR=/tmp sta -no_init -threads $(THREADS) -exit
FLAT_INPUTS = LMX_TOP_NETLIST=$(CHECK_TOP)/6_final.v LMX_PARTITION_NETLIST=$(PART)/6_final.v \
  LMX_TOP_SPEF=$(CHECK_TOP)/6_final.spef LMX_PARTITION_SPEF=$(PART)/6_final.spef

.PHONY: flat-timing clock-trees capture-lanes capture-tables slvt-share utilization-rxpart unannotated-nets connectivity own-checks cell-classes

flat-timing: $(CHECK_TOP)/6_final.odb $(PART)/6_final.odb
	@mkdir -p $(CHECKS)
	@status=0; for corner in SS FF; do for mode in func shift; do \
	  report=$(CHECKS)/flat_timing_$${corner}_$$mode; rm -f $$report.txt; \
	  $(FLAT_INPUTS) LMX_CORNER=$$corner LMX_MODE=$$mode LMX_REPORT=$$report.txt \
	    $(STA) scripts/flat_timing.tcl > $$report.log 2>&1 || status=1; \
	  grep '^PASS\|^FAIL\|^INFO\|^CHECK' $$report.txt 2>/dev/null || tail -3 $$report.log; \
	done; done; exit $$status

clock-trees: $(CHECK_TOP)/6_final.odb $(PART)/6_final.odb
	@mkdir -p $(CHECKS)
	@status=0; for corner in SS FF; do \
	  report=$(CHECKS)/clock_trees_$$corner; rm -f $$report.txt; \
	  $(FLAT_INPUTS) LMX_CORNER=$$corner LMX_MODE=func LMX_REPORT=$$report.txt \
	    $(STA) scripts/clock_trees.tcl > $$report.log 2>&1 || status=1; \
	  grep '^PASS\|^FAIL\|^INFO\|^CHECK' $$report.txt 2>/dev/null || tail -3 $$report.log; \
	done; exit $$status

# the per-lane capture tables of the hand-off
capture-lanes: $(CHECK_TOP)/6_final.odb $(PART)/6_final.odb
	@mkdir -p $(CHECKS)
	@status=0; for corner in SS FF; do \
	  report=$(CHECKS)/capture_lanes_$$corner; rm -f $$report.txt; \
	  $(FLAT_INPUTS) LMX_CORNER=$$corner LMX_MODE=func LMX_REPORT=$$report.txt \
	    $(STA) scripts/capture_lanes.tcl > $$report.log 2>&1 || status=1; \
	  grep '^PASS\|^FAIL\|^INFO\|^CHECK' $$report.txt 2>/dev/null || tail -3 $$report.log; \
	done; exit $$status

# the same tables as files in doc/capture, headed by LMX_RUN_NAME
# the built files are checked in the recipe, not listed as prerequisites, so that this target never
# starts a rebuild: a table that misses is still written, and the target fails
capture-tables:
	@test -n "$(LMX_RUN_NAME)" || { echo "capture-tables: set LMX_RUN_NAME, such as 'lmx_top/route@eda113d with lmx_rxpart/route@eda113d'"; exit 1; }
	@for file in $(TOP)/6_final.v $(PART)/6_final.v $(TOP)/6_final.spef $(PART)/6_final.spef; do \
	  test -f $$file || { echo "capture-tables: $$file missing"; exit 1; }; \
	done
	@mkdir -p $(CHECKS) doc/capture
	@status=0; for corner in SS FF; do \
	  report=$(CHECKS)/capture_lanes_$$corner; table=doc/capture/capture_lanes_$$corner.txt; rm -f $$report.txt; \
	  $(FLAT_INPUTS) LMX_CORNER=$$corner LMX_MODE=func LMX_REPORT=$$report.txt \
	    $(STA) scripts/capture_lanes.tcl > $$report.log 2>&1 || status=1; \
	  test -f $$report.txt || status=1; \
	  { echo "Generated by scripts/capture_lanes.tcl via make -f flow/Makefile capture-tables, from $(LMX_RUN_NAME)."; echo; \
	    cat $$report.txt 2>/dev/null || { echo "CHECK FAILED: the session ended without a report"; tail -3 $$report.log; }; } > $$table; \
	  grep '^PASS\|^FAIL\|^INFO\|^CHECK' $$table; \
	done; exit $$status

slvt-share: $(CHECK_TOP)/6_final.odb $(PART)/6_final.odb
	@mkdir -p $(CHECKS)
	@status=0; for level in partition:$(PART) top:$(CHECK_TOP); do \
	  report=$(CHECKS)/slvt_$${level%%:*}; rm -f $$report.txt; \
	  LMX_LEVEL=$${level%%:*} LMX_INPUT=$${level#*:}/6_final.odb LMX_REPORT=$$report.txt \
	    $(OPENROAD) scripts/slvt_share.tcl > $$report.log 2>&1 || status=1; \
	  grep '^PASS\|^FAIL\|^CHECK' $$report.txt 2>/dev/null || tail -3 $$report.log; \
	done; exit $$status

utilization-rxpart: $(PART)/6_final.odb
	@mkdir -p $(CHECKS)
	@report=$(CHECKS)/utilization_rxpart; rm -f $$report.txt; \
	  LMX_INPUT=$< LMX_REPORT=$$report.txt $(OPENROAD) scripts/partition_utilization.tcl > $$report.log 2>&1; status=$$?; \
	  grep '^PASS\|^FAIL\|^CHECK' $$report.txt 2>/dev/null || tail -3 $$report.log; exit $$status

# drivers that the flat session reads without parasitics must have no load
unannotated-nets: $(CHECK_TOP)/6_final.odb $(PART)/6_final.odb
	@mkdir -p $(CHECKS)
	@report=$(CHECKS)/unannotated_nets; rm -f $$report.txt; \
	  $(FLAT_INPUTS) LMX_CORNER=SS LMX_MODE=func LMX_REPORT=$$report.txt \
	    $(STA) scripts/unannotated_nets.tcl > $$report.log 2>&1; status=$$?; \
	  grep '^PASS\|^FAIL\|^INFO\|^CHECK' $$report.txt 2>/dev/null || tail -3 $$report.log; exit $$status

# every cell's input sources against the synthesized netlist, through buffers: the placement
# stage's repair left two top inputs on other units' nets (lmx_top/route@e9e86cd)
connectivity: $(CHECK_TOP)/6_final.odb $(PART)/6_final.odb
	@mkdir -p $(CHECKS)
	@status=0; for level in $(PART) $(CHECK_TOP); do \
	  report=$(CHECKS)/connectivity_$$(basename $$level).txt; rm -f $$report; \
	  python3 scripts/connectivity_check.py $$level/1_synth.v $$level/6_final.v > $$report 2>&1 || status=1; \
	  grep '^PASS\|^FAIL' $$report || { echo "FAIL: no verdict for $$level"; status=1; }; \
	done; exit $$status

own-checks: flat-timing clock-trees capture-lanes slvt-share utilization-rxpart unannotated-nets connectivity

# cells that each level gained after placement, by cause
cell-classes: $(PART)/5_place.odb $(PART)/6_final.odb $(TOP)/5_place.odb $(TOP)/6_final.odb
	@mkdir -p $(CHECKS)
	LMX_PLACED=$(PART)/5_place.odb LMX_INPUT=$(PART)/6_final.odb $(OPENROAD) scripts/post_place_cells.tcl > $(CHECKS)/cell_classes_rxpart.txt 2>&1
	$(TOP_MACROS) LMX_PLACED=$(TOP)/5_place.odb LMX_INPUT=$(TOP)/6_final.odb $(OPENROAD) scripts/post_place_cells.tcl > $(CHECKS)/cell_classes_top.txt 2>&1
