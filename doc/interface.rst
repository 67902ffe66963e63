Interface
=========

Rhodonite-LMX has two levels. The top, ``lmx_top``, is what chip integration sees. The receive partition, ``lmx_rxpart``, is hardened once and placed four times as ``u_rxpart0`` to ``u_rxpart3``. Its ports are listed here as well, because its abstract is delivered and its budgets are part of the hand-off.

All times are at the slow corner unless a table says otherwise. Bit ranges are little-endian (bit 0 is the least significant), and a byte lane ``l`` of a bus is bits ``8l+7`` to ``8l``.

Top-level ports
---------------

Clocks and resets
~~~~~~~~~~~~~~~~~

=================== ====== ====== =====================================================================
Port                Dir    Edge   Description
=================== ====== ====== =====================================================================
``core_clk``        in     left   Core clock, 1.0625 GHz (941 ps)
``core_rst_n``      in     left   Core reset, active low, asynchronous assertion
``fclk0``..``3``    in     bottom Forwarded clock of module m, 1.0 GHz, under partition m
``fclk0_rst_n``..3  in     bottom Reset of the fclk m domain, active low
``serdes_tx_clk``   in     top    SerDes transmit clock, 1.0 GHz
``serdes_tx_rst_n`` in     top    Reset of the serdes_tx_clk domain, active low
``hclk``            in     left   AHB-Lite clock, 250 MHz
``hresetn``         in     left   AHB-Lite reset, active low, synchronous to ``hclk``
=================== ====== ====== =====================================================================

The seven clocks are asynchronous to each other. Minimum reset lengths are given in the specification's section on resets.

UCIe receive
~~~~~~~~~~~~

=========================== ====== ========= ==============================================================
Port                        Dir    Clock     Description
=========================== ====== ========= ==============================================================
``ucie{m}_rx_data[271:0]``  in     ``fclkm`` 34 byte lanes of module m. Lanes 0 to 31 carry data, 32 and 33 are spares.
``ucie{m}_rx_valid``        in     ``fclkm`` High for a data word, low for a marker or an idle cycle
=========================== ====== ========= ==============================================================

Both are sampled on the rising edge of ``fclkm``, single data rate. The input delay is 250 ps minimum and 550 ps maximum, measured against the ``fclkm`` pin.

SerDes transmit
~~~~~~~~~~~~~~~

============================ ====== ================= =====================================================
Port                         Dir    Clock             Description
============================ ====== ================= =====================================================
``serdes_tx_data[1023:0]``   out    ``serdes_tx_clk`` 16 lanes of 64 bits. Lane n is bits ``64n+63`` to ``64n``. Lane 0 is on the left.
============================ ====== ================= =====================================================

Every bit comes straight from a register. The output delay is 400 ps. The data on lane n in a cycle is either the next data word of that lane or the idle word, and all 16 lanes send a data word or all send the idle word.

AHB-Lite
~~~~~~~~

===================== ====== ============================================
Port                  Dir    Description
===================== ====== ============================================
``ahb_hsel``          in     Slave select
``ahb_haddr[11:0]``   in     Byte address
``ahb_htrans[1:0]``   in     Transfer type (IDLE, BUSY, NONSEQ, SEQ)
``ahb_hwrite``        in     Write
``ahb_hsize[2:0]``    in     Transfer size; only word (``3'b010``) is legal
``ahb_hburst[2:0]``   in     Burst type; not used
``ahb_hprot[3:0]``    in     Protection; not used
``ahb_hwdata[31:0]``  in     Write data
``ahb_hready``        in     Previous transfer finished (HREADY)
``ahb_hreadyout``     out    Slave ready
``ahb_hrdata[31:0]``  out    Read data
``ahb_hresp``         out    Error response
===================== ====== ============================================

All are timed on ``hclk`` with 1.8 ns input and output delay. The slave has zero wait states. An error takes the usual two cycles (``hresp`` high with ``hreadyout`` low, then with ``hreadyout`` high).

Pass-through
~~~~~~~~~~~~

========================= ====== ============ ====================================================
Port                      Dir    Edge         Description
========================= ====== ============ ====================================================
``pt_in_data[255:0]``     in     top          Word from the SerDes-to-die block
``pt_in_valid``           in     top          Word valid
``pt_out_data[255:0]``    out    bottom       Word towards the die, between partitions 2 and 3
``pt_out_valid``          out    bottom       Word valid
========================= ====== ============ ====================================================

All four are on ``core_clk``. ``pt_out_data`` and ``pt_out_valid`` equal ``pt_in_data`` and ``pt_in_valid`` exactly two ``core_clk`` cycles earlier. The port has no ready signal and accepts a word in every cycle, in reset too. Input delay is 470 ps and output delay 425 ps.

Test
~~~~

======================= ====== ============================================================
Port                    Dir    Description
======================= ====== ============================================================
``scan_en``             in     Scan shift enable. Also the test enable of every clock gate.
``test_mode``           in     Holds every internal reset inactive
``scan_in[43:0]``       in     Scan chain inputs
``scan_out[43:0]``      out    Scan chain outputs
======================= ====== ============================================================

Chain ``9m+c`` (c from 0 to 7) is an ``fclkm`` chain of partition m, and chain ``9m+8`` is its ``core_clk`` chain. Chains 36 to 39 are top ``core_clk`` chains, 40 and 41 ``serdes_tx_clk`` chains, and 42 and 43 ``hclk`` chains. Each chain is shifted by its own clock at 100 MHz. SDFH flops have only an inverted output, so a chain inverts its data an odd or even number of times, as the scan report gives. In functional mode ``scan_en`` and ``test_mode`` are held low.

Partition ports
---------------

=========================== ====== =============== ==========================================================================
Port                        Dir    Clock           Description
=========================== ====== =============== ==========================================================================
``fclk``                    in     (clock)         Forwarded clock, bottom edge
``fclk_rst_n``              in     (async)         Reset of the fclk domain, bottom edge
``rx_data[271:0]``          in     ``fclk``        Byte lanes 0 to 33, bottom edge
``rx_valid``                in     ``fclk``        Data valid, bottom edge
``core_clk``                in     (clock)         Core clock, top edge
``core_rst_n``              in     (async)         Core reset, top edge
``pop``                     in     ``core_clk``    Remove the head word
``out_data[255:0]``         out    ``core_clk``    Head word, byte lane l in bits ``8l+7`` to ``8l``
``out_marker``              out    ``core_clk``    Head is an alignment marker
``out_level[4:0]``          out    ``core_clk``    Words in the FIFO that ``pop`` may remove (0 to 16)
``out_resync``              out    ``core_clk``    The FIFO has lost or cleared words; the bond must realign
``cfg_data[85:0]``          in     (staged)        Receive configuration, held by the register file while ``cfg_req`` is high
``cfg_req``                 in     (async)         Configuration load request, level
``cfg_ack``                 out    ``fclk``        Configuration acknowledge, level
``prbs_lane[5:0]``          in     (staged)        Lane whose error count is read
``prbs_clear``              in     (staged)        Clear that count after the snapshot
``prbs_req``                in     (async)         Snapshot request, level
``prbs_ack``                out    ``fclk``        Snapshot acknowledge, level
``prbs_count[15:0]``        out    ``fclk``        Snapshot, stable while ``prbs_ack`` is high and until the next request, also through a reset of the fclk domain
``ovf_toggle``              out    ``fclk``        Flips once for each FIFO overflow event, at most once per 14 ``fclk`` cycles
``fclk_in_reset``           out    (async)         High while the fclk domain is in reset, and for 24 ``fclk`` cycles after
``scan_en``                 in     (static)        Scan shift enable
``test_mode``               in     (static)        Holds internal resets inactive
``scan_in[8:0]``            in     each chain's    Chains 0 to 7 on ``fclk``, chain 8 on ``core_clk``
``scan_out[8:0]``           out    each chain's    Chain outputs
=========================== ====== =============== ==========================================================================

Pins on the bottom edge are the fclk side, and all others are on the top edge.

The partition's ``core_clk`` outputs leave a register and reach the pin within 150 ps. ``pop`` may arrive up to 550 ps after the ``core_clk`` edge at the pin. The configuration and PRBS inputs are static while their request is high, and the partition samples them only after its synchronized request rises.

Receive configuration word
~~~~~~~~~~~~~~~~~~~~~~~~~~

================ =================================================================
``cfg_data``     Field
================ =================================================================
0                Lane reversal
1                x16 degrade
2                x16 on logical lanes 16 to 31 (else 0 to 15)
3                PRBS check on
4                Spare A on
9:5              Spare A: failed physical lane
10               Spare B on
15:11            Spare B: failed physical lane
16+2l+1 : 16+2l  Deskew of physical lane l (l from 0 to 33), 0 to 3 cycles
85:84            Deskew of ``rx_valid``
================ =================================================================

After ``fclk_rst_n`` every field is 0: no reversal, x32, PRBS off, no spare, no deskew.

Register map
------------

The register file is a 32-bit AHB-Lite slave on ``hclk``. Addresses are byte addresses, and every register is a word.

=============== ================ ====== ======================================================
Offset          Name             Access Description
=============== ================ ====== ======================================================
``0x000``       ``ID``           RO     ``0x4C4D5801``
``0x004``       ``UPDATE``       WO     Starts configuration transfers; reads 0
``0x008``       ``STATUS``       RO     Applied and pending transfers, lock, domains in reset
``0x00C``       ``ERROR``        W1C    Sticky event flags
``0x010``       ``IDLE_LO``      RW     Idle word, bits 31 to 0
``0x014``       ``IDLE_HI``      RW     Idle word, bits 63 to 32
``0x018``       ``START_LEVEL``  RW     Elastic buffer start level, bits 5 to 0, reset 16
``0x020``       ``PRBS_CTRL``    RW     PRBS snapshot request
``0x024``       ``PRBS_COUNT``   RO     Count returned by the last snapshot
``0x100+0x20m`` ``RX_CTRL``      RW     Repair and PRBS control of partition m
``0x104+0x20m`` ``DESKEW0``      RW     Deskew of lanes 0 to 15 of partition m, 2 bits each
``0x108+0x20m`` ``DESKEW1``      RW     Deskew of lanes 16 to 31
``0x10C+0x20m`` ``DESKEW2``      RW     Deskew of lane 32 (bits 1:0), lane 33 (3:2) and valid (5:4)
``0x400+4w``    ``MAP``          RW     Shadow map of SerDes lane w (w from 0 to 15)
=============== ================ ====== ======================================================

Every RW register resets to 0 on ``hresetn`` except ``START_LEVEL`` (16) and ``MAP``, which has no reset and must be written before its first ``UPDATE``. Unused bits read as 0 and ignore writes.

UPDATE
~~~~~~

====== ============ ===========================================================
Bit    Name         Destination
====== ============ ===========================================================
3:0    ``RX``       Receive configuration of partition m (bit m)
4      ``TX``       Idle word and start level, into ``serdes_tx_clk``
5      ``MAP``      Shadow map into the active map, at the next common marker
====== ============ ===========================================================

A write of 1 to a bit copies that destination's programmed registers into its staging register and raises its request. The staging register does not change until the request has completed. ``MAP`` has no staging copy, because the shadow map itself cannot be written while its request is pending.

STATUS
~~~~~~

====== ================ =============================================================================
Bit    Name             Meaning
====== ================ =============================================================================
3:0    ``RX_APPLIED``   Partition m has loaded its last requested configuration
4      ``TX_APPLIED``   The transmit side has loaded its last requested idle word and start level
5      ``MAP_APPLIED``  The active map equals the shadow map of the last ``MAP`` update
11:8   ``RX_PENDING``   A receive transfer of partition m has not finished its handshake
12     ``TX_PENDING``   A transmit transfer has not finished
13     ``MAP_PENDING``  A map swap has not finished
16     ``LOCKED``       The bond is aligned on all four modules. Not defined while ``CORE_RESET`` is 1.
23:20  ``FCLK_RESET``   The fclk m domain is in reset
24     ``CORE_RESET``   The core_clk domain is in reset
25     ``TX_RESET``     The serdes_tx_clk domain is in reset
====== ================ =============================================================================

An applied bit is cleared by ``hresetn``, by a reset of its destination's domain, and by a new ``UPDATE`` of that destination. It is set when the destination acknowledges. A destination whose domain is in reset has no transfer pending from one ``hclk`` cycle after its reset bit rises, because its request drops then and its acknowledge is ignored while that bit is 1.

ERROR
~~~~~

Each bit is set by an event in its domain and stays set until a write of 1 to that bit.

====== ================== ================= ====================================================================
Bit    Name               Domain            Event
====== ================== ================= ====================================================================
3:0    ``RX_OVERFLOW``    ``fclk m``        Partition m dropped a word because its FIFO was full
4      ``MISALIGN``       ``core_clk``      The bond found a marker beside a data word while locked
5      ``TX_OVERFLOW``    ``core_clk``      A data word was discarded because the elastic buffers were full
6      ``MARKER_DROP``    ``core_clk``      The bond dropped a marker whose partners did not arrive in time
7      ``TX_UNDERRUN``    ``serdes_tx_clk`` An idle word was sent after the start because the buffers were empty
8      ``LOCK_LOST``      ``core_clk``      The bond left the locked state, by a partition's resync or a misalignment (from release 1.1)
====== ================== ================= ====================================================================

Events of a domain that is in reset are not recorded. Several events in quick succession set the flag once.

``LOCK_LOST`` is present from release 1.1, and bit 8 reads 0 in release 1.0. It is set whenever the bond leaves the locked state while ``core_clk`` is out of reset, whatever the cause: a partition's resync (a reset of its ``fclk`` domain, or an RX FIFO overflow that reaches ``core_clk``) or a misalignment. A loss of lock of a single core cycle is recorded at any ``hclk`` phase. It is not set by the drop of ``LOCKED`` when ``core_clk`` enters reset, by a resync while the bond is aligning, or by a receive ``UPDATE`` that keeps framing. The flag is set 4 to 5 ``hclk`` cycles after the loss, and at least 2 cycles after ``STATUS.LOCKED`` can first read 0. A loss within 2 ``hclk`` periods plus 2 core cycles before ``core_rst_n`` falls may or may not be recorded, as for every ``core_clk`` event.

PRBS_CTRL and PRBS_COUNT
~~~~~~~~~~~~~~~~~~~~~~~~

====== ============ ====== ======================================================================
Bit    Name         Access Meaning
====== ============ ====== ======================================================================
5:0    ``LANE``     RW     Physical lane, 0 to 33
9:8    ``PART``     RW     Partition
12     ``CLEAR``    RW     Clear the lane's counter after the snapshot
16     ``GO``       W      A write of 1 starts a snapshot of the ``LANE`` of ``PART`` written with it, with its ``CLEAR``
16     ``BUSY``     R      A snapshot is in progress
17     ``DONE``     R      ``PRBS_COUNT`` holds the result of the last snapshot
====== ============ ====== ======================================================================

``PRBS_COUNT`` bits 15 to 0 hold the count, and reset to 0. Software writes ``GO``, polls ``DONE`` and reads ``PRBS_COUNT``. No access waits on the partition. ``BUSY`` stays high until the request and the acknowledge have both fallen, and ``DONE`` shows only after that, so a ``GO`` written as soon as ``DONE`` is seen is accepted.

While the register file sees the partition's fclk domain in reset (its ``FCLK_RESET`` bit), it drops the request and ignores the partition's acknowledge. ``BUSY`` then falls whether or not the partition's ``fclk`` runs, and a ``GO`` to a partition that is out of reset is accepted. A reset of the partition's fclk domain before the partition has taken the snapshot ends the snapshot with ``DONE`` at 0. The partition's snapshot register keeps its value through the reset, so a reset after the snapshot has been taken ends it either with ``DONE`` at 0 or with ``DONE`` at 1 and the count that the snapshot took, never with another count.

RX_CTRL
~~~~~~~

====== ================== ==========================================
Bit    Name               Meaning
====== ================== ==========================================
0      ``REVERSE``        Lane reversal
1      ``X16``            x16 degrade
2      ``X16_UPPER``      x16 on logical lanes 16 to 31
3      ``PRBS_EN``        PRBS check on
8      ``SPARE_A_EN``     Spare A on
13:9   ``SPARE_A_LANE``   Failed physical lane replaced first
16     ``SPARE_B_EN``     Spare B on
21:17  ``SPARE_B_LANE``   Failed physical lane replaced second
====== ================== ==========================================

MAP
~~~

``MAP`` w holds the selects of the eight slots of SerDes lane w. Slot k of lane w (slot ``s = 8w + k``) is in bits ``4k+3`` to ``4k``. A select takes values 0 to ``CANDIDATES``-1. Bits above the select's width ignore writes and read as 0.

Error responses
~~~~~~~~~~~~~~~

An access gets an error response, and changes nothing, in these cases:

* a transfer size other than a word, or an address that the map does not list;
* a write to ``ID``, ``STATUS`` or ``PRBS_COUNT``;
* an ``UPDATE`` that names a destination whose transfer is pending or whose domain is in reset (no bit of that write takes effect);
* a write to ``MAP`` while the map transfer is pending;
* a write to ``PRBS_CTRL`` while a snapshot is busy, or a ``GO`` to a partition whose fclk domain is in reset.

Every other access completes with zero wait states. IDLE and BUSY transfers get an OKAY response and do nothing, and an ``UPDATE`` with no destination bit set does nothing. The shadow map can be written while ``core_clk`` is in reset, whether or not ``core_clk`` runs, because it lies in the ``hclk`` domain and the map transfer is not pending then (see STATUS).

Where requests meet
-------------------

=========================================================== ======================================================================================
Case                                                        Outcome
=========================================================== ======================================================================================
``MAP`` write while the map swap is pending                 Error response, shadow map unchanged
Second ``UPDATE`` of a destination while it is pending      Error response, staging and request unchanged
Write to ``RX_CTRL`` or ``DESKEW`` while its transfer runs  Allowed. It changes the programmed register only, and takes effect at the next ``UPDATE``.
``UPDATE`` and a reset of the destination in one cycle      The reset wins: the request is dropped and the destination shows not applied
Destination reset while its request is high                 The request is dropped and the applied bit cleared. After its reset the destination loads nothing until it has seen the request low.
``hresetn`` while a request is high                         The request drops, and the destination shows not applied. A load that has begun may complete, so the destination keeps its old or its new configuration.
Map swap request and a marker in the same core cycle        The swap is taken at that marker if the synchronized request rose in an earlier cycle, else at the next
Error event and a write of 1 to its flag in one cycle       The flag stays set
``LOCK_LOST`` set and a write of 1 to it at one edge         The flag stays set. A write of 1 whose data phase ends at the edge that sets the flag leaves it set.
Resync and a misalignment in the same core cycle            ``LOCK_LOST`` is set and ``MISALIGN`` stays clear
Loss of lock just before ``core_rst_n`` asserts             Recorded if more than 2 ``hclk`` periods plus 2 core cycles before, else either outcome
``LOCK_LOST`` due at the first edge after ``hresetn``       The flag is set. One due at an edge while ``hresetn`` is low is lost, as for every flag.
PRBS counter clear and increment in one ``fclk`` cycle      The snapshot takes the count before the clear, and the counter restarts at 1
PRBS counter at 65,535 and an increment                     The counter stays at 65,535
Elastic buffer write and read of one address                Cannot occur: the read side reads only words whose write pointer it has seen, which is published after the write
Pop of a partition and a write of its FIFO in one cycle     The pop removes the head, and the new word shows in ``out_level`` once its pointer is synchronized
Access to a domain held in reset                            ``UPDATE`` and ``GO`` get an error response. Reads of the register file's own registers and writes to ``MAP`` complete.
=========================================================== ======================================================================================
