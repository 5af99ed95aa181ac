Genkwa-ITP design review
========================

The plan was broken against concrete cases before any design work: ordinary
traffic cycle by cycle, resets, errors and mode changes, and the budgets of
area, timing and power. Each finding below was shown by a failing case and
changed the plan. The last column names the testbench run (``+test=NAME`` of
``tb/genkwa_itp_tb.sv``) or the flow run that covers it.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Both ports are accepted in one cycle into bank 0. The loser's ready
       was already high, so a second request overwrote the single request
       register. A pending update write lost a request the same way.
     - high
     - Two-entry request buffer per port, with ``lookupN_ready`` a register
       that shows whether the second entry will be free.
     - ``conflicts``
   * - R2
     - Updates S, T, S read in consecutive slots. The third reads before the
       first writes, and the previous update (T) is of another set, so
       nothing was forwarded and the first update was lost.
     - high
     - A bank never grants update reads in consecutive cycles, so the only
       stale read is one slot before the previous update's write, which the
       one-cycle forwarding covers.
     - ``update_sequences``
   * - R3
     - The platform's macro model ORs a write into the old word: halving 5
       gave 7, and replacing target A by B stored A OR B.
     - high
     - A write replaces the word. Every simulation uses
       ``tb/models/fakeram_256x128.v``.
     - ``update_rules``
   * - R4
     - Three update reads in a row, then their writes, pushed a lookup to nine
       cycles. A full queue under the half-full rule could hold the bank for
       about 13 slots.
     - medium
     - Reads never consecutive, a waited lookup beats any update read, and
       only a write can take its slot.
     - ``latency``, ``FIGURE lookup_latency_cycles`` in every run
   * - R5
     - With the AHB-Lite inputs registered before decode, the data phase of a
       read ended before the address was known, or an IDLE transfer got a
       wait state.
     - high
     - The address phase is decoded into the ``ahb_hreadyout`` register.
       NONSEQ and SEQ take exactly one wait state, IDLE and BUSY none.
     - ``ahb``
   * - R6
     - A core reset alone cleared the snapshot register while the fabric read
       it, and the request synchronizer then saw a toggle against a reset
       reference. A fabric reset after an odd number of clears made the core
       clear every counter.
     - high
     - Toggle registers have no reset. Each receiver follows the toggle while
       either domain is in reset. A pending command is ended and shown by an
       aborted bit. The snapshot register has no reset, and a core reset
       clears SNAPSHOT_VALID.
     - ``reset_handshake``
   * - R7
     - A write in the first cycle after ``fabric_rst_n`` rose was answered
       OKAY from the reset value of HREADYOUT and dropped.
     - medium
     - The slave's address-phase and response registers are not reset. A
       transfer that meets the synchronized reset gets the ERROR response
       (see case 3 below). The fill stage has no reset.
     - ``reset_core``, ``reset_fabric``, ``fill``
   * - R8
     - The eight SRAMs draw 45.7 mA at 0.7 V. A grid that ends on M6, fed on a
       50 um pitch, drops about 40 mV (5.7%) against a limit of 21 mV.
     - high
     - The grid continues on M7, M8 and M9, and the supply pins are the M9
       straps. Strap pitches are derived in ``floorplan.rst``.
     - sign-off ``ir`` with feed points at the chip's landing pitch
   * - R9
     - A 236 by 147 um core at 48% leaves 0.082 um2 per gate after the
       registers, below the smallest two-input gate.
     - medium
     - The outline is set from the first synthesis with scan flops.
     - floorplan check on the placed design
   * - R10
     - Three RVT spare gates 15 um apart cost about 160 ps at SS against a
       150 ps reserve.
     - medium
     - 180 ps reserve at the register that holds
       ``lookupN_resp_second_valid``, LVT spares near the response registers.
     - placement timing report of every run

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Port 0 sends A (bank 0) and B (bank 1) back to back while both banks
       have update reads in flight. An update read displaces A in the cycle
       before its bank's write, so A loses two cycles, and B behind it waits
       for its own bank's write and answers after seven cycles.
     - medium
     - An update read of a half-full queue never displaces a lookup in the
       cycle before an update write, and a lookup counts as waited from its
       acceptance, not from reaching the buffer head.
     - ``latency``
   * - 2
     - Both ports stream lookups into one bank. From the fourth cycle a
       waited lookup is always present, so the half-full rule is never
       reached, the queue fills and every later resolution is dropped.
     - medium
     - A 3-bit counter per bank forces an update read of a half-full queue
       ahead of waited lookups on the eighth counted cycle of such
       contention, which is one cycle in nine, since the cycle after an
       update read is not counted.
     - ``latency`` (streaming against a half-full queue); across core
       resets, the forced-read bench
       (``tests/bench/genkwa_itp_forced_read_tb.sv``)
   * - 3
     - A transfer whose address phase ends in the last cycle of the
       synchronized fabric reset is neither taken nor answered correctly.
     - high
     - The slave's address-phase and response registers are not reset, and
       every transfer that meets the synchronized reset gets the two-cycle
       ERROR, so the master knows that it was not taken.
     - ``reset_fabric``
   * - 4
     - The A1 runner-up change taps the slot-counter nets, which in A0 also
       feed the first and second target registers. The reserve covered only
       the second_valid register, so the added spare input and wire could
       make the target registers fail after A0 is frozen.
     - medium
     - A0 also keeps 50 ps at SS on every response register fed by the
       counters (specification, *Next revision*). The final timing report
       lists them: 184 of the 190 response registers, worst +356.1 ps at SS
       in run r08, and the second_valid registers at +674.9 and +646.9 ps.
     - placement and routed timing reports, A1 trial route
   * - 5
     - A0 could join a tie cell to a spare input, or to a reserved snapshot
       bit, by M1 metal, which A1 can neither remove nor keep without
       changing M1.
     - medium
     - Signals are routed from M2 up, and the spare and tie pins get no M1
       metal between pins (specification, *Next revision*). The A1 metal
       check reads the routed database: no such pin is joined by M1 in run
       r08, but 145 of 3,513 V1 pads on those pins reach past the pin. It
       stays open (*Genkwa-ITP project checks*, section *A1 metal*).
     - routed A0 database check

900 MHz grade review
--------------------

The plan of the 900 MHz grade was broken against the release 1.0 layout of
run r10, timed at 1.111 ns (*Genkwa-ITP floorplan*, *900 MHz speed grade*).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The plan had no pass mark at placement. The r10 layout keeps +92.2 ps
       on the bank read at placement at 1.111 ns and ends at -31.3 ps after
       routing, because that class lost 123.4 ps between the two. The block's
       own figures (+179.3 ps placed, +107.7 ps routed, 71.6 ps apart) come
       from two different paths and understate that loss.
     - high
     - A placement of the grade passes only when every path class keeps at
       least the slack that it lost between placement and routing in run r10,
       class by class as the floorplan's table lists it.
     - placement timing of the grade (``make timing GRADE=900``), read class
       by class in run r12, placed and routed side by side in run r13
   * - G2
     - The budgets named only the SRAM read side. The address path from
       ``read_select_q`` through the bank arbitration up the pin channel to
       ``addr_in`` keeps +40.4 ps at placement at 1.111 ns, lost 56.7 ps to
       routing and ends at -16.4 ps.
     - high
     - The SRAM input side (address, enables, write data) has rows of its own
       in the class table, each with its own placement mark.
     - placement and routed timing of the grade (``make timing GRADE=900``,
       ``make timing_final GRADE=900``), runs r12 and r13
   * - G3
     - The bank read and the SRAM address meet at the same SRAM clock pin, so
       moving the SRAM clock only trades one against the other (-31.3 and
       -16.4 ps). A later clock at ``result_data_q`` or an earlier one at
       ``read_select_q`` would read as skew against the 40 ps aim of the clock
       tree check and take hold slack unseen.
     - medium
     - Groups given useful skew on purpose are listed with their offset,
       reason and hold cost, and are left out of the skew figure. Every other
       register and SRAM clock pin counts.
     - ``check-clock-tree`` with its offset group list (empty in runs r13
       and r15, where the SRAMs sit at the late end of the balanced window
       instead, and the routed trim keeps every group inside 31.5 ps at SS),
       hold at FF in sign-off of ``genkwa_itp-900``
   * - G4
     - The macro has only a typical view, timed at SS with a 10% derate
       (239.8 ps clock-to-output, 50 ps setup), while the cells of the bank
       read take 1.49 times their TT delay at SS. Scaled like the logic by 1.3
       to 1.5, the macro would cost the bank read 44 to 87 ps more and the
       SRAM address 15 to 25 ps more.
     - medium
     - Every figure of a class that starts or ends at an SRAM is marked as an
       estimate, and the floorplan gives these losses beside it, so that a
       pass at SS is not read as margin against the macro's slow corner.
     - setup at SS in sign-off of ``genkwa_itp-900``, SRAM paths marked as
       estimates
   * - G5
     - The 800 MHz layout constraints time scan_en and scan_mode at the
       functional clock with a 500 ps budget. At 1.111 ns that budget would
       have repair spend SLVT cells and area on the 6,548 scan-enable pins
       (run r08) for a signal that switches only in shift mode, at 10 ns.
     - medium
     - The grade's layout constraints give both controls their shift timing,
       a 4 ns budget and a nine-cycle setup multicycle (9.999 ns) to the
       core_clk registers with hold at the same edge. Paths to fabric_clk
       registers keep the crossing bound.
     - shift mode of ``genkwa_itp-900`` (scan_en's setup and hold at 10 ns,
       every corner; scan_mode held at 1 as a static test pin),
       ``check-slvt``; run r12 records the fabric-flop bound that the
       first version of the exception broke
   * - G6
     - The bench's reference model searched its whole list of reachable
       configurations for each new one and gave up past 3,000. At the
       grade's clock ratio, ``random`` seed 2 passed that count at core edge
       1981; the model then allowed no answer and 26 lookups failed, so the
       grade's bench, gate-level runs, coverage and mutants could not pass
       (release 1.1, run r16).
     - high
     - The duplicate search is keyed on the packed configuration, so the cost
       grows with the count; the bound is 100,000 and
       ``+model_order_limit=N`` sets it. The largest enumeration of any run
       is 4,759 (1.111 ns) and 90 (1.25 ns), and at 1.25 ns the allowed
       answers equal the old model's at every lookup.
     - all twelve runs at both clocks, compared lookup by lookup in run r17
       (``scripts/model_compare.py``); ``model_order_limit`` of ``make
       check-cases``; bench, gatesim, coverage and mutants of all three
       configurations in run r18

Compact derivative review
-------------------------

The plan of the compact derivative was broken against the released block's
records and its own budgets (*Genkwa-ITP floorplan*, *Compact derivative*).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The plan did not relate its outline to the 48% target. The macros
       alone are 11,235.8 um2, 48.0% of the 23,410 um2 compact core, so any
       standard cell takes it above 48%, and the sizing rule at 48% gives
       back A0's core.
     - high
     - The 48% outline stays the target of A0, A1 and the grade. The compact
       is a separate product with its own outline target, 64% to 66%
       starting utilization by the same rule (66.0% planned), fixed by its
       locked die-area goal (*Genkwa-ITP specification*, *Compact
       derivative*).
     - ``check-floorplan`` of each configuration: A0 at 48 +-2%, the compact
       at 66 +-3% (66.74% placed in run r19)
   * - C2
     - A centred row of four 13.716 um channels leaves 2.46 um at each core
       end, too narrow for a spare group after the tap halo, and sites near
       the top of such a row lie 20.7 to 21.2 um from the nearest group.
     - medium
     - The channels are derived again from A0's routed track use and narrow
       to 10.368 um, so the centred row leaves 7.152 um of rows at each end,
       where the spare grid places groups.
     - ``check-spares`` of the compact (13.21 um farthest in run r19);
       ``check-spares-bad``, which removes the groups beside the macro row on
       a copy and passes only when the spares check fails (30.49 um)
   * - C3
     - On the grade's netlist and macro row the tree stage read 30.6 ps of
       skew on placement wires but 42.7 ps routed (run r13), and only the
       routed trim reached 31.5 ps (run r15). Both ran only under
       ``GRADE=900``, so an 800 MHz build would get release 1.0's tree.
     - medium
     - The balanced tree and the routed trim are keyed on ``CLOCK_TREE=balanced``,
       which the grade and the compact set and A0 does not. The compact adds
       a bypass reach, balancing in passes and a trim of the wider of the two
       corners, each behind a setting of its own.
     - ``check-clock-tree`` in the compact's own checks, at SS and FF:
       29.7 / 36.2 ps of skew and 241.3 / 155.7 ps of mean latency in run
       r21, after SLVT clock gates took the window top from 308.6 to
       277.3 ps (run r20 missed the SS mean at 271.2 ps). Release 1.2's
       database (run r23) misses the FF skew aim: 37.7 / 41.0 ps, means
       241.0 / 155.1 ps; the finding stays open for it. With the trim on
       the check's midpoints (run r24, after the release) the same routed
       database gives 38.0 / 38.1 ps
   * - C4
     - The strip budget left out the taps and the rows that the 2 um tap halo
       removes, and so understated the strip's fill.
     - medium
     - The strip is measured on the taps-stage database: 6,826.2 um2 of rows
       with 23.7 um2 of taps, filled to 62.7% at placement and 69.1% at
       sign-off size, and placement density (0.72) and padding (one site)
       are derived from that.
     - run r19's placement trial: density, padding, global-route overflow
       (none) and the congestion map
   * - C5
     - Kept at A0's coordinates, the top row of feed points (y 123.44 um)
       lies 0.32 um above the compact's M9 strap ends.
     - medium
     - ``make feed-points OUTLINE=compact`` derives the feed points from the
       compact's grid on the same 50 um pitch, 12 a net, into their own
       generated file.
     - the IR drop check of the compact's sign-off: 2.33% (16.3 mV) at the
       12 derived points a net in run r21, 2.32% (16.3 mV) in release 1.2
       (run r23)

Compact A1 review
-----------------

The plan of revision A1 on the compact derivative was broken against the
compact's records and A0's A1 (*Genkwa-ITP specification*, *Compact
derivative*, and ``eco/README.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - After the held route of the changed nets, A1 runs one whole-die
       incremental detailed route with every net keeping its wire (40
       violations at its start on A0, run r09b). The compact's routed ECO
       stage stopped with ``DRT-1231`` in a route of that kind, nine times
       (run r21). The plan checked only the held route, so the A1 stage
       could stop with no compact A1 database.
     - high
     - The A1 stage runs first on a copy of the routed compact, and both
       routes are judged by their logs. The held route's remaining markers
       are handed to the repair route, which must end clean, and the repair
       route runs again after a ``DRT-1231`` stop with the named pins' nets
       cleared (``A1_REPAIR_RETRIES=8``, compact only). The fallback of a
       second held session was not needed.
     - run r25 (``runs/r25_compact_a1_trial.rst``): the held route left 2
       markers against a VSS shape in its first attempt, and with the change
       the repair route went from 43 violations to 0 in 805 s with no
       ``DRT-1231``, and no V1 pad changed M1; release 1.3's compact A1 stage
       (run r26, ``runs/r26_release.rst``): the held route handed 4 markers
       on, the repair route went from 68 to 0 in 1,180 s with no
       ``DRT-1231``, and no V1 pad changed M1
   * - K2
     - Release 1.2's compact (``final.def`` ``e1a47ba4``, four trim swaps)
       differs from the one with the trim on the check's midpoints (run r24,
       three swaps) in its clock cells' Vt layers, so an A1 cut from the
       latter is no metal-only change of the former, and the plan did not
       say which compact stands.
     - high
     - Release 1.3 reissues the compact with the trim and supersedes
       release 1.2's compact; no revision is cut from ``e1a47ba4``. The XOR
       report names both databases by md5.
     - run r26: the compact's ``final.def`` is ``97d8c1b3…`` (neither
       release 1.2's nor run r24's; the compact's route does not repeat, see
       the record), the XOR report names it as its base, and the compact's
       own checks ran on it, the clock tree at SS and FF among them
   * - K3
     - The spare selection's distance (spare to target point) was read as
       a limit on the wire a spare joins. On A0 two per-port NAND2 near
       their target points were fed over about 80 um and failed slew at
       0.3729 and 0.3726 ns (run r09).
     - low
     - The distance chooses spares only. ``make a1-record`` lists, for each
       net the change creates or extends, its routed length, worst slew at
       SS against 0.32 ns and setup slack, and names the nets longer than
       80 um.
     - the change record of run r25 (worst slew 0.2692 ns; ``core_reset``
       125.7 um at 0.1376 ns and ``u_lookup_port1/_0425_`` 80.5 um at
       0.2136 ns over 80 um), the change record of run r26 (worst slew 0.2569
       ns; three nets over 80 um, the longest ``core_reset`` at 123.0 um and
       0.1359 ns), and the slew check of the sign-off command on
       ``genkwa_itp-compact-a1`` (0 pins over 0.32 ns in run r25)

Minimal A1 review
-----------------

The plan to make each revision A1 differ from its base only where its change
needs it (*Genkwa-ITP implementation plan*, *Revision A1 as a minimal metal
change*) was broken against release 1.3's A1 stages and records.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The held route's own count reads 0 on A0 where a rule check of the
       whole die finds 45 markers (corner spacing on M2 and M3, end-of-line
       keep-out on M2), most between a changed net and a held wire. A
       repair driven by the held route's count would release nothing.
     - high
     - The rounds are judged by a full-die rule check of the A1 database
       with every wire read as routed (``eco/a1_check.tcl``), against the
       base's own check (413 markers on A0, the same in four strips on the
       check's tile grid as in one run over the die); each round's markers
       are kept in ``reports/a1_markers_N.txt``.
     - run r28 (``runs/r28_a1_minimal_trials.rst``): on A0 the check found
       45 markers after the first route, as in run r09, and none after the
       last round
   * - E2
     - Keeping the clock rule on nets that the router routes holds the
       tapered segments at flop pins to double spacing (229 violations on
       the unchanged block, run r07), and clearing it for a whole-die route
       rewrites every clock segment without the rule (release 1.3's A1 on
       A0: all 6,292 routing elements of the 130 ruled clock nets marked
       ``TAPER``, against 2,102 in A0).
     - high
     - Clock nets stay held with their rule and are never handed to the
       router unless a marker names one; the rule is cleared only inside the
       check's own session. ``scripts/check_a1_locality.py`` fails on any
       clock net that differs, ``TAPER`` included.
     - run r28: no clock net differs on A0's trial A1, whose 130 ruled
       clock nets keep A0's 2,102 ``TAPER`` elements; the cases
       ``a1_locality_clock_taper`` (``tests/cases``) and
       ``make check-a1-locality-bad`` show the check failing on a clock
       segment marked ``TAPER``
   * - E3
     - A held session keeps no corner spacing or end-of-line rule towards
       held wiring, so a round that reroutes a changed net can make new
       markers elsewhere, and in run r28's second attempt a changed wire
       went back and forth between two places from round to round.
     - high
     - Each round is gated on the full-die check; the held side of a
       marker gets a keep-out that stays for later rounds, a held net that
       a keep-out did not part from its changed net is released as a
       neighbour, and the stage stops with its markers listed when a round
       clears none or after eight rounds. No net is routed again for a cut
       end or a ``DRT-1231`` stop in the rounds, so none is exempt.
     - run r28: on A0 45, 9, 3, 1, 1, 2 and 0 markers in rounds 0 to 6,
       with 7 moved neighbours, the farthest 0.435 um from a changed net's
       wire, and no XOR area farther than 2 um; on the compact 63, 60, 36,
       27, 21 and 22 in rounds 0 to 5, not ended; run r29
       (``runs/r29_compact_tree_and_a1.rst``): four attempts on the compact,
       the best (first guides from the incremental global route) at
       40, 26, 20, 17, 20, 14 and 11 markers in rounds 0 to 6; the compact's A1 keeps release 1.3's repair (open)
   * - E4
     - A compact that does not repeat would ship an A1 whose base is not the
       shipped compact, and new A1 databases make release 1.3's A1 records
       stale.
     - high
     - The cause was found and fixed (E5); the compact is reissued from its
       placement on, together with its A1, and the XOR report names the
       compact's md5. Each reissued database's record is to come from a
       trial that the release repeats byte for byte.
     - run r27 (``runs/r27_compact_repeatability.rst``), run r28 and
       run r30, which repeated the compact (``99f58d03``) and
       its A1 (``19bef6e7``) byte for byte and renewed their records from its
       own databases; the grade, which keeps the tool's mirroring, did not
       repeat (open)
   * - E5
     - Release 1.3 kept no stage-by-stage reference, and tests inside one
       session could not show a cause.
     - medium
     - Every build writes a manifest of each stage database's DEF md5
       (``make manifest``, ``make a1-manifest``,
       ``scripts/stage_manifest.sh``). The kept stage databases of releases
       1.2 and 1.3 showed the tree stage as the first that differs, two runs
       of that stage from one placement gave both results, and the
       mirroring step was found to follow object addresses; the compact now
       mirrors in name order (``MIRROR=ordered``).
     - run r27: two runs of the tree stage gave release 1.2's and release
       1.3's ``10_cts``; with the change two runs of the placement and tree
       stages gave one database, and the compact's builds alone and beside
       A0's flow are compared in run r28
