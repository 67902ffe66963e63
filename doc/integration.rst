Integration notes
=================

These notes are for the chip team that places ``lmx_top`` on the retimer die. Ports and registers are listed in the interface document, and the sizes, clocks and budgets are derived in the specification.

Views
-----

The hand-off of each level holds its GDS, netlist, SPEF and SDC for ``func`` and ``shift``. The partition also delivers its LEF and Liberty views at SS, TT and FF, each written in a session with that one corner loaded and from an SDC without a driving cell, so that the top's fast-corner hold is not hidden by the slow clock-to-output. All four partition copies use the same views, because every copy is placed R0.

Clocks
------

The seven clocks are asynchronous to each other and enter on the edges that the specification's floorplan gives: ``core_clk`` and ``hclk`` on the left, ``serdes_tx_clk`` on the top, and each ``fclkm`` on the bottom under its partition. ``fclkm`` must reach the partition pin with the module's data, since the UCIe input budget (250 to 550 ps) is measured against that pin. The SerDes transmit data leaves registers clocked by ``serdes_tx_clk`` with 400 ps of output delay.

Resets
------

Each domain has its own active-low reset. The three 1 GHz domain resets assert asynchronously and must be held for at least four edges of their own clock. ``hresetn`` is synchronous to ``hclk``, as AHB requires, and must be held for at least four ``hclk`` edges. ``pt_in_valid`` must be at a known level during the last two ``core_clk`` edges of ``core_rst_n``, because the pass-through flops have no reset.

Test
----

``scan_en`` and ``test_mode`` are held low in functional mode and high for scan shift at 100 MHz. The 44 chains are listed in the interface document, each shifted by its own clock. Scan flops have an inverting output, so the number of inversions along each chain is given by the scan report of the build.

Far die
-------

The block relies on the far die sending markers on all four modules after the same number of data words, between 256 and 4,096 ``fclk`` cycles apart, with the marker code ``0xB5`` on every active lane. Module skew at the bond must stay within 6 ``fclk`` cycles.
