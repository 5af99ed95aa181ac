Run r29: the compact's SRAM clock trunk, and its A1 rounds
==========================================================

Run r28 left two things open before release 1.4: the reissued compact
missed its own clock tree bar (skew 37.6 / 40.0 ps at SS / FF against
"below 40 ps"), and the A1 rounds did not end on the compact (63, 60, 36,
27, 21 and 22 markers). This run traces both, changes the tree stage and
the A1 stage for the compact only, and tries the results. A0 and the grade
keep every setting.

The late SRAMs
--------------

A trace of each SRAM's clock path on the compact of run r28
(``final.def`` ``59b55b45``, ``final.spef``, FF, func constraints; a scratch
script that walks from each SRAM's clock pin up through the tree's buffers
and prints each pin's late arrival and each net's rule) shows why bank 1's
way 1 is late. Six SRAMs hang on ``clkbuf_sram_trunk_0``, cut from
``clknet_0_core_clk_regs``; the two of bank 1's way 1 hang on
``clkbuf_sram_trunk_1``, cut from ``clknet_1_1_0_core_clk_regs`` one level
lower. ``insert_buffer`` gives the new net the rule of the net that it cuts,
so the first trunk and everything below it carry ``CTS_NDR_1`` (double
spacing), and the second trunk (``u_bank1/clknet_sram_trunk_15358``, 184 um),
the two SRAM buffers' nets and the two balance nets below it carry none. The
arrival rises by 81 ps from the trunk buffer's input (84.3 ps) to the SRAM
buffers' inputs (165.2 ps), against 45 to 52 ps on the ruled trunk (63.6 to
108.4 and 116.0 ps), and the two SRAMs
arrive at 199.2 ps against 162 to 170 ps for the other six (late arrivals,
on-chip variation). That wire is the one whose coupling grew from about
2 fF to 4.8 and 5.0 fF between release 1.3's route and run r28's: without the
rule's spacing, what runs beside it is left to each route.

With ``SRAM_CLOCK_RULE=1`` (compact only, ``CTS_ENV`` in the ``Makefile``),
the tree stage gives each net from an SRAM's clock pin up to the first net
with a rule that net's rule (``flow/scripts/cts.tcl``). On the compact it
gave ``CTS_NDR_1`` to six nets: the second trunk, the four nets below it and
``clknet_1_1_0_core_clk_regs`` above it, which fed the trunk without a rule.

The compact rebuilt
-------------------

The compact's folder of run r28 at ``97c364f``, eight threads: the stages
to ``9_place`` were kept (their inputs did not change; ``9_place``
``ac923ece`` as in runs r27 and r28), and the tree stage and everything after
it ran again (``make OUTLINE=compact gds timing_final clocks_final reserve
manifest``, 80 minutes).

======================  ====================  ====================
Figure                  Run r28 (59b55b45)    This run (99f58d03)
======================  ====================  ====================
10_cts                  ``f4d77deb``          ``15fee726``
11_grt                  ``ec6de6ad``          ``99d69fdf``
12_route                ``654c9ecd``          ``4b607382``
final.def               ``59b55b45``          ``99f58d03``
SRAM arrivals, FF       152.3 to 187.4 ps     153.7 to 170.8 ps
SRAM arrivals, SS       235.0 to 262.1 ps     245.3 to 253.0 ps
routed trim             14 swaps              1 swap
clock tree check        FAIL, 37.6 / 40.0 ps  PASS, 27.2 / 30.1 ps
cells                   27,515                27,405
SLVT                    20.6 %                20.7 %
======================  ====================  ====================

The clock tree check is ``make check-clock-tree`` on ``final.odb`` and
``final.spef`` (skew at SS / FF; mean latency 241.0 / 155.2 ps against the
bars of 266.8 / 172.1 ps). The final timing gives setup +190.2 ps at SS and
hold +8.7 ps at FF. ``make checks-compact`` passes every own check (floor
plan, scan, spares, SLVT, X reset, scan shift, port clocks, clock tree,
reserve), and each of its bad copies fails as it should.

``signoff run signoff/genkwa_itp_compact.toml -j 6 --release`` in its own
``--out``: SIGNOFF PASS, 29 checks passed (frozen, antenna, rebuilt, levels
and faults not applicable), 1,640 s.

=======  ======  ===========  ===========  ===========
Mode     Check   SS           TT           FF
=======  ======  ===========  ===========  ===========
func     setup   +192.4 ps    +308.8 ps    +371.0 ps
func     hold    +16.2 ps     +16.1 ps     +11.8 ps
shift    setup   +941.2 ps    +1,031.2 ps  +1,083.3 ps
shift    hold    +16.2 ps     +16.1 ps     +11.8 ps
=======  ======  ===========  ===========  ===========

Power 57.5 mW. Paths that touch the SRAMs rest on their typical-only
model, so their figures are estimates.

The compact's A1 rounds
-----------------------

Each attempt ran the A1 stage with ``OUTLINE=compact`` and the settings
named, on a copy of a compact's release files; the first route is the held
route of the 85 changed nets, after which the full-die check is the judge.

1. Run r28's rounds (keep-outs kept for later rounds, the pair rule), on
   ``59b55b45``: 63, 60, 36, 27, 21 and 22 markers in rounds 0 to 5, about
   20 minutes a round, the keep-outs growing from 52 to 116; not ended.
   Most markers were corner spacings on M2 and M3 (38 of round 0's 63), and
   each round's held route left 12 to 48 markers of its own between nets
   that it routed itself.
2. Room for the router (``A1_ROOM_UM=0.1``, ``80e3e49``, six threads, on
   ``59b55b45``): a marker among the round's own nets, or one that the
   previous round left, also released the held signal nets with a base
   wire within 0.1 um of it; keep-outs lifted once their nets were released;
   a net that a left-over marker named alone routed again from no wire.
   Rounds 0 to 2 left 63, 44 and 43 markers, with 41 neighbours released by
   then, and the new markers lay along the released neighbours' new routes
   up to 30 um from the change (corner spacings of
   ``u_lookup_port1/net2127`` at x 19 um, for one). Stopped after round 2.
3. Changed nets on M4 to M7 (``40ecfd5``, on ``99f58d03``): the first held
   route's global route on M4 to M7 only. The held route stopped within a
   minute: ``DRT-0255``, no path for ``a1_overflow_next1`` in the guides of a
   worker at (87.8, 8.0) um.

What the held session's global route sees explains the crowding on M2. Its
congestion report for the first route on ``59b55b45`` reads the full
resources of every layer (M2 346,102, M3 462,689) and puts 1,729 of the
changed nets' 2,762 units of demand on M2 and 964 on M3: the held wiring is
special wiring there, which it counts as free tracks. The stage's own
incremental global route, in the session where every net is routed, reads
M2 226,890 and M3 248,398 left and puts 779 of 2,962 on M2, with the rest on
M3 to M7. The held router then had to fit two thirds of the changed wiring
into M2 tracks that held wires already filled.

4. First guides from the incremental global route
   (``A1_FIRST_GUIDES=incremental``, eight threads, on ``99f58d03``): the
   first held route reads the changed nets' guides from the stage's
   incremental global route, as later rounds read theirs. At ``8ca03d7``
   round 0 left 40 markers (against 63 with the held session's guides on
   run r28's compact), 31 of them corner spacings, and round 1 left 26; the
   stage then stopped on a marker on V3 (a cut spacing table between two
   vias), for which it could draw no keep-out. From ``a9c338c`` a marker on
   a cut layer gets its keep-out on that layer, on its box, and the run
   started again; its rounds are below.

A0's rounds keep the held session's global route, with which they ended in
run r28 (``A1_FIRST_GUIDES`` unset), so that A1 on A0 stays the trial of run
r28 (``7a3fe450``). That trial was not run again at this run's scripts: with
``A1_ROOM_UM`` and ``A1_FIRST_GUIDES`` unset, no cut-layer marker and every
released net holding a wire, the changed lines take no new branch on A0, as
read from the scripts; release 1.4's build of A1 on A0 will show it.

The rounds of the fourth attempt
--------------------------------

Clone of ``a9c338c`` holding this run's compact, ``make OUTLINE=compact -o
final -o gds -o timing_final -o spef -o clocks_final a1 a1-manifest xor
check-a1-locality``, eight threads. The base's own check of ``99f58d03``
gives 423 markers (558 s, eight strips).

========  =======================  ==========  ========================
Round     markers the base lacks   keep-outs   nets routed in the round
========  =======================  ==========  ========================
0         40                       -           85 (the changed nets)
1         26                       40          26
2         20                       53          21
3         17                       69          14
4         20                       78          15
5         14                       94          13
6         11                       103         13
========  =======================  ==========  ========================

Each round's held route took 538 to 924 s and its check 194 to 253 s, so a
round took 13 to 19 minutes. Round 4 left more markers than round 3 (14 of
its 17 cleared, 17 new); rounds 5 and 6 left 14 and 11, with 16 neighbours
released by then. The run went on into round 7 with 104 keep-outs and ended
at this record's stop. Of the
markers, most are again corner spacings on M2 and M3 between a wire that the
round routed and a held one, along the new routes of the round's nets:
whatever a round routes again meets held wires that its router does not
check it against. At three markers fewer a round since round 1 (26 to 11 in
five rounds, one of which rose), the stage would not end within the eight
rounds that it allows. A release half of five and a half hours, with the
compact's build (about 1 h 35 min), its sign-off runs (about 30 minutes)
and its own checks, leaves the stage about three hours, some ten rounds at
this pace, with nothing in these rounds to show that it ends by then.
The marker files of rounds 0 to 6, written by ``eco/a1_rounds.tcl``, are in
``runs/r29_markers/``.

So, after four attempts, the compact's A1 keeps release 1.3's method for
release 1.4 (``A1_ENV := A1_REPAIR_RETRIES=8 A1_METHOD=repair`` in the
``Makefile``), and the locality targets of that A1 are a listed miss;
``make checks-a1 OUTLINE=compact`` runs the locality check and prints its
miss without gating. A0's A1 keeps the rounds.

Release 1.3's method on this compact
------------------------------------

As the fallback that the plan allows, release 1.3's whole-die repair
(``A1_METHOD=repair`` with the held session's guides, ``A1_ENV`` given on the
command line) ran on a copy of ``99f58d03`` at ``8ca03d7``, eight threads:
the stage took 1,481 s (repair route 744 s, 0 violations left).

- ``final.def`` ``19bef6e7cbacbafa6dc02fe1d3c480e9``.
- Nets that differ from the compact (``scripts/def_net_diff.py``): 285, of
  them 142 clock nets; 72 created or extended, 13 losing a pin and 200
  others moved. With ``--taper-aside``: 146 nets, 3 of them clock nets, 61
  others moved. All 7,233 routing elements of the 139 ruled clock nets are
  ``TAPER`` in it; the compact ``99f58d03`` itself has 2,266 of them so
  (read with ``scripts/def_routes.py`` for this record), since its routed
  ECO stage clears the rules as A0's does. The six SRAM clock nets ruled
  in this run make 139 ruled nets, against 133 in run r28's compact. The own locality check fails on it, as it must (it finds
  no ``reports/a1_released.txt``, which only the rounds write).
- XOR against ``99f58d03``: empty through M1, placements equal, 12 metal
  layers differ.
- 38 spares; three changed nets over 80 um, the longest ``core_reset`` at
  124.4 um (slew 0.1368 ns); the worst changed-net slew 0.2022 ns
  (``a1_bank1_two_eligible_buffered``, 97.3 um), none at or over 0.32 ns.
  Reserve consumed on the second_valid registers 126.5 / 114.4 ps, leaving
  549.0 / 622.1 ps.
- ``signoff run signoff/genkwa_itp_compact_a1.toml -j 6 --release`` in its
  own ``--out``: SIGNOFF PASS, 30 checks (antenna, rebuilt, levels and
  faults not applicable). Setup func +192.8 / +307.9 / +370.8 ps and hold
  +16.7 / +15.3 / +11.8 ps at SS / TT / FF; shift setup +941.1 ps at SS.
- ``make check-clock-tree`` on its ``final.odb`` and ``final.spef``: PASS,
  skew 27.1 / 30.2 ps at SS / FF. The other own checks of ``make checks-a1``
  were not run on this trial; release 1.4 runs them all.
  The first such run failed its source checks because the scratch clone
  lacked the patched copy of the sources (``make a1-source``); with it the
  second passed.
