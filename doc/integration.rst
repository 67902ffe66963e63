Integration notes
=================

These notes are for the chip team that places ``lmx_top`` on the retimer die. Ports and registers are listed in the interface document, and the sizes, clocks and budgets are derived in the specification. Figures name the run that gave them.

Releases
--------

=========== ========================================================================================================
Release     Contents
=========== ========================================================================================================
1.0         Both levels built and signed off from the RTL (``lmx_rxpart/route@413098f``, ``lmx_top/route@413098f``)
1.1         ``ERROR.LOCK_LOST`` (bit 8), made as an ECO on the release 1.0 top. Not released: the ECO top fails sign-off
=========== ========================================================================================================

Release 1.1 is to keep the outline, the pins and their order, the supplies and the partition of release 1.0, and to move no release cell of the top; its top's hand-off views are to replace those of release 1.0, and the partition's views are the same files in both releases. It has not been signed off (its last ECO top, of ``1a3235e``, fails sign-off's ``routing`` check; Runs, "Third continuation"), so every figure and view in these notes is of release 1.0, from ``lmx_rxpart/route@413098f`` and ``lmx_top/route@413098f``. The design on main has ``LOCK_LOST`` and the reset fixes in its RTL and both levels laid out again, with a partition of 93.3 by 105.6 um and a top of 407.4 by 203.6 um; its partition and the top ``lmx_top/route@60195ed`` were signed off on 2026-12-27, and main's flow from an empty build folder gives another top, ``lmx_top/route@a320415``, signed off on 2026-12-28 (README, Status); the figures and views of these notes were not taken from any of them. The figures of the ECO's trial and of its rebuilds are in Runs, "Release 1.1: ECO trial and clean rebuild".

Outline and pins
----------------

``lmx_top`` is a block of 407.808 x 203.850 um with routing on M1 to M7. Its signal pins are on the die edges as below. The chip must not route over the block below M8.

===================================================== ====== ========= =========================================================
Pins                                                  Edge   Layer     Placement
===================================================== ====== ========= =========================================================
``ucie{m}_rx_data``, ``ucie{m}_rx_valid``             bottom M5        Straight under the pins of partition m that they feed
``fclk{m}``, ``fclk{m}_rst_n``                        bottom M5        Under partition m
``pt_out_data``, ``pt_out_valid``                     bottom M5 and M7 In the channel between partitions 2 and 3
``serdes_tx_data``                                    top    M5        Lanes 2j and 2j+1 over SRAM pair j, lane 0 on the left
``serdes_tx_clk``, ``serdes_tx_rst_n``                top    M5        Middle of the SRAM row
``pt_in_data``, ``pt_in_valid``                       top    M5        In the gap of the SRAM row above the pass-through channel
``core_clk``, ``core_rst_n``                          left   M4        Lower part of the band above the partitions
``ahb_*``, ``hclk``, ``hresetn``                      left   M4        Upper part of the band, beside the register file
``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` right  M4        Band above the partitions
===================================================== ====== ========= =========================================================

The receive partition ``lmx_rxpart`` is 93.312 x 105.570 um, placed four times in R0 along the bottom edge. Its UCIe pins are on its bottom edge and every other signal pin on its top edge, all on M5.

Supplies
--------

``VDD`` and ``VSS`` are the only supplies. The block's supply pins are its M7 straps, 0.544 um wide at a 10.8 um pitch, which the chip's M8 and M9 grid must join. Inside the block the grid runs on M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch, and the M7 straps. Each partition's supply pins are its own M6 straps, joined from the top's M7. The SRAMs' M4 supply stripes are crossed by M5 straps at a 1.08 um pitch.

Static IR drop is shared as 1.0% of the supply for the partition and 1.5% for the top, with each SRAM counted at 3 mW, since its view carries no power. The chip's own grid and bumps come on top of these shares. The sign-off command's drop at each level is given under Figures.

Clocks
------

The seven clocks are asynchronous to each other and enter on the edges given above. Each ``fclkm`` must reach the partition pin with the module's data, since the UCIe input budget (250 to 550 ps) is measured against that pin. The SerDes transmit data leaves registers clocked by ``serdes_tx_clk`` with 400 ps of output delay.

The insertion delays below run from the block's clock pin to the latest register clock pin, from flat timing of both routed levels with extracted parasitics. The chip's tree must balance its own registers on each clock against these figures.

================= ============== ============== ============== ==============
Clock pin         Insertion, SS  Skew, SS       Insertion, FF  Skew, FF
================= ============== ============== ============== ==============
``core_clk``      501.2 ps       63.8 ps        341.5 ps       54.8 ps
``serdes_tx_clk`` 270.2 ps       69.8 ps        190.0 ps       70.3 ps
``hclk``          279.1 ps       28.3 ps        174.2 ps       16.5 ps
``fclk0..3``      250.8 ps       62.6 ps        163.4 ps       43.0 ps
================= ============== ============== ============== ==============

The figures come from ``scripts/clock_trees.tcl`` on ``lmx_top/route@413098f`` with ``lmx_rxpart/route@413098f``, the closing ``make signoff`` run. ``core_clk`` and ``serdes_tx_clk`` count the SRAM clock pins, so their figures are estimates. The specification's bounds are 595 ps of insertion and 100 ps of skew for ``core_clk`` across both levels, and 350 ps and 80 ps for ``serdes_tx_clk`` and each ``fclkm``.

``hclk`` has no skew target. The ``fclkm`` insertion of the UCIe capture registers is given by the per-lane capture tables (``doc/capture``).

Port budgets
------------

=========================== =================== =========================================================
Ports                       Clock               Budget at the pin
=========================== =================== =========================================================
``ucie{m}_rx_*``            ``fclkm``           input delay 250 ps minimum, 550 ps maximum, against the ``fclkm`` pin
``serdes_tx_data``          ``serdes_tx_clk``   output delay 400 ps
``ahb_*``                   ``hclk``            input and output delay 1.8 ns
``pt_in_*``                 ``core_clk``        input delay 470 ps
``pt_out_*``                ``core_clk``        output delay 425 ps
``scan_in``, ``scan_out``   each chain's clock  200 ps in shift mode
=========================== =================== =========================================================

Budgets on ``core_clk``, ``serdes_tx_clk`` and ``hclk`` count from the clock's mean arrival at the block's registers, which the insertion table gives.

Resets
------

Each domain has its own active-low reset. ``core_rst_n``, ``fclkm_rst_n`` and ``serdes_tx_rst_n`` assert asynchronously and must be held for at least four edges of their own clock. ``hresetn`` is synchronous to ``hclk``, as AHB requires, and must be held for at least four ``hclk`` edges. ``pt_in_valid`` must be at a known level during the last two ``core_clk`` edges of ``core_rst_n``, because the pass-through flops have no reset.

Test
----

``scan_en`` and ``test_mode`` are held low in functional mode and high for scan shift at 100 MHz. The 44 chains are listed in the interface document, each shifted by its own clock. Scan flops have an inverting output, so the number of inversions along each chain is given by the scan report of the build (``scan_chains.txt`` of each level).

Views
-----

``make handoff`` writes the views below into ``build/handoff``, from the final databases of both levels. From release 1.1 on it takes the top's files from the ECO top (``build/flow/lmx_top_eco``) and stops if that database has not been built; ``make -f flow/Makefile handoff HANDOFF_TOP=build/flow/lmx_top`` writes the release 1.0 views, which are the ones delivered so far. The partition's files are the same in both releases.

============================ =========================================================================================
File                         How it is made
============================ =========================================================================================
GDS                          Streamed by KLayout from the final DEF, with the partition's GDS merged into the top's
Netlist                      The final netlist that the router's database writes
SPEF                         OpenROAD's extraction of the routed database with the kit's rules
SDC, ``func`` and ``shift``  The level's constraints, read with the mode set and written out by ``write_sdc``
LEF                          OpenROAD's abstract of the routed level
Liberty at SS, TT and FF     ``write_timing_model`` on the routed level with its SPEF, one corner a session
============================ =========================================================================================

Each Liberty view is written in a session with that one corner loaded, from the constraints without a driving cell, because several loaded corners give the fast view the slow clock-to-output and a driving cell is counted into every arc. ``write_timing_model`` leaves the 5% on-chip variation out of the input constraints and times each input from an ideal edge, so the flow moves every input's setup and hold by what the derates and the pin's slew change in the worst slack, and writes them as tables over 0 to 320 ps of slew at the pin. Each data input has a slew limit of 80 ps. The output arcs carry no derate, because the parent applies its own to the view as to any cell. All four partition copies use the same views.

Known limits
------------

* The SRAM has a typical view only. Timing through it uses that view at every corner with 10% on-chip variation, and its power is taken as 3 mW. Figures that rest on it are estimates.
* The sign-off command checks DRC on a sample of windows of the layout, not on the whole die.
* Flat timing across both levels is the project's own check. The sign-off runs time the top on the partition's views.
* Items still open at sign-off are listed in ``signoff/pending`` with their figures. At the release 1.0 hand-off only the surviving mutants stood there (one at the top and one control mutant at the partition, where 19 of 20 are caught and 2 more were proved equivalent; none reachable from the ports); both levels pass sign-off. The release 1.1 rows (the patched copy's surviving mutant, and the ECO's rerouted nets over their goal: 313 on the rebuild's first ECO database, 364 on the trial) belong to the ECO, which has not been signed off.

Far die
-------

The block relies on the far die sending markers on all four modules after the same number of data words, between 256 and 4,096 ``fclk`` cycles apart, with the marker code ``0xB5`` on every active lane. Module skew at the bond must stay within 6 ``fclk`` cycles.

Figures
-------

====================== ============================== ==============================
Figure                 ``lmx_rxpart/route@413098f``   ``lmx_top/route@413098f``
====================== ============================== ==============================
Sign-off               SIGNOFF PASS                   SIGNOFF PASS                
Setup / hold           +3.2 / +3.0 ps                 +22.8 / +7.8 ps
Static drop, VDD/VSS   0.49% / 0.47%                  1.18% / 1.19%
Power (TT, workload)   18.76 mW                       240.9 mW (estimate)
====================== ============================== ==============================

The drop is the sign-off command's, at TT with ideal supplies at each level's own supply pins. The top's power counts each partition at its own run's figure and each SRAM at 3 mW.
