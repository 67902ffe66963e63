# Rhodonite-LMX

Rhodonite-LMX is the die-to-SerDes lane-mapping crossbar of a retimer chiplet, built on ASAP7 for a 1.0625 GHz core clock at SS. It receives four UCIe advanced-package x32 modules, deskews, checks and repairs their byte lanes in four hardened receive partitions (`lmx_rxpart`), and places the 128 data byte lanes onto sixteen 64-bit SerDes lanes in the top (`lmx_top`), which holds the bond unit, the lane maps, the crossbar, sixteen elastic buffers on `fakeregfile_64x64` SRAMs, an AHB-Lite register file and a 256-bit pass-through.

![Routed partition](runs/lmx_rxpart_layout.png)

![Routed top](runs/lmx_top_routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), and the review findings with the runs that cover them are in [doc/design_review.rst](doc/design_review.rst).

## Status

Both levels were rebuilt by `make signoff` in a clean checkout with an empty build folder, on 10 threads. The first start, at `7a7c2ac`, built synthesis, floorplan and placement of both levels. Three faults found on the way were fixed, and the same checkout was advanced with `git pull` and `make signoff` started again, which reran only the stages whose inputs had changed (run record, "Partition outline, output registers and the rebuild"). The last start was at `b85595c`, whose flow files the landed commit keeps. The full sign-off runs were started by hand with the commands of `make signoff-rxpart` and `make signoff-top` (`signoff run ... --record`), so that the partition's could overlap the top's layout, and the own checks by their make targets. So this is not yet the single `make signoff` from an empty folder that closure asks for.

The partition `lmx_rxpart` is signed off: `signoff run signoff/lmx_rxpart.toml` in full on `lmx_rxpart/route@b85595c` reported SIGNOFF PASS, 27 checks passed, the rest not applicable. Setup is +3.9 ps, hold +5.6 ps, power 18.84 mW, and the die 9,850.9 um2 against the outline goal of 10,800 um2. Its utilization is 57.6%.

The top `lmx_top` is not signed off on this rebuild. `signoff run signoff/lmx_top.toml` in full on `lmx_top/route@b85595c` reported SIGNOFF FAIL with 28 checks passed: slack failed on one hold endpoint at FF, -1.6 ps at an SRAM address input. Setup is +20.4 ps, the die 83,132 um2 against the goal of 92,200 um2, and power 241.1 mW. The previous top, `lmx_top/route@a280091`, passed in full on the earlier partition; its files no longer match the committed flow.

The project's own checks on these files pass except flat timing (SS core_clk setup -18.4 ps at 73 endpoints, FF hold -1.6 ps) and the capture tables (data-minus-clock band 135.4 ps at SS against 50). The clock trees now pass at SS and FF (serdes_tx_clk skew 75.3 ps at SS, 88.3 before), and the partition's utilization passes. These misses stand in `signoff/pending`.

The RTL is frozen at commit cde6978, the last change to `rtl/`. From then on, an RTL change needs a reason from a report, a review finding or a failing test (specification, RTL freeze). The bench passes at both levels with 100% line and branch coverage.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Throughput (bench workload) | 1,024 bits per fclk cycle | 1,024 | full sign-off of `lmx_rxpart/route@52944d5` (bench, through the top) |
| Coverage, lines and branches | 90% | 100% at both levels | `signoff --only coverage` at `4dabbe8`; coverage passed in the full partition run |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | top 29 / 20, partition 30 / 18 | `signoff --only bench,mutants` on the bench of `4dabbe8` |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS | `lmx_rxpart/route@b85595c`, full sign-off |
| Partition setup, SS / hold, routed | met | +3.9 ps / +5.6 ps | `lmx_rxpart/route@b85595c`, full sign-off |
| Partition DRC, LVS, routing | clean | clean | `lmx_rxpart/route@b85595c`, full sign-off |
| Partition power (workload, TT) | reported | 18.84 mW | `lmx_rxpart/route@b85595c`, full sign-off |
| Partition static IR drop | 1.0% | passed | `lmx_rxpart/route@b85595c`, full sign-off |
| fclk port registers near the mean | within 5% of the period | passed (clocks check) | `lmx_rxpart/route@b85595c`, full sign-off |
| UCIe capture registers' fclk | within the 350 ps insertion from the pin | fclk insertion 251.3 ps at SS (flat), within the tree bounds | `scripts/clock_trees.tcl` on `lmx_top/route@b85595c` |
| Partition utilization | 58% (56 to 64%) | 57.6% routed (5,428.3 of 9,426.0 um2) | `scripts/partition_utilization.tcl` on `lmx_rxpart/route@b85595c` |
| Outline | partition at most 10,800 um2, top at most 92,200 um2 | 9,850.9 um2 and 83,132 um2 | goals check of both full sign-off runs at `b85595c` |
| SLVT share | at most 32% | 9.2% of the partition's cells | `scripts/slvt_share.tcl` on `lmx_rxpart/route@b85595c` |
| Partition cells | about 23,000, locked limit 46,000 | 31,558 placed, 32,875 routed | `lmx_rxpart/place@11ab7cf`, `lmx_rxpart/route@b85595c` |
| Top cells | about 19,000, locked limit 38,000 | 27,126 placed, 32,513 routed | `lmx_top/place@a280091`, `lmx_top/route@b85595c` |
| Scan shift through every chain | passes | partition passes (9 chains, 8,147 flops) | `make scan-rxpart` on `lmx_rxpart/route@b85595c` |
| No unknown control output after reset (four-state) | passes | passes | `make xcheck` at `b85595c` |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 28 passed, slack failed (SIGNOFF PASS on `lmx_top/route@a280091`) | `lmx_top/route@b85595c`, full sign-off |
| Top setup, SS / hold, routed | met | +20.4 ps / -1.6 ps at FF (1 endpoint) | `lmx_top/route@b85595c`, full sign-off |
| Top DRC, LVS, routing | clean | clean | `lmx_top/route@b85595c`, full sign-off |
| Top data and clock slew, port skew | within the limits | passed (electrical, clocks) | `lmx_top/route@b85595c`, full sign-off |
| Top power (workload, TT) | reported | 241.1 mW | `lmx_top/route@b85595c`, full sign-off |
| Top static IR drop | 1.5% | passed | `lmx_top/route@b85595c`, full sign-off |
| Top global route overflow | none | 0 edges (0 markers after detailed routing and the ECO) | `lmx_top/route@b85595c` |
| Unannotated nets in the flat sessions | none with a load | 691 drivers without parasitics, 683 without a net, none with a load | `scripts/unannotated_nets.tcl` at SS on `lmx_top/route@b85595c` with `lmx_rxpart/route@b85595c` |
| Flat timing across both levels | met | fails: SS func core_clk setup -18.4 ps at 73 endpoints, FF hold -1.6 ps at 1; every other group passes in both modes | `scripts/flat_timing.tcl` on `lmx_top/route@b85595c` |
| Clock trees across both levels | within the specification's bounds | pass at SS and FF: core_clk 62.2 ps skew and 507.4 ps insertion at SS, serdes_tx_clk 75.3 ps skew (88.3 on `lmx_top/route@a280091`), fclk 61.5 ps | `scripts/clock_trees.tcl` on `lmx_top/route@b85595c` |
| Capture tables (per lane) | spread 15 ps, band 50 ps | fail: spread 5.1 ps, band 135.4 ps at SS and 59.6 ps at FF (35.9 ps at SS on `lmx_top/route@a280091`), hold +41 ps at SS | `scripts/capture_lanes.tcl` on `lmx_top/route@b85595c` |
| Top scan shift | passes | passes (44 chains, 36,911 flops) | `make scan-top` on `lmx_top/route@b85595c` |
| Top SLVT share | at most 32% | 8.8% of the top's cells | `scripts/slvt_share.tcl` on `lmx_top/route@b85595c` |

Every figure names the run that made it; the runs are described in [runs/README.rst](runs/README.rst). Figures that involve the SRAM rest on its typical-only view.

## Open items

- Top hold at FF: -1.6 ps at `g_lane[10].u_ebuf_ram.u_sram/waddr_in[2]` (`lmx_top/route@b85595c`). The SRAM clock pins now land at least 10 ps after the earliest register of their clock, which closed the serdes_tx_clk skew, and the hold ECO's delay cells, placed with an 8 ps margin in a two-corner session on the SRAM's typical-only view, left this input short.
- Flat timing at SS: core_clk setup -18.4 ps at 73 endpoints, where the flow and sign-off read +20.4 ps on the partitions' views. Not yet examined on this run.
- Capture tables: the data-minus-clock band is 135.4 ps at SS against 50 ps. Not yet examined; the first suspect is the partition's hold repair after its tree, which now may use the kit's HB delay cells on the UCIe input paths.
- The hold ECO's first route attempt stopped with DRT-1231 on both levels of this rebuild (`u_framing.word_data[73]$_DFF_P_/SE` in the partition, the same pin as on the run before, and `u_ebuf_write.sram_write_data[587]$_DFF_P_/SI` at the top). The pins belong to cells beside the ECO's new or resized cells, whose nets the ECO routes again. The retry, with that instance's nets routed again as well, routed clean every time, so it is kept. The cause of the missing access point is not settled.
- One mutant at the top and two control mutants at the partition survive; none of them is reachable from the ports (see `signoff/pending`).
- The flow's timing reports (`flow/timing_report.tcl`) count failing endpoints with `find_timing_paths -slack_max 0`, which compares with a tolerance and counted a +0.0009 ps path as failing on `lmx_rxpart/route@11ab7cf` with 60 ps of setup uncertainty. A count from each endpoint's own slack was written and tested but is not in the flow, since the report script is an input of every stage's stamp. The case in which the command returned no path while an endpoint failed was not reproduced.
- The pictures in `runs/` still show `lmx_top/route@a280091` and `lmx_rxpart/route@11ab7cf`; they were not made again for this rebuild.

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
| `make signoff` | `make layout`, then the sign-off command at both levels and the project's own checks (`xcheck`, `scan-rxpart`, `scan-top`, `own-checks`); the full runs record their figures in `runs/signoff.csv` |
| `make -f flow/Makefile cell-classes` | The cells that each level gained after placement, by cause (`scripts/post_place_cells.tcl`) |

Built files go to `build/`, which may be a link to a cache folder. Every make target runs on 10 threads unless `THREADS` is given; the signed-off runs used 10, and the routers' results depend on the count.
