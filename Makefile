SHELL := /bin/bash
export TMPDIR := /tmp
THREADS ?= 10
FLOW := $(MAKE) --no-print-directory -f flow/Makefile THREADS=$(THREADS)
SIGNOFF := signoff run -j $(THREADS)
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: help lint xcheck fifo-reset scan-rxpart scan-top signoff-top-side own-checks layout layout-top signoff signoff-side signoff-rxpart signoff-top bench bench-rxpart bench-top synth place views early check ci ci-bench-side ci-flow-side ci-flow ci-early-rxpart ci-early-top ci-check handoff

help:
	@echo "lint          verilator lint of the RTL"
	@echo "bench         sign-off's lock, design, bench, mutants and coverage checks at both levels"
	@echo "synth place   the flow through placement at both levels"
	@echo "early         sign-off --early at both levels"
	@echo "check         floorplan and scan targets of the placed levels"
	@echo "ci            what continuous integration runs"
	@echo "layout        both levels to GDS, with the partition's views"
	@echo "signoff       layout, the sign-off command at both levels and the project's own checks"
	@echo "handoff       GDS, netlists, SPEF, SDC by mode, LEF and Liberty of both levels"

lint:
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-DECLFILENAME --top-module lmx_top \
	  models/fakeregfile_64x64.v $(RTL)

# function checks, each level in its own folder
bench-rxpart:
	$(SIGNOFF) signoff/lmx_rxpart.toml --only lock,design,bench,mutants,coverage --out build/signoff/lmx_rxpart.bench
bench-top:
	$(SIGNOFF) signoff/lmx_top.toml --only lock,design,bench,mutants,coverage --out build/signoff/lmx_top.bench
bench: bench-rxpart bench-top

# flow
synth:
	$(FLOW) synth-rxpart synth-top
place:
	$(FLOW) place-rxpart views-rxpart place-top
views:
	$(FLOW) views-rxpart
early:
	$(FLOW) early-rxpart early-top
check:
	$(FLOW) check-rxpart check-top

# every step runs, so that one failure does not hide another
ci-flow:
	$(FLOW) ci
ci-early-rxpart:
	$(FLOW) early-rxpart
ci-early-top:
	$(FLOW) early-top
ci-check:
	$(FLOW) check-rxpart
# two sides side by side: the function checks on THREADS cores, and the flow through placement
# with its checks on CI_FLOW_THREADS, so that CI keeps within its 20-minute aim on a 2 GHz machine;
# the sides share no target or folder, and each keeps its own order
CI_FLOW_THREADS ?= 4
ci:
	$(MAKE) -j 2 -k --output-sync=line ci-bench-side ci-flow-side
ci-bench-side:
	$(MAKE) -k lint fifo-reset bench-rxpart bench-top
ci-flow-side:
	$(MAKE) -k ci-flow ci-early-rxpart ci-early-top ci-check THREADS=$(CI_FLOW_THREADS)

# four-state simulation of the RTL: no control output unknown after the minimum resets
xcheck:
	mkdir -p build/sim
	iverilog -g2012 -o build/sim/xcheck.vvp -s lmx_top_xcheck_tb sim/lmx_top_xcheck_tb.sv models/fakeregfile_64x64.v $(RTL)
	timeout 600 vvp -n build/sim/xcheck.vvp > build/sim/xcheck.log 2>&1; status=$$?; cat build/sim/xcheck.log; \
	  test $$status -eq 0 && grep -q '^PASS:' build/sim/xcheck.log

# the partition FIFO alone: fclk resets in traffic that reach the clear request an edge late
fifo-reset:
	mkdir -p build/sim
	verilator --binary --timing -j 2 -Wno-ZERODLY --top-module lmx_fifo_reset_tb -Mdir build/sim/fifo_reset \
	  sim/lmx_fifo_reset_tb.sv rtl/lmx_sync.sv rtl/lmx_event_toggle.sv rtl/lmx_fifo_clear.sv rtl/lmx_rx_fifo.sv
	timeout 600 build/sim/fifo_reset/Vlmx_fifo_reset_tb +verilator+quiet > build/sim/fifo_reset.log 2>&1; status=$$?; \
	  cat build/sim/fifo_reset.log; test $$status -eq 0 && tail -n 1 build/sim/fifo_reset.log | grep -q '^PASS:'

# scan shift through every chain of the final netlists
scan-rxpart:
	python3 scripts/scan_shift.py --partition-netlist build/flow/lmx_rxpart/6_final.v \
	  --partition-chains build/flow/lmx_rxpart/scan_chains.txt --work build/sim/scan_rxpart
scan-top:
	python3 scripts/scan_shift.py --partition-netlist build/flow/lmx_rxpart/6_final.v \
	  --partition-chains build/flow/lmx_rxpart/scan_chains.txt --top-netlist build/flow/lmx_top/6_final.v \
	  --top-chains build/flow/lmx_top/scan_chains.txt --work build/sim/scan_top

# both levels to GDS, the partition first
layout:
	$(FLOW) gds-rxpart views-rxpart gds-top

# hand-off files in build/handoff, from the routed levels as they stand
handoff:
	$(FLOW) handoff

# full sign-off, partition first, since the top's run reads the partition's
# full runs write their figures to runs/signoff.csv
signoff-rxpart:
	$(SIGNOFF) signoff/lmx_rxpart.toml --record
signoff-top:
	$(SIGNOFF) signoff/lmx_top.toml --record
own-checks:
	$(FLOW) -k own-checks

# the top's synthesis runs beside the partition's layout, and the partition's sign-off, its scan
# shift and the four-state simulation beside the top's layout, on PART_SIDE_JOBS cores, so that
# the partition's flow and the top's keep THREADS each; every check runs, so that one failure
# does not hide another, and the target fails if any did
PART_SIDE_JOBS ?= 4
signoff-side:
	$(MAKE) -k signoff-rxpart xcheck scan-rxpart SIGNOFF='signoff run -j $(PART_SIDE_JOBS)'
layout-top:
	$(FLOW) -j 1 gds-top
signoff-top-side:
	$(MAKE) -k signoff-top scan-top check own-checks
signoff:
	$(FLOW) -j 2 gds-rxpart views-rxpart synth-top
	status=0; $(MAKE) -j 2 -k signoff-side layout-top || status=1; \
	  $(MAKE) -k signoff-top-side || status=1; exit $$status
