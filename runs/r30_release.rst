Run r30: the five builds signed off again, with scan_en timed in shift
======================================================================

Run r30 signs off every database again after the shift mode's constraints
changed, by the release's procedure: ``make signoff-compacts RELEASE=1``
(the compact and its A1) and ``make signoff-blocks RELEASE=1`` (A0, A1 and
the 900 MHz grade), each in a clean clone with ``build/`` on an empty folder
of its own, side by side, eight threads a build. Both halves started at
08:29 at commit ``5295aab``. At 08:51, during the global routes, both clones
moved to ``1be7508``, which changes the shift SDCs, ``signoff/pending`` and
documents only. Since ``9e968cd`` the shift SDCs are no input of a layout
stage (``SDC`` in the ``Makefile``), so the move redid no stage, and the
hand-off views and every sign-off run read the new shift SDC. The hand-off
shift SDCs carry scan_en's input delays and its 5,250 ps (grade 5,111 ps)
bound, and hold only scan_mode by case analysis.

No release is tagged from this run, since the release bars fail on the open
item below. Before these constraints the shift mode held ``scan_en`` at 1 by
case analysis, so the timer started no path there and none of the 6,548 SE
pins had a setup or hold check in any sign-off run.

The shift mode's scan_en
------------------------

Two forms were tried with ``signoff run --early`` on this run's A0
placement (``9_place.odb``) before the hand-off views and sign-off runs:

1. ``scan_en`` timed against both clocks (``-add_delay``), each domain's
   flops against its own clock, and the two crossing pairs through the port
   cut by false paths. The command failed two checks::

       FAIL  exceptions   2 of 3 items passed
               fail paths: 2 of 11 exceptions match no path in any mode: set_false_path at flow/constraints/genkwa_itp_shift.sdc:24, ...
       FAIL  constrained  18 of 19 items passed
               fail crossings/shift: core_clk to fabric_clk: no bound on the paths to u_ahb_regs/address_q[0]$_DFFE_PP_/SE, ... and 61 more;
               fabric_clk to core_clk: no bound on the paths to spare_0_flop0/SE, ... and 6483 more

   A crossing must keep a ``set_max_delay`` bound, and a false path removes
   it. OpenSTA itself did match the two false paths (a stand-alone session
   of two ``SDFHx1`` flops on two clocks reported the crossing pairs without
   them and none with them), so the first message is the command's own
   reading.
2. ``scan_en`` timed against core_clk with the 4 ns budget, the form of the
   layout constraints, and its paths to the 63 fabric_clk flops bounded by
   the crossing bound inside the block after those 4 ns. OpenSTA counts a
   port's input delay into a ``set_max_delay`` path, so this bound is
   ``set_max_delay -ignore_clock_latency 5250`` (5,111 in the grade). Only
   one item fails::

       FAIL  sdc          22 of 23 items passed
               fail limits/shift: set_max_delay: 5.25 (at most 1.25)

The second form is committed. It times every SE pin: the 6,485 core flops'
setup and hold against core_clk at 10 ns, and the 63 fabric flops' paths
within the crossing bound (with no hold check, as for every crossing). Its
one failing item stands in ``signoff/pending`` as
``genkwa_itp*:sdc:limits/shift``: the limits' ``max_delay_ns`` (one core
period) is the bound of a crossing between registers, and the 4 ns budget of
a port that reaches both domains cannot fit under it. With that row the
command's verdict is SIGNOFF OPEN, and under the release bars, where nothing
may be open, SIGNOFF FAIL. The CI's ``signoff run --early`` has the matching
``early/`` row.

The AHB write-data waiver now names ``ahb_hwdata[2]`` to ``ahb_hwdata[31]``
one by one (the command's names take ``*`` as their only wildcard), so the
structure check would name a cut write path to bit 0 or 1. It passes on all
five databases.

Databases
---------

======================= ==================================== ==========================================
Database                md5 of ``final.def``                 Same as
======================= ==================================== ==========================================
A0 (build/flow)         ``146d2619db627c38b2356c2c6177a4ed`` releases 1.0 to 1.3
A1 (build/a1)           ``7a3fe4501443fdc9044d689c5794d93d`` run r28's trial
Grade (build/g900)      ``d30baa9660811417ae1f1d43c7059c4e`` none: see below
Compact                 ``99f58d036f57911340b327d55595cc53`` run r29's trial
Compact A1              ``19bef6e7cbacbafa6dc02fe1d3c480e9`` run r29's repair trial
======================= ==================================== ==========================================

A1 on A0 went through the same rounds as run r28's trial: 45 markers that
A0 lacks after the first route, then 9, 3, 1, 1, 2 and 0 after rounds 1 to
6 (3,364 s beside the compact's sign-off runs). The compact's A1 stage, the
repair route, took 2,002 s.

The grade does not repeat release 1.3's database (``454aa467…``). A second
build of the grade to its global route from release 1.3's commit
``99f5fbb``, on the same machine during this run, gave the same DEFs as
this run's build from ``2_floorplan`` to ``8_stitch`` (the stage
manifest, ``scripts/stage_manifest.sh``) and differed from ``9_place`` on:
two spare flops are mirrored otherwise (``spare_45_flop1`` ``N`` against
``FN``, ``spare_6_flop0`` ``S`` against ``FS``). The placement's mirroring
follows object addresses, as on the compact in run r27, and the grade keeps
the tool's step, so two builds of one commit differ. No stage manifest of
release 1.3's grade is on this machine or in the repository, so the stage at
which run r30's build left it is not known. The grade's tree stage did not even the flops out as
A0's did in run r28 (its ``10_cts`` and ``11_grt`` differ too). Run r30's grade is a new database; its flow timing at SS
reads +19.5 ps (core_clk) against +39.0 ps in release 1.3.

Sign-off
--------

Each half ran the command on its builds under the release bars. Each
database was also run with ``--record`` (its own ``--out``), which gives the
verdict without the release bars and renews its rows of
``runs/signoff.csv``: every configuration's timing figures moved with the
shift mode (``excepted_endpoints`` 172 to 361, ``timed_endpoints`` about
28,800 to 35,400, ``max_delays_ns`` 1.25 to 6.5). The record runs of A0, the
grade and the compact ran beside the builds; those of the two A1s, and a
first try of A0's, were ended by the out-of-memory killer (their
``oom_score_adj`` was set high so that it would take them before a build)
and ran again after it.

========================  ==========================================  ========================================
Configuration             ``--record`` run                            Release bars
========================  ==========================================  ========================================
genkwa_itp (A0)           SIGNOFF OPEN: 27 passed, sdc open           FAIL: 28 passed, sdc failed
genkwa_itp-a1             SIGNOFF OPEN: 28 passed, sdc open           FAIL: 28 passed, sdc and record failed
genkwa_itp-900            SIGNOFF OPEN: 27 passed, sdc open           FAIL: 28 passed, sdc failed
genkwa_itp-compact        SIGNOFF OPEN: 27 passed, sdc open           FAIL: 27 passed, sdc and record failed
genkwa_itp-compact-a1     SIGNOFF OPEN: 28 passed, sdc open           FAIL: 28 passed, sdc and record failed
========================  ==========================================  ========================================

The release runs of A0 and the grade started after their record runs had
renewed their rows in the blocks clone, so their record check passed; those
of the A1 and the compacts read the rows of release 1.3 and failed the
record check on the three figures above. With the renewed file committed, a
release run fails on the open ``sdc`` item alone.

==============================  ===================  ===================  ===================  ===================  ===================
Figure                          A0                   A1                   Grade (1.111 ns)     Compact              Compact A1
==============================  ===================  ===================  ===================  ===================  ===================
Setup, func, SS / TT / FF (ps)  +107.7 / +302.8 /    +107.7 / +304.1 /    +19.5 / +213.2 /     +192.4 / +308.8 /    +192.8 / +307.9 /
                                +364.6               +365.5               +272.3               +371.0               +370.8
Hold, FF (ps), func and shift   +6.9                 +6.9                 +8.6                 +11.8                +11.8
Setup, shift, SS (ps)           +614.1               +614.0               +504.8               +679.0               +679.3
Release 1.3's shift setup (ps)  +918.1               +918.1               +779.8               +896.4               +896.4
Power, TT (mW)                  57.87                57.87                64.94                57.50                57.49
Static IR drop, VDD             1.89%                1.89%                1.98%                2.32%                2.32%
==============================  ===================  ===================  ===================  ===================  ===================

The shift mode's worst setup path is now, on every database, the bound from
``scan_en`` to a fabric_clk flop (on A0, ``u_ahb_regs/u_core_sync/stage1[2]``):
the scan_en tree and the flop's setup take about 0.57 to 0.64 ns at SS of
the 1.25 ns (1.111 ns) inside the block. The core flops' SE pins have setup at 10 ns and hold at the
same edge; none is among the ten worst hold paths of the shift mode at FF,
which are the functional mode's. Release 1.3's shift figures are those of
the older databases of the grade and the compacts and of the shift mode that
held scan_en at 1.

Own checks
----------

Both halves ran the project's checks after the command. Every check passed
but these, each listed:

- A0's A1 metal check, 145 faults (``signoff/pending``, unchanged).
- The compact's A1 metal figure, 193 of 3,583 pads (listed, does not gate
  its A1).
- The compact A1's locality check (``checks-a1: MISS a1_locality
  (listed)``): the repair route writes no release record, so the check
  cannot read it.

A1 on A0's locality check passed: no clock net differs, 7 moved neighbours,
each released by a marker and within 2.0 um of a changed net's wire, no XOR
area farther. The clock tree checks: compact 27.2 / 30.1 ps, compact A1
27.1 / 30.2 ps, grade 30.6 / 29.2 ps at SS / FF (aim below 40 ps).
Each ``-bad`` copy failed as it must.

Timeline
--------

The compacts half ran from 08:29 to 12:17: the compact's detailed route
ended at 10:18 (beside two others), its A1 and both hand-off views at
11:04, the two release runs at 11:47 and the own checks at 12:17. The blocks
half ran from 08:29 to 14:12: the grade's detailed route first (to 10:02),
then A0's (to 11:10), A1's stage to 12:12, the three release runs from about
12:15 to 13:56 beside up to four record runs, and the own checks. A local CI run
(``.ci/run``, clean clone at ``1be7508``, empty home, lowest priority) ran
beside the two detailed routes from 08:52 to 09:31 and passed all 19 steps.

The layout pictures ``runs/g900_routed.png``, ``runs/compact_routed.png`` and
``runs/compact_a1_routed.png`` are now this run's (``make
picture_final``); A0's and A1's are unchanged.

Not run or open
---------------

- The release bars cannot pass while the shift mode's ``set_max_delay`` is
  over ``max_delay_ns`` (``signoff/pending``).
- The grade's build does not repeat from one build to the next (above).
- The DRC deck drew its default window sample only.
- Every figure that involves an SRAM rests on its typical-only view, and
  power and IR drop on 4 mW per SRAM (4.5 mW on the grade), so these are
  estimates.
