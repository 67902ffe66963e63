Runs
====

Each row is one flow run at the specification's clock, at SS with scan flops, clock gates, 5% OCV and uncertainty in. A run is named by its level, its stage and the commit of the flow that made it. WNS and TNS are in ps, area in um2. Hold is the worst hold slack at placement, with ideal clocks.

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

The first top row is the trial placement at ``CANDIDATES`` = 4 whose congestion map is shown below; its global route reported no overflow on any layer. The rows at ``d308695`` were made from the flow files of that commit, with the RTL in which configuration loads wait for the in-reset level. No run has reached clock tree synthesis or detailed routing, so no DRC figure exists yet.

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

Clock trees, detailed routing, GDS and full sign-off runs have not been made at either level. Hold at placement uses ideal clocks and says nothing yet about the UCIe capture hold (design review R10).
