# Rhodonite-LMX

Rhodonite-LMX is the die-to-SerDes lane-mapping crossbar of a retimer chiplet, built on ASAP7 for a 1.0625 GHz core clock at SS. It receives four UCIe advanced-package x32 modules, deskews, checks and repairs their byte lanes in four hardened receive partitions (`lmx_rxpart`), and places the 128 data byte lanes onto sixteen 64-bit SerDes lanes in the top (`lmx_top`), which holds the bond unit, the lane maps, the crossbar, sixteen elastic buffers on `fakeregfile_64x64` SRAMs, an AHB-Lite register file and a 256-bit pass-through.

![Routed partition](runs/lmx_rxpart_layout.png)

![Routed top](runs/lmx_top_routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), and the review findings with the runs that cover them are in [doc/design_review.rst](doc/design_review.rst).

## Status

The partition `lmx_rxpart` is signed off. It was rebuilt from committed files on a new machine, and `signoff run signoff/lmx_rxpart.toml` in full on run `lmx_rxpart/route@11ab7cf` reported SIGNOFF PASS: 27 checks passed, the rest not applicable. The routed database and every figure equal those of `lmx_rxpart/route@52944d5`.

The top `lmx_top` is signed off. Run `lmx_top/route@a280091` is routed to GDS (0 overflowing global-route edges, 0 router markers, hold and slew ECO on the routed database), and `signoff run signoff/lmx_top.toml` in full on it reported SIGNOFF PASS: 29 checks passed, the rest not applicable. Setup is +21.0 ps and hold +1.9 ps at every corner, the static drop on VDD 1.26% against 1.5%, and the workload power 243.6 mW.

The project's own checks pass on these files, except two listed misses: serdes_tx_clk skew at SS (88.3 ps against 80, from the early SRAM read clocks) and the partition's utilization (67.1% against 58%).

The RTL is frozen at commit cde6978, the last change to `rtl/`. From then on, an RTL change needs a reason from a report, a review finding or a failing test (specification, RTL freeze). The bench passes at both levels with 100% line and branch coverage. Open items are listed in `signoff/pending`, with their figures.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Throughput (bench workload) | 1,024 bits per fclk cycle | 1,024 | full sign-off of `lmx_rxpart/route@52944d5` (bench, through the top) |
| Coverage, lines and branches | 90% | 100% at both levels | `signoff --only coverage` at `4dabbe8`; coverage passed in the full partition run |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | top 29 / 20, partition 30 / 18 | `signoff --only bench,mutants` on the bench of `4dabbe8` |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS | `lmx_rxpart/route@52944d5` and its rebuild `lmx_rxpart/route@11ab7cf`, full sign-off |
| Partition setup, SS / hold, routed | met | +2.0 ps / +2.1 ps | `lmx_rxpart/route@52944d5`, full sign-off |
| Partition DRC, LVS, routing | clean | clean | `lmx_rxpart/route@52944d5`, full sign-off |
| Partition power (workload, TT) | reported | 19.5 mW | `lmx_rxpart/route@52944d5`, full sign-off |
| Partition static IR drop | 1.0% | passed | `lmx_rxpart/route@52944d5`, full sign-off |
| fclk port registers near the mean | within 5% of the period | passed (clocks check) | `lmx_rxpart/route@52944d5`, full sign-off |
| UCIe capture registers' fclk | within the 350 ps insertion from the pin | 212.7 to 222.6 ps after the pin at SS (routed, flat), 20 ps before the domain's mean by construction | `scripts/capture_lanes.tcl` on `lmx_top/route@a280091` with `lmx_rxpart/route@11ab7cf` |
| Partition utilization | 58% | 67.1% after clock tree, hold repair and routing | `scripts/partition_utilization.tcl` on `lmx_rxpart/route@52944d5` |
| SLVT share | at most 32% | 7.4% of the partition's cells | `scripts/slvt_share.tcl` on `lmx_rxpart/route@52944d5` |
| Partition cells | about 23,000, locked limit 46,000 | 31,558 placed, 38,971 routed | `lmx_rxpart/place@11ab7cf`, `lmx_rxpart/route@52944d5` |
| Top cells | about 19,000, locked limit 38,000 | 27,126 placed, 35,771 routed | `lmx_top/place@a280091`, `lmx_top/route@a280091` |
| Scan shift through every chain | passes | partition passes (9 chains, 8,147 flops) | `make scan-rxpart` on `lmx_rxpart/route@11ab7cf`, rerun at `a280091` |
| No unknown control output after reset (four-state) | passes | passes | `make xcheck` at `a280091` |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS (29 passed) | `lmx_top/route@a280091`, full sign-off |
| Top setup, SS / hold, routed | met | +21.0 ps / +1.9 ps (every corner) | `lmx_top/route@a280091`, full sign-off |
| Top DRC, LVS, routing | clean | clean (drc on 160 of 800 windows) | `lmx_top/route@a280091`, full sign-off |
| Top data and clock slew, port skew | within the limits | passed (electrical, clocks) | `lmx_top/route@a280091`, full sign-off |
| Top power (workload, TT) | reported | 243.6 mW | `lmx_top/route@a280091`, full sign-off |
| Top static IR drop | 1.5% | 1.26% on VDD (8.85 mV), 1.20% on VSS | `lmx_top/route@a280091`, full sign-off |
| Top global route overflow | none | 0 edges (0 markers after detailed routing) | `lmx_top/route@a280091` |
| Unannotated nets in the flat sessions | none with a load | 617 drivers without parasitics, none with a load (609 clock-tree dummy loads without an output net, 8 unused AHB inputs) | `scripts/unannotated_nets.tcl` at SS on `lmx_top/route@a280091` with `lmx_rxpart/route@11ab7cf` |
| Flat timing across both levels | met | passes at SS and FF in both modes: SS core_clk setup +20.6 ps, PRBS lane selects +54.7 ps against their bound, FF core_clk hold +1.9 ps | `scripts/flat_timing.tcl` on `lmx_top/route@a280091` |
| Clock trees across both levels | within the specification's bounds | core_clk passes (61.1 ps skew, 407.6 ps insertion at SS); serdes_tx_clk fails at SS (88.3 ps skew against 80) and passes at FF (75.6 ps); fclk passes | `scripts/clock_trees.tcl` on `lmx_top/route@a280091` |
| Capture tables (per lane) | spread 15 ps, band 50 ps | pass: spread 2.0 ps, band 35.9 ps at SS, hold +39.8 ps at SS and +111.7 ps at FF | `scripts/capture_lanes.tcl` on `lmx_top/route@a280091` |
| Top scan shift | passes | passes (44 chains, 36,911 flops) | `make scan-top` on `lmx_top/route@a280091` |
| Top SLVT share | at most 32% | 7.9% of the top's cells | `scripts/slvt_share.tcl` on `lmx_top/route@a280091` |

Every figure names the run that made it; the runs are described in [runs/README.rst](runs/README.rst). Figures that involve the SRAM rest on its typical-only view.

## Open items

- serdes_tx_clk skew at SS in the own clock-tree check: 88.3 ps against 80 (`lmx_top/route@a280091`). Its registers alone span 66.7 ps. The SRAM read clock pins of lanes 11 and 10 come 21.5 and 10.9 ps before the earliest register, since each SRAM clock pin has its own buffer, fed from two levels above the nearest register leaf, for the SRAM's 50 ps input hold. At FF it passes (75.6 ps). Sign-off's own clock checks pass.
- The partition's utilization is 67.1% against 58%, through hold buffers, mostly on scan shift paths.
- One mutant at the top and two control mutants at the partition survive; none of them is reachable from the ports (see `signoff/pending`).
- The top's hold ECO (`flow/eco_hold.tcl`) stopped on its first route attempt with DRT-1231 (a pin without access point) on `lmx_top/route@b323b13` (trial), `@ab95cf4` and `@a280091`. The Makefile retries with the reported pin's nets routed again, and the second attempt routed clean each of those times. On `lmx_top/route@a280091` the pin was a partition pin, so all of partition 3's nets were routed again. The cause of the missing access point is not settled.
- The flow's timing reports (`flow/timing_report.tcl`) count failing endpoints with `find_timing_paths -slack_max 0`, which compares with a tolerance and counted a +0.0009 ps path as failing on `lmx_rxpart/route@11ab7cf` with 60 ps of setup uncertainty. A count from each endpoint's own slack was written and tested but is not in the flow, since the report script is an input of every stage's stamp and the signed-off runs were made without it. The session in which the command returned no path while an endpoint failed was not reproduced on the routed partition, the routed top or the flat netlist, so its cause is not settled. The flat timing script reads the worst endpoints in growing batches.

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
