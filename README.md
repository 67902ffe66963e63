# Rhodonite-LMX

Rhodonite-LMX is the die-to-SerDes lane-mapping crossbar of a retimer chiplet, built on ASAP7 for a 1.0625 GHz core clock at SS. It receives four UCIe advanced-package x32 modules, deskews, checks and repairs their byte lanes in four hardened receive partitions (`lmx_rxpart`), and places the 128 data byte lanes onto sixteen 64-bit SerDes lanes in the top (`lmx_top`), which holds the bond unit, the lane maps, the crossbar, sixteen elastic buffers on `fakeregfile_64x64` SRAMs, an AHB-Lite register file and a 256-bit pass-through.

![Top trial placement](runs/lmx_top_place.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), and the review findings with the runs that cover them are in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. The RTL of both levels and the self-checking bench are in place, and the partition is placed at the specification's clock. Routing, clock trees, GDS and full sign-off runs have not been made yet. Open items are listed in `signoff/pending` and in the table below.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Throughput (bench workload) | 1,024 bits per fclk cycle | 1,024 | bench `test=workload` |
| Partition placed cells | about 23,000 | see runs/ | runs/ |
| Top placed cells (own) | about 19,000 | see runs/ | runs/ |
| core_clk WNS at placement, SS | no worse than -47 ps | see runs/ | runs/ |
| fclk WNS at placement, SS | no worse than -50 ps | see runs/ | runs/ |
| Partition utilization | 58% | see runs/ | runs/ |

Every figure names the run that made it in [runs/README.rst](runs/README.rst).

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: lint, sign-off's lock, design, bench and mutants checks at both levels, the partition through global placement with its constraint checks, `signoff --early` at both levels, and the floorplan and scan check |
| `make bench` | Sign-off's function checks at both levels |
| `make synth place` | Synthesis and placement of the partition, its views, then the top |
| `make check` | Floorplan and scan targets of the placed levels |

Built files go to `build/`, which may be a link to a cache folder.
