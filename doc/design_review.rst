Design review
=============

The architecture was reviewed before design work by reviewers who had no part in it and were given only the requirements and the plan. Each finding below comes with the case that fails, and each fix is now part of the specification. A second review of the plan later added the cases S1 to S6. Bench runs are named by their plusargs (for example ``test=skew``), and flow runs by their record under ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With 8 FIFO entries, a module trailing another by about 1 ns at full rate makes the leading module's write side see a full FIFO, because the pointer round trip takes about 8 ns, so a word is dropped or overwritten.
     - serious
     - 16 entries, 5-bit ``out_level``, write-side full check with an overflow event that forces realignment. The specification states the skew the depth covers (6 ``fclk`` cycles).
     - bench ``test=skew_markers`` (modules 6 cycles apart at full rate, no word lost)
   * - R2
     - A bond that holds marker heads while it restarts lets three FIFOs overflow, and later pairs markers of different periods without an error.
     - serious
     - The bond aligns by discarding. A marker head is held for a window of 8 cycles and then dropped, and the bond never stalls the partitions. With no room in the elastic buffers it pops and discards with ``TX_OVERFLOW``.
     - bench ``test=skew_markers`` (lost and one-sided markers, full FIFOs, serdes clock stopped), ``test=resets`` (``serdes_tx_rst_n`` alone in traffic)
   * - R3
     - A low read watermark leaves the tail of every burst in the SRAMs, and the sustained workload delivers 1,016.8 bits a cycle instead of 1,024.
     - serious
     - A start level applies only after reset. Afterwards the read side reads whenever its fill is not zero.
     - bench ``test=workload`` (every word out after the burst, throughput figure)
   * - R4
     - The idle word and the watermarks cross from ``hclk`` to ``serdes_tx_clk`` without a scheme, so a half-written idle word or a torn watermark is used.
     - serious
     - One staged crossing with a level request serves every destination domain, and the crossing table lists it with its bound.
     - bench ``test=ahb`` (idle word and start level changed in traffic), ``test=reset_sweep``. Sign-off ``crossings`` has not been run.
   * - R5
     - A one-cycle error pulse in ``core_clk`` is seen by the 4 ns ``hclk`` about one time in four.
     - moderate
     - Events cross as toggles and set sticky flags, cleared by a write of one. Events of a domain in reset are ignored.
     - bench ``test=skew_markers`` and ``test=ahb`` (single events in each domain, each read from its flag)
   * - R6
     - A write right after ``UPDATE`` changes the bus that ``fclk`` is loading, a partition reloads after its own reset without an update, and ``hresetn`` reloads defaults in mid-traffic.
     - moderate
     - A staging register held until the acknowledge, a level request loaded only on its rising edge, error responses while pending, not-applied status after a destination reset, and destinations that keep their contents across ``hresetn``.
     - bench ``test=repair`` (configuration written in the cycle after ``UPDATE``), ``test=resets``, ``test=reset_sweep``
   * - R7
     - A release synchronizer on ``hresetn`` holds the register file in reset for two more edges, so the first write after reset is answered OKAY and lost.
     - serious
     - ``hresetn`` is the synchronous reset of the ``hclk`` domain directly. Only its copies into other domains are synchronized.
     - bench ``test=ahb`` and ``test=resets`` (access in the first cycle after ``hresetn``)
   * - R8
     - With ``fclk0`` stopped during ``fclk0_rst_n``, the core side of the FIFO clears and the fclk side does not, so stale entries are offered and a Gray pointer jumps by several bits.
     - serious
     - A clear handshake on every two-clock FIFO. Each side shows no words and no room until the other side has cleared.
     - bench ``test=resets`` (``fclk0`` and ``serdes_tx_clk`` stopped during their resets). The four-state simulation is not built yet.
   * - R9
     - Pre-selects at the partitions put about 2,600 nets across the centre of a 41 um band with about 1,500 tracks.
     - serious
     - Raw 256-bit buses along the band, the whole select under each SRAM pair, shadow maps at the pairs, and a band of about 55 um for 70% of the M4 and M6 tracks.
     - congestion map of the top's trial placement and its global route (0 overflow, ``lmx_top/place@847111f``); after the clock tree and hold buffers the top's global route left 407 overflowing edges at the register file, the crossbar cluster and the pass-through mouth (``lmx_top/groute@f58183b``), and 873 with the 8,081 hold buffers of ``lmx_top/route@618c92e`` (M2 453, M4 200, M6 140); ``lmx_top/route@b323b13``, with 5,112 hold buffers after the tree and 1,155 delay cells at global route, left no overflowing edge and routed to 0 markers, so this row is met for that run; ``lmx_top/route@a280091`` (4,500 hold buffers after the tree, 2,383 delay cells at global route) also left no overflowing edge and routed to 0 markers, and is signed off, so this row is met
   * - R10
     - With 350 ps of ``fclk`` insertion, every UCIe capture flop misses hold at SS by about 100 ps.
     - serious
     - The capture row gets a clock trunk of its own, set 20 ps before the mean arrival of the other ``fclk`` registers, early enough that its input hold is met without delay cells; hold repair leaves the UCIe inputs alone, since delay cells on some bits widened the band to 135 ps (``lmx_top/route@b85595c``). The specification holds the row to the domain's 350 ps insertion from the partition pin, to 15 ps of clock spread within each lane and a data-minus-clock band of 50 ps across each module, and to setup and hold at SS and FF.
     - per-lane capture tables at SS and FF (``scripts/capture_lanes.tcl``, ``doc/capture``) on ``lmx_top/route@bf654c0`` with ``lmx_rxpart/route@eda113d``: pass, with the capture registers 210.7 to 226.3 ps after the pin at SS, 5.5 ps of spread, a 30.1 ps band at SS and 18.0 ps at FF, and +22.7 ps of hold at SS, so this row is closed
   * - R11
     - A 10 um SRAM pair channel needs 76% of its area for registers, selects, maps and hold buffers before any growth.
     - serious
     - A channel of about 20 um with registers and hold buffers only. Selects, maps and idle muxes sit in the band under each pair.
     - top trial placement, utilization and congestion around the pairs, under ``runs/``; the congestion map after the clock tree shows no overflow hot spot at the pair channels (global route of ``lmx_top/cts@f58183b`` with 3 passes)
   * - R12
     - Choosing ``CANDIDATES`` from the synthesized cell count picks 16, and the port, hold and repeater buffers then put the top far above its estimate.
     - moderate
     - ``CANDIDATES`` is set from the cell count of a trial placement with those buffers in.
     - cell counts of each value tried, under ``runs/`` (``lmx_top/place@d308695`` and the synthesis counts at C = 4 and 8)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - In x16 degrade, an ``UPDATE`` or a reset released between the two halves of a word makes the partition join the second half of one word with the first half of the next, for ever. Each marker period still holds the right number of words, so the bond stays locked and no flag is raised.
     - serious
     - Markers are detected before the halves are joined. A marker discards a waiting first half, and the next valid cycle after a marker, a reset or a configuration load is a first half.
     - bench ``test=x16_traffic`` (six reloads that land between halves)
   * - S2
     - A short ``fclk`` reset of one partition loses words in its FIFO only. The other modules' heads are all data, so the bond stays locked and sends words of different periods side by side. The partition's overflow had no way to the bond.
     - serious
     - The partition's ``out_resync`` (FIFO being cleared, or an overflow event synchronized into ``core_clk``) returns the bond to aligning, so nothing is forwarded before the next common marker.
     - bench ``test=resets`` (``fclk2`` reset at minimum length in traffic, no mixed words)
   * - S3
     - Two events in quick succession flip an error toggle twice between two ``hclk`` samples, and the flag is never set. An event repeated every cycle can hide for ever.
     - moderate
     - After each flip the toggle holds for 14 cycles, more than three ``hclk`` periods. An event during the hold is kept as one pending event and flips the toggle when the hold ends.
     - bench ``test=skew_markers`` (words discarded in successive core cycles set ``TX_OVERFLOW``)
   * - S4
     - After reset, a first burst shorter than the start level never leaves the elastic buffers, and a link that waits for a reply hangs.
     - serious
     - The read side also starts 64 ``serdes_tx_clk`` cycles after its synchronized fill first becomes non-zero.
     - bench ``test=ahb`` (a first short burst leaves within 64 cycles)
   * - S5
     - A lane stuck at 0 seeds its PRBS-31 checker with zeros, which then predicts zeros, so the lane reports no errors.
     - serious
     - A byte that arrives while the checker's stored bits are all zero counts as an error. Lanes stuck at 0 and at 1 are tested.
     - bench ``test=prbs``
   * - S6
     - The pass-through valid flops, reset through the core reset synchronizer, drop a word sent in the first cycle after ``core_rst_n`` rises, though the port has no ready.
     - moderate
     - The pass-through flops have no reset. The minimum core reset length includes two edges with a known ``pt_in_valid`` to flush them.
     - bench ``test=workload`` and ``test=resets`` (pass-through compared in every cycle, also during and just after ``core_rst_n``)

Release 1.1 review
------------------

The late change of release 1.1 (the ``LOCK_LOST`` flag, made as an ECO on the released top) was reviewed before its patch was written, against the requirements, by a reviewer with no part in it. E1 to E5 come from the review of the change request, and F1 to F6 from that review; F7 to F9 were found later on runs. A scratch copy of the RTL change existed while the review ran, to develop the cone compare; the patch in ``eco/`` was written after the review.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Copying only the cones of changed registers leaves ``ahb_hrdata[8]`` on its release gates, so the new flag drives nothing, is swept as dead, and equivalence fails on the read data.
     - serious
     - The compare lists output ports and macro inputs with the registers. ``ahb_hrdata[8]`` is listed, its cone is built, and the port buffer's input is reconnected to it before anything is removed.
     - ECO stage (``eco_change.txt``: port ``ahb_hrdata[8]`` reconnected), sign-off ``equiv`` on the ECO top
   * - E2
     - Rerunning the release's whole-design hold and slew passes repairs endpoints far from the change (the released top ends at +4.5 ps of hold in the flow's own timing, within its 8 ps margin), which breaks the frozen bounds.
     - serious
     - The ECO's repair (``flow/eco_repair.tcl``) reads only the ECO's cells, the nets that it touched and the new flops' clock leaves.
     - sign-off ``frozen`` and its goals, ``make -f flow/Makefile slack-eco``
   * - E3
     - New flops left out of the scan chains fail the floorplan and scan check, which counts every flop but a synchronizer's first stage.
     - moderate
     - Each new flop but the synchronizer's first stage becomes a scan flop and joins a chain of its clock after its nearest chained neighbour. The chain report is rewritten.
     - ``make -f flow/Makefile check-eco``, ``make scan-eco``
   * - E4
     - A receive ``UPDATE`` raises no resync, and the tests first planned would pass a flag taken from the synchronized ``LOCKED``, which misses a two-cycle loss about half the time.
     - serious
     - The flag comes from a ``core_clk`` event and its own toggle. The bench sets it by a loss of one and two core cycles at several ``hclk`` phases, and checks that an ``UPDATE`` that keeps framing sets nothing.
     - bench ``test=lock_lost``, fault ``lock_lost_from_locked_sync``
   * - E5
     - With the ECO outside ``make signoff``, and mutants run only on the release 1.0 top in CI, nothing rebuilds or tests the 1.1 design as a whole.
     - moderate
     - ``make signoff`` runs the ECO, its sign-off and the own checks on the ECO database after the release stages. CI runs mutants and coverage on the patched copy.
     - ``make signoff``, ``make ci`` (``bench-eco``)
   * - F1
     - A compare by structure and cell type finds about 1,950 endpoints changed, because ABC maps logic of unchanged function differently when any part of the netlist changes, and goals taken from that compare would let the bloat pass.
     - serious
     - The compare is by function: every net of both netlists is simulated on 4,096 patterns seeded by the leaves' names, and a net of the new netlist with the value of a release net is a cut point that takes the release net. 25 endpoints then differ (24 of them new), with 40 cells to build. The goals are bounded from the patch's size before the ECO runs, and sign-off's ``equiv`` proves the result.
     - ``cones.log`` of the ECO stage, sign-off ``equiv`` and ``frozen`` goals
   * - F2
     - The event ``locked_q & (any_resync | mixed)`` copies a cone whose leaves are partition output nets on the top's worst path (partition 3's ``out_resync`` through the bond to ``pop``), and the plan checked no setup.
     - moderate
     - The event is taken from a register one cycle behind the locked state (``locked_last_q & ~locked_q``), so the new logic reads only the locked register. The repair reports setup and hold over its scope, and every endpoint's slack is compared with the release's.
     - ``eco_repair.txt``, ``make -f flow/Makefile slack-eco``
   * - F3
     - New flops given new names escape every check that finds registers by name: the SDC bounds crossings only at ``*meta_q*`` flops, the scan check spares only those, and the crossings check lists the toggles by name.
     - moderate
     - New registers keep the resynthesized names, and only gates and nets are renamed. The ECO configuration lists ``u_lock_lost_toggle.toggle`` with the other error toggles.
     - sign-off ``crossings`` and ``timing`` on the ECO top
   * - F4
     - Choosing the nearest clock leaf and scan neighbour before the new cells have a place takes those nearest the die's corner, where new cells start.
     - moderate
     - Each new cell is given a location first (the mean of the release pins on its nets, and a new bit of a register vector among its sibling bits), then its clock leaf and chain neighbour are chosen, then it is legalized.
     - ``eco_change.txt`` (leaf and neighbour distances)
   * - F5
     - A loss of lock shortly before ``core_rst_n`` falls is masked when the in-reset level reaches ``hclk`` before the toggle's edge, though the interface promised the flag whenever ``core_clk`` is out of reset.
     - moderate
     - The specification and the interface state the window (2 ``hclk`` periods plus 2 core cycles before the reset), in which either outcome is allowed, as for every ``core_clk`` event.
     - the bench checks no expectation inside the window
   * - F6
     - The order of ``STATUS.LOCKED`` and ``ERROR.LOCK_LOST`` was unstated (the flag comes 2 ``hclk`` cycles later), a one-cycle loss was unspecified, and the coincident-clear row named no observable cycle.
     - minor
     - The specification states the lag and the one-cycle case, and the row is defined by the ``hclk`` edge that sets the flag.
     - bench ``test=lock_lost``
   * - F7
     - Found on the ECO's change database of the clean rebuild, not by the review: the inverter between ``LOCK_LOST``'s ``hclk`` synchronizer stages (``meta_q[8]`` to ``q[8]``) was placed about 100 um away from both, since the change stage computed the new combinational cells' starts before it moved the new flops among their release siblings, and so from the first stage's pin mean, which lies at the ``core_clk`` toggle. The first stage's output then drove 20.3 fF with a 271 ps slew and reached the second stage at 291 ps, against 79 ps for bits 0 to 7 (flow's session, SS), which takes about 210 ps of resolution time, and the repair stage's slew pass had to size the first stage up. On the trial, made by the same change stage, the repair stage sized up the same flop, and sign-off's ``crossings`` check passed on the trial's change database.
     - major
     - The change stage places the sibling-anchored flops first and starts every other new cell from the release pins and those anchors (``flow/eco_change.tcl``); the inverter now starts between the two stages. The floorplan and scan check bounds each synchronizer's stage-to-stage wire at 50 um (specification, Crossings); it fails on the faulty database (197.8 um) and passes on release 1.0.
     - ``check-eco``, ``eco_change.txt``
   * - F8
     - Found by the ECO's first sign-off on the rebuild, not by the review: the new write-1-to-clear gate of the flag (``_30427_``, an ``AO21``) read ``ahb_hwdata[8]`` on the port's own net, beside the release's input buffer ``input47``, since the change stage resolved a port leaf of the cone to the port's net. Sign-off's ``electrical`` check failed on it (``port_buffers``: the port meets logic with no buffer between). The trial had the same connection; sign-off on the trial ran ``equiv``, ``crossings``, ``structure`` and ``frozen`` only, and did not read ``electrical``.
     - moderate
     - The change stage takes an input port's leaf from the output of the port's only buffer, and stops with an error if the port has none or several (``flow/eco_change.tcl``).
     - sign-off ``electrical`` on the ECO top
   * - F9
     - Found on runs, not by the review: the ECO's detailed route moved release nets that the ECO had not touched. With every net free, the router ripped up 210 release nets around the new cells (all within 50 um of one) to clear its markers, and sign-off counted 313 nets rerouted against the goal of 300 set before any run. Holding the release nets as FIXED wiring kept them, but the router then took 8 to 26 minutes a pass over the whole top and stopped clearing markers (30 after five passes, 20 after eight), and a route with every net free after it did not converge (60, 60, 60, 74 and 55 markers after five passes).
     - moderate
     - The ECO's route runs in rounds (``flow/eco_route.sh``, ``flow/eco_route.tcl``): in each, every release net not yet freed is held as special wiring, a copy of its routed shapes, so that the router routes only the free nets; the held wires come back unchanged. The release nets with a shape on M1 or M2 within 0.2 um of a new cell are free from the first round, since a held wire over a new cell is a conflict between two fixed objects that the router does not check. After each round a session of its own (``flow/eco_check.tcl``) reads the routed database again and runs the router's checker in a box around each new cell; the release nets named at a marker are freed for the next round, and when no marker names one, the next round frees the release nets with a shape within 0.2 um of each marker. A route with every net free from the start is the last resort after five rounds. A first form checked in the route's own session, where the checker reads the router's copy with the held nets still special: it passed a top on which sign-off's ``lvs`` found 18 shorts, mostly held M2 wires over the new flops.
     - sign-off ``frozen``, ``goals``, ``lvs`` and ``routing`` on the ECO top, ``eco_change.txt``

The runs named in the last column for the ECO database have been made on the ECO trial (sign-off's ``equiv``, ``crossings``, ``structure`` and ``frozen`` only, ``eco_change.txt``, ``check-eco``, ``scan-eco``) and on the rebuild's first ECO database, which F8 supersedes: the full sign-off (``frozen`` and its goals, ``equiv``, ``crossings``, ``electrical``, which found F8, and the rest), ``eco_change.txt``, ``eco_repair.txt``, ``scan-eco`` and ``xcheck-eco``. ``check-eco`` and ``slack-eco`` did not run on it, since the own checks were ended for the fix; ``slack-eco`` first ran on the ECO top of ``1a3235e`` and failed there (Runs, "Third continuation"), and no closing run of release 1.1 has been made. The bench, fault, mutant and coverage runs on the patched copy have been made (Runs, "Release 1.1: ECO trial and clean rebuild"). The ECO tops of the route rounds (F9) have been read by sign-off on 2026-12-26: the first (``2b4976b``) failed ``lvs`` with 18 shorts, which led to the check in a session of its own; the second (``1a3235e``) passed ``lvs``, ``frozen``, ``equiv``, ``crossings`` and ``electrical``, failed ``routing`` with 67 corner-spacing and end-of-line markers between free and held nets (45 of them found by ``drc`` in the GDS), and left ``goals`` open at 315 rerouted nets. F9 is therefore still open: its fix keeps held wires unchanged but neither meets the goal nor holds the router to every rule (Runs, "Third continuation").
