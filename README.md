# Rhodonite-LMX

Rhodonite-LMX is the die-to-SerDes lane-mapping crossbar of a retimer chiplet, built on ASAP7 for a 1.0625 GHz core clock at SS. It receives four UCIe advanced-package x32 modules, deskews, checks and repairs their byte lanes in four hardened receive partitions (`lmx_rxpart`), and places the 128 data byte lanes onto sixteen 64-bit SerDes lanes in the top (`lmx_top`), which holds the bond unit, the lane maps, the crossbar, sixteen elastic buffers on `fakeregfile_64x64` SRAMs, an AHB-Lite register file and a 256-bit pass-through.

![Routed top by unit](runs/lmx_top_units.png)

The routed top of main (`lmx_top/route@a320415`, signed off; see Status) with the four partitions, the 16 SRAMs in their mirrored pairs and the top's units in colour. Logic and repeaters take the colour of the registers they feed, so the register file's green cells in the band are its wiring out to the partitions; the bond's cells (magenta) sit above the partitions' middle. Clock, reset and scan-enable trees are left black.

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), and the review findings with the runs that cover them are in [doc/design_review.rst](doc/design_review.rst).

## Releases

| Release | Commit | Change | Sign-off runs |
|---|---|---|---|
| 1.0 | `73034bd` (flow files of `413098f`) | Both levels built from the RTL | `lmx_rxpart/route@413098f` and `lmx_top/route@413098f`: SIGNOFF PASS, also with `--release` (28 and 30 checks passed) |
| 1.1 | not released | `ERROR.LOCK_LOST` (bit 8), made as an ECO on the release 1.0 top | none passed: the ECO top of `1a3235e` fails sign-off's `routing` check (67 spacing markers); the ECO is no longer built (see Status) |
| next | not released (main) | `LOCK_LOST` in the RTL and five reset fixes; both levels laid out again | `lmx_rxpart` (partition of `126c09f` with the ECO stage of `92933c7`'s flow files, the same as `60195ed`'s): SIGNOFF PASS, 28 checks passed, and with `--release` 29; `lmx_top/route@a320415` (main's flow from an empty build folder, with the closing ECO stage): SIGNOFF PASS, 29 checks passed; no `--release` run yet (see Status) |

## Status

**Main (unreleased)**: the `LOCK_LOST` flag of release 1.1 and the fixes of five reset faults are in `rtl/`, and both levels were laid out again from it (runs/README.rst, "Reset fixes: both levels laid out again" and "Reset fixes: both levels closed"). The fixes: the register file ignores the acknowledge of a domain that it sees in reset, so a stopped clock no longer holds `PRBS_CTRL.BUSY` or a pending transfer high; each two-clock FIFO sends its sides' reset levels across beside the clear requests, so the other side clears when a reset asserts whether or not that side's clock runs; the partition FIFO writes nothing while it clears; and the PRBS snapshot register holds its value through a reset. The bench tests each fix, and each fault patch in `faults/` (the design before its fix) fails its own test in a bench run with the patch applied; sign-off's `faults` check runs them.

- The partition (`lmx_rxpart` of `126c09f` with the ECO stage of `92933c7`'s flow files, the same as those of `e9e86cd` and `60195ed`): `signoff run -j 4 signoff/lmx_rxpart.toml --record` reported **SIGNOFF PASS**, 28 checks passed, and `--release` with its own `--out` **SIGNOFF PASS**, 29 checks passed. Setup +4.3 ps, hold +2.8 ps, 18.66 mW, die 9,845.2 um2. The ECO stage now buffers a long, slow net on a path within its setup margin; the run before missed setup by 3.2 ps where an `AOI22x1` drove 92 um of wire.
- `make signoff` from a clean checkout of `9f1695c` was reported, from two other machines, to fail at the top: `ahb_hwdata[16]` to `ahb_hresp` missed its hclk output budget by 6.19 ps at SS (`lmx_top:slack:output_setup/func/SS`), and the clock pin of `u_regfile.rx_program_q[189]` had 73.6 ps of slew at TT against 60 ps (`lmx_top:clocks:slew/func/TT` and `/shift/TT`). That build runs the top's floorplan-to-ports stages on 10 threads and gives another top than the one signed off on 2026-12-27. Main ends the top's flow with a closing ECO stage (`flow/eco_close.tcl`), which times one corner a session as sign-off does: it gives slow stages on paths within 5 ps of setup at SS a stronger drive, gives clock pins within 8 ps of the 60 ps bound at TT a buffer of their own, and mends hold after both. The 73.6 ps pin comes from the hold ECO: its slew step gave that register a stronger drive (`SDFHx4`), the legalizer moved it 14 um, and its rerouted leaf rose from 4.0 to 16.4 fF.
- **Main's top is signed off** (`lmx_top/route@a320415`, UTC 2026-12-28): `make signoff` at `a320415` on 10 threads, in a clone whose build folder held both levels from an empty folder up to the top's routed database (the rebuild of `9f1695c`), reran the top from its ECO stage. The closing stage found the two reported figures again (-6.19 ps and 73.64 ps), gave `input26` and `_26006_` a `BUFx4` drive and the pin a `BUFx4` of its own, and routed 17 nets to 0 markers. `signoff run -j 10 signoff/lmx_top.toml --record` then reported **SIGNOFF PASS**, 29 checks passed (08:31 to 09:19): `output_setup/func/SS` +14.2 ps, clock slew at TT 32.9 ps (0 of 4,388 pins over), setup +29.7 ps (SS), hold +8.4 ps (FF), 240.3 mW, IR drop 1.23%, die 82,933.6 um2. The partition's sign-off in the same run reported **SIGNOFF PASS**, 27 checks passed, with the same figures as below (runs/README.rst, "Main's top from an empty build folder: the closing stage and the top's sign-off").
- The top signed off on 2026-12-27 (`lmx_top/route@60195ed`: the layout of `e9e86cd`'s flow files, then the connection ECO stage of `60195ed`, with its floorplan-to-ports stages on 4 threads), which main's flow does not give from an empty build folder: `signoff run -j 10 signoff/lmx_top.toml --record` reported **SIGNOFF PASS**, 30 checks passed (07:17 to 08:02 UTC, 2026-12-27), and `--release` with its own `--out` **SIGNOFF PASS**, 31 checks passed (08:03 to 08:54). Setup +30.5 ps (SS), hold +7.9 ps (FF), 240.25 mW, IR drop 1.23%, die 82,933.6 um2. Every own check passes on the pair (flat timing, clock trees, capture lanes, SLVT share, utilization, unannotated nets, connectivity, scan shift, floorplan and scan), and `make handoff` wrote the hand-off files from these databases.
- The top's timing was mended in the floorplan, the ports stage and the clock tree: the bond's shared logic now sits in a small region midway between the partitions' `pop` pins (it had gone 64 um left of that, towards the register file), each partition output that the bond reads gets a buffer at its pin, and the buffers that feed only partition clock pins move above those pins, where the tree builder had put them under the partitions and at the die's top edge, with repeaters at most 60 um apart. core_clk setup went from -89.3 ps to +17.5 ps at global route.

The ECO of release 1.1 is no longer built, since the flag is now in the RTL. Its patch (`eco/lock_lost.patch`), scripts (`flow/eco_cones.py`, `flow/eco_design.py`, `flow/eco_change.tcl`, `flow/eco_route.sh`, `flow/eco_route.tcl`, `flow/eco_check.tcl`, `flow/eco_freeze.tcl`, `flow/eco_repair.tcl`, `flow/lmx_top_eco.mk`, `flow/picture_eco.tcl`) and sign-off configuration (`signoff/lmx_top_eco.toml`) stay in the tree outside the build and CI; they run with the Makefiles of commit `aa86edb`, where `make eco` and `make signoff-eco` drive them. Its last ECO top (`1a3235e`) failed sign-off's `routing` and `drc` checks and its rerouted-net goal (runs/README.rst, "Third continuation").

**Release 1.0**, made from commit `73034bd` (flow files of `413098f`): `make signoff` from an empty build folder, then `make handoff`, then `signoff run --release` at both levels, each with its own `--out`. Both release runs reported SIGNOFF PASS: `lmx_rxpart` 28 checks passed, `lmx_top` 30 checks passed. No miss is left open by the release bars; the surviving mutants in `signoff/pending` are the project's own rows and are within the mutant limits.

Both levels are signed off from one `make signoff` in a clean clone of `413098f` with an empty build folder, on the Makefile's 10 threads, with no stage run or stamped by hand (22:31 to 02:42 UTC, 2026-12-24/25). The clone was moved to `73034bd` before any sign-off began; that commit changes only `signoff/pending` and the run record, which no stage's stamp reads. The runs are `lmx_rxpart/route@413098f` and `lmx_top/route@413098f`.

- The partition `lmx_rxpart`: `signoff run -j 4 signoff/lmx_rxpart.toml --record` reported **SIGNOFF PASS**, 27 checks passed. Setup +3.2 ps, hold +3.0 ps (a UCIe capture input at SS), 18.76 mW, die 9,850.9 um2 against the goal of 10,800 um2. The database equals that of `lmx_rxpart/route@eda113d`.
- The top `lmx_top`: `signoff run -j 10 signoff/lmx_top.toml --record` reported **SIGNOFF PASS**, 29 checks passed (drc, lvs, routing, ir, clocks, electrical, power at 240.9 mW, mutants and goals among them). Setup +22.8 ps, hold +7.8 ps at FF.
- Every own check passes on that pair: flat timing at SS and FF in both modes (SS core_clk setup +29.3 ps, worst hold +6.7 ps at FF), the capture tables, the clock trees, scan shift at both levels, the four-state simulation, the SLVT share, the partition's utilization, the unannotated-net check, and the floorplan and scan check.
- `make handoff` then wrote every hand-off file from the same databases (38 minutes at 2 threads).

The top's input-slew miss of the run before (`lmx_top/route@bf654c0`) had two causes, both mended in the flow: the hold ECO's cells stood at the partitions' scan-input pins (now ahead of the buffer that drives such a pin), and routing the ECO's nets again lengthened one scan net past the 320 ps limit, which `repair_design`'s own estimate did not see (now a pass on extracted parasitics before and after the ECO's route). See runs/README.rst, "Slew at the partitions' scan inputs and after the ECO's route".

The RTL was frozen at commit cde6978 for release 1.0. The changes since (`LOCK_LOST` and the reset fixes, `e40572c` and `126c09f`) each give their reason in the commit message (specification, RTL freeze). The bench passes at both levels with 100% line and branch coverage.

## Targets and results

The Main column gives main's runs: the partition signed off on 2026-12-27 (UTC; the partition of `126c09f` with the ECO stage of `92933c7`'s flow files, record run 01:43 to 02:33, `--release` 02:34 to 03:15), which `make signoff` at `a320415` gave again and signed off again (`lmx_rxpart/route@a320415`, 27 checks passed), and the top `lmx_top/route@a320415` (record run 08:31 to 09:19 UTC, 2026-12-28), made by main's flow from an empty build folder with the closing ECO stage. The own checks on that pair ran after its sign-off, in the same `make signoff`. runs/README.rst, "Main's top from an empty build folder: the closing stage and the top's sign-off", describes the runs; "Reset fixes: both levels closed" describes the partition's.

| Target | Specification | Main |
|---|---|---|
| Sign-off, partition / top | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed (`--release` 29), and 27 again at `a320415` / SIGNOFF PASS, 29 checks passed (no `--release` run) |
| Setup at SS / hold, partition | met | +4.3 ps / +2.8 ps |
| Setup at SS / hold, top | met | +29.7 ps / +8.4 ps (FF); hclk output budget +14.2 ps |
| Power (workload, TT), partition / top | reported | 18.66 mW / 240.3 mW (the SRAMs' share is an estimate) |
| IR drop, partition (1.0%) / top (1.5%) | within | 0.56% / 1.23% |
| Outline, partition / top | at most 10,800 / 92,200 um2 | 9,845.2 / 82,933.6 um2 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | partition 30 of 30 / 17 of 20; top 29 of 30 / 20 of 20 |
| Coverage, lines and branches | 90% | 100% at both levels |
| Flat timing across both levels | met | passes at SS and FF in both modes: SS func core_clk setup +30.9 ps, worst hold +4.7 ps (FF, fclk) |
| Clock trees across both levels | within the specification's bounds | pass: at SS core_clk 73.7 ps skew and 480.0 ps insertion, serdes_tx_clk 57.3 and 265.7 ps, fclk 55.7 and 250.2 ps |
| UCIe capture (per lane) | spread 15 ps, band 50 ps | pass in all 136 lanes and the valids: spread 2.5 ps, band 34.6 ps at SS and 24.1 ps at FF, hold +26.7 ps at SS (tables in `doc/capture`) |
| Scan shift through every chain | passes | top 44 chains, 36,932 flops; partition 9 chains, 8,149 flops |
| Input sources of every cell against synthesis (own check) | none differs | 0 of 20,167 top and 0 of 29,505 partition instances |
| SLVT share | at most 32% | partition 13.3% of cells, top 9.0% |
| Cells routed, partition / top | locked limits 46,000 / 38,000 | 32,458 / 34,142 (the SLVT check's count); sign-off's `size` counts 18,624 top cells, buffers and ties aside |

The table below is release 1.0's. All its figures come from the closing run above: `lmx_rxpart/route@413098f` and `lmx_top/route@413098f`, made by `make signoff` at `413098f` (sign-off read at `73034bd`), unless a row says otherwise.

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
| UCIe capture (per lane) | spread 15 ps, band 50 ps, setup and hold at SS and FF | pass in all 136 lanes and the valids: clock spread 5.5 ps, band 30.2 ps at SS and 18.1 ps at FF, capture hold +22.7 ps at SS and +102.6 ps at FF | `scripts/capture_lanes.tcl` on the pair; `doc/capture` now holds main's tables |
| Scan shift through every chain | passes | top 44 chains, 36,911 flops; partition 9 chains, 8,147 flops | `make scan-top`, `make scan-rxpart` |
| Floorplan and scan check | passes | passes at both levels: top 407.8 x 203.8 um (2.001:1), channels 10.37 um | `make check` |
| No unknown control output after reset (four-state) | passes | passes | `make xcheck` |
| SLVT share | at most 32% | partition 9.2% of cells, top 9.2% | `scripts/slvt_share.tcl` on the pair |
| Unannotated nets in the flat sessions | none with a load | 691 drivers without parasitics, none with a load | `scripts/unannotated_nets.tcl` on the pair |
| Partition cells | about 23,000, locked limit 46,000 | 32,648 routed | `lmx_rxpart/route@413098f` |
| Top cells | about 19,000, locked limit 38,000 | 32,947 routed | `lmx_top/route@413098f` |

Every figure names the run that made it; the runs are described in [runs/README.rst](runs/README.rst). Figures that involve the SRAM rest on its typical-only view and are estimates.

## Open items

- Main's top is signed off through a scripted ECO stage, not through a placement that is right by itself. The top's flow ends with a connection stage (`flow/eco_connect.tcl`, after the hold ECO) that puts the pins listed in `flow/lmx_top_connect.txt` back on their synthesized drivers' nets, renames the buffers that the ports stage named with brackets, puts delay cells where hold then misses, and routes the touched nets again. The list belongs to this placement. If a rebuild places the top differently, the stage stops, because a listed pin then already reads its driver or is missing. Its list must then be made again from `make -f flow/Makefile connectivity` on the new placement. Which step inside the placement stage's first `repair_design` moves the two pins was not read. The mend at the cause is a check after that call, or a change to the call, with a rerun of the top from placement. The ports stage (`flow/clock_ports.tcl`) still names its buffers with brackets; a change there reruns the top from its ports stage.
- Main's top closes only through the closing ECO stage: the hold ECO's slew step still gives registers a stronger drive and lets the legalizer move them, which took one hclk leaf's clock pin from 32.9 to 73.6 ps at TT in the rebuild of `9f1695c`, and the flow before the closing stage has no sizing for setup after the route. The closing stage has run on this one top (`lmx_top/route@a320415`), where its route passed at its first attempt. No `--release` run and no `make handoff` have been made of that top; the hand-off files and the release figures below are release 1.0's.
- The connection stage's pin list (`flow/lmx_top_connect.txt`) serves the top that 10 threads give (`lmx_top/route@a320415`: the 2 listed pins reconnected).
- The ECO of release 1.1 stays unsigned and outside the build (its routing, drc and rerouted-net misses, and `slack-eco`'s, are in runs/README.rst, "Third continuation"). Its rows in `signoff/pending` belong to `signoff/lmx_top_eco.toml`, which CI and `make signoff` no longer run.
- Surviving mutants (see `signoff/pending`): at the top one of 30 (the inverted toggle delay flop of partition 1's `RX_OVERFLOW` flag), with all 20 control mutants caught, in release 1.0 and in the sign-off runs of `lmx_top/route@60195ed` (2026-12-27) and `lmx_top/route@a320415` (2026-12-28). At the partition all 30 are caught, and of the 20 control mutants 17 in the run of `126c09f` and in that of `a320415`: the head-ready hold of `out_data` survives, and two that earlier runs proved equivalent count as survivors whenever the tool's proof of them stops undecided at its frame limit (in release 1.0's run one of them did not). The bar is 14.
- The partition's worst hold is +2.8 ps at SS in the sign-off run of `lmx_rxpart` of `126c09f` (2026-12-27), against +3.0 ps, at a capture input, in release 1.0's (+20.2 ps flat at the top there). Hold repair does not touch them, so their margin rests on the capture trunk's target alone.
- The hold ECO's first route attempt stopped with DRT-1231 on earlier top runs, the last on 2026-12-26; that of `lmx_top/route@60195ed`'s layout (2026-12-27) routed at its first attempt. The hold ECO of `lmx_top/route@a320415` (2026-12-28) stopped with it too, at `u_passthru.out_data[250]$_DFF_P_/SE`, and its retry routed to 0 markers. The scripted retry stays; the cause is not settled.
- The slew passes name output ports over the 288 ps pre-route margin (`pt_out_data[81]`, `[179]`) as left, since they swap only cell drivers; no port was over its limit at sign-off.
- Release 1.0's `make signoff` took 4 h 11 min on 10 threads and `make handoff` 38 minutes on 2 threads, on the machine of that release. The machine of the runs from 2026-12-25 12:50 to 2026-12-26 06:30 UTC ran the flow about half as fast; the machine of the runs from 2026-12-26 06:47 UTC to 2026-12-27 runs it at about release 1.0's speed (the release stages of both levels, without their sign-off, rebuilt from `9c4ede1` in 2 h 57 min on 10 threads on 2026-12-26).

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: lint, sign-off's lock, design, bench, mutants and coverage checks of both levels, the partition through global placement with its constraint checks, `signoff --early` at both levels, and the floorplan and scan check; the function checks (on `THREADS`) and the flow checks (on `CI_FLOW_THREADS`, 4) run side by side |
| `make bench` | Sign-off's function checks at both levels (`bench-rxpart`, `bench-top`) |
| `make synth place` | Synthesis and placement of the partition, its views, then the top |
| `make check` | Floorplan and scan targets of the placed levels |
| `make layout` | Both levels to GDS, partition first, with the partition's views |
| `make signoff` | Both levels to GDS, the sign-off command on each, and the project's own checks (`xcheck`, `scan-rxpart`, `scan-top`, `check`, `own-checks`); the top's synthesis runs beside the partition's layout, and the partition's sign-off (on `PART_SIDE_JOBS` = 4 cores), its scan shift and `xcheck` beside the top's layout; the full runs record their figures in `runs/signoff.csv` |
| `make handoff` | The hand-off files of both levels: GDS, netlist, SPEF, SDC of each mode, LEF and Liberty at SS, TT and FF, into `build/handoff` |
| `make -f flow/Makefile capture-tables LMX_RUN_NAME=...` | The per-lane capture tables in `doc/capture`, headed by the run they come from |
| `make -f flow/Makefile cell-classes` | The cells that each level gained after placement, by cause (`scripts/post_place_cells.tcl`) |

Built files go to `build/`, which may be a link to a cache folder. Every make target runs on 10 threads unless `THREADS` is given; the signed-off runs used 10, and the routers' results depend on the count.
