SHELL := /bin/bash
export TMPDIR := /tmp
THREADS ?= 6
FLOW := $(MAKE) --no-print-directory -f flow/Makefile THREADS=$(THREADS)
SIGNOFF := signoff run -j $(THREADS)
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: help lint bench bench-rxpart bench-top synth place views early check ci ci-flow ci-early-rxpart ci-early-top ci-check

help:
	@echo "lint          verilator lint of the RTL"
	@echo "bench         sign-off's lock, design, bench and mutants checks at both levels"
	@echo "synth place   the flow through placement at both levels"
	@echo "early         sign-off --early at both levels"
	@echo "check         floorplan and scan targets of the placed levels"
	@echo "ci            what continuous integration runs"

lint:
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-DECLFILENAME --top-module lmx_top \
	  models/fakeregfile_64x64.v $(RTL)

# function checks, each level in its own folder
bench-rxpart:
	$(SIGNOFF) signoff/lmx_rxpart.toml --only lock,design,bench,mutants --out build/signoff/lmx_rxpart.bench
bench-top:
	$(SIGNOFF) signoff/lmx_top.toml --only lock,design,bench,mutants --out build/signoff/lmx_top.bench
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
ci: lint bench-rxpart bench-top ci-flow ci-early-rxpart ci-early-top ci-check
