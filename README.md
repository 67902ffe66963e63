# Rhodonite-LMX

Rhodonite-LMX is the die-to-SerDes lane-mapping crossbar of a retimer chiplet, built on ASAP7 for a 1.0625 GHz core clock at SS. It receives four UCIe advanced-package x32 modules, deskews, checks and repairs their byte lanes in four hardened receive partitions (`lmx_rxpart`), and places the 128 data byte lanes onto sixteen 64-bit SerDes lanes in the top (`lmx_top`), which holds the bond unit, the lane maps, the crossbar, sixteen elastic buffers on `fakeregfile_64x64` SRAMs, an AHB-Lite register file and a 256-bit pass-through.

![Routed top by unit](runs/lmx_top_units.png)

The routed top (`lmx_top/route@bf654c0`) with the four partitions, the 16 SRAMs in their mirrored pairs and the top's units in colour. Logic and repeaters take the colour of the registers they feed, so the register file's green cells in the band are its wiring out to the partitions. Clock, reset and scan-enable trees are left black.

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), and the review findings with the runs that cover them are in [doc/design_review.rst](doc/design_review.rst).

## Status

This session rebuilt the partition from its placement and the top from its synthesis on the flow of `eda113d` and `bf654c0`, in a checkout whose build folder held the stages of `b85595c`; only the stages whose inputs had changed ran again. It is not the single `make signoff` from an empty build folder that closure asks for, and release 1.0 has not been made.

The partition `lmx_rxpart` is signed off: `signoff run signoff/lmx_rxpart.toml -j 4 --record` on `lmx_rxpart/route@eda113d` reported SIGNOFF PASS, 27 checks passed. Setup +3.2 ps, hold +3.0 ps (a UCIe capture input at SS), 18.76 mW, die 9,850.9 um2 against the goal of 10,800 um2, utilization 57.4%.

The top `lmx_top` is not signed off. The full run on `lmx_top/route@bf654c0` (`signoff run signoff/lmx_top.toml -j 9 --record`) reported SIGNOFF FAIL with 27 checks passed (drc, lvs, routing, ir, clocks, power at 240.8 mW, mutants and goals among them). It failed slack only because the hold row of the run before no longer matched a failure ('remove the row'; setup +17.0 ps and hold +8.0 ps), and electrical on six partition scan inputs over the 80 ps input slew limit that the partition's views set since `bf654c0` (worst `u_rxpart2/scan_in[2]`, 154.9 ps at SS). Hold now passes at every corner, and `signoff run --only electrical,slack --out build/signoff/lmx_top.elec` on the same files, with the hold row removed from `signoff/pending` and the slew row added, reported slack passed (42 of 42) and electrical open on that row.

Every own check passes on these two runs: flat timing at SS and FF in both modes (SS core_clk setup +15.1 ps, FF hold +6.7 ps), the capture tables (band 30.1 ps at SS and 18.0 ps at FF, limit 50), the clock trees, scan shift at both levels, the four-state simulation, the SLVT share, the partition's utilization, the unannotated-net check (699 drivers, none with a load) and the floorplan and scan check.

The RTL is frozen at commit cde6978, the last change to `rtl/`. From then on, an RTL change needs a reason from a report, a review finding or a failing test (specification, RTL freeze). The bench passes at both levels with 100% line and branch coverage.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Throughput (bench workload) | 1,024 bits per fclk cycle | 1,024 | full sign-off of `lmx_rxpart/route@eda113d` (bench, through the top) |
| Coverage, lines and branches | 90% | 100% at both levels | full sign-off runs of `lmx_rxpart/route@eda113d` and `lmx_top/route@bf654c0` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | top 29 / 20, partition 30 / 18 | `signoff --only bench,mutants` on the bench of `4dabbe8` |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 passed | `lmx_rxpart/route@eda113d`, full sign-off |
| Partition setup, SS / hold | met | +3.2 ps / +3.0 ps | `lmx_rxpart/route@eda113d`, full sign-off |
| Partition DRC, LVS, routing, IR drop (1.0%) | clean, within | passed | `lmx_rxpart/route@eda113d`, full sign-off |
| Partition power (workload, TT) | reported | 18.76 mW | `lmx_rxpart/route@eda113d`, full sign-off |
| Partition utilization | 58% (56 to 64%) | 57.4% (5,406.8 of 9,426.0 um2) | `scripts/partition_utilization.tcl` on `lmx_rxpart/route@eda113d` |
| Outline | partition at most 10,800 um2, top at most 92,200 um2 | 9,850.9 um2 and 83,132 um2 | goals check of both full runs |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 27 passed; slack (stale pending row) and electrical (input slew) failed | `lmx_top/route@bf654c0`, full sign-off |
| Top setup, SS / hold | met | +17.0 ps / +8.0 ps | `lmx_top/route@bf654c0`, full sign-off |
| Top data slew | within the limits | 6 partition scan inputs over the views' 80 ps input limit, worst 154.9 ps at SS | `lmx_top/route@bf654c0`, full sign-off |
| Top DRC, LVS, routing, IR drop (1.5%), clock slew, port skew | clean, within | passed (drc on the command's window sample) | `lmx_top/route@bf654c0`, full sign-off |
| Top power (workload, TT) | reported | 240.8 mW (estimate: 3 mW per SRAM) | `lmx_top/route@bf654c0`, full sign-off |
| Top global route overflow | none | 0 edges; 0 markers after detailed routing and the ECO | `lmx_top/route@bf654c0` |
| Flat timing across both levels | met | passes: SS func core_clk setup +15.1 ps, worst hold +6.7 ps at FF; shift mode passes | `scripts/flat_timing.tcl` on `lmx_top/route@bf654c0` with `lmx_rxpart/route@eda113d` |
| Clock trees across both levels | within the specification's bounds | pass: at SS core_clk 71.5 ps skew and 512.4 ps insertion, serdes_tx_clk 70.9 ps and 267.0 ps, fclk 62.6 ps and 250.8 ps (estimates where the SRAM pins count) | `scripts/clock_trees.tcl`, same runs |
| UCIe capture (per lane) | spread 15 ps, band 50 ps, setup and hold at SS and FF | pass: spread 5.5 ps, band 30.1 ps at SS and 18.0 ps at FF, hold +22.7 ps at SS; tables in `doc/capture` | `scripts/capture_lanes.tcl`, same runs |
| Scan shift through every chain | passes | top 44 chains, 36,911 flops; partition 9 chains, 8,147 flops | `make scan-top`, `make scan-rxpart` on the same runs |
| No unknown control output after reset (four-state) | passes | passes | `make xcheck` at `bf654c0` |
| SLVT share | at most 32% | partition 9.2% of cells, top 9.0% | `scripts/slvt_share.tcl`, same runs |
| Unannotated nets in the flat sessions | none with a load | 699 drivers without parasitics, none with a load | `scripts/unannotated_nets.tcl`, same runs |
| Partition cells | about 23,000, locked limit 46,000 | 31,558 placed, 32,648 routed | `lmx_rxpart/place@11ab7cf`, `lmx_rxpart/route@eda113d` |
| Top cells | about 19,000, locked limit 38,000 | 34,118 routed | `lmx_top/route@bf654c0` |

Every figure names the run that made it; the runs are described in [runs/README.rst](runs/README.rst). Figures that involve the SRAM rest on its typical-only view and are estimates.

## Open items

- Top data slew: 6 of the partitions' scan inputs exceed the 80 ps input slew limit that the partition's views set since `bf654c0` (worst `u_rxpart2/scan_in[2]`, 154.9 ps at SS). Why the top's slew repairs left them is not yet examined.
- The hold ECO's first route attempt stops with DRT-1231 at the same pin on every top run (`u_ebuf_write.sram_write_data[587]$_DFF_P_/SI`); that flop is neither moved nor resized by the ECO. The retry, which routes the flop's nets again, routed clean each time, so it is kept; the cause is not settled.
- The partition's capture inputs hold at SS by +3.0 ps in its own sign-off (+22.7 ps flat at the top). Hold repair no longer touches them, so their margin rests on the capture trunk's target alone.
- One mutant at the top and two control mutants at the partition survive; none of them is reachable from the ports (see `signoff/pending`).
- Not yet made: the single `make signoff` from a clean checkout and empty build folder, `make handoff` on signed-off databases, and release 1.0.

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: lint, sign-off's lock, design, bench, mutants and coverage checks at both levels, the partition through global placement with its constraint checks, `signoff --early` at both levels, and the floorplan and scan check |
| `make bench` | Sign-off's function checks at both levels |
| `make synth place` | Synthesis and placement of the partition, its views, then the top |
| `make check` | Floorplan and scan targets of the placed levels |
| `make layout` | Both levels to GDS, partition first, with the partition's views |
| `make signoff` | Both levels to GDS, then the sign-off command at both levels and the project's own checks (`xcheck`, `scan-rxpart`, `scan-top`, `check`, `own-checks`); the top's synthesis runs beside the partition's layout, and the partition's sign-off (on `PART_SIDE_JOBS` = 4 cores), its scan shift and `xcheck` beside the top's layout; the full runs record their figures in `runs/signoff.csv` |
| `make handoff` | GDS, netlist, SPEF, SDC of each mode, LEF and Liberty at SS, TT and FF of both levels, into `build/handoff` (about 40 minutes, mostly the top's views) |
| `make -f flow/Makefile capture-tables LMX_RUN_NAME=...` | The per-lane capture tables in `doc/capture`, headed by the run they come from |
| `make -f flow/Makefile cell-classes` | The cells that each level gained after placement, by cause (`scripts/post_place_cells.tcl`) |

Built files go to `build/`, which may be a link to a cache folder. Every make target runs on 10 threads unless `THREADS` is given; the signed-off runs used 10, and the routers' results depend on the count.
