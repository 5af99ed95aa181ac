Runs
====

Each row is one run of the flow or of the sign-off command that decided
something. Setup slack is at the slow corner (SS) and hold slack at the fast
corner (FF), in ps. Area is the standard-cell area of the run's own report.
A dash means that the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS core / fabric
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - r01
     - 3298a32
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 3,001.8
     - ``r01_synthesis_depth.rst``
   * - r02
     - 3298a32
     - detailed placement
     - +169.5 / +1,091.5
     - 0
     - +0.1
     - 0 (trial global route)
     - -
     - 3,383.2 with scan flops
     - ``r02_first_placement.rst``
   * - r03
     - 00eec84
     - detailed placement
     - +209.5 / +1,073.0
     - 0
     - 0.0
     - -
     - -
     - 4,293.2 incl. 173.6 of spares
     - ``r03_depth20_placement.rst``
   * - r04
     - 275ba14
     - detailed route
     - -46.5 (global route, worst of both)
     - -
     - -4.1
     - 0
     - 0 (router)
     - -
     - ``r04_clock_tree_global_route.rst``
   * - r05
     - 8b66114
     - GDS
     - +123.5 / +1,052.9 (extracted)
     - 0
     - -2.0
     - 0
     - 0 (router)
     - 5,256
     - ``r05_first_gds.rst``
   * - r06
     - 71a406c
     - whole sign-off run
     - +115.2 (worst of both, SS)
     - 0
     - -2.0
     - 0
     - 0 (router); GDS copy stale
     - 5,255.3
     - ``r06_first_signoff.rst``
   * - r07
     - 763b367
     - whole sign-off run, rebuilt
     - +154.6 (worst of both, SS)
     - 0
     - +0.03
     - 0
     - 40 (M7.W.2), router 0
     - 5,272.4
     - ``r07_signoff_rebuilt.rst``
   * - r08
     - 0a7976a, b14665e
     - whole sign-off run, twice
     - +107.7 (worst of both, SS)
     - 0
     - +6.9
     - 0
     - 0
     - 4,693.2
     - ``r08_closure.rst``
   * - r09
     - 6ee975c
     - both revisions, A1 as a metal-only change
     - +107.7 (A0 and A1, SS)
     - 0
     - +6.9
     - 0
     - 0
     - 4,693.2 (A1 adds no cell)
     - ``r09_revision_a1.rst``
   * - r09b
     - f5eff3f
     - A1 with the repair route, sign-off
     - +107.7 (SS)
     - 0
     - +6.9
     - 0
     - 0
     - 4,693.2 (no cell added)
     - ``r09_revision_a1.rst``
   * - r10
     - fdeec77 (build), 4900995 (sign-off)
     - both revisions from one clean checkout, release 1.0
     - +107.7 (A0 and A1, SS)
     - 0
     - +6.9
     - 0
     - 0
     - 4,693.2 (A1 adds no cell)
     - ``r10_release.rst``
   * - r12
     - 0e68fad
     - 900 MHz grade, placement to sign-off with release 1.0's tree
     - +92.6 placed, +30.2 routed (1.111 ns, SS)
     - 0
     - +3.9
     - 0
     - 0
     - 4,724.9
     - ``r12_grade_placement.rst``
   * - r13
     - 7831489
     - 900 MHz grade with its own tree, sign-off record
     - +39.0 (1.111 ns, SS)
     - 0
     - +8.3
     - 0
     - 0
     - 4,697.5
     - ``r13_grade_clock_tree.rst``
   * - r14
     - 7831489 (build), c230b97 (sign-off)
     - A0, A1 and the 900 MHz grade from one clean checkout, release 1.1
     - +107.7 (A0, A1), +39.0 (grade, 1.111 ns), SS
     - 0
     - +6.9 (A0, A1), +8.3 (grade)
     - 0
     - 0
     - 4,693.2 (A0), 4,697.5 (grade)
     - ``r14_release.rst``
   * - r15
     - f47c6dc
     - 900 MHz grade, routed tree trimmed by flavour in the ECO (from run r13's route)
     - +39.0 (1.111 ns, SS)
     - 0
     - +9.2
     - 0
     - 0
     - 4,697.5
     - ``r15_grade_clock_balance.rst``
   * - r16
     - f47c6dc (build), c4b5082 (sign-off)
     - A0, A1 and the 900 MHz grade with its trimmed tree from one clean checkout, release 1.1
     - +107.7 (A0, A1), +39.0 (grade, 1.111 ns), SS
     - 0
     - +6.9 (A0, A1), +9.2 (grade)
     - 0
     - 0
     - 4,693.2 (A0), 4,697.5 (grade)
     - ``r16_release.rst``
   * - r17
     - 6f24f0c, bb9059e
     - bench's reference model with a keyed enumeration, compared lookup by lookup with release 1.1's at both clocks; bench, gatesim, coverage and mutants of A0 and the grade on release 1.1's databases
     - -
     - -
     - -
     - -
     - -
     - -
     - ``r17_model_enumeration.rst``
   * - r18
     - bb9059e (build), b2135c3 (sign-off)
     - A0, A1 and the 900 MHz grade from one clean checkout with the keyed reference model, release 1.1.1: SIGNOFF PASS on all three
     - +107.7 (A0, A1), +39.0 (grade, 1.111 ns), SS
     - 0
     - +6.9 (A0, A1), +9.2 (grade)
     - 0
     - 0
     - 4,693.2 (A0), 4,697.5 (grade)
     - ``r18_release.rst``
   * - r19
     - 423ee5f
     - compact derivative through global route: channels from A0's routed track use, placement trial, tree with a bypass reach
     - +299.7 / +1,061.6 placed; +111.1 at global route
     - 0
     - +0.1 placed (ideal clocks), +15.0 at global route
     - 0 (placement and after the tree)
     - -
     - 4,254.5 placed
     - ``r19_compact_placement.rst``
   * - r20
     - 423ee5f (build), cacf509 (sign-off)
     - compact derivative routed, ECO, GDS, sign-off without release bars: 28 checks pass, record has no row yet; own clock tree check misses the SS mean latency (271.2 ps)
     - +96.8 / +1,045.2
     - 0
     - +8.8
     - 0
     - 0
     - 4,642.1
     - ``r20_compact_first_signoff.rst``
   * - r21
     - 224715b (build), this record's commit (sign-off record)
     - compact derivative rebuilt with SLVT clock gates, routed, ECO, GDS, sign-off with --record: 27 checks pass, two slew pins fail (pending); every own check passes
     - +183.6 / +1,047.3
     - 0
     - +6.8
     - 0
     - 0
     - 4,648.0
     - ``r21_compact_slvt_gates.rst``
   * - r22
     - 224715b (tree database), 316c6bf (setting)
     - compact's global route stage again on run r21's tree database at slew margins of 25% and 30%, the second with a repeated repair: no pin but the SRAM write data estimates above 240 ps; the compact takes 30%
     - +145.3 (worst of both clocks) at global route
     - 0
     - +14.5 at global route
     - 0
     - -
     - 4,682.7
     - ``r22_compact_slew_margin.rst``
   * - r23
     - 316c6bf (build), 7fef3aa (sign-off)
     - release 1.2: A0, A1, the 900 MHz grade and the compact from one clean checkout; SIGNOFF PASS on all four, the first three with release 1.1.1's final.def; the compact's own clock tree check misses the FF skew aim (41.0 ps)
     - +107.7 (A0, A1), +39.0 (grade, 1.111 ns), +221.8 (compact), SS
     - 0
     - +6.9 (A0, A1), +9.2 (grade), +7.3 (compact)
     - 0
     - 0
     - 4,693.2 (A0), 4,697.5 (grade), 4,682.7 (compact)
     - ``r23_release.rst``
   * - r24
     - 316c6bf (routed database), this record's commit (trim and record)
     - compact's ECO stage with the trim on the clock tree check's midpoints, on a copy of run r23's routed database, then final, extraction, GDS and sign-off with --record: SIGNOFF PASS, clock tree check 38.0 / 38.1 ps at SS / FF
     - +222.2 (command) / +1,046.5 (stage report)
     - 0
     - +8.8
     - 0
     - 0
     - 4,682.7
     - ``r24_compact_clock_trim.rst``
   * - r25
     - 9b900e2 (base database, run r24), c093149 (scripts), 07c5b18 (record)
     - compact A1 trial: the A1 stage on a copy of run r24's compact; the held route left 2 markers against a VSS shape and the first attempt stopped; with the markers handed on, the whole-die repair route went from 43 violations to 0 with no DRT-1231; XOR empty through M1; SIGNOFF PASS for genkwa_itp-compact-a1 with --record
     - +221.9 (command)
     - 0
     - +8.7
     - 0
     - 0
     - 4,682.7
     - ``r25_compact_a1_trial.rst``
   * - r26
     - c093149 (build), 99f5fbb (sign-off)
     - release 1.3: the release's two halves from clean clones side by side; the compact reissued (final.def 97d8c1b3, its route not repeating run r24's) and its revision A1 (6b23ebb2) from the same A1 scripts; SIGNOFF PASS under the release bars on all five; A0, A1 and the grade with release 1.2's final.def; the compact's clock tree check passes at SS and FF (36.7 / 36.6 ps); the first blocks clone lost A0's route to the out-of-memory killer and the half ran again from a fresh clone
     - +107.7 (A0, A1), +39.0 (grade, 1.111 ns), +215.7 (compact), +215.6 (compact A1), SS
     - 0
     - +6.9 (A0, A1), +9.2 (grade), +5.9 (compact, compact A1)
     - 0
     - 0
     - 4,693.2 (A0), 4,697.5 (grade), 4,681.1 (compact)
     - ``r26_release.rst``
   * - r27
     - e66a29a (two tree stage runs), b99a6a9 (two placement and tree stage runs)
     - compact repeatability: release 1.2's and release 1.3's compact stage databases, written as DEF, are equal through 9_place and differ first at 10_cts in the mirroring of two fill stage flops; two runs of the tree stage from one placement gave both; with the compact mirroring in name order (MIRROR=ordered) two runs of placement and tree stage gave one database
     - -
     - -
     - -
     - -
     - -
     - -
     - ``r27_compact_repeatability.rst``
   * - r28
     - b99a6a9 (compact builds), 72cd7e0 (A1 trials)
     - minimal A1 trials: the A1 stage in check-and-repair rounds gated by a full-die rule check against the base's own markers; on A0's release database 45 markers after the first route and 0 after round 6, 92 nets differ (85 changed, 7 moved neighbours within 0.435 um, no clock net), XOR empty through M1 with no area farther than 2 um; the compact built alone and beside A0's flow gave one database through its global route; the reissued compact misses its clock tree bar (40.3 / 40.3 ps, 37.6 / 40.0 ps with the trim's second phase); on the compact the rounds went 63, 60, 36, 27, 21, 22 markers and had not ended
     - +107.7 (A1 trial), +197.8 (compact 7dd5ea0c), SS
     - 0
     - +6.9 (A1 trial), +6.8 (compact)
     - 0
     - 0 new markers (A1 trial)
     - -
     - ``r28_a1_minimal_trials.rst``
   * - r29
     - 97c364f (compact build), 80e3e49 to a9c338c (A1 trials)
     - the compact's bank 1 way-1 SRAM trunk carried no spacing rule; with the SRAM clock nets under the tree's rule (SRAM_CLOCK_RULE=1) the reissued compact (final.def 99f58d03) passes its clock tree check (27.2 / 30.1 ps) and signs off under the release bars; four attempts at the compact's A1 rounds (run r28's rules, room for the router, M4 to M7 only, first guides from the incremental global route) did not end within a release's time, the best at 40, 26, 20, 17, 20, 14 and 11 markers in rounds 0 to 6; the compact's A1 keeps release 1.3's repair, whose trial (19bef6e7) signs off with 285 nets differing, 142 of them clock nets
     - +192.4 (compact 99f58d03), +192.8 (compact A1 by repair), SS
     - 0
     - +11.8 (compact, compact A1 by repair)
     - 0
     - 0
     - 4,678 (compact, command)
     - ``r29_compact_tree_and_a1.rst``
   * - r30
     - 5295aab (build), 1be7508 (sign-off)
     - the release's two halves from clean clones side by side, not tagged as a release; the shift mode times scan_en (4 ns against core_clk, the fabric flops within the crossing bound after it), whose 5.25 ns set_max_delay is over the limits' max_delay_ns, so every configuration gives SIGNOFF OPEN with that sdc item pending and SIGNOFF FAIL under the release bars; A0 (146d2619), A1 on A0 (7a3fe450, run r28's trial), the compact (99f58d03) and its A1 (19bef6e7, run r29's trial) repeated; the grade did not (d30baa96, two spare flops mirrored otherwise at placement)
     - +107.7 (A0, A1), +19.5 (grade, 1.111 ns), +192.4 (compact), +192.8 (compact A1), SS
     - 0
     - +6.9 (A0, A1), +8.6 (grade), +11.8 (compact, compact A1)
     - 0
     - 0
     - 4,693.2 (A0), 4,679.5 (grade), 4,678.0 (compact)
     - ``r30_release.rst``

Release history
---------------

The status of the releases up to 1.3 as the README gave it when each was
made, with the open items after release 1.2. The current status is in the
README.

Release 1.3 is run r26 (``runs/r26_release.rst``): ``make signoff-compacts
RELEASE=1`` and ``make signoff-blocks RELEASE=1``, each from a clean clone,
built at ``c093149`` and signed off at the release commit ``99f5fbb``. All
five configurations gave **SIGNOFF PASS** under the release bars (29 checks,
30 for each A1), with the shift mode holding scan_en at 1. A0 (``146d2619…``),
A1 (``7c681c8e…``) and the grade (``454aa467…``) gave release 1.2's
``final.def`` byte for byte. The compact was reissued (``97d8c1b3…``) with
the routed clock trim measured on the clock tree check's midpoints (run
r24), and its A1 (``6b23ebb2…``) was cut from it. Every own check passed
but A0's A1 metal check (145 pads, listed).

Release 1.2 is run r23 (``runs/r23_release.rst``): one ``make signoff
RELEASE=1`` from a clean clone built at commit ``316c6bf`` and signed off at
the release commit ``7fef3aa`` (which adds only the compact's renewed record,
takes its slew row out of ``signoff/pending`` and changes no stage input). It
adds the compact derivative to the three builds of release 1.1.1. A0, A1
and the 900 MHz grade give **SIGNOFF PASS** under the release bars with
``final.def`` byte for byte as in release 1.1.1, and so does the compact
(``genkwa_itp-compact``, 29 checks). Every own check of the compact passes
but one: its clock tree check reads 41.0 ps of skew at FF, 1.0 ps over the
aim of 40 ps (below).

Release 1.1.1 was run r18 (``runs/r18_release.rst``): one ``make signoff
RELEASE=1`` from a clean clone built at commit ``bb9059e`` and signed off at
the release commit ``b2135c3`` (which adds only records and takes the
grade's four bench rows out of ``signoff/pending``). It differs from release
1.1 only in the bench's reference model, whose enumeration of update
orderings is now a keyed search with a bound of 100,000 (run r17,
``runs/r17_model_enumeration.rst``). All three configurations give
**SIGNOFF PASS** under the release bars: ``genkwa_itp`` (29 checks),
``genkwa_itp-a1`` (30) and ``genkwa_itp-900`` (29), each with the record
check passed and ``final.def`` byte for byte as in release 1.1 (A0
``146d2619…``, A1 ``7c681c8e…``, grade ``454aa467…``). The own checks ran on
all three; all pass except A0's A1 metal check (below).

Release 1.1 was run r16 (``runs/r16_release.rst``), built at ``f47c6dc``
and signed off at ``c4b5082``: the same three databases, with A0 and A1
signed off and the grade failing only the four checks that ran the old
model. Release 1.0 is run r10 (``runs/r10_release.rst``). One ``make signoff
RELEASE=1`` from a clean clone at commit ``fdeec77`` rebuilt A0 from the RTL
to GDS, made A1 on A0's final database, wrote the GDS XOR and the hand-off
views of both revisions, and ran the project's own checks on both. The
sign-off command then ran on that build at the release commit ``4900995``,
which changes no stage input: a record run of each revision, then a release
run (``--release``) of each. Run r11 repeated the whole as one command from a
clean clone at ``ee938af``, with the same databases and the same two
release verdicts.

- Revision A0 gives **SIGNOFF PASS** for ``genkwa_itp`` under the release
  bars (29 checks pass, the record among them). Frozen, rebuilt, antenna, levels and faults are not
  applicable, for the reasons in ``runs/r08_closure.rst``.
- Revision A1, the metal-only change of A0's routed database that the
  specification's *Next revision* section asks for, made on spare and tie
  cells only (``eco/README.rst``), gives **SIGNOFF PASS** for
  ``genkwa_itp-a1`` under the release bars (30 checks pass), with equivalence to
  the patched RTL and no cell added, moved or resized. Its GDS XOR against
  A0 is empty on every layer through M1, and every placed cell matches.
- The 900 MHz speed grade of A0 (``make ... GRADE=900``, configuration
  ``genkwa_itp-900``) is built from the same RTL, floorplan, pins and macro
  row with the core clock at 1.111 ns, and gives **SIGNOFF PASS** (29 checks) under
  the release bars in run r18. Its bench, gate-level runs, coverage and mutants, which
  release 1.1's reference model failed at its old bound of 3,000 orderings
  in ``random`` seed 2, pass with the keyed model (largest enumeration 4,759
  configurations). Its routed clock skew, 42.7 ps at SS in run r13, is 31.5
  ps since the routed ECO trims the tree on its extracted wires by cell
  flavour (run r15), and every own check of the grade passes. See
  ``runs/r12_grade_placement.rst``, ``runs/r13_grade_clock_tree.rst`` and
  ``runs/r15_grade_clock_balance.rst``.

- The compact derivative (``make ... OUTLINE=compact``, configuration
  ``genkwa_itp-compact``) places A0's netlist in a 193.536 by 120.96 um core
  (24,787 um2 of die, 27% less than A0) and gives **SIGNOFF PASS** under the
  release bars in run r23 (29 checks, the record among them). The two slew
  pins of run r21 are gone: the global route stage now repairs slew to 30%
  below the limit and once more after its second hold round (run r22,
  ``runs/r22_compact_slew_margin.rst``), and the worst signal slew is
  0.2899 ns against 0.32. Its own checks pass except the clock tree aim at
  FF: 41.0 ps of skew against below 40 ps (SS 37.7 ps, mean latencies 241.0
  and 155.1 ps within their aims), since the routed trim measured the FF
  spread by early arrivals, 2 ps narrower than the check's midpoints. See
  *Open items after release 1.2* below.

Two of the project's own checks fail, so the block is not signed off as a
whole by its own checks: the compact's clock tree aim at FF (above) and A0's
A1 metal check. The A1 metal check on A0 finds 145 of the 3,513 V1 pads on the pins
that A1 may use reaching past their M1 pin. Three attempts did not close it:
the router's via-in-pin rule (854 to 145, in A0's flow), and two moves of the
pads along their M2 tracks on a copy of A0 (to 10 with wide margins, and to
5 with the LEF's spacings, ``make a1-metal-trial``). The last five are each
blocked by another net's wire end on the same track. A0's scripts stay as
they were when A1 was cut from it, so no move enters A0's flow. A1 itself
keeps M1 as it was (it fits or redraws such pads, and the XOR shows it). The
miss stands in ``signoff/pending`` with its figure and cause.

**Open items after release 1.2.**

- The compact's clock tree skew at FF, 41.0 ps in run r23 against the aim
  of below 40 ps. The sign-off command's own clock checks pass (skew 33.1
  ps, port register skew 15.0 ps, clock slew 32.1 ps). The cause is the
  routed trim's measure: it took the late SS and early FF arrivals that
  OpenSTA's pin properties give with both corners loaded, while the check
  takes each pin's midpoint at one corner, which puts the two SRAMs that
  end the tree at FF about 2 ps later. Since release 1.2 the compact's trim
  measures by those midpoints (``CLOCK_TRIM_MIDPOINTS=1``, run r24,
  ``runs/r24_compact_clock_trim.rst``). On release 1.2's routed compact
  database its ECO stage gives 38.0 / 38.1 ps at SS / FF by the check and
  SIGNOFF PASS (setup +222.2 ps, hold +8.8 ps), and ``runs/signoff.csv``
  holds that database's record. No release includes it yet.
- A0's A1 metal check (above).
- The DRC deck samples a fifth of the windows of each die (72 of 360 on
  A0's, 52 of 260 on the compact's); the release drew the default sample
  only.
