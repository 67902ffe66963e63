# Rhodonite-LMX

Rhodonite-LMX is the die-to-SerDes lane-mapping crossbar of a retimer chiplet, built on ASAP7 for a 1.0625 GHz core clock at SS. It receives four UCIe advanced-package x32 modules, deskews, checks and repairs their byte lanes in four hardened receive partitions (`lmx_rxpart`), and places the 128 data byte lanes onto sixteen 64-bit SerDes lanes in the top (`lmx_top`), which holds the bond unit, the lane maps, the crossbar, sixteen elastic buffers on `fakeregfile_64x64` SRAMs, an AHB-Lite register file and a 256-bit pass-through.

![Routed partition](runs/lmx_rxpart_layout.png)

![Routed top](runs/lmx_top_routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), and the review findings with the runs that cover them are in [doc/design_review.rst](doc/design_review.rst).

## Status

The partition `lmx_rxpart` is signed off. It was rebuilt from committed files on a new machine, and `signoff run signoff/lmx_rxpart.toml` in full on run `lmx_rxpart/route@11ab7cf` reported SIGNOFF PASS: 27 checks passed, the rest not applicable. The routed database and every figure equal those of `lmx_rxpart/route@52944d5`.

The top `lmx_top` is routed to GDS on run `lmx_top/route@b323b13` (0 overflowing global-route edges, 0 router markers). It is not signed off. Its full sign-off run ended SIGNOFF FAIL:
- ir failed only on a stale pending row.
- clocks failed on a port-skew miss that had no row yet.

With `signoff/pending` brought up to date, `signoff run --only ir,clocks,slack,electrical` on the same files gave:
- ir passed: 1.26% static drop, 2.97% before.
- slack, electrical and clocks were open:
  - hold at 2 endpoints, -8.8 ps at most, 308 endpoints before;
  - data slew at 25 pins, 148 before;
  - clock slew and port skew at the registers of one displaced serdes_tx_clk leaf.

The other 25 checks of the full run passed, among them drc, lvs, routing, grid, macros, equiv, gatesim, bench, crossings and power.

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
| UCIe capture registers' fclk | about 200 ps at SS | about 253 ps estimated after the tree, 20 ps before the domain's mean | clock tree log of `lmx_rxpart/route@52944d5`; the routed table needs the routed top |
| Partition utilization | 58% | 67.1% after clock tree, hold repair and routing | `scripts/partition_utilization.tcl` on `lmx_rxpart/route@52944d5` |
| SLVT share | at most 32% | 7.4% of the partition's cells | `scripts/slvt_share.tcl` on `lmx_rxpart/route@52944d5` |
| Partition cells | about 23,000 | 38,971 routed (31,586 placed) | `lmx_rxpart/route@52944d5` |
| Scan shift through every chain | passes | partition passes (9 chains, 8,147 flops) | `make scan-rxpart` on `lmx_rxpart/route@11ab7cf` |
| No unknown control output after reset (four-state) | passes | passes | `make xcheck` at `b323b13` |
| Top sign-off | SIGNOFF PASS | full run SIGNOFF FAIL (25 passed; ir on a stale pending row, clocks on an unlisted port-skew miss); with the rows brought up to date, ir passes and slack, electrical and clocks are open | `lmx_top/route@b323b13`, full sign-off and `--only ir,clocks,slack,electrical` |
| Top setup, SS / hold, routed | met | +18.0 ps / -8.8 ps (2 endpoints at SS, 1 at TT, 1 at FF) | `lmx_top/route@b323b13`, full sign-off |
| Top DRC, LVS, routing | clean | clean (drc on 160 of 800 windows) | `lmx_top/route@b323b13`, full sign-off |
| Top power (workload, TT) | reported | 244.6 mW | `lmx_top/route@b323b13`, full sign-off |
| Top static IR drop | 1.5% | 1.26% VDD, 1.20% VSS (at the SRAMs of lanes 10 and 4) | `lmx_top/route@b323b13`, `--only ir` |
| Top global route overflow | none | 0 edges (0 markers after detailed routing) | `lmx_top/route@b323b13` |
| Flat timing across both levels | met | fails: SS core_clk setup -21.6 ps (116 endpoints), PRBS lane selects -21.5 ps against their bound (30 endpoints); FF hold -4.6 ps (8 core_clk endpoints) | `scripts/flat_timing.tcl` on `lmx_top/route@b323b13` |
| Clock trees across both levels | within the specification's bounds | fail: core_clk 434.4 ps insertion, 113.0 ps skew at SS (at most 100); serdes_tx_clk 322.0 / 121.1 ps (at most 80); fclk 241.0 / 33.2 ps passes | `scripts/clock_trees.tcl` on `lmx_top/route@b323b13` (passed on `lmx_top/route@d26f4ec`) |
| Capture tables (per lane) | spread 15 ps, band 50 ps | pass: spread 2.0 ps, band 35.9 ps at SS, hold +39.8 ps at SS and +111.7 ps at FF | `scripts/capture_lanes.tcl` on `lmx_top/route@b323b13` |
| Top scan shift | passes | passes (44 chains, 36,911 flops) | `make scan-top` on `lmx_top/route@b323b13` |
| Top SLVT share | at most 32% | 8.0% of the top's cells | `scripts/slvt_share.tcl` on `lmx_top/route@b323b13` |

Every figure names the run that made it; the runs are described in [runs/README.rst](runs/README.rst). Figures that involve the SRAM rest on its typical-only view.

## Open items

- Top hold: 2 endpoints at SS (worst -8.8 ps, from `scan_in[9]` into partition 1's `scan_in[0]`), 1 at TT and 1 at FF (full sign-off of `lmx_top/route@b323b13`). Delay cells placed at global route (`flow/hold_cells.tcl`, 1,155 cells) took the other misses. The hold ECO on the routed database (`flow/eco_hold.tcl`) is off in the Makefile (`TOP_ECO` empty). On the session's first top run it routed 100 delay cells to 0 markers in one attempt. On `lmx_top/route@b323b13` it ran only as a trial in a copy of the build folder: 51 cells, a second route attempt after DRT-1231, then 0 markers and hold met in the flow's extracted timing (worst +1.2 ps). No sign-off run has read that result.
- Data slew at SS over 320 ps on 25 top pins (worst 385 ps). The routed top has had no repair with extracted parasitics.
- Clock slew at TT (84.7 ps against 60 ps at 2 pins) and serdes_tx_clk port skew (67.1 ps against 50 ps at 7 port registers) come from the same cause. Detailed placement put the leaf buffer `clkbuf_leaf_11_serdes_tx_clk` 63 um from its registers, in the crowded rows beside the SRAM row. With the smaller clock leaves of this run, the own clock-tree check also fails on skew (core_clk 113.0 ps against 100 ps, serdes_tx_clk 121.1 ps against 80 ps); it passed on `lmx_top/route@d26f4ec`.
- Flat timing still finds what the partition's Liberty views hide from sign-off, since their setup constraints are scalars. Core_clk paths from one partition's FIFO through the top's bond logic back into the partition miss setup by up to 21.6 ps at SS. The PRBS lane selects from the register file at the left edge reach partition 3 at the right 21.5 ps over their 941 ps bound. The views now carry the cells' 320 ps slew limit, which brought the slew at partition 3's pin from 1,070 ps to 169 ps.
- The capture flops see fclk 212 to 223 ps after the pin at SS (routed, flat, `lmx_top/route@d26f4ec`), near the specification's about 200 ps; the domain's mean sets it through the port-skew rule.
- The partition's utilization is 67.1% against 58%, through hold buffers, mostly on scan shift paths.
- The UCIe capture row sits at the fclk tree's mean less 20 ps, which the sign-off command's port-skew rule needs; its absolute latency (about 250 ps estimated at SS) is above the specification's about 200 ps, since the domain's own insertion is that large. The partition's input hold is met by repair.
- The locked limits set `cells` to 46,000 for the partition and 38,000 for the top, twice the specification's estimates; both are listed in `signoff/pending`.
- One mutant at the top and two control mutants at the partition survive; none of them is reachable from the ports (see `signoff/pending`).
- In OpenSTA the scan flops' SI paths appeared unconstrained with `scan_en` held at 1. The sign-off command's notes ('signoff help closing', asap7) give a likely cause: an ICG cell whose enable or test enable is held at 1 passes no rising edge in OpenSTA, so the registers behind the clock gates are left untimed by the shift mode's case analysis in the project's own sessions; the sign-off command times them. The flow itself leaves `scan_en` free, so its repair sees those paths. The project's flat timing in the shift mode reports 18,654 such endpoints as unconstrained (runs `lmx_top/route@d26f4ec` and `lmx_top/route@b323b13`).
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
