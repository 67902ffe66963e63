# Rhodonite-LMX

Rhodonite-LMX is the die-to-SerDes lane-mapping crossbar of a retimer chiplet, built on ASAP7 for a 1.0625 GHz core clock at SS. It receives four UCIe advanced-package x32 modules, deskews, checks and repairs their byte lanes in four hardened receive partitions (`lmx_rxpart`), and places the 128 data byte lanes onto sixteen 64-bit SerDes lanes in the top (`lmx_top`), which holds the bond unit, the lane maps, the crossbar, sixteen elastic buffers on `fakeregfile_64x64` SRAMs, an AHB-Lite register file and a 256-bit pass-through.

![Routed partition](runs/lmx_rxpart_layout.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), and the review findings with the runs that cover them are in [doc/design_review.rst](doc/design_review.rst).

## Status

The partition `lmx_rxpart` is signed off: `signoff run signoff/lmx_rxpart.toml` in full on run `lmx_rxpart/route@52944d5` reported SIGNOFF PASS (27 checks passed, the rest not applicable). The top `lmx_top` is not signed off: it has been taken through its clock tree and global route with the routed partition's views (`lmx_top/route@618c92e`), and its detailed route was still running when this was written, so the top has no GDS and no full sign-off run. The RTL is frozen at commit cde6978, the last change to `rtl/`; from then on an RTL change needs a reason from a report, a review finding or a failing test (specification, RTL freeze). The bench passes at both levels with 100% line and branch coverage. Open items are listed in `signoff/pending`, with their figures.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Throughput (bench workload) | 1,024 bits per fclk cycle | 1,024 | full sign-off of `lmx_rxpart/route@52944d5` (bench, through the top) |
| Coverage, lines and branches | 90% | 100% at both levels | `signoff --only coverage` at `4dabbe8`; coverage passed in the full partition run |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | top 29 / 20, partition 30 / 18 | `signoff --only bench,mutants` on the bench of `4dabbe8` |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS | `lmx_rxpart/route@52944d5`, full sign-off |
| Partition setup, SS / hold, routed | met | +2.0 ps / +2.1 ps | `lmx_rxpart/route@52944d5`, full sign-off |
| Partition DRC, LVS, routing | clean | clean | `lmx_rxpart/route@52944d5`, full sign-off |
| Partition power (workload, TT) | reported | 19.5 mW | `lmx_rxpart/route@52944d5`, full sign-off |
| Partition static IR drop | 1.0% | passed | `lmx_rxpart/route@52944d5`, full sign-off |
| fclk port registers near the mean | within 5% of the period | passed (clocks check) | `lmx_rxpart/route@52944d5`, full sign-off |
| UCIe capture registers' fclk | about 200 ps at SS | about 253 ps estimated after the tree, 20 ps before the domain's mean | clock tree log of `lmx_rxpart/route@52944d5`; the routed table needs the routed top |
| Partition utilization | 58% | 67.1% after clock tree, hold repair and routing | `scripts/partition_utilization.tcl` on `lmx_rxpart/route@52944d5` |
| SLVT share | at most 32% | 7.4% of the partition's cells | `scripts/slvt_share.tcl` on `lmx_rxpart/route@52944d5` |
| Partition cells | about 23,000 | 38,971 routed (31,586 placed) | `lmx_rxpart/route@52944d5` |
| Scan shift through every chain | passes | partition passes (9 chains, 8,147 flops); top not run | `make scan-rxpart` on `lmx_rxpart/route@52944d5` |
| No unknown control output after reset (four-state) | passes | passes | `make xcheck` at `ed79a29` |
| Top global route overflow | none | 873 edges after 15 passes | `lmx_top/route@618c92e` |
| Top timing at global route | met | setup met except 2 AHB outputs (-103.7 ps); hold -30.8 ps at 189 hclk endpoints, -4.0 ps at 40 core_clk endpoints | `lmx_top/route@618c92e` |
| Flat timing, clock trees, capture tables across both levels | met | not run: top not routed | |

Every figure names the run that made it; the runs are described in [runs/README.rst](runs/README.rst). Figures that involve the SRAM rest on its typical-only view.

## Open items

- The top's detailed route on `lmx_top/route@618c92e` (873 overflowing global-route edges, 8,081 hold buffers from the clock tree stage) was still converging when the session's stop ended it (297 markers after its ninth pass, from 17,010 after the first); the top's GDS, its full sign-off run, flat timing, the clock checks across both levels, the capture tables and the top's scan shift simulation follow from it. The earlier trial of the same floorplan (`lmx_top/trial@52944d5`) routed past the pass-through pins that had stopped the route before.
- At global route the top misses hold at 189 `hclk` endpoints (up to 30.8 ps) and 40 `core_clk` endpoints (up to 4.0 ps), after the clock tree stage repaired `hclk` with 30 ps of extra margin; the ECO stage has no hold buffer step yet. The extra margin also put hold buffers on the AHB's combinational `ahb_hwdata` to `ahb_hresp` path, which then missed setup by 103.7 ps at two outputs; `flow/cts.tcl` now keeps the input-to-output paths out of the extra margin, but no run has used that change yet.
- Global-route overflow at the top rose from 419 to 873 edges with the added hold buffers (M2 453, M4 200, M6 140), at the register file on the left edge, the crossbar cluster and the pass-through's mouth.
- The partition's utilization is 67.1% against 58%, through hold buffers, mostly on scan shift paths.
- The UCIe capture row sits at the fclk tree's mean less 20 ps, which the sign-off command's port-skew rule needs; its absolute latency (about 250 ps estimated at SS) is above the specification's about 200 ps, since the domain's own insertion is that large. The partition's input hold is met by repair.
- The locked limits set `cells` to 46,000 for the partition and 38,000 for the top, twice the specification's estimates; both are listed in `signoff/pending`.
- One mutant at the top and two control mutants at the partition survive; none of them is reachable from the ports (see `signoff/pending`).
- In OpenSTA the scan flops' SI paths appeared unconstrained with `scan_en` held at 1. The sign-off command's notes ('signoff help closing', asap7) give a likely cause: an ICG cell whose enable or test enable is held at 1 passes no rising edge in OpenSTA, so the registers behind the clock gates are left untimed by the shift mode's case analysis in the project's own sessions; the sign-off command times them. The flow itself leaves `scan_en` free, so its repair sees those paths. The project's flat timing in the shift mode will report such endpoints as unconstrained; it has not run yet.
- `find_timing_paths -slack_max 0` returned no path where a failing one existed in one session, so the failing-endpoint counts in the flow's own timing reports (`flow/timing_report.tcl`) may be low. The flat timing script reads the worst endpoints in growing batches instead. Not settled.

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
