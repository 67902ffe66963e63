# Rhodonite-LMX

Rhodonite-LMX is the die-to-SerDes lane-mapping crossbar of a retimer chiplet, built on ASAP7 for a 1.0625 GHz core clock at SS. It receives four UCIe advanced-package x32 modules, deskews, checks and repairs their byte lanes in four hardened receive partitions (`lmx_rxpart`), and places the 128 data byte lanes onto sixteen 64-bit SerDes lanes in the top (`lmx_top`), which holds the bond unit, the lane maps, the crossbar, sixteen elastic buffers on `fakeregfile_64x64` SRAMs, an AHB-Lite register file and a 256-bit pass-through.

![Routed top by unit](runs/lmx_top_units.png)

The routed top (`lmx_top/route@413098f`) with the four partitions, the 16 SRAMs in their mirrored pairs and the top's units in colour. Logic and repeaters take the colour of the registers they feed, so the register file's green cells in the band are its wiring out to the partitions. Clock, reset and scan-enable trees are left black.

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), and the review findings with the runs that cover them are in [doc/design_review.rst](doc/design_review.rst).

## Releases

| Release | Commit | Change | Sign-off runs |
|---|---|---|---|
| 1.0 | `73034bd` (flow files of `413098f`) | Both levels built from the RTL | `lmx_rxpart/route@413098f` and `lmx_top/route@413098f`: SIGNOFF PASS, also with `--release` (28 and 30 checks passed) |
| 1.1 | not released | `ERROR.LOCK_LOST` (bit 8), made as an ECO on the release 1.0 top; the partition is that of release 1.0 | none passed: the ECO top of `1a3235e` fails sign-off's `routing` check (67 spacing markers), see Status |

## Status

**Release 1.1 is not released.** It adds the `LOCK_LOST` error flag (interface document, `ERROR`) as a functional ECO on the routed database of the release 1.0 top, as the specification's section on late changes asks, and its parts are in: the specification and interface changes, the design review of the change (doc/design_review.rst, "Release 1.1 review"), the RTL and bench patch `eco/lock_lost.patch`, which make applies to a copy under `build/eco/src`, two fault patches, the ECO stages (`flow/eco_cones.py`, `flow/eco_change.tcl`, the route rounds `flow/eco_route.sh` with `flow/eco_route.tcl` and `flow/eco_check.tcl`, `flow/eco_repair.tcl`), the ECO's sign-off configuration `signoff/lmx_top_eco.toml` with its `[frozen]` table and goals, and the own checks on the ECO database. `rtl/`, `tb/`, `constraints/` and the release flow are those of release 1.0.

What has run on release 1.1 (runs/README.rst, "Release 1.1: ECO trial and clean rebuild"):

- `make ci` on this machine from a clean clone of `1618668`: on the patched copy the bench (21 items) passed, coverage 100% of lines and branches, mutants 29 of 30 and 20 of 20 control mutants caught.
- An ECO trial on a rebuild of `lmx_top/route@413098f`, on the machine before this one (stages of `da2f8bc`): sign-off's `equiv`, `crossings` and `structure` passed on the routed change; `frozen` read ports, pins, pin order and outline unchanged, 52 cells added, 8 removed, none resized or moved, and 364 nets rerouted, over the goal of 300; scan shift (44 chains, 36,922 flops), `xcheck-eco` and the floorplan and scan check passed on it. Its repair stage did not finish.
- The machine was then replaced, with an empty build cache, and runs the flow about half as fast. A clean `make signoff` (from `1618668`, fast-forwarded to `08d3348`) rebuilt the partition and signed it off again with release 1.0's figures to the last digit (SIGNOFF PASS, 27 checks), and reached the release top's ECO with every figure equal to release 1.0's run, before the session had to end it. The stages that it finished are kept in the build cache.
- The next session went on from that cache (`make signoff` from `dd12488`): the release top's ECO, final files and GDS gave release 1.0's figures again, its sign-off reported SIGNOFF PASS (29 checks, the same figures), and scan shift, the floorplan and scan check and every own check on the release pair passed. The ECO's change stage then ran, and its repair stage found the new synchronizer's first stage over the slew margin. The cause was the change stage's placement of the inverter between the synchronizer's stages, about 100 um from both (design review, F7). The change stage is fixed, the floorplan and scan check now bounds every synchronizer's stage-to-stage wire, and the ECO was started again from its change stage.
- The session after that (runs/README.rst, "Second continuation") finished the fixed ECO (its repair stage now skips the router when it changes nothing) and ran the ECO's sign-off for the first time: `signoff run -j 10 signoff/lmx_top_eco.toml --record` reported **SIGNOFF FAIL** with 29 checks passed. `electrical` failed on one item: the new flag's write-1-to-clear gate read `ahb_hwdata[8]` on the port's own net, beside its input buffer (design review, F8). `goals` was open on 313 rerouted nets (goal 300). `frozen`, `equiv`, `crossings`, `bench`, `mutants`, `drc`, `lvs`, `slack` at every corner and mode (setup +22.8 ps; hold +1.2 ps at FF, on the path of F8) and the rest passed, as did `scan-eco` and `xcheck-eco`. The change stage now takes such a port's buffer output, and holds the release's nets as FIXED wiring for its first five route passes (928 down to 30 markers, with no held net moved); its run with both fixes was in the route with every net free (60, 60, 60, 74 and 55 markers after five passes) when the session had to land, and it wrote no database.
- This session (runs/README.rst, "Third continuation"), on a new machine with an empty build cache: the release stages were rebuilt from a clean clone with release 1.0's flow figures (partition core_clk setup +3.2 ps and hold +7.1 ps; top core_clk +30.6 and +4.5 ps), and the ECO's route was rewritten (design review, F9). The change stage now ends at its global route, and `flow/eco_route.sh` routes in rounds: in each, every release net not yet freed is held as special wiring, a copy of its routed shapes, so that the router routes only the free nets, and a session of its own (`flow/eco_check.tcl`) checks a box around each new cell and frees the release nets named at its markers for the next round. The ECO top of `1a3235e` took three rounds (18 minutes). Its sign-off (`signoff run --record` and `--release`) reported **SIGNOFF FAIL** with 27 checks passed: `lvs`, `frozen`, `equiv`, `crossings`, `electrical`, `slack`, `clocks`, `power`, `mutants` and the rest passed; `routing` failed with 67 corner-spacing and end-of-line markers on M2 to M4, 66 of them between a net that was free in the rounds and a held one, since the router does not hold its wires to those rules against a special net's shapes, and `drc` found 45 of them in the GDS; `goals` was open at 315 rerouted nets (bound 300); `levels` failed because the partition's own run was not repeated on this machine. An earlier ECO top of the same session (`2b4976b`, its check run in the route's own session) failed `lvs` with 18 shorts, mostly held M2 wires over the new flops. Release 1.1 is therefore not signed off.

**Release 1.0**, made from commit `73034bd` (flow files of `413098f`): `make signoff` from an empty build folder, then `make handoff`, then `signoff run --release` at both levels, each with its own `--out`. Both release runs reported SIGNOFF PASS: `lmx_rxpart` 28 checks passed, `lmx_top` 30 checks passed. No miss is left open by the release bars; the surviving mutants in `signoff/pending` are the project's own rows and are within the mutant limits.

Both levels are signed off from one `make signoff` in a clean clone of `413098f` with an empty build folder, on the Makefile's 10 threads, with no stage run or stamped by hand (22:31 to 02:42 UTC, 2026-12-24/25). The clone was moved to `73034bd` before any sign-off began; that commit changes only `signoff/pending` and the run record, which no stage's stamp reads. The runs are `lmx_rxpart/route@413098f` and `lmx_top/route@413098f`.

- The partition `lmx_rxpart`: `signoff run -j 4 signoff/lmx_rxpart.toml --record` reported **SIGNOFF PASS**, 27 checks passed. Setup +3.2 ps, hold +3.0 ps (a UCIe capture input at SS), 18.76 mW, die 9,850.9 um2 against the goal of 10,800 um2. The database equals that of `lmx_rxpart/route@eda113d`.
- The top `lmx_top`: `signoff run -j 10 signoff/lmx_top.toml --record` reported **SIGNOFF PASS**, 29 checks passed (drc, lvs, routing, ir, clocks, electrical, power at 240.9 mW, mutants and goals among them). Setup +22.8 ps, hold +7.8 ps at FF.
- Every own check passes on that pair: flat timing at SS and FF in both modes (SS core_clk setup +29.3 ps, worst hold +6.7 ps at FF), the capture tables, the clock trees, scan shift at both levels, the four-state simulation, the SLVT share, the partition's utilization, the unannotated-net check, and the floorplan and scan check.
- `make handoff` then wrote every hand-off file from the same databases (38 minutes at 2 threads).

The top's input-slew miss of the run before (`lmx_top/route@bf654c0`) had two causes, both mended in the flow: the hold ECO's cells stood at the partitions' scan-input pins (now ahead of the buffer that drives such a pin), and routing the ECO's nets again lengthened one scan net past the 320 ps limit, which `repair_design`'s own estimate did not see (now a pass on extracted parasitics before and after the ECO's route). See runs/README.rst, "Slew at the partitions' scan inputs and after the ECO's route".

The RTL is frozen at commit cde6978, the last change to `rtl/`. From then on, an RTL change needs a reason from a report, a review finding or a failing test (specification, RTL freeze). The bench passes at both levels with 100% line and branch coverage.

## Targets and results

The table is release 1.0's, since release 1.1 has no signed-off figures yet. All figures come from the closing run above: `lmx_rxpart/route@413098f` and `lmx_top/route@413098f`, made by `make signoff` at `413098f` (sign-off read at `73034bd`), unless a row says otherwise.

| Target | Specification | Result | Run |
|---|---|---|---|
| Throughput (bench workload) | 1,024 bits per fclk cycle | 1,024 | partition sign-off (bench, through the top) |
| Coverage, lines and branches | 90% | 100% at both levels | both sign-off runs |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | top 29 of 30 / 20 of 20; partition 30 of 30 / 19 of 20 (2 more proved equivalent) | both sign-off runs |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 passed | `lmx_rxpart/route@413098f` |
| Partition setup, SS / hold | met | +3.2 ps / +3.0 ps | same |
| Partition DRC, LVS, routing, IR drop (1.0%) | clean, within | passed; IR drop 0.49% | same |
| Partition power (workload, TT) | reported | 18.76 mW | same |
| Partition utilization | 58% (56 to 64%) | 57.4% of the rows (own check), 57.8% (sign-off's figure) | same |
| Outline | partition at most 10,800 um2, top at most 92,200 um2 | 9,850.9 um2 and 83,131.7 um2 | goals check of both runs |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed | `lmx_top/route@413098f` |
| Top setup, SS / hold | met | +22.8 ps / +7.8 ps (FF) | same |
| Top data slew and capacitance | within the limits | passed at SS, TT and FF in both modes | same |
| Top DRC, LVS, routing, IR drop (1.5%), clock slew, port skew | clean, within | passed (drc on the command's window sample); IR drop 1.19% | same |
| Top power (workload, TT) | reported | 240.9 mW (estimate: 3 mW per SRAM) | same |
| Top global route overflow | none | 0 edges; 0 markers after detailed routing, the ECO and the slew pass | same |
| Flat timing across both levels | met | passes: SS func core_clk setup +29.3 ps, worst hold +6.7 ps at FF (fclk, inside the partitions), +20.2 ps at SS; shift mode passes | `scripts/flat_timing.tcl` on the pair |
| Clock trees across both levels | within the specification's bounds | pass: at SS core_clk 63.8 ps skew and 501.2 ps insertion, serdes_tx_clk 69.8 ps and 270.2 ps, fclk 62.6 ps and 250.8 ps; at FF 54.8, 70.3 and 43.0 ps of skew (estimates where the SRAM pins count) | `scripts/clock_trees.tcl` on the pair |
| UCIe capture (per lane) | spread 15 ps, band 50 ps, setup and hold at SS and FF | pass in all 136 lanes and the valids: clock spread 5.5 ps, band 30.2 ps at SS and 18.1 ps at FF, capture hold +22.7 ps at SS and +102.6 ps at FF | `scripts/capture_lanes.tcl` on the pair; tables in `doc/capture` |
| Scan shift through every chain | passes | top 44 chains, 36,911 flops; partition 9 chains, 8,147 flops | `make scan-top`, `make scan-rxpart` |
| Floorplan and scan check | passes | passes at both levels: top 407.8 x 203.8 um (2.001:1), channels 10.37 um | `make check` |
| No unknown control output after reset (four-state) | passes | passes | `make xcheck` |
| SLVT share | at most 32% | partition 9.2% of cells, top 9.2% | `scripts/slvt_share.tcl` on the pair |
| Unannotated nets in the flat sessions | none with a load | 691 drivers without parasitics, none with a load | `scripts/unannotated_nets.tcl` on the pair |
| Partition cells | about 23,000, locked limit 46,000 | 32,648 routed | `lmx_rxpart/route@413098f` |
| Top cells | about 19,000, locked limit 38,000 | 32,947 routed | `lmx_top/route@413098f` |

Every figure names the run that made it; the runs are described in [runs/README.rst](runs/README.rst). Figures that involve the SRAM rest on its typical-only view and are estimates.

## Open items

- Release 1.1 is not signed off. The ECO top of `1a3235e` fails sign-off's `routing` check with 67 markers between nets freed in the route rounds and held release nets (runs/README.rst, "Third continuation"). The next step is to hold the router to the full rules against the held wires: check in a session of its own around every free net's wiring as well as around the new cells (the check's time follows its area), or end the rounds with a route in which every net is a signal net again, starting from the rounds' result. There is no 1.1 hand-off and no passed `--release` run.
- The ECO's own check of every endpoint against release 1.0 (`slack-eco`) fails on the `1a3235e` top: no endpoint is below 0 ps, but 2,631 release endpoints lost setup slack and 2,594 lost hold slack at SS, most by under 1 ps and 39 by 5 ps or more of hold, the worst among register-file flops near the new flops (runs/README.rst, "Third continuation"). The issue asks that no release endpoint be worse. The cause was not read; one candidate is the new flops' load on the release clock leaves, which moves those leaves' arrival.
- The ECO's goal on rerouted nets is missed: 364 nets on the trial, 313 on the first rebuild's ECO database and 315 on the `1a3235e` top, against the bound of 300 set before any run (row `lmx_top_eco:goals:nets_rerouted` in `signoff/pending`). Freeing the release nets around the new cells moved as many nets as a route with every net free.
- The ECO database that sign-off read on 2026-12-26 at 00:58 failed `electrical` at `ahb_hwdata[8]` (design review, F8), fixed in `16eadc7`; the `1a3235e` top passed `electrical`. Why the repair stage's own hold read +14.7 ps over its scope where sign-off read +1.2 ps at FF on that path, which starts at an input port, is not settled.
- `runs/lmx_top_eco.png` is the `1a3235e` ECO top, which has not passed sign-off; `make -f flow/Makefile picture-eco` draws only the outlines and the new cells' rings.
- On the patched copy one mutant survives (the inverted toggle delay flop of partition 1's `RX_OVERFLOW` flag, as at the release 1.0 top), row `lmx_top_eco_surviving_mutants`.
- One mutant at the top and one control mutant at the partition survive (the partition's other control mutants: 19 of 20 caught, 2 more proved equivalent and replaced); none of the survivors is reachable from the ports (see `signoff/pending`). In CI's partition run the tool's proof of control mutant 94 sometimes stops undecided at its frame limit, and 94 then counts as a second survivor (18 of 20, still above the bar of 14); runs/README.rst, "Continuation from the build cache".
- The partition's capture inputs hold at SS by +3.0 ps in its own sign-off (+20.2 ps flat at the top). Hold repair does not touch them, so their margin rests on the capture trunk's target alone.
- The hold ECO's first route attempt stopped with DRT-1231 on earlier top runs; the closing run routed at its first attempt. The scripted retry stays; the cause is not settled.
- The slew passes name output ports over the 288 ps pre-route margin (`pt_out_data[81]`, `[179]`) as left, since they swap only cell drivers; no port was over its limit at sign-off.
- Release 1.0's `make signoff` took 4 h 11 min on 10 threads and `make handoff` 38 minutes on 2 threads, on the machine of that release. The machine of the three sessions before this one ran the flow about half as fast; the present one runs it at about release 1.0's speed (the release stages of both levels, without their sign-off, in 2 h 57 min on 10 threads).

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: lint, sign-off's lock, design, bench, mutants and coverage checks of the partition and of the release 1.1 patched copy, lock, design and bench of the release 1.0 top, the partition through global placement with its constraint checks, `signoff --early` at both levels, and the floorplan and scan check; the function checks (on `THREADS`) and the flow checks (on `CI_FLOW_THREADS`, 4) run side by side |
| `make bench` | Sign-off's function checks at both levels and on the patched copy (`bench-rxpart`, `bench-top`, `bench-eco`) |
| `make bench-eco` | The patched copy of release 1.1 (`build/eco/src`), then sign-off's lock, design, bench, mutants and coverage checks on it, faults included |
| `make synth place` | Synthesis and placement of the partition, its views, then the top |
| `make check` | Floorplan and scan targets of the placed levels |
| `make layout` | Both levels to GDS, partition first, with the partition's views |
| `make signoff` | Both levels of release 1.0 to GDS, the ECO of release 1.1 on the released top, the sign-off command on the partition, the release 1.0 top and the ECO top, and the project's own checks on both tops (`xcheck`, `scan-rxpart`, `scan-top`, `check`, `own-checks`, then `scan-eco`, `xcheck-eco`, `own-checks-eco`); the top's synthesis runs beside the partition's layout, the partition's sign-off (on `PART_SIDE_JOBS` = 4 cores), its scan shift and `xcheck` beside the top's layout, and the ECO's change stage (its edit on 8 threads, its route rounds on 11) beside the release top's sign-off (on `TOP_SIDE_JOBS` = 4 cores); the full runs record their figures in `runs/signoff.csv` |
| `make eco` | Release 1.1: the patched copy, its synthesis, and the ECO on the released top (`build/flow/lmx_top_eco`), through its repair, fill and final files; it needs the release top's final database |
| `make signoff-eco` | `signoff run signoff/lmx_top_eco.toml --record` on the ECO top |
| `make own-checks-eco` | The own checks on the ECO top with the partition: flat timing, clock trees, capture tables, SLVT share, the partition's utilization, unannotated nets (`build/checks_eco`), the floorplan and scan check on the ECO database (`check-eco`), and every endpoint's slack against release 1.0 (`slack-eco`) |
| `make scan-eco`, `make xcheck-eco` | Scan shift through every chain of the ECO top's netlist; the four-state simulation of the patched copy |
| `make handoff` | Release 1.1's hand-off files: GDS, netlist, SPEF, SDC of each mode, LEF and Liberty at SS, TT and FF of the partition (release 1.0's) and of the ECO top, into `build/handoff`; it stops if the ECO top has not been built. `make -f flow/Makefile handoff HANDOFF_TOP=build/flow/lmx_top` writes release 1.0's |
| `make -f flow/Makefile picture-eco` | The picture of the ECO top with its new cells ringed, `runs/lmx_top_eco.png` |
| `make -f flow/Makefile capture-tables LMX_RUN_NAME=...` | The per-lane capture tables in `doc/capture`, headed by the run they come from |
| `make -f flow/Makefile cell-classes` | The cells that each level gained after placement, by cause (`scripts/post_place_cells.tcl`) |

Built files go to `build/`, which may be a link to a cache folder. Every make target runs on 10 threads unless `THREADS` is given; the signed-off runs used 10, and the routers' results depend on the count. The ECO's stages have fixed counts of their own whatever `THREADS` says: 8 for the change stage's edit, 11 for its route rounds and for the repair and final stages.
