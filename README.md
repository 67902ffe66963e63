# Rhodonite-LMX

Rhodonite-LMX is the die-to-SerDes lane-mapping crossbar of a retimer chiplet, built on ASAP7 for a 1.0625 GHz core clock at SS. It receives four UCIe advanced-package x32 modules, deskews, checks and repairs their byte lanes in four hardened receive partitions (`lmx_rxpart`), and places the 128 data byte lanes onto sixteen 64-bit SerDes lanes in the top (`lmx_top`), which holds the bond unit, the lane maps, the crossbar, sixteen elastic buffers on `fakeregfile_64x64` SRAMs, an AHB-Lite register file and a 256-bit pass-through.

![Routed partition](runs/lmx_rxpart_layout.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), and the review findings with the runs that cover them are in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. The RTL is frozen at commit cde6978, the last change to `rtl/`; from then on an RTL change needs a reason from a report, a review finding or a failing test (specification, RTL freeze). The bench passes at both levels with 100% line and branch coverage. The partition has been taken to GDS and through a full sign-off run, which failed only on slack and clocks (below). The top has been taken through its clock tree and global route. Its detailed route stopped on two pass-through output pins under the M7 supply straps, so the top has no GDS and no full sign-off run yet. Open items are listed in `signoff/pending`, with their figures.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Throughput (bench workload) | 1,024 bits per fclk cycle | 1,024 | bench `test=workload` at `f58183b` |
| Coverage, lines and branches | 90% | 100% at both levels | `signoff --only coverage` at `4dabbe8` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | top 29 / 20, partition 30 / 18 | `signoff --only bench,mutants` on the bench of `4dabbe8` |
| Partition setup, SS, routed | met | -6.9 ps at 5 `out_data` outputs | `lmx_rxpart/route@f58183b`, full sign-off |
| Partition hold, FF, routed | met | -0.16 ps at 2 endpoints | `lmx_rxpart/route@f58183b`, full sign-off |
| Partition DRC, LVS, routing | clean | clean | `lmx_rxpart/route@f58183b`, full sign-off |
| Partition power (workload, TT) | reported | 19.5 mW | `lmx_rxpart/route@f58183b`, full sign-off |
| Partition static IR drop | 1.0% | passed | `lmx_rxpart/route@f58183b`, full sign-off |
| UCIe capture registers' fclk | about 200 ps at SS | 160 to 195 ps (late arrival) | `scripts/capture_lanes.tcl` on the routed partition |
| fclk port registers near the mean | within 50 ps | capture row 89.6 ps early at SS | `lmx_rxpart/route@f58183b`, full sign-off |
| Partition utilization | 58% | 66.9% after clock tree and hold repair | `scripts/partition_utilization.tcl` on `lmx_rxpart/route@f58183b` |
| SLVT share | at most 32% | 7.0% in the partition | `scripts/slvt_share.tcl` on `lmx_rxpart/route@f58183b` |
| Partition cells | about 23,000 | 38,865 routed (31,586 placed) | `lmx_rxpart/route@f58183b` |
| Top global route overflow | none | 407 edges after 15 passes | `lmx_top/groute@f58183b` |
| Scan shift through every chain | passes | partition passes (9 chains, 8,147 flops); top not run | `make scan-rxpart` on `lmx_rxpart/route@f58183b` |
| No unknown control output after reset (four-state) | passes | passes | `make xcheck` at `ed79a29` |
| Flat timing, clock trees across both levels | met | not run: top not routed | |

Every figure names the run that made it; the runs are described in [runs/README.rst](runs/README.rst). Figures that involve the SRAM rest on its typical-only view, and the top's timing rests on the partition's views from its global-route database, so they are estimates.

## Open items

- The partition's five `out_data` outputs miss their output budget by up to 6.9 ps, and two hold endpoints by 0.16 ps. Threshold swaps are exhausted on those paths; sizing before routing and a hold step in the ECO are next.
- The UCIe capture row's own trunk puts its registers up to 90 ps before the mean fclk arrival, against sign-off's 50 ps port-skew bar, and spreads them by about 35 ps. The next trunk targets the tree's mean with a balanced distribution.
- The partition grew to 66.9% utilization through 6,273 hold buffers, mostly on scan shift paths.
- The top's detailed route stopped (DRT-0255) on two pass-through output pins at the channel mouth whose access lies under the M7 supply straps. Its GDS, its full sign-off run, flat timing, the clock checks across both levels, the capture tables and the top's scan shift simulation therefore have not run. The routed top will also need hold buffers at 444 `hclk` endpoints (up to 54.7 ps at global route).
- The locked limits set `cells` to 46,000 for the partition and 38,000 for the top, twice the specification's estimates; both are listed in `signoff/pending`.
- One mutant at the top and two control mutants at the partition survive; none of them is reachable from the ports (see `signoff/pending`).
- Two weaknesses were seen while writing the flat checks and are not settled: in OpenSTA the scan flops' SI paths appear unconstrained with `scan_en` held at 1 and stay timed with it at 0, the reverse of what the cells' Liberty conditions suggest, so shift-mode hold on SI paths may not be timed by the shift mode's case analysis; and `find_timing_paths -slack_max 0` returned no path where a failing one existed, so the failing-endpoint counts in the flow's own timing reports (`flow/timing_report.tcl`) may be low. The flat timing script reads the worst endpoints in growing batches instead.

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
| `make signoff` | `make layout`, then the sign-off command at both levels and the project's own checks (`xcheck`, `scan-rxpart`, `scan-top`, `own-checks`) |

Built files go to `build/`, which may be a link to a cache folder.
