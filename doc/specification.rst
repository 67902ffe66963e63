Rhodonite-LMX specification
===========================

Rhodonite-LMX is the die-to-SerDes lane-mapping crossbar of a retimer chiplet. It receives four UCIe advanced-package x32 modules, repairs and deskews their byte lanes, and places the 128 data byte lanes of the four modules onto sixteen 64-bit SerDes transmit lanes. The block is built on ASAP7 and closes at 1.0625 GHz at SS (0.63 V, 100 C).

The design has two levels. The receive partition ``lmx_rxpart`` serves one module and is hardened once and placed four times, as ``u_rxpart0`` to ``u_rxpart3``, all in R0. The top ``lmx_top`` holds the bond unit, the lane maps, the crossbar, sixteen elastic buffers on ``fakeregfile_64x64`` SRAMs, the SerDes output registers, the pass-through and a 32-bit AHB-Lite register file. Ports and registers are listed in the interface document.

Data path
---------

Each module delivers a 256-bit word per ``fclk`` cycle, and each SerDes lane sends a 64-bit word per ``serdes_tx_clk`` cycle, so the 16 lanes together carry the four modules' data (1,024 bits a cycle) when the clocks are equal.

Partition, ``fclk`` domain
~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition processes each cycle's 34 byte lanes in the following steps.

Capture
   ``rx_data`` and ``rx_valid`` are registered on the rising edge of ``fclk`` in flops placed just above their pins.

Deskew
   Each physical lane l and the valid bit pass through a three-stage delay line. The lane's programmed deskew d (0 to 3) selects the tap, so the lane's byte reaches the next step d cycles later than a lane with deskew 0. The data of a word must therefore be sent on the lanes with the skew that the deskew values undo: a lane that the PHY delivers one cycle early gets a deskew of 1.

PRBS check
   Each of the 34 physical lanes, after deskew, has a PRBS-31 checker (polynomial x^31 + x^28 + 1) when ``PRBS_EN`` is set. The bit stream of a lane is taken bit 0 first within each byte, so the bit at position i of the stream is bit ``i mod 8`` of byte ``i div 8``. The checker keeps the last 31 received bits, and predicts each new bit as ``b[i] = b[i-31] xor b[i-28]``. It seeds itself from the received bits and has no other state. A byte in which any of the eight bits differs from its prediction is an errored byte. A byte that arrives while the checker's 31 stored bits are all zero is also an errored byte, so that a lane stuck at 0 is reported. A lane stuck at 1 fails every prediction. Because the checker predicts from the received bits, one flipped bit fails its own prediction and the two predictions that use it 28 and 31 bits later, so it counts as two or three errored bytes. Each lane has a 16-bit counter of errored bytes, which saturates at 65,535. For the first four cycles after ``PRBS_EN`` rises, while the checker fills, no error is counted. The checker's history shifts on every cycle, whatever ``rx_valid`` and ``PRBS_EN`` say. While ``PRBS_EN`` is 0 the counters hold their values, and setting it does not clear them. A snapshot of a lane number above 33 returns 0 and clears nothing. Counters are read and cleared through the register file (``PRBS_CTRL``). A clear and an increment in one cycle leave the counter at 1, and the snapshot takes the value before the clear.

Repair
   Spare shift, reversal and x16 degrade are applied in that order, and the result is registered.

   Spare shift turns the 34 physical lanes into 32 logical lanes by skipping up to two failed lanes. With spare A on lane a and spare B on lane b (each only if enabled), logical lane i is taken from physical lane ``p = i + s1 + s2``, where ``s1 = 1`` if spare A is on and ``i >= a``, and ``s2 = 1`` if spare B is on and ``i + s1 >= b``. With ``a < b`` this is the i-th lane that is not failed. The two spare lanes (32 and 33) carry data only when a failed lane pushes the data up to them, and software must set ``a < b`` when both are enabled.

   Reversal maps logical lane i to ``31 - i``.

   x16 degrade carries each 256-bit word in two cycles over 16 logical lanes, lanes 0 to 15 or, with ``X16_UPPER``, lanes 16 to 31. The first half cycle carries bytes 0 to 15 of the word and the second half bytes 16 to 31. Both halves have ``rx_valid`` high. Markers are detected on each cycle before the halves are joined (see Framing). A marker discards any first half that is waiting for its second, and the next valid cycle after a marker, after reset or after a configuration load is a first half. The far die must therefore send a marker after an even number of half-words, and a word that is cut by a marker is lost.

Framing
   A cycle with valid high is data. A cycle with valid low in which every active lane carries the marker code ``0xB5`` is an alignment marker. Active lanes are the 32 logical lanes in x32 and the 16 chosen lanes in x16. Any other cycle with valid low is an idle cycle and is not written to the FIFO. In x16 a word is written when its second half arrives.

FIFO
   Data words and markers (256 bits and a marker flag) are written into a 16-entry flop FIFO with Gray-coded pointers. Each entry is clock-gated by its write enable. When the write side finds the FIFO full it drops the word and raises an overflow event (``RX_OVERFLOW``), which also forces the bond to realign. While the FIFO is being cleared after a reset, words are dropped without an overflow event, because ``out_resync`` already reports the loss. The data of a marker entry is undefined.

Partition, ``core_clk`` domain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The read side presents the head of the FIFO in registers: ``out_data`` and ``out_marker`` (the head word, valid when ``out_level`` is not zero) and ``out_level`` (the number of words that ``pop`` may remove). ``out_level`` already counts every ``pop`` up to and including the previous cycle, so the bond can pop in consecutive cycles while ``out_level`` is at least 1 and no other account of words in flight is needed. A ``pop`` while ``out_level`` is 0 is ignored.

``out_resync`` is high while the FIFO is being cleared after a reset of either side, and for one cycle when an overflow event of the write side reaches ``core_clk``. Either means that words were lost, and the bond realigns.

Bond
~~~~

The bond unit in ``core_clk`` pops all four partitions in the same cycle whenever each shows a word. It never stalls the partitions, because the UCIe side has no flow control.

The bond has two states, aligning and locked. It starts aligning after its own reset, after any partition raises ``out_resync``, and after a misalignment. While aligning:

* a data head is popped and discarded, in each partition on its own;
* a marker head is held. When all four heads are markers, the four are popped together, the bond is locked, and the marker counts as a common marker;
* the first held marker starts a window of 8 ``core_clk`` cycles. If the four markers are not all present when it ends, every held marker is popped and dropped (``MARKER_DROP``), and the search goes on.

While locked, in a cycle in which all four partitions show a word:

* four data heads are popped together and form one 1,024-bit word for the crossbar. If the elastic buffers have no room for it, the word is discarded and ``TX_OVERFLOW`` is raised;
* four marker heads are popped together and form a common marker;
* a mixture of markers and data raises ``MISALIGN`` and returns the bond to aligning, without popping in that cycle.

The bond leaves the locked state on a resync of any partition or on a mixture. From release 1.1 a register follows the locked state one cycle behind, and the cycle in which it is locked while the bond is not raises the ``LOCK_LOST`` event, whatever the cause. A resync in the same cycle as a mixture therefore raises ``LOCK_LOST`` alone, because the resync takes the bond back to aligning whatever the heads show, and ``MISALIGN`` stays clear. A loss of lock of a single cycle (a resync while all four heads are markers, which locks the bond again at once) raises it too. A resync while the bond is aligning raises nothing. The drop of the locked state when ``core_clk`` enters reset raises the event while the event toggle is held in reset, so it is not recorded. A receive ``UPDATE`` that keeps framing raises no ``out_resync``, so it does not unlock the bond.

A lost or one-sided marker costs the rest of its marker period. The partitions that held markers through the window are then up to 8 words behind the others, and they catch up only while the bond aligns, in about 130 ``fclk`` cycles of data. Where the bond starts aligning later than that before the next marker (a one-sided marker late in a period, or one that waited at its head through idle cycles, since the locked bond acts only when all four partitions show a word), that marker can be dropped as well. It can also be paired with a one-sided marker that is still held, and then the words of that partition up to its own marker leave beside the other partitions' words until its own marker raises ``MISALIGN``. A lost marker, or a partition that shows no words after its reset, can fill the FIFOs of the partitions that hold their markers for the whole window, at any skew, so ``RX_OVERFLOW`` can be raised with ``MARKER_DROP``. The words lost that way lie in the marker period that is discarded anyway.

Lane maps and crossbar
~~~~~~~~~~~~~~~~~~~~~~

SerDes lane n has eight byte slots. Slot k of lane n is slot ``s = 8n + k`` and is sent in bits ``64n + 8k + 7`` to ``64n + 8k``. Byte lane b of the crossbar input is logical byte lane ``b mod 32`` of partition ``b div 32``.

Each slot chooses one of C candidate byte lanes, where C is the parameter ``CANDIDATES`` (a multiple of 4 from 4 to 16). Candidate c of slot s, with ``d = c mod 4`` and ``j = c div 4``, is byte lane

    ``b(s, c) = 32 * ((s div 32 + d) mod 4) + ((s mod 32) + j * (128 div C)) mod 32``

so every slot has C/4 candidates in each partition, and candidate 0 is byte lane s (the identity map). The chosen value is the slot's select in the active map. Where C is not a power of two, a select of C or more gives a zero byte. This design sets C to 4 (see Size).

The active map (``core_clk``) resets to all zeros, the identity map. The shadow map (``hclk``) is written over AHB and has no reset. An ``UPDATE`` of ``MAP`` requests a swap. The request is taken at the next common marker after the synchronized request rises: the word before the marker uses the old map and the word after it the new one. The active map is then equal to the shadow map, and the swap is acknowledged.

The crossbar takes exactly one ``core_clk`` cycle, from the partition output registers to the elastic buffer write registers.

Elastic buffers
~~~~~~~~~~~~~~~

Each SerDes lane has an elastic buffer of 64 words of 64 bits in one ``fakeregfile_64x64``, written on ``core_clk`` and read on ``serdes_tx_clk``. All 16 are written and read in step, so one write pointer and one read pointer serve them. Markers are not written. The write pointer is published to the read side, in Gray code, in the cycle after the SRAM write has taken place.

After a reset of either side, the read side sends the idle word and waits until its synchronized fill reaches the start level (``START_LEVEL``, reset value 16), or until 64 ``serdes_tx_clk`` cycles have passed since the synchronized fill first became non-zero, whichever comes first. From then on it reads whenever its synchronized fill is not zero, and sends the idle word only when the buffer is empty. No word is left in the buffers at the end of a burst, and the first short burst after reset leaves within 64 cycles. An idle word sent after the start because the buffer was empty raises ``TX_UNDERRUN``.

The write side sees the fill through the synchronized read pointer. It has room for a word when that fill, counting the words in its own write pipeline, is below 64.

SerDes output
~~~~~~~~~~~~~

The read data or the idle word is registered in the output register, which drives ``serdes_tx_data``. All 16 lanes send a word from their buffer, or all send the idle word, in the same cycle.

Pass-through
~~~~~~~~~~~~

``pt_in_data`` and ``pt_in_valid`` are registered next to their top-edge pins and again above the channel between partitions 2 and 3, and leave through that channel to the bottom edge. The latency is exactly two ``core_clk`` cycles. The pass-through flops have no reset, so the port takes a word in every cycle, also in the cycles just after ``core_rst_n`` rises.

What the far die must send
~~~~~~~~~~~~~~~~~~~~~~~~~~

* A marker on all four modules after the same number of data words, at least 256 and at most 4,096 ``fclk`` cycles apart. The markers are the non-data cycles that the elastic buffers delete to absorb a clock offset: one in 4,096 cycles is 244 ppm, above the 200 ppm between ``fclk`` and ``serdes_tx_clk`` that the block absorbs. The lower bound lets a partition that fell behind during alignment (up to the 8 words of the marker window) drain its backlog, at the 6% by which ``core_clk`` is faster than ``fclk``, before the next marker, where the alignment starts at a marker (see Bond).
* In x16 degrade, an even number of half-words between markers.
* The marker code ``0xB5`` on every active lane, and data whose lanes are not all ``0xB5`` in a cycle with valid low only as a marker.
* Skew between modules at the bond of at most 6 ``fclk`` cycles (see the FIFO depth below).

Clocks and modes
----------------

================= ================== =========== ============ ===================================================
Clock             Source             func period shift period Tree target
================= ================== =========== ============ ===================================================
``core_clk``      core PLL, left     941 ps      10 ns        skew 100 ps across both levels, insertion 595 ps
``fclk0..3``      module PHY, bottom 1.0 ns      10 ns        skew 80 ps, insertion 350 ps from the partition pin
``serdes_tx_clk`` SerDes PLL, top    1.0 ns      10 ns        skew 80 ps, insertion 350 ps
``hclk``          fabric, left       4.0 ns      10 ns        none
================= ================== =========== ============ ===================================================

The clocks are asynchronous to each other. Setup uncertainty is 3% of the period and hold uncertainty 10 ps, in both modes. Timing uses 5% on-chip variation on cells and nets, and 10% on the SRAM, which has a typical view only.

In ``func`` mode ``scan_en`` and ``test_mode`` are 0. In ``shift`` mode both are 1, and every clock runs at 100 MHz. ``test_mode`` holds every internal reset inactive, so that the reset synchronizers, which are not in the chains, cannot disturb shifting.

The UCIe capture registers are held to the ``fclk`` targets above, with the insertion counted from the partition pin, and to two bounds of their own at SS. The ``fclk`` arrivals at the eight capture registers of a lane must lie within 15 ps of each other. Each lane's data-minus-clock delay, from the partition pin to its capture registers, must lie within a band of 50 ps across the module. Setup and hold at the capture registers must be met at SS and FF. Note that with the full 350 ps of insertion the earliest data (250 ps input delay and about 30 ps of wire and buffer) would miss hold by about 100 ps. The capture row therefore has a clock trunk of its own, early enough that the input hold is met without delay cells (see Clock trees).

Crossings
~~~~~~~~~

============================================ ============================================ ==============================================
From                                         To                                           Scheme
============================================ ============================================ ==============================================
``fclk`` FIFO write pointer                  ``core_clk``                                 Gray code, two-flop synchronizer
``fclk`` FIFO entries                        ``core_clk`` head registers                  qualified by the synchronized write pointer
``core_clk`` FIFO read pointer               ``fclk``                                     Gray code, two-flop synchronizer
``core_clk`` elastic write pointer           ``serdes_tx_clk``                            Gray code, two-flop synchronizer
``serdes_tx_clk`` elastic read pointer       ``core_clk``                                 Gray code, two-flop synchronizer
FIFO clear requests and acknowledges         the other side of each two-clock FIFO        two-flop synchronizer, level handshake
reset level of each FIFO side                the other side of each two-clock FIFO        two-flop synchronizer, clears while high
``hclk`` receive configuration               ``fclk``                                     staged, loaded on the synchronized request
``hclk`` idle word and start level           ``serdes_tx_clk``                            staged, loaded on the synchronized request
``hclk`` shadow map                          ``core_clk``                                 held, loaded on the synchronized request at a marker
``hclk`` PRBS lane and clear                 ``fclk``                                     staged, used on the synchronized request
``fclk`` PRBS snapshot                       ``hclk``                                     held, captured on the synchronized acknowledge
acknowledges                                 ``hclk``                                     two-flop synchronizer
error event toggles, lock, domain in reset   ``hclk``                                     two-flop synchronizer
``fclk`` overflow toggle                     ``core_clk``                                 two-flop synchronizer
============================================ ============================================ ==============================================

Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` of at most the faster clock's period, with ``set_false_path -hold``. Gray pointers are bounded to less than one destination period, so that only one bit changes between samples.

A synchronizer's two stages stand close together, so that its first stage's output, which may be metastable, reaches the second stage over little wire and keeps nearly the whole period to resolve. The floorplan and scan check sums the bounding boxes (cell centres) of the nets from each first stage through its inverters and buffers to the next flops, and allows at most 50 um. The bound catches a stage placed across the die; it is not a tight figure. Release 1.0's layouts measure at most 48.7 um (the partition's PRBS request synchronizer) and 32.3 um (the top).

Configuration transfers
~~~~~~~~~~~~~~~~~~~~~~~

Configuration for another domain crosses by one mechanism. Writing ``UPDATE`` copies the programmed fields into a staging register and raises a level request. The staging register does not change until the acknowledge returns. The destination synchronizes the request, loads the staged fields when the synchronized request rises, and then raises its acknowledge, which follows the request level. When the register file sees the acknowledge high it drops the request and marks the destination applied. The transfer is pending until the acknowledge has fallen again.

After its own reset a destination loads nothing until its in-reset level (see Error events) has fallen and it has then seen the request low. The in-reset level lasts longer than the register file takes to see the reset and drop the request, so a request raised just as the destination's reset began is never loaded. When the register file sees a destination's domain in reset, it drops the request and marks the destination not applied until software writes ``UPDATE`` again. While it sees the reset it also ignores that destination's acknowledge, because the acknowledge flop keeps its last or power-up value while the domain's clock is stopped. After ``hresetn`` every destination keeps what it last loaded, and the register file shows it as not applied.

Error events
~~~~~~~~~~~~

Events in ``core_clk``, ``fclk`` and ``serdes_tx_clk`` cross to ``hclk`` as toggles. After each flip the toggle is held for at least 14 cycles of its own clock, which is more than three ``hclk`` periods at 1.0625 GHz, so that ``hclk`` sees every level. An event during the hold is remembered as one pending event, and the toggle flips again for it when the hold ends. The register file sets the event's flag on each edge that its synchronizer sees. While a domain is in reset its events are ignored: the register file takes the domain's in-reset level through a synchronizer one stage shorter than the toggle's, so that the reset is seen before a toggle that the reset clears.

Each domain also reports its in-reset level to ``hclk``. The level stays high for 24 cycles of the domain's clock after its reset ends, so that ``hclk`` sees even the shortest reset. With the shortest reset the level lasts at least 30 cycles (28 ns in ``core_clk``), more than the 18 ns that the register file needs to synchronize it, drop a request and have the drop synchronized back.

Resets
------

Each domain has its own active-low reset port. ``core_rst_n``, ``fclkm_rst_n`` and ``serdes_tx_rst_n`` are synchronized into their domains by two-flop reset synchronizers, which assert asynchronously and release on the domain's clock. Flops behind a reset synchronizer use synchronous reset, because ASAP7 scan flops have no reset pin. ``hresetn`` is the synchronous reset of the ``hclk`` domain directly, since AHB already releases it on an ``hclk`` edge, and a release synchronizer would swallow the first transfer after reset. Datapath storage (FIFO entries, deskew lines, SRAM write data, output data, pass-through flops) has no reset.

Two-clock FIFOs
~~~~~~~~~~~~~~~

Each two-clock FIFO (the partition FIFO and the elastic buffers) is cleared on both sides when either side's reset asserts. Each side's reset level crosses to the other side through a synchronizer of its own, beside the clear request that the reset sets. The other side clears its pointer while it sees the reset level or the request, and answers the request with an acknowledge that follows it. The reset level leaves as the reset asserts, so the other side clears as soon as its synchronizer passes the level, whether or not the reset side's clock runs, and ahead of any change of the reset side's pointer. The reset side drops its request only when it is out of reset and sees the acknowledge, and takes part in traffic again when the acknowledge has fallen. The other side takes part again when the reset level and the request have both fallen. Until then each side shows no words and no room. A side whose clock is stopped therefore holds the other side empty until its clock runs and it has cleared its own pointer, and no stale entry is ever offered.

What a reset of each domain does
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================== ========================================================================================================================
Reset                Effect
==================== ========================================================================================================================
``fclkm_rst_n``      Partition m's capture and repair pipeline and its loaded configuration clear to 0, its PRBS counters clear, its FIFO empties on both sides, and ``out_resync`` rises, so the bond realigns. Words of module m in flight are lost. Words that the bond had already popped before ``out_resync`` reached it still leave, with the configuration that was loaded when they were received, even where that configuration was loaded only a few cycles before the reset and is then reported not applied. Other modules' words are discarded by the bond until the next common marker. The register file drops partition m's pending request and shows it not applied.
``core_rst_n``       The bond returns to aligning, the active map returns to the identity map, a pending map swap is abandoned, and the read sides of the four partition FIFOs and the write side of the elastic buffers clear (so both sides of each). The register file shows the map not applied. The pass-through keeps passing words.
``serdes_tx_rst_n``  The elastic buffers empty on both sides, the loaded idle word and start level return to 0 and 16, and the read side waits for the start level again. The bond discards words with ``TX_OVERFLOW`` while the buffers show no room. The register file shows the transmit side not applied.
``hresetn``          The register file's registers return to their reset values, the sticky flags clear, and every request drops. The shadow map keeps its contents. The partitions, the active map and the transmit side keep what they loaded.
==================== ========================================================================================================================

Minimum lengths
~~~~~~~~~~~~~~~

``core_rst_n``, ``fclkm_rst_n`` and ``serdes_tx_rst_n`` must each be held low for at least 4 rising edges of their own clock. The reset synchronizer's output asserts asynchronously and reaches the flops behind it at different times. Each of those flops acts on the first edge of its clock after the assertion reaches it, and the two-clock FIFOs do not rely on the order in which they do, because the reset level itself crosses to the other side (see Two-clock FIFOs). Two more edges, with ``pt_in_valid`` at a known level, flush the two pass-through valid flops, and the FIFO clear handshakes then complete by themselves after release, however short the reset was. The in-reset level reported to ``hclk`` is stretched in the domain, so the register file needs no longer reset.

``hresetn`` must be held low for at least 4 rising edges of ``hclk``. The event flags' synchronizers and edge detectors have no reset, so the four edges are needed to flush them from any start state before the flags record events again.

``core_clk``, each ``fclkm`` and ``serdes_tx_clk`` may stop, or stay idle from power-up, while their reset is low, also from the moment it falls. The minimum length counts the edges after the clock runs again. ``hclk`` must run. A reset may start from any state, at any point of a transfer between clocks.

Sizes and budgets
-----------------

FIFO depth
~~~~~~~~~~

The partition FIFO holds 16 entries. The write side sees the read pointer about 3 ``fclk`` cycles late, and the read side sees a new word about 4 ``core_clk`` cycles after it is written, so a module that runs ahead of the slowest by k cycles holds about k + 4 words at its read side and appears to hold k + 8 at its write side. The depth covers a skew of 6 ``fclk`` cycles between modules, with two entries of margin, and the bond's marker window of 8 cycles covers that skew with the same margin.

Elastic buffers
~~~~~~~~~~~~~~~

The 64 words cover the start level of 16, the write and read pointer synchronization (about 8 words together) and the drift of 200 ppm over one marker period of 4,096 cycles (under one word), with the rest as margin for bursts that arrive while the transmit side is starting. Software must keep ``START_LEVEL`` at or below 48, since from about 54 on a burst at full rate fills the buffers before the read side starts.

Crossbar path
~~~~~~~~~~~~~

The crossbar path runs from the partition output register to the SRAM write register, up to about 350 um. Its budget at SS is 941 ps, less 28 ps of uncertainty, up to 50 ps of skew between the levels, setup and 5% OCV, about 800 ps. Clock-to-output, the partition's output inverter, seven or eight repeaters, the C:1 select and setup come to about 450 ps.

The partition's ``core_clk`` outputs reach their pins within 150 ps of the clock edge. Each of these outputs is driven by its head register through a single inverter beside the pin, with no port buffer, since a buffer and a repair buffer on that path took about 40 ps of the 150 in the core sized for 58%. ``pop`` may arrive at the partition pin 550 ps after the clock edge, which leaves about 330 ps for its fanout to the head registers.

Size
~~~~

The partition's estimate is 23,000 placed cells, and the top's own estimate is 19,000 placed cells and 16 SRAMs, about 111,000 cells for the block. ``CANDIDATES`` is set from the cell count of a trial placement of the top, with port, SRAM hold and bus repeater buffers in, to bring the top nearest its estimate. Synthesis alone gives the top about 18,900 cells at C = 4 and 27,000 at C = 8, and placement only adds cells, so C = 4 is the value nearest the estimate and is the design's default. The counts of each trial are kept with the runs.

The frozen RTL at C = 4 is larger than the estimates, and its planned sizes are the placed counts below, about 153,000 cells for the block. Every instance is counted except tap cells, SRAMs and partition instances, so buffers and tie cells are included.

============== ======== =========== ======= ================================
Level          Estimate Synthesized Placed  Run
============== ======== =========== ======= ================================
``lmx_rxpart`` 23,000   30,998      31,558  ``lmx_rxpart/place@11ab7cf``
``lmx_top``    19,000   20,030      27,126  ``lmx_top/place@a280091``
Block          111,000  144,022     153,358 four partitions and the top
============== ======== =========== ======= ================================

In the partition, the 16-entry FIFO holds 4,112 of the 8,168 flops (16 words of 257 bits), and the logic in front of its 257 head registers, which holds the two 257-bit 16:1 head selects, takes 10,695 cells. The flow bars ``DFFHQx4``, so the flops map to ``DFFHQNx1``, whose output is inverted, and 5,901 of the 6,349 inverters sit at a flop. The ABC area script still buffers and sizes for the 941 ps period, which leaves 1,477 buffers. Scan stitching swaps each flop for its scan twin and adds no cells, and placement adds 570.

The top's synthesized count is near its estimate. Placement adds 7,105 cells: 2,809 port buffers, 3,267 repair buffers on long nets and 1,029 tie cells, 1,024 of which tie the SRAM write-mask pins high, one cell per pin.

The sign-off limits lock ``cells`` at twice each level's estimate (46,000 for the partition and 38,000 for the top). That figure is a ceiling and not an estimate, because synthesis settings alone move the count of one RTL by more than a third. The partition synthesizes to 26,005 cells with the ABC speed script, 26,093 with ``DFFHQx4`` allowed, 30,998 with the flow's settings and 35,790 with the stock ORFS synthesis script (``lmx_rxpart/synth@0de96ac``).

Floorplan
---------

The outline is twice as wide as tall. The four partitions sit along the bottom edge in PHY order, partition 0 on the left, all R0, with channels of 10 um between them. A strip of about 4 um under them holds the top's port buffers for the UCIe pins. A partition's size follows from its routed cell area at 58% utilization, within a band of 56 to 64%. The die width is four partition widths, three channels and the side margins, and its height is half of that.

The band between the partitions and the SRAM row is sized by its centre cut. The four 256-bit buses all cross the line between partitions 1 and 2, so that cut carries at least 1,024 bus bits and the map, configuration and PRBS nets, on at most 70% of the M4 and M6 tracks, because the top reaches over the partitions only on M7. That needs a band of about 55 um.

The SRAMs form a row along the top edge, in eight mirrored pairs (MY, then R0), so that each pair's pins face a shared channel of about 20 um. The channel holds both lanes' write registers, the SRAM input hold buffers, the read registers and the output registers. The pairs' selects, maps and idle muxes are placed in the band by the placer, which gathers them near the centre, where the four buses cross. Held under their pairs by placement regions, they raised the global-route wire length by 58% and missed setup, since each slot chooses among byte lanes of all four partitions. Pair j sits under the output pins of SerDes lanes 2j and 2j+1. A gap in the row above the channel between partitions 2 and 3 carries the pass-through. Its input pins are on the top edge above the gap, stage one is placed next to them, and stage two sits just above the channel mouth. The register file sits at the left edge beside the AHB pins.

Every partition's ``pop`` waits for every partition's ``out_level`` and ``out_resync`` (see Bond), so the bond's paths run from one partition's outputs to the ``pop`` of any partition, its own included. The bond's shared logic, the cells that the outputs of two or more partitions reach on their way to a ``pop``, sits in a small placement region midway between the four ``pop`` pins, in the band's first rows above the partitions; the cells that only one partition's outputs reach stay free beside its pins. Placed for wire length alone, that logic went towards the register file, 64 um left of the midpoint. Each partition output that the bond reads (``out_resync``, ``out_level``, ``out_marker``) gets a buffer at its pin after placement, since the partition drives its ports from small cells.

Routing is M1 to M6 in the partition and M1 to M7 at the top. Each partition's supply pins are its M6 straps, which the top joins from M7. The SRAMs' supply pins are M4 stripes, crossed by M5 straps. Static IR drop is shared as 1.0% for the partition and 1.5% for the top, counting 3 mW per SRAM.

The synthesized partition has 5,049 um2 of cells, counting each flop as its scan twin. The clock tree, hold and slew repair and the port and ECO cells add about 8% after placement (5,452 um2 after the tree on the rebuilt partition), so the core is sized for 1.08 times the synthesized area at 58%: 5,453 um2 of cells in a core of 91.152 x 103.410 um and, with 1.08 um margins, a partition of 93.312 x 105.570 um (9,851 um2, against the outline goal of 10,800 um2). The centre cut needs 1,440 nets (1,024 bus bits, 288 control and test pins, 128 map bits), which needs a band of 56.4 um. Four partitions, three 10 um channels and the edges set the die's width, and its height is half of that, 203.850 um, which leaves the band 59.9 um with the strip, a partition and the SRAM row. The outline is 407.808 x 203.850 um, a die area of 83,132 um2 (goal 92,200 um2), and the channels come to 10.368 um on the M5 track grid.

Clock trees
-----------

Each level's trees are built by the clock tree builder on M5 wires with LVT buffers, after which the constraints are read again so that the port budgets count from the built tree. In the partition, the UCIe capture registers are taken off ``fclk`` before the tree is built and get a trunk of their own: a root buffer at the ``fclk`` pin with delay stages beside it, a spine to four group buffers, one for each quarter of the capture row, and one leaf buffer at each lane's eight registers (35 leaves with the valid bit). Delay stages are added one at a time until the row's mean late arrival at SS lies within 11 ps of its target, which is 20 ps before the mean arrival of the other ``fclk`` registers: the sign-off command holds registers on port paths to within 5% of the period of that mean, and the rest of the domain then lies within its 80 ps of skew. The row's absolute latency therefore follows the domain's own insertion (about 230 to 270 ps at SS on this tree). Hold repair leaves the UCIe inputs alone, because a delay cell on some bits of a module and not on others widens its data-minus-clock band. The placement and global-route estimates read the row's clock about 13 ps later and its slew about 10 ps slower than extraction does, so they see little of the input hold that the routed partition has (about 40 ps at SS), and sign-off and the capture tables check it in full.

At the top, the SRAM clock pins are taken off before the tree is built, and each is hung afterwards on a buffer of its own at the pin, fed from two levels above the nearest register leaf of its clock (``core_clk`` for writes, ``serdes_tx_clk`` for reads). Delay stages ahead of that buffer then bring each SRAM clock pin to at least 10 ps after the earliest register of its clock (placement estimate at SS), so that the SRAMs count inside their clock's skew, and hold repair pays for the later clock at the SRAM inputs. ``hclk`` gets a buffer at its pin after the tree is built, and each of its branches (the builder's tree of clock-gate pins and its tree of free registers) gets delay stages at its top until its registers' mean arrival, through the gates, is within 11 ps of the latest branch: the builder balances the free registers against the gates' pins, not against the registers behind them. The ``fclk0`` to ``fclk3`` ports reach only their partition and get one buffer at the pin. The builder splits the row of four partition ``core_clk`` pins up and down, and puts the buffer that feeds a pair of them above or below the partitions, so that each branch runs round a partition. After the tree, a buffer whose loads are all partition clock pins moves to their mean, just above the partitions, and the single-load buffers above it go evenly along the way from the tree's first branching buffer; each pin then gets a buffer at the pin and repeaters at most 60 um apart, and delay stages ahead of the pin buffers bring the four pins level with the latest (placement estimate at SS).

The scan chains are stitched first by location, before placement, and again once each tree is built, along its leaves: each domain's leaves are sorted by x and cut into as many columns as it has chains, at the chains' earlier lengths, and each chain runs down the left half of its column and back up the right half a leaf at a time, so that both of its ends lie near the scan ports at the top edge. Within a leaf the flops follow by nearest neighbour. Most shift hops then stay within one leaf and need no hold buffer. Hold repair after the tree may use the kit's delay cells (``HB1xp67`` to ``HB4xp67``), which the flow otherwise bars, and the slew of every pin is repaired again without them.

RTL freeze
----------

The RTL was frozen at commit cde6978, and the outline above is derived from that RTL. From the freeze on, an RTL change needs a reason from a report, a review finding or a failing test, named in its commit message. The changes since are the ``LOCK_LOST`` flag and the reset fixes of the two-clock FIFOs, the register file's transfer handshakes and the PRBS snapshot (commits e40572c and 126c09f).

Release 1.1
-----------

Release 1.1 adds the ``LOCK_LOST`` flag (``ERROR`` bit 8) and nothing else. Software could otherwise see a loss of bond alignment only by polling ``STATUS.LOCKED``, which misses a short loss, and ``MISALIGN`` records only one of the ways out of the locked state. ``LOCK_LOST`` is a ``core_clk`` event like ``MISALIGN`` (see Bond). It crosses to ``hclk`` through its own toggle (held 14 cycles after each flip), a two-flop synchronizer, the delay stage and the edge detector, masked by the ``core_clk`` in-reset level exactly as ``MISALIGN``. A loss of lock of one or two core cycles therefore sets the flag at any ``hclk`` phase, which a flag taken from the synchronized ``LOCKED`` level would not. The flag is set 4 to 5 ``hclk`` cycles after the event, at least 2 cycles after ``STATUS.LOCKED`` can first read 0, so a read of ``STATUS`` followed at once by a read of ``ERROR`` may see ``LOCKED`` at 0 and ``LOCK_LOST`` still at 0. The flag adds nothing to the partition.

Near a ``core_clk`` reset the flag follows the rule of every ``core_clk`` event: the register file ignores an event whose toggle edge it sees while it sees the domain in reset. A loss of lock is always recorded if it happens more than 2 ``hclk`` periods plus 2 core cycles before ``core_rst_n`` falls, or once ``STATUS.CORE_RESET`` has read 0 after the reset. In between, it may or may not be recorded. The 24-cycle in-reset stretch after the reset leaves no time for a lock and its loss before the level falls, since the bond needs a common marker, and markers are at least 256 ``fclk`` cycles apart.

The flag is part of the RTL, and both levels are laid out from it. It was first made as an ECO on the routed top of release 1.0. That ECO's patch, scripts and sign-off configuration are kept outside the build and CI, and the README names the commit at which they run.

