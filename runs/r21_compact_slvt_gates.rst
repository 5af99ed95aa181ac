Run r21: the compact derivative with SLVT clock gates
=====================================================

Run r21 rebuilt the compact derivative from the floorplan with its clock
gates moved to SLVT before the tree (``CLOCK_GATE_VT=SL``, commit
``224715b``), routed it, and ran the ECO, final, GDS and timing stages. The
sign-off command then ran on the final database with ``--record`` (18
figures written to ``runs/signoff.csv``), and the own checks ran on it. The
final DEF's md5 is ``4cd2890dd838e5993926ff77037cca7c``, and the ECO and
final stages run again after the routed repair was switched off (see *Slew
misses*) gave the same file.

Clock tree
----------

The tree stage's window top fell from 308.6 to 277.3 ps, and the routed trim
then took the SS spread from 49.4 to 33.2 ps in six flavour swaps, with the
FF spread at 33.1 ps. The own clock tree check now passes at both corners:

======================================= ================== ==================
Clock tree check, extracted wires       Run r20            Run r21
======================================= ================== ==================
Skew, SS / FF                           30.8 / 34.1 ps     29.7 / 36.2 ps
Mean latency, SS / FF                   271.2 / 170.9 ps   241.3 / 155.7 ps
Verdict (skew below 40 ps, mean at      FAIL (SS mean)     PASS
most 266.8 / 172.1 ps)
Hold buffers                            964                940
======================================= ================== ==================

Routing
-------

Detailed routing took 3,701 s and ended with no violation; global route had
no overflow (28.2% of the resources used). ``make channel-tracks`` on the
routed compact shows that the router took the 289 fill wires up the two
channels beside the crossing on M3 (150 and 139 of them) rather than over the
macros on M5 and M7 as planned. Those channels peak at 0.49 and 0.47 of their
free M3, M5 and M7 tracks (M3 alone 0.64 in channel 2), and the two outer
channels at 0.34.

Sign-off
--------

.. code-block:: none

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 2 pins over; worst u_resolve_queue0/input_target_q[27]$_DFF_P_/SI 0.3578 ns (at most 0.32), u_bank1/_5224_/B 0.3274 ns (at most 0.32)
           fail slew/shift/SS: 2 pins over; the same two pins
   SIGNOFF FAIL genkwa_itp-compact (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

With the new row in ``signoff/pending`` the verdict is open rather than
failed. Every other check passed:

======================================= =============================== ===============================
Figure (sign-off command)               Run r20                         Run r21
======================================= =============================== ===============================
Setup, func, SS / TT / FF               +96.8 / +288.3 / +359.7 ps      +183.6 / +376.2 / +427.3 ps
Hold, func and shift, FF (SS, TT)       +8.8 ps (+10.5, +16.0)          +6.8 ps (+11.7, +9.5)
Setup, shift, SS                        +923.1 ps                       +905.7 ps
Static IR drop, 4 mW per SRAM           2.32% (16.2 mV)                 2.33% (16.3 mV)
Power on the workload, TT (estimate)    57.58 mW                        57.50 mW
Port register skew                      18.6 ps                         19.7 ps
Cell area, utilization                  4,642.1 um2, 68.39%             4,648.0 um2, 68.42%
DRC, router violations                  0, 0                            0, 0
Coverage, mutants                       100% / 100%, 29 of 30,          100% / 100%, 29 of 30,
                                        19 of 20                        19 of 20
Slew over the limit at SS               0                               2 pins
======================================= =============================== ===============================

Setup, power and IR drop rest on the SRAM's typical-only view and the
specification's 4 mW per SRAM, and are estimates. The worst setup path class
at SS is now the SRAM address (+210.2 ps), and the forward data class rose
from +96.8 to +227.1 ps once its clocks arrived 31 ps earlier at the launch.
The own checks passed: floorplan, scan, spares (3.67%, farthest site
13.23 um), SLVT (20.78%), x-reset, scan shift, port clocks, clock tree and
the A1 reserve (+685.5 and +750.5 ps), with both failing cases failing.

Slew misses
-----------

The first pin is the head of a scan chain, driven by its ``scan_in`` port
buffer (``input4334``, a ``BUFx2``) about 150 um away on the south edge,
because the chains are ordered along the tree and the head does not stay
near its pin. The second is a NOR2 that placement put in the east column
beside the macro row, 87 um from its driver in the strip. The ECO stage's
flavour swaps mended nine other pins but not these two.

The ECO stage's routed repair (``ECO_ROUTE=1``) added 20 buffers, but its
incremental detailed route stopped on pins without access points
(``DRT-1231``) on nets it had not touched. With ``ECO_ROUTE_RETRIES=8`` the
stage read the named pins from its log, destroyed their nets' wires and
routed again. Each of the nine tries got further (10, 1, 8, 1, 3, 6, 1 and 12
nets) and the last stopped too, in its first optimization pass, so the
routed repair stays off for the compact and the misses stand in
``signoff/pending``. The retries stay in ``flow/scripts/eco_route.tcl``,
unused unless that setting is given.

Not run: a whole-die detailed route with the guides kept, and a chain order
that keeps each head near its pin. Either is the next attempt.
