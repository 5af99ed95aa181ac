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
