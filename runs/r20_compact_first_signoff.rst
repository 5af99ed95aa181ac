Run r20: the compact derivative routed and signed off once
==========================================================

Run r20 routed run r19's global route (commit ``423ee5f``), ran the ECO,
final, GDS and timing stages (``make gds timing_final clocks_final reserve
picture_final OUTLINE=compact``), then the sign-off command on
``genkwa_itp-compact`` without the release bars and the compact's own checks
(``make checks-compact OUTLINE=compact``) at commit ``cacf509``. The final
DEF's md5 is ``6ca624f6dde0ffd891b0a6b65bbb2cb4``.

Routing
-------

Detailed routing took 3,758 s on eight threads, against 2,982 s for A0 in run
r18, and ended with no violation. Its first optimization passes left more
violations than A0's (16,191, 3,118 and 2,355 against 13,265, 2,191 and
1,621), and the later passes cleared them in the same number of iterations.

Sign-off
--------

The command passed 28 checks and failed one, ``record``, because
``runs/signoff.csv`` had no row for ``genkwa_itp-compact`` yet:

.. code-block:: none

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for genkwa_itp-compact: run once with --record, and commit it
   SIGNOFF FAIL genkwa_itp-compact (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

No row was recorded from this run, because the tree was rebuilt after it
(see *Clock tree*).

======================================= =============================== ===============================
Figure (sign-off command)               Compact, run r20                A0, run r18
======================================= =============================== ===============================
Die area                                24,787.4 um2                    34,137 um2
Utilization (the command's figure)      68.39%                          -
Setup, func, SS / TT / FF               +96.8 / +288.3 / +359.7 ps      +107.7 / +302.8 / +364.6 ps
Hold, func and shift, FF (SS, TT)       +8.8 ps (+10.5, +16.0)          +6.9 ps (+11.3, +9.8)
Setup, shift, SS                        +923.1 ps                       +918.1 ps
Static IR drop, 4 mW per SRAM           2.32% (16.2 mV), 12 feed points 1.89% (13.2 mV), 15
                                        a net                           feed points a net
Power on the workload, TT (estimate)    57.58 mW                        57.87 mW
Port register skew                      18.6 ps                         25.9 ps
Cell area                               4,642.1 um2                     4,693.2 um2
DRC, router violations                  0, 0                            0, 0
Coverage, lines / branches              100% / 100%                     100% / 100%
Mutants, all / control                  29 of 30, 19 of 20              29 of 30, 19 of 20
======================================= =============================== ===============================

The worst setup path is the forward data class at SS, from
``u_bank1/compute_forward_q[0]`` to ``u_bank1/write_data_q[135]`` through
15 logic levels, as at the tree stage of run r19. Setup slack and IR drop
rest on the SRAM's typical-only view and the specification's 4 mW per SRAM
and are estimates. The IR drop came close to the compact plan's scaled
figure of about 16.5 mV.

Own checks
----------

Floorplan, scan, spares (70 groups, 3.67% of 4,642.1 um2, farthest site
13.17 um), SLVT (20.69%), x-reset, scan shift, port clocks and the A1
reserve (+673.6 and +725.2 ps on the two second_valid registers) passed, and
the failing cases of the spares and reserve checks failed as they must. The
clock tree check failed on the mean latency at SS alone:

.. code-block:: none

   CHECK clock_tree FAIL: SS skew 30.8 ps, mean latency 271.2 ps (mean latency 271.2 ps above 266.8 ps); FF skew 34.1 ps, mean latency 170.9 ps

Clock tree
----------

The routed trim of the ECO stage, narrowing the wider corner, took the SS
spread from 49.2 to 33.3 ps in seven flavour swaps, with the FF spread at
33.1 ps. The tree's mean stayed high because its window top, set by the group
of ``u_bank1/u_compute_gate`` at 308.6 ps (tree-stage estimate), has no
delay above it to bypass, and the 56 clock gates were RVT
(``ICGx1_ASAP7_75t_R``). On a copy of run r19's placement, the tree stage
with the gates moved to SLVT before the tree is built (``CLOCK_GATE_VT=SL``)
gave:

======================================= ================== ==================
Tree stage, placement wires             RVT gates (r19)    SLVT gates
======================================= ================== ==================
Window top                              308.6 ps           277.3 ps
Delay buffers bypassed                  6                  6
Balance buffers                         44                 32
Clock tree check, SS skew / mean        37.5 / 269.1 ps    36.3 / 242.5 ps
Clock tree check, FF skew / mean        49.7 / 167.8 ps    41.1 / 154.5 ps
======================================= ================== ==================

The compact's setting now moves the gates to SLVT, which adds 56 cells to
the SLVT count, and the block is rebuilt from the floorplan in the next run.
