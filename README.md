# Rhodonite-LMX

Rhodonite-LMX is the die-to-SerDes lane-mapping crossbar of a retimer chiplet, built on ASAP7 for a 1.0625 GHz core clock at SS. It receives four UCIe advanced-package x32 modules, deskews, checks and repairs their byte lanes in four hardened receive partitions (`lmx_rxpart`), and places the 128 data byte lanes onto sixteen 64-bit SerDes lanes in the top (`lmx_top`), which holds the bond unit, the lane maps, the crossbar, sixteen elastic buffers on `fakeregfile_64x64` SRAMs, an AHB-Lite register file and a 256-bit pass-through.

![Routed partition](runs/lmx_rxpart_layout.png)

![Routed top](runs/lmx_top_routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), and the review findings with the runs that cover them are in [doc/design_review.rst](doc/design_review.rst).

## Status

The partition `lmx_rxpart` is signed off: `signoff run signoff/lmx_rxpart.toml` in full on run `lmx_rxpart/route@52944d5` reported SIGNOFF PASS (27 checks passed, the rest not applicable). The top `lmx_top` is routed to GDS (`lmx_top/route@d26f4ec`, 0 router markers) and not signed off: its second full sign-off run ended SIGNOFF OPEN (25 checks passed, among them drc, lvs, routing, equiv, gatesim, bench, crossings, power and setup at every corner; open: hold (308 endpoints at FF, up to 24.2 ps), data and clock slew and static drop, each listed in `signoff/pending`); the hold ECO stage that is meant to mend the hold misses stopped in its route and its result was not used. The RTL is frozen at commit cde6978, the last change to `rtl/`; from then on an RTL change needs a reason from a report, a review finding or a failing test (specification, RTL freeze). The bench passes at both levels with 100% line and branch coverage. Open items are listed in `signoff/pending`, with their figures.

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
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 25 passed; hold, slew and static drop open (`signoff/pending`) | `lmx_top/route@d26f4ec`, full sign-off |
| Top setup, SS / hold, routed | met | +22.8 ps / -24.2 ps (308 endpoints at FF, hold ECO not applied) | `lmx_top/route@d26f4ec`, full sign-off |
| Top DRC, LVS, routing | clean | clean (drc on 160 of 800 windows) | `lmx_top/route@d26f4ec`, full sign-off |
| Top power (workload, TT) | reported | 243.0 mW | `lmx_top/route@d26f4ec`, full sign-off |
| Top static IR drop | 1.5% | 2.97% (VDD and VSS, at the SRAMs of lanes 1 and 4) | `lmx_top/route@d26f4ec`, full sign-off |
| Top global route overflow | none | 414 edges after 15 passes, left to the detailed router (0 markers after 28 passes) | `lmx_top/route@d26f4ec` |
| Flat timing across both levels | met | fails: SS core_clk setup -24.8 ps (215 endpoints), PRBS lane selects -61.2 ps against their bound; FF hold -24.2 ps (hclk) | `scripts/flat_timing.tcl` on `lmx_top/route@d26f4ec` |
| Clock trees across both levels | within the specification's bounds | pass: core_clk 400.7 ps insertion, 68.0 ps skew at SS; serdes_tx_clk 266.0 / 75.5 ps; fclk 241.6 / 33.2 ps | `scripts/clock_trees.tcl` on `lmx_top/route@d26f4ec` |
| Capture tables (per lane) | spread 15 ps, band 50 ps | pass: spread 2.0 ps, band 35.9 ps at SS; capture flops 212 to 223 ps after the fclk pin | `scripts/capture_lanes.tcl` on `lmx_top/route@d26f4ec` |
| Top scan shift | passes | passes (44 chains, 36,911 flops) | `make scan-top` on `lmx_top/route@d26f4ec` |
| Top SLVT share | at most 32% | 8.1% of the top's cells | `scripts/slvt_share.tcl` on `lmx_top/route@d26f4ec` |

Every figure names the run that made it; the runs are described in [runs/README.rst](runs/README.rst). Figures that involve the SRAM rest on its typical-only view.

## Open items

- Top hold: after routing, with extracted parasitics, the top misses hold at 317 `hclk` endpoints (up to 24.0 ps), 8 `core_clk`, 1 `fclk2` and 1 `serdes_tx_clk` endpoint (run `lmx_top/route@d26f4ec`, flow's own timing); sign-off reads 308 endpoints at FF. The hold ECO stage (`flow/eco_hold.tcl`) put 868 delay cells at 505 endpoints without moving any other cell, but its detailed route stopped twice with DRT-1231 at pins without an access point, and its third attempt was stopped for time; the sign-off run is of the routed database before the ECO (`6_4_swap.odb`, finished by `flow/final.tcl` and streamed by the Makefile's commands into the level's folder). The Makefile now leaves the ECO off (`TOP_ECO` empty), so that `make layout` rebuilds these files as they were signed; setting `TOP_ECO` turns it on.
- Data slew at SS over 320 ps on 148 top pins (worst 429 ps) and clock slew at TT over 60 ps at 8 pins (68.5 ps): the routed top has had no repair with extracted parasitics yet.
- Static drop 2.97% against 1.5% at the SRAMs, which the top's grid reaches through M5 straps onto their M4 pins.
- Flat timing finds what the partition's Liberty views hide from sign-off: core_clk paths from one partition's FIFO through the top's bond logic back into the partitions miss setup by up to 24.8 ps at SS, and the PRBS lane selects reach partition 3 over a 74 fF net with 1,070 ps of slew at its pin, 61.2 ps over their 941 ps bound. The views carry no input slew limit, so the top's repair does not see that net.
- The capture flops see fclk 212 to 223 ps after the pin at SS (routed, flat), near the specification's about 200 ps; the domain's mean sets it through the port-skew rule.
- The partition's utilization is 67.1% against 58%, through hold buffers, mostly on scan shift paths.
- The UCIe capture row sits at the fclk tree's mean less 20 ps, which the sign-off command's port-skew rule needs; its absolute latency (about 250 ps estimated at SS) is above the specification's about 200 ps, since the domain's own insertion is that large. The partition's input hold is met by repair.
- The locked limits set `cells` to 46,000 for the partition and 38,000 for the top, twice the specification's estimates; both are listed in `signoff/pending`.
- One mutant at the top and two control mutants at the partition survive; none of them is reachable from the ports (see `signoff/pending`).
- In OpenSTA the scan flops' SI paths appeared unconstrained with `scan_en` held at 1. The sign-off command's notes ('signoff help closing', asap7) give a likely cause: an ICG cell whose enable or test enable is held at 1 passes no rising edge in OpenSTA, so the registers behind the clock gates are left untimed by the shift mode's case analysis in the project's own sessions; the sign-off command times them. The flow itself leaves `scan_en` free, so its repair sees those paths. The project's flat timing in the shift mode reports 18,654 such endpoints as unconstrained (run `lmx_top/route@d26f4ec`).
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
