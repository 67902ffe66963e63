Runs
====

Each row is one flow run at the specification's clock, at SS with scan flops, clock gates, 5% OCV and uncertainty in. A run is named by its level, its stage and the commit of the flow that made it. WNS and TNS are in ps, area in um2. Hold is the worst hold slack, with ideal clocks at placement, at FF after the clock tree, and from the sign-off command where a full run was made.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS core_clk
     - WNS other clocks
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area
     - Cells
   * - ``lmx_rxpart/place@1c3902d``
     - placement
     - -13.0
     - fclk +83.3
     - -45.5
     - +38.1
     - not run
     - not run
     - 5,124 (59%)
     - 30,962
   * - ``lmx_top/place@847111f``
     - placement, global route
     - +26.0
     - serdes_tx_clk +31.3, hclk +0.6, fclk0..3 +203.7
     - 0
     - +12.8
     - 0
     - not run
     - 44,034 (58%, with macros)
     - 24,940
   * - ``lmx_rxpart/place@d308695``
     - placement
     - -0.7
     - fclk +61.3
     - -0.7
     - +23.9
     - not run
     - not run
     - 5,162 (59%)
     - 31,586
   * - ``lmx_top/place@d308695``
     - placement
     - +118.6
     - serdes_tx_clk +26.3, hclk +0.9, fclk0..3 +168.5
     - 0
     - +11.8
     - not run
     - not run
     - 44,163 (58%, with macros)
     - 25,661
   * - ``lmx_rxpart/route@f58183b``
     - GDS, full sign-off (SIGNOFF FAIL, items listed as pending)
     - -6.9 (5 output endpoints)
     - fclk +55.2
     - -14.7
     - -0.16
     - 0
     - 0 router markers, drc passed
     - 5,828 (66.9%)
     - 38,865
   * - ``lmx_top/groute@f58183b``
     - global route; detailed route stopped (DRT-0255)
     - +15.1
     - serdes_tx_clk +31.3, hclk -0.0, fclk0..3 +0.5
     - 0
     - -54.7 (hclk, 444 endpoints, not repaired)
     - 407
     - not run
     - 44,711 (59%, with macros)
     - see below
   * - ``lmx_rxpart/route@52944d5``
     - GDS, full sign-off (SIGNOFF PASS)
     - +2.0
     - fclk +72.8
     - 0
     - +2.1
     - 0
     - 0 router markers, drc passed
     - 5,847 (67.1%)
     - 38,971
   * - ``lmx_top/route@618c92e``
     - global route; detailed route running at the session's end
     - met (core_clk)
     - hclk -103.7 (2 AHB outputs), others met
     - -153.0
     - -30.8 (hclk, 189 endpoints, not repaired after global route)
     - 873
     - not run
     - 44,976 (59%, with macros)
     - see below
   * - ``lmx_top/route@d26f4ec``
     - GDS, full sign-off (SIGNOFF OPEN, items in ``signoff/pending``)
     - +31.7
     - hclk +22.8, serdes_tx_clk +38.0, fclk0 +32.4
     - 0
     - -24.2 (FF, 308 endpoints, hold ECO not applied)
     - 414
     - 0 router markers, drc passed
     - 4,405 (top cells)
     - 33,413
   * - ``lmx_rxpart/route@11ab7cf``
     - rebuild from committed files, GDS, full sign-off (SIGNOFF PASS)
     - +2.0
     - fclk +72.8
     - 0
     - +2.1
     - 0
     - 0 router markers, drc passed
     - 5,847 (67.1%)
     - 38,971
   * - ``lmx_top/route@11ab7cf``
     - GDS; sign-off stopped (grid broken at six SRAMs)
     - +30.3
     - hclk +21.6, serdes_tx_clk +60.9, fclk0 +41.0
     - 0
     - -8.7 (FF, 2 endpoints)
     - 5
     - 0 router markers, drc not run
     - not read
     - not read
   * - ``lmx_top/route@b323b13``
     - GDS, full sign-off (SIGNOFF FAIL, then OPEN with the pending rows brought up to date)
     - +18.0
     - hclk +26.7, serdes_tx_clk +20.3, fclk0 +54.0
     - 0
     - -8.8 (SS, 2 endpoints; FF -0.7 at 1)
     - 0
     - 0 router markers, drc passed
     - 4,636 (top cells)
     - 35,107
   * - ``lmx_top/route@ab95cf4``
     - GDS with the hold and slew ECO, full sign-off (SIGNOFF FAIL: stale pending rows, 5 slew pins)
     - +48.9
     - hclk +20.6, serdes_tx_clk +51.9, fclk0 +55.1
     - 0
     - +1.7
     - 0
     - 0 router markers, drc passed
     - 4,669 (top cells)
     - 35,770
   * - ``lmx_top/route@a280091``
     - the same run with the ECO made again, GDS, full sign-off (SIGNOFF PASS)
     - +49.6
     - hclk +21.0, serdes_tx_clk +51.9, fclk0 +55.1
     - 0
     - +1.9
     - 0
     - 0 router markers, drc passed
     - 4,670 (top cells)
     - 35,771


The first top row is the trial placement at ``CANDIDATES`` = 4 whose congestion map is shown below; its global route reported no overflow on any layer. The rows at ``d308695`` were made from the flow files of that commit, with the RTL in which configuration loads wait for the in-reset level. When these rows were made, no run had reached clock tree synthesis or detailed routing; the later rows have.

Partition placement
-------------------

The partition's core was sized from its synthesized cell area (5,037 um2 with scan flops) at 58%, giving a die of 90.7 by 100.4 um, taller than wide as the plan expects. Synthesis gave 30,550 cells and placement 30,962 (30,998 and 31,586 at ``d308695``), against the estimate of 23,000. The excess comes from the 16-entry FIFO (4,112 flops for 16 words of 257 bits) and its two 257-bit 16:1 head selects, which let ``pop`` arrive late. Nothing was cut to reach the estimate.

The worst setup paths end at ``out_data`` pins, from the FIFO head registers through the output buffers, and fell 13 ps short at the first run and 0.7 ps short at ``d308695``, within the 47 ps that the trial allows. Every ``fclk`` path meets with 83 ps to spare, and hold is met at placement.

Scan stitching made eight ``fclk`` chains of 978 or 979 flops and one ``core_clk`` chain of 317 flops, none mixing domains, with the synchronizer and reset synchronizer flops left out.

Top trial placement and CANDIDATES
----------------------------------

``CANDIDATES`` was set from the synthesized counts first: about 18,900 top cells at C = 4 and 27,000 at C = 8 (ASAP7 mapping of the top with the partitions as black boxes). Placement only adds port, hold and repeater buffers, so C = 8 cannot come nearer the 19,000-cell estimate than C = 4, and C = 4 was chosen. The trial placement at C = 4 gave 24,940 cells (20,053 after ORFS synthesis). No trial placement at C = 8 was made.

============= ================= ==============
CANDIDATES    synthesized cells placed cells
============= ================= ==============
4             20,053            24,940
8             about 27,000      not placed
16            about 43,600      not placed
============= ================= ==============

The die is 397.4 by 198.7 um. The band between the partitions and the SRAM row is 59.9 um, sized by its centre cut of 1,440 nets (1,024 bus bits, 288 control and 128 map nets). The congestion map (``lmx_top_congestion.png``) shows the densest area in the band over partitions 1 and 2, where the four buses cross, and at the mouth of the pass-through channel. Global route reported 0 overflow on every layer, with M4 at 27%, M5 at 13% and M6 at 21% of their capacity.

.. image:: lmx_top_congestion.png

.. image:: lmx_top_place.png

What was not run
----------------

When the placement runs above were made, no clock tree, detailed route, GDS or full sign-off run existed at either level; the sections below record them. Hold at placement uses ideal clocks and says nothing about the UCIe capture hold (design review R10).

Partition clock tree and capture trunk
--------------------------------------

The stock tree put the UCIe capture registers at 268 ps of late arrival at SS, behind three delay buffers that the builder adds at the root to balance the clock gates' branches, where the specification asks for about 200 ps (review finding R10). The capture registers are now taken off ``fclk`` before the tree is built and get a trunk of their own: a root buffer at the pin, delay stages and one leaf buffer per lane. The first trunk measured 140.1 ps before its two delay stages and 183.1 ps after them, against a target of 190 ps.

The price showed at sign-off. The command holds the registers on port paths within 50 ps of the clock's mean arrival, and the capture row sits 64 to 90 ps before the mean of the rest of the domain (``port_skew/func/SS/fclk``: lane_data[137] at 142.6 ps, mean 232.2 ps). The leaves along the single distribution net also spread by about 35 ps, which gives the own capture check a band of 52.8 ps across a module, over its 50 ps rule. The next trunk targets the tree's mean arrival, which still keeps the 250 ps minimum input delay clear of hold, and splits the distribution net into balanced halves.

Hold repair after the tree inserted 6,273 buffers (from 4,532 without the trunk), most of them on scan shift paths, where a flop's QN drives the next SI directly, and on the capture-to-deskew paths that the earlier capture clock opened. Utilization rose from 59% to 67%.

============================ ============ ============ =============
Partition, SS                placement    clock tree   routed (ECO)
============================ ============ ============ =============
core_clk WNS (ps)            -0.7         -6.8         -6.9 (ports)
fclk WNS (ps)                +61.3        +61.2        +55.2
cells                        31,586       38,5xx       38,865
utilization                  59%          67%          66.9%
============================ ============ ============ =============

Partition routing, ECO and sign-off
-----------------------------------

Global routing had no overflow (M2 53%, M3 51%), and detailed routing ended with no marker after 61 minutes on 10 threads, from 12,230 markers after the first pass. The worst setup path after global routing ended at the enable of a clock gate, fed from the ``pop`` input, whose 550 ps budget leaves about 155 ps of logic before the RVT gate's 60 ps enable setup. The ECO stage swaps every clock gate to SLVT (about 35 ps of setup) and then the cells of each failing path to SLVT, without touching the routing. ``repair_timing -sequence vt_swap`` stopped there with a segmentation fault in the global router's callbacks, so the swaps are made by the stage's own loop.

The full sign-off run at ``f58183b`` passed lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, grid, routing, power (19.5 mW), ir, drc, lvs, corners, parasitics, electrical, sdc, constrained and exceptions. It failed slack (five ``out_data`` outputs 6.9 ps short of their 150 ps output budget, every cell on them already SLVT, and two hold endpoints 0.16 ps short) and clocks (the capture row's port skew above). These stand in ``signoff/pending``. The full run read that list as it stood at the run's start, before these rows, and ended SIGNOFF FAIL; ``signoff run --only slack,clocks`` on the same files with the rows in reports both checks OPEN. The scan shift simulation passed on the routed netlist (9 chains, 8,147 flops).

Scan outputs with two drivers
-----------------------------

The scan shift simulation failed on the first netlists written from the flow: ``net scan_out[0] has 2 drivers``. The stitcher moved each ``scan_out`` port to the end of its chain but left the tied-low buffer that synthesis had put on the port's old net, and ``write_verilog`` gave that net the port's name. The stitcher now removes the old driver back to the tie cell, and the simulation passes.

Top clock tree and global route
-------------------------------

The first top tree hung SRAM 0's write clock pin on a register leaf 112 um away, which gave that leaf 134 fF, a 511 ps slew and 227 ps of wire delay, and hold repair stopped at its buffer limit (RSZ-0060) with the SRAM inputs 220 ps short. Each SRAM clock pin now has a buffer of its own at the pin, fed from two levels above the nearest register leaf, so that the SRAM is clocked slightly before the registers that write it and its 50 ps input hold needs few buffers. Hold buffers fell from 6,429 (repair incomplete) to 4,590 (repair complete), and every clock met setup and hold after the tree.

Global routing then overflowed at the register file at the left edge, at the crossbar cluster in the band and at the pass-through's mouth (603 overflowing edges after 3 passes, 407 after 15). The top's global route now stops after 15 passes and leaves the rest to the detailed router. Its hold repair with global-route parasitics ran for over 15 minutes without finishing a pass and was taken out at the top, so hold there is left to the routed database. With global-route parasitics the top then met setup on every clock (core_clk +15.1 ps, hclk -0.0 ps) and missed hold at 444 ``hclk`` endpoints by up to 54.7 ps (8.6 ns in all), which the clock tree stage had repaired with placement parasitics (+9.9 ps); two ``fclk`` endpoints miss by 22 and 26 ps. These need hold buffers in an ECO on the routed top.

The pictures in this folder are written by ``make -f flow/Makefile pictures`` (OpenROAD's GUI off screen, then ImageMagick to 600 pixels and 64 colours). ``lmx_rxpart_layout.png`` is the routed partition of ``lmx_rxpart/route@f58183b`` and ``lmx_top_cts_congestion.png`` the top's global-route congestion after its clock tree (3 passes, ``lmx_top/cts@f58183b``), made by the same scripts by hand.

Top detailed route stopped
--------------------------

The top's detailed route stopped in its first pass, 3.5 minutes in, with ``[ERROR DRT-0255] Maze Route cannot find path of net pt_out_data[65]`` and the same for ``pt_out_data[253]``. Both are pass-through output pins at the bottom edge in the mouth of the channel between partitions 2 and 3, where the floorplan spreads 257 pins over the channel's width on M5 and M7 alternately. The two pins that fail sit at x = 296.796 and 305.820 um, where their access points lie under the M7 supply straps (10.8 um pitch), which leaves them no way out. The next floorplan keeps the channel's pins off the M7 straps, or on M3 and M5 only, and the top's GDS and its full sign-off run follow from it. No GDS of the top exists yet.

``signoff.csv`` is written by ``signoff run signoff/lmx_rxpart.toml --record`` and holds the partition's main figures of ``lmx_rxpart/route@f58183b``, against which the check ``record`` compares later runs.

Partition clock tree at the fclk mean and its sign-off
------------------------------------------------------

Run ``lmx_rxpart/route@52944d5`` rebuilt the partition from its placement with a new capture trunk: the row aims at the other ``fclk`` registers' mean late arrival at SS less 20 ps, four group buffers along the row replace the single trunk net, and delay stages are added one at a time. The clock tree log gives a tree mean of 268.2 ps, a target of 248.2 ps and the row at 138.5 ps before seven delay stages and 253.4 ps after them (placement estimate). Repair after the tree kept 15 ps of setup margin and 8 ps of hold margin; it inserted 6,220 hold buffers after the tree and 387 after global routing. Global routing had no overflow, and detailed routing ended with no marker after 87 minutes on 6 threads (11,693, 1,475, 1,058 and 25 markers after the first four passes). The ECO stage found nothing left to swap beyond 18 clock gates and two cells. The flow's own extracted timing at SS and FF met every group (core_clk +2.0 ps setup and +4.1 ps hold, fclk +72.8 and +2.8).

The full sign-off run ended SIGNOFF PASS (27 checks passed; frozen, macros, antenna, rebuilt, levels, goals and faults not applicable): setup slack +2.0 ps, hold +2.1 ps, 19.5 mW, port skew within the rule. Its first full run on the same files failed slack and clocks only because the pending rows of the previous run no longer matched a failure ('remove the row'); the rows were removed and the second full run passed. The own checks on this run: scan shift passes (9 chains, 8,147 flops), SLVT 7.4% of cells, utilization 67.1% against 58% (a listed miss). ``lmx_rxpart_layout.png`` now shows this run. ``signoff.csv`` still holds the figures recorded from ``lmx_rxpart/route@f58183b``; the ``record`` check passed against them.

Top pass-through pins, hclk branches and hold margin
----------------------------------------------------

The pass-through output pins now move, once the supply straps exist, to M3 and M5 tracks clear of every strap on their layer (257 pins on 380 free tracks between 295.7 and 304.0 um). A trial top run on the partition's earlier views (``lmx_top`` trial, flow files of ``52944d5`` with an earlier form of the ``hclk`` step, no pin buffer) ran its detailed route for 82 minutes without the earlier DRT-0255 stop: 13,168, 2,011 and 1,262 markers after its first three passes and 651 part-way through the fourth, when it was stopped to free the folder for the final views. Its global route had 419 overflowing edges, all at the channel's mouth below partition 3, where the pass-through's output buffers and repeaters filled the strip rows and the nets turn back to the pins.

The same trial missed ``hclk`` hold at 394 endpoints by up to 48.2 ps after global routing, after meeting it at the tree. At the fast corner the free registers' branch (six delay buffers the builder put in to balance the gates' pins) reached its registers about 78 ps before the gated branch, whose root buffer sat at the end of a long unbuffered wire from the ``hclk`` port (143 ps of slew at SS). With a buffer at the pin the two branches' mean arrivals at SS were 267.6 and 270.4 ps, and the miss after global routing fell to 25.3 ps at 337 endpoints, while the placement estimate on the same database read +7.8 ps. Hold repair after global routing then found 834 endpoints at a 10 ps margin and did not finish a pass in 8 minutes, so it was stopped.

Run ``lmx_top/route@618c92e`` used the routed partition's views, the pin buffer, and 30 ps (``hclk``) and 10 ps (``serdes_tx_clk``) of extra hold margin for the repair after the tree only. A first attempt with 5 ps on ``core_clk`` as well stopped at the repair's buffer limit (RSZ-0060, 6,440 buffers, 4,660 endpoints); without it and with the limit at 40% the repair inserted 8,081 buffers and met every hold check at its margin. After global routing ``hclk`` still missed hold at 189 endpoints by up to 30.8 ps and ``core_clk`` at 40 by up to 4.0 ps, and the extra margin had put hold buffers on the combinational ``ahb_hwdata`` to ``ahb_hresp`` path, which missed setup by 103.7 ps at two outputs. Overflow rose to 873 edges (M2 453, M4 200, M6 140, M3 72, M5 8). ``flow/cts.tcl`` now keeps input-to-output paths out of the extra margin; that change has not run. Its detailed route, on 8 threads from 10:40, left 17,010, 5,086, 4,392, 1,579, 1,095, 945, 747, 514 and 297 markers after its first nine passes and was still converging when the session's stop ended it at about 13:00; no routed database of the top was written.

Top routed, signed off in full
------------------------------

Run ``lmx_top/route@d26f4ec`` is the first top routed to GDS. Its clock tree stage dropped the extra ``hclk`` hold margin of the previous run and kept 10 ps on ``serdes_tx_clk``: the repair after the tree inserted 5,340 hold buffers (8,081 with the margin) and met every group with placement parasitics. Global routing left 414 overflowing edges after 15 passes (M2 177, M4 132, M3 63, M6 37, M5 4, M7 1; 873 before), and setup was met on every group with global-route parasitics, while hold missed at 344 ``hclk`` endpoints (up to 29.2 ps) and 50 ``core_clk`` endpoints (up to 4.4 ps). Detailed routing on 12 threads took 86 minutes and 28 passes to 0 markers (11,573, 2,020, 1,214, 143 and 36 after the first five). The clock tree, global and detailed route stages ran with the flow files of ``69d4b37``, whose files for those stages ``d26f4ec`` keeps unchanged.

With extracted parasitics the flow's own timing (``eco_timing.txt``) met setup on every group (core_clk +31.7 ps, hclk +22.8, serdes_tx_clk +38.0, fclk0 +32.4) and missed hold at 317 ``hclk`` endpoints (-24.0 ps), 8 ``core_clk`` (-7.8), 1 ``fclk2`` (-8.1) and 1 ``serdes_tx_clk`` (-3.9). The new hold ECO (``flow/eco_hold.tcl``) holds every placed cell, puts BUFx2 delay cells at each pin that misses 8 ps of hold margin (868 cells at 505 endpoints, none bounded by setup slack), and routes the new cells' nets and those of the cells beside them again (2,975 nets). Its first attempt's route stopped in its first pass with DRT-1231 (no access point) at ``u_passthru.out_data[237]$_DFF_P_/SE``, on the same pin as an earlier attempt that routed only the new cells' nets again; the second, with that flop's nets routed again as well, stopped in its third pass at ``u_tx_out.tx_data[877]$_DFF_P_/SI`` (6,169 and 567 markers after the first two); the third was stopped for time after its first pass. The sign-off run therefore read the routed database before the ECO: ``6_4_swap.odb`` (threshold swaps only), finished by ``flow/final.tcl`` and streamed with the Makefile's GDS commands.

The first full sign-off run on these files ended SIGNOFF FAIL with 24 checks passed (drc on 160 of the 800 windows, lvs, routing, equiv, gatesim, bench, coverage, crossings, power at 243.0 mW, and setup at every corner, +22.8 ps); it failed hold (308 endpoints at FF, -24.2 ps), data slew (148 pins at SS, up to 429 ps), clock slew (8 pins at TT, 68.5 ps against 60), static drop (2.97% against 1.5%), structure (8 AHB inputs that the interface leaves unused, since listed under ``[[allow]]``) and record (no row yet). A second full run with ``--record`` on the same layout and configuration with the ``[[allow]]`` entry, with the remaining items in ``signoff/pending``, ended SIGNOFF OPEN: 25 checks passed (structure now among them, drc after 1,907 s), ir, slack, clocks and electrical open with the figures above, and its 14 figures written to ``runs/signoff.csv``. ``runs/lmx_top_signoff.txt`` holds the run's item lines and the own checks' verdict lines.

The project's own checks on the same files: flat timing fails (SS core_clk setup -24.8 ps at 215 endpoints on partition-to-top-to-partition paths, PRBS lane selects -61.2 ps against their 941 ps bound with 1,070 ps of slew at partition 3's pin; FF hold -24.2 ps at 302 ``hclk`` endpoints), the clock-tree bounds pass at SS and FF (core_clk 400.7 ps insertion and 68.0 ps skew at SS), the capture tables pass (2.0 ps spread, 35.9 ps band at SS; capture flops 212 to 223 ps after the fclk pin), the top's scan shift passes (44 chains, 36,911 flops), and SLVT is 8.1% of the top's cells.

Rebuild on a new machine; the top's grid, slew and hold at global route
------------------------------------------------------------------------

The build folder of the runs above was lost with its machine, so both levels were rebuilt from committed files. The partition's flow ran from synthesis on 8 threads in 45 minutes; its detailed route took 27 minutes. Its routed database was byte for byte the one that a second run of the same stages gave, and the flow's own timing and the full sign-off figures equal those of ``lmx_rxpart/route@52944d5`` (core_clk +2.0 ps setup and +4.1 ps hold in the flow, sign-off +2.0 and +2.1 ps, 19.5 mW, 38,971 cells). The flow files that changed for the top (``flow/cts.tcl``, ``flow/groute.tcl``, ``flow/hold_cells.tcl``) change nothing at the partition, whose settings leave the new steps off; ``flow/abstract.tcl`` now writes the partition's views with a default slew limit of 320 ps, the cells' own, since their setup and hold constraints are scalars and the top had left 1,070 ps of slew at a partition pin unseen. The full sign-off of the rebuilt partition (run ``lmx_rxpart/route@11ab7cf``, flow files of that commit) ended SIGNOFF PASS with 27 checks passed.

Changes at the top, all judged from the run ``lmx_top/route@d26f4ec``:

- Grid: the core grid's 5.4 um M5 pitch left one strap of each supply across each 8.4 um SRAM. An SRAM grid now adds a pair of M5 straps every 1.08 um over each SRAM, joined to the SRAMs' M4 pins and to the core grid's M6 straps.
- Slew: repair with a 20% slew margin after the tree and at global route, and a slew limit in the partition's views.
- Clock tree: leaves of at most 12 sinks within 20 um, in place of 16 within 30 um.
- Setup: a 10 ps setup margin in the repair after the tree and at global route.
- Hold: delay cells at global route in place of an ECO on the routed database. After global routing's setup repair, ``flow/hold_cells.tcl`` puts BUFx2 delay cells at each pin that misses the margin with global-route parasitics, and the detailed router routes them with the rest.

Two faults of the new steps showed in a trial and in the first run:

- The first run's hold step stopped with GRT-0232 in the incremental router, since the top's incremental session did not allow the congestion that its global route had left; it now does.
- Each ``insert_buffer`` with global-route parasitics rerouted the dirty nets before it returned, about a minute a cell. The cells now go in with placement parasitics once the misses are read.

Run ``lmx_top/route@11ab7cf`` had the first SRAM grid, with M6 straps of its own that ended at each SRAM's edge. Its results:

- Global routing left 5 overflowing edges (414 before). The step put 1,472 delay cells at 770 endpoints.
- Detailed routing took 48 minutes on 8 threads to 0 markers (13,301 after the first pass).
- Sign-off, stopped after 12 minutes once these were read:
  - lvs failed on 2 open nets; grid and macros failed, with six SRAMs' supply pins not reaching the grid. These were SRAMs that no M7 strap crossed, whose own M6 straps then joined nothing. The grid stage now stops unless ``check_power_grid`` finds each supply in one piece. That check fails on this run's grid, as it should.
  - Hold was met but for 2 endpoints at FF (-8.7 ps at most, 308 before).
  - Data slew was over the limit at 27 pins (421 ps at a delay cell's input, 148 pins before). The delay cells' nets now get slew repair too, and the margin is 12 ps.
  - Clock slew at TT was 89.1 ps at 8 pins.
- The hold ECO on this run's routed database, run as a trial in a copy of the folder, put 100 delay cells at 98 endpoints and routed them in one attempt to 0 markers (30 minutes on 8 threads). The flow's extracted timing then left one core_clk endpoint at -0.9 ps.

Run ``lmx_top/route@b323b13`` is the full run of this session:

- Grid: the SRAM grid keeps only its M5 straps under the core grid's M6.
- Clock tree: its repair inserted 5,112 hold buffers, and every group met setup and hold with placement parasitics.
- Global route: no overflowing edge. The hold step put 1,155 delay cells at 932 endpoints. With global-route parasitics, setup was met on every group; hold was missed at 3 ``hclk`` endpoints, by up to 1.7 ps.
- Detailed routing: 33 minutes on 10 threads to 0 markers (12,693 and 2,218 after the first two passes).
- The flow's extracted timing met setup on every group (core_clk +18.0 ps, hclk +26.7, serdes_tx_clk +20.3, fclk0 +54.0). It missed hold at 4 endpoints: fclk1 -8.8 ps, core_clk -4.2, hclk -3.3 and fclk2 -0.9.
- The hold ECO was left off, since its route takes about 35 minutes and the session's time did not allow it and a second sign-off run.
- A trial of the hold ECO on this run's routed database ran in a copy of the folder, with ``TOP_ECO`` set on the command line, after the sign-off run. It put 51 delay cells at 48 endpoints. Its first route attempt stopped with DRT-1231 at ``u_map_active.select[199]$_SDFFE_PP0P_/SE``. The second attempt, with that flop's nets routed again, reached 0 markers in 34 minutes. The flow's extracted timing then met hold on every group (worst core_clk +1.2 ps) and kept setup (core_clk +18.0 ps). No sign-off run has read that database, and the committed Makefile leaves the ECO off.

The full sign-off run of ``lmx_top/route@b323b13`` (``signoff run signoff/lmx_top.toml -j 10 --record``) ended SIGNOFF FAIL. Of its checks, 25 passed: drc on 160 of 800 windows after 1,176 s, lvs, routing, grid, macros, equiv, gatesim, bench, coverage, mutants, crossings and power at 244.6 mW. The other four:

- ir failed only because its pending row of the previous run no longer matched a failure ('remove the row').
- clocks failed on port skew, a new failure with no row yet.
- slack and electrical were open.

Its figures are in ``signoff.csv``. With the pending rows brought up to date, ``signoff run --only ir,clocks,slack,electrical`` on the same files reported ir PASS and clocks, slack and electrical OPEN:

- Static drop is 1.26% on VDD and 1.20% on VSS, against 1.5% (2.97% before), worst at the SRAMs of lanes 10 and 4.
- Hold misses at 2 of 11,049 endpoints at SS (-8.8 ps, ``scan_in[9]`` to ``u_rxpart1/scan_in[0]``), and at 1 each at TT (-1.7 ps) and FF (-0.7 ps). Setup is +18.0 ps.
- Data slew is over 320 ps at SS on 25 pins (385 ps at most; 148 pins before).
- Clock slew is 84.7 ps at TT at 2 pins, against 60 ps. The same registers are over serdes_tx_clk's 50 ps port skew (67.1 ps at SS, 7 of 1,028 port registers). They hang on the leaf ``clkbuf_leaf_11_serdes_tx_clk``, which detailed placement put 63 um from its 12 registers, in the crowded rows beside the SRAM row. The session's first run had the same fault at another leaf (82 um).

The project's own checks on these files:

- Flat timing fails:
  - SS core_clk setup is -21.6 ps at 116 endpoints (-24.8 at 215 before).
  - The PRBS lane selects are 21.5 ps over their 941 ps bound at 30 endpoints (61.2 at 335 before; the slew at partition 3's pin is now 169 ps, 1,070 before). What is left is the wire across the die from the register file to partition 3.
  - FF hold is -4.6 ps at 8 core_clk endpoints.
- The clock-tree bounds fail. Skew is 113.0 ps for core_clk at SS (against 100) and 121.1 ps for serdes_tx_clk (against 80). Both passed before the leaves were cut to 12 sinks within 20 um, so that change and the displaced leaf buffer made them worse.
- The capture tables pass (2.0 ps spread, 35.9 ps band at SS).
- The scan shift passes at both levels (9 chains, 8,147 flops; 44 chains, 36,911 flops).
- The four-state simulation passes.
- SLVT is 8.0% of the top's cells and 7.4% of the partition's.
- The partition's utilization stays at 67.1%.

Top signed off
--------------

Run ``lmx_top/route@ab95cf4`` rebuilt the top from its placement with the changes below, all judged from ``lmx_top/route@b323b13`` and from trial clock trees on its placement:

- Clock leaves: the tree builder's leaves did not keep their diameter. With 12 sinks within 20 um, one ``serdes_tx_clk`` leaf buffer drove 12 registers spread from x = 18 to 114 um beside the SRAM row, and 38 leaves had a register more than 25 um from their buffer. The leaves are back at 16 sinks within 30 um, and after the tree each register more than 20 um from its leaf buffer moves to the nearest leaf of the same tree with room, if that one is nearer (``LMX_LEAF_REACH``): 188 such clock pins, 174 moved. On trial trees on the same placement, 16 sinks within 30 um with this step put the top's registers at 363.5 to 428.5 ps (core_clk) and 192.7 to 269.3 ps (serdes_tx_clk) of estimated arrival at SS, against 369.0 to 467.8 and 197.3 to 286.7 ps with 12 sinks within 20 um.
- Partition clock pins: one tree buffer drove each pair of partition ``core_clk`` pins, up to 177 um away, and the clock reached the outer pins with 171 to 179 ps of estimated slew (94 ps routed), while the partition's view is written for a sharp edge. Flat timing read the partition's launch 20 ps later than the view. Each pin now gets a repeater halfway from its driver and a buffer at the pin, and the inner partitions one delay stage, which brought the four pins to 226 to 236 ps with 13 to 14 ps of slew (``LMX_BLOCK_CLOCK_BUFFERS``).
- Crossing bound: the top's bound on the inputs from ``hclk`` to the partitions ends at the partition pins, whose view's setup arc subtracts the partition's own clock latency, which ``-ignore_clock_latency`` leaves out. The bound in ``constraints/lmx_top.sdc`` is now the period less 240 ps, the partition's ``fclk`` latency at SS (222 ps in the views' ``max_clock_tree_path``, 241 ps flat). Before, the flow read 213 ps of slack where flat timing read the whole crossing 21.5 ps over.
- Setup margin 20 ps at the top (10 before).
- The hold ECO on the routed database is on, with a slew repair on extracted parasitics ahead of the delay cells (10% below the limit), and it reads the SPEF for each corner.

The figures of the run:

- Clock tree: 7 minutes on 12 threads. Its repair inserted 819 buffers for 540 slew misses and 4,500 hold buffers. With placement parasitics every group met setup and hold (core_clk +17.8 ps, hold +7.2).
- Global route: no overflowing edge. The hold step put 2,383 delay cells at 932 endpoints; setup was met on every group (core_clk +20.8 ps) and hold missed at 1 ``serdes_tx_clk`` endpoint by 0.3 ps.
- Detailed routing: 28 minutes on 12 threads to 0 markers (12,808, 2,299, 1,673, 109, 10 and 2 after the first six passes).
- The flow's extracted timing met every group (core_clk +49.1 ps setup and +0.8 ps hold, hclk +17.4 and +4.5, serdes_tx_clk +47.1 and +2.1).
- ECO: the slew repair found 50 misses at its margin and put in 40 buffers and resized 13 cells; 32 delay cells went to 32 endpoints. The first route attempt stopped with DRT-1231; the second routed to 0 markers.

Its full sign-off run ended SIGNOFF FAIL with 26 checks passed: setup +20.6 ps and hold +1.7 ps at every corner, and clock slew and port skew within the rules, so slack and clocks failed only on their pending rows ('remove the row'). Electrical was open at 5 pins at SS, 333.1 ps at most against 320. They sit on one net behind an ``HB1xp67`` buffer that the ECO's slew repair had put in: ``flow/eco_hold.tcl`` did not load the flow's cell list, which bars the ``*xp*`` cells, and 35 such cells went in.

Run ``lmx_top/route@a280091`` keeps that run up to its routed database and makes the ECO again with the cell list loaded: 50 slew misses, 41 buffers, 13 cells resized, 32 delay cells at 32 endpoints and 449 nets routed again. The first route attempt stopped with DRT-1231 at ``u_rxpart3/out_data[32]``; the second, with that pin's nets routed again, reached 0 markers after four passes (398, 346, 28, 0) in 18 minutes on 12 threads. The ECO ran in a scratch folder with the Makefile's commands and settings and was copied into the flow folder with its stamp written again; ``make`` then ran the final stage and the GDS.

With the four pending rows for slack, clocks and electrical removed, the full sign-off run of ``lmx_top/route@a280091`` (``signoff run signoff/lmx_top.toml -j 10 --record``) ended **SIGNOFF PASS** with 29 checks passed: setup +21.0 ps and hold +1.9 ps at every corner, 243.6 mW, drc on 160 of 800 windows after 1,201 s, lvs, routing, grid, macros, ir, electrical, clocks, gatesim, equiv, bench, coverage, mutants and crossings among them. Its figures are in ``signoff.csv``, and its console lines and the own checks' verdict lines in ``lmx_top_signoff.txt``.

The project's own checks on ``lmx_top/route@a280091`` and ``lmx_rxpart/route@11ab7cf``:

- Flat timing passes at SS and FF in both modes. At SS core_clk setup is +20.6 ps (-21.6 before) and the PRBS lane selects meet the 941 ps crossing by 54.7 ps (-21.5 before); at FF core_clk hold is +1.9 ps (-4.6 before). In the shift mode ``scripts/flat_session.tcl`` now leaves ``scan_en`` and ``test_mode`` free and times them from a virtual clock of the shift period. With the mode's case analysis, clock gates whose test enable is held at 1 pass no edge in OpenSTA, and 18,654 endpoints read as unconstrained; with the enables free and a false path from them, 37,004 did (their loads); with the virtual clock, 0 do.
- Clock trees: core_clk passes at both corners (61.1 ps skew and 407.6 ps insertion at SS; 113.0 ps skew before). serdes_tx_clk passes at FF (75.6 ps) and fails at SS: 88.3 ps against 80. Its registers alone span 203.3 to 270.0 ps (66.7 ps); the SRAM read clocks of lanes 11 and 10, which have their own buffers fed from two levels above a register leaf for their input hold, come at 181.8 and 192.4 ps. This is a listed miss.
- The capture tables pass at SS and FF (2.0 ps spread, 35.9 ps band and +39.8 ps hold at SS).
- The scan shift passes at both levels (44 chains, 36,911 flops; 9 chains, 8,147 flops), and the four-state simulation passes.
- SLVT is 7.9% of the top's cells and 7.4% of the partition's.
- The partition's utilization stays at 67.1% (a listed miss).

``lmx_top_routed.png`` and ``lmx_top_congestion.png`` now show this run (routed layout; global-route congestion after the hold step).


Cell counts, synthesis settings and the flow's endpoint counts
--------------------------------------------------------------

The placed databases of the signed-off levels were counted with OpenROAD, every instance except tap cells, SRAMs and partition instances: 31,558 cells in ``lmx_rxpart/place@11ab7cf`` and 27,126 in ``lmx_top/place@a280091`` (the placement that ``lmx_top/route@a280091`` was built from), about 153,000 for the block against the plan's 111,000. The top's placement added 2,809 port buffers, 3,267 repair buffers and 1,029 tie cells to its 20,021 synthesized and stitched cells. Of the tie cells, 1,024 hold the SRAM write masks high, one per pin.

The partition's RTL at ``0de96ac`` was synthesized again with the flow's ORFS call in a scratch folder, changing one setting at a time (``lmx_rxpart/synth@0de96ac``):

=================================================== ====== =========
Settings                                            Cells  Area um2
=================================================== ====== =========
flow settings (ABC area script, ``DFFHQx4`` barred) 30,998 4,453.9
ABC speed script (``ABC_AREA=0``)                   26,005 4,210.1
``DFFHQx4`` allowed                                 26,093 4,835.6
stock ORFS synthesis script, ABC speed script       35,790 5,198.7
=================================================== ====== =========

The first row equals the flow's own synthesis. The spread of more than a third is why the locked ``cells`` limit is a ceiling at twice the estimate. None of the other settings was taken through placement.

The flow's timing reports counted failing endpoints with ``find_timing_paths -slack_max 0``. On ``lmx_rxpart/route@11ab7cf`` at SS and FF with 60 ps of setup and 16 ps of hold uncertainty on every clock, that count gave 336 failing core_clk setup endpoints where the endpoints' own slacks gave 335: the extra path, at ``u_fifo.out_data[211]``, has +0.0009 ps, which the command's tolerant compare lets through. Every other group agreed, on this case, on the routed top with the same uncertainty and on the flat netlist at SS with 45 ps added to each clock's setup uncertainty (195 core_clk and 2 hclk endpoints). A session in which the command returned no path while an endpoint failed was not reproduced. A count from ``sta::endpoint_slack`` over the endpoints that fail in any group gave reports equal to ``final_timing.txt`` line for line on the unchanged routed partition and top (the top's core_clk hold endpoint at -2.0 ps included). It was left out of ``flow/timing_report.tcl``, which every stage's stamp hashes, so that the rebuild below ran with the file of the signed-off runs.

``scripts/unannotated_nets.tcl`` at SS on ``lmx_top/route@a280091`` with ``lmx_rxpart/route@11ab7cf`` lists the 617 drivers that the flat session reads without parasitics: 609 clock-tree dummy loads whose outputs have no net (109 at the top, 125 in each partition copy) and 8 unused AHB inputs (``ahb_hburst``, ``ahb_hprot`` and ``ahb_htrans[0]``). None has a load, and the check passes. With one net's entry removed from a copy of the top's SPEF it failed, naming ``_28367_/Y`` with its load ``u_map_active.select[235]$_SDFFE_PP0P_/D``.

Cells added after placement, by cause
-------------------------------------

``scripts/post_place_cells.tcl`` compares a placed database with a later one and sorts every cell that the later one adds by what it drives, following each chain of buffers and delay cells to its sinks and back to its driver. On ``lmx_rxpart/route@11ab7cf`` (``5_place.odb`` against ``6_final.odb``; fill, decap and tap cells left out) it gave:

====================================== ====== ========
Class                                  Cells  Area um2
====================================== ====== ========
scan shift hop across clock leaves     5,617  409.5
scan shift hop within one leaf         11     0.8
clock tree                             798    231.5
capture to deskew                      519    37.8
hold shared by scan and function       236    17.2
functional hold on fclk                216    15.8
scan input hold                        8      0.6
setup repair                           8      0.7
total                                  7,413  713.8
====================================== ====== ========

Of the 8,138 SI pins inside the chains, 4,893 were fed through a buffer chain from a flop on another clock leaf, 50 through a chain from the same leaf and 3,195 directly. With ideal clocks every shift hop met hold at FF by 14 ps or more (1.3 ps library hold, 10 ps uncertainty), so the buffers paid for the clock skew between leaves: the chains had been stitched by location before placement, in columns that crossed a leaf every few flops. On the top (``lmx_top/route@a280091``) the same script counted 1,478 cells on shift hops across leaves and 462 within one, among 8,629 added cells.

Tree-order scan chains and delay cells for hold
-----------------------------------------------

``flow/restitch.tcl`` runs in the clock tree stage once the trees are final and before any repair. It traces each chain from its scan input, walks the chain's domain down the built tree (sibling branches with the latest mean arrival first, the flops of one leaf by nearest neighbour from the latest), cuts the walk into the old chains' lengths and connects SI and the scan outputs again; buffers of the old chains that drive nothing are removed. Hold repair after the tree may then use the kit's ``HB`` delay cells, freed for that one command, and the slew of every pin is repaired again without them.

A trial on the placement of ``lmx_rxpart/route@11ab7cf`` (flow files of ``7a7c2ac``, 4 threads) gave 557 shift hops across leaves, 410 endpoints under the 8 ps hold margin and 410 delay cells, against 5,097 endpoints and 6,220 buffers before; the area after the tree fell from 5,854 to 5,435 um2, with no slew miss after the second slew repair. The top's trial on the placement of ``lmx_top/route@a280091`` inserted 2,184 hold cells at 1,994 endpoints (4,500 before). The first form of the step deleted the idle buffers after the tree's ``repair_clock_nets``, and ``repair_design`` then stopped with ``[ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm``; it now runs ahead of the first repair and deletes them through the timer.

The 8 ps hold margin of the partition stays. Flat timing read hold inside a partition 4 to 6 ps worse than the partition alone (FF core_clk hold -4.6 ps on ``lmx_top/route@b323b13``, +1.9 ps on ``lmx_top/route@a280091`` with +2.1 ps at the partition's sign-off), and with the chains in tree order the margin costs about 400 delay cells.

Crossbar placement regions
--------------------------

The congestion map of ``lmx_top/route@a280091`` shows the slot selects gathered at the band's centre. A trial gave each SRAM pair's crossbar logic a placement region at the top of the band under the pair: the fan-in of the pair's 128 write registers back to the partition outputs and the map registers (about 80 um2 a pair), in a box the pair's width wide, sized for 40% density. The floorplan change that the trial ran is kept as ``lmx_top_crossbar_regions.patch``. Both variants ran from the same partition views and flow files (``7a7c2ac``, 4 threads) to global routing; the one without regions is the clock tree trial above on the placement of ``lmx_top/route@a280091``.

=================================== ============== ============
Global route                        Without        With regions
=================================== ============== ============
overflowing edges                   0              0
wire length (um)                    758,553        1,195,843
usage of all layers                 20.3%          32.6%
core_clk setup, worst (ps)          +24.0          -70.9 (67 endpoints)
core_clk hold, worst (ps)           +6.4           -58.6 (102 endpoints)
delay cells at the hold step        1,983          5,099
crossbar write registers, worst     +248.3 ps      -26.0 ps
=================================== ============== ============

Every slot chooses among byte lanes of all four partitions, so a select placed under its pair pulls four long inputs across the band, where the placer's own spot near the centre keeps them short. The crossbar has over 240 ps of setup slack without regions (placement parasitics on the global-route database, ``slack_max`` at the write registers' D pins). The congestion maps after global routing (``lmx_top_congestion_no_regions.png`` and ``lmx_top_congestion_regions.png``, written by ``flow/congestion.tcl`` from each global-route database) show the same: without regions the crowding is a patch at the centre of the band, with regions the whole band above the partitions is crowded. The flow keeps the placement without regions. The crossbar slack figures come from a session with placement parasitics on each global-route database; the rest are the global router's and the flow's own reports.

.. image:: lmx_top_congestion_no_regions.png

.. image:: lmx_top_congestion_regions.png
