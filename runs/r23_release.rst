Run r23: release 1.2, four builds with the compact derivative
=============================================================

Run r23 is ``make signoff RELEASE=1`` from a clean clone at commit
``316c6bf``, with ``build/`` on an empty folder and eight threads a build,
from 02:38 to 07:17 (279 minutes). It built the compact derivative first, and A0 with A1
on it and the 900 MHz grade once the compact's detailed route had begun; the
three detailed routes took turns. It wrote the GDS XOR and the hand-off
views of all four, ran the sign-off command on A0, A1 and the grade side by
side under the release bars and then on the compact, and then the project's
own checks on each.

While the builds ran, the compact's sign-off record was written from the
clone's compact database (``--record``, 18 figures) and committed with the
compact's slew row taken out of ``signoff/pending`` (commit ``7fef3aa``),
and the clone moved to that commit, which changes no stage input. The
command ran at that commit, the release commit.

Databases
---------

=================== ==================================== =================================
Database            md5 of ``final.def``                 Same as
=================== ==================================== =================================
A0 (build/flow)     ``146d2619db627c38b2356c2c6177a4ed`` releases 1.0 to 1.1.1 (runs r10, r16, r18)
A1 (build/a1)       ``7c681c8e2f74adb94292bc31cb690bcf`` releases 1.0 to 1.1.1 (runs r10, r16, r18)
Grade (build/g900)  ``454aa467879771c7989bbcc14f7276bc`` releases 1.1 and 1.1.1 (runs r16, r18)
Compact             ``e1a47ba41ad0093975458ab04a5e1017`` its sign-off record (written at ``7fef3aa``)
=================== ==================================== =================================

Sign-off, release bars
----------------------

::

    SIGNOFF PASS genkwa_itp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS genkwa_itp-a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS genkwa_itp-900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS genkwa_itp-compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check passed on all four (20 of 20 items each). The bench (12
runs), gate-level runs (24), coverage (100% of lines and branches) and
mutants (29 of 30, 19 of 20 in control logic on A0, the grade and the
compact; 20 of 20 on A1) passed on each. A0's detailed route took its turn
after the compact's, and A1's ECO route waited for the grade's, so A1 ended
at 06:07; the three command runs then took 33 minutes side by side and the
compact's 30 more.

Compact
-------

The compact's global route stage now repairs slew to 30% below the limit
and again after its second hold round (run r22). Its figures from the
command, SS unless named; the SRAM paths, power and IR drop are estimates:

=================================== ================== ==================
Figure                              Run r21            Run r23
=================================== ================== ==================
Verdict                             27 pass, electrical SIGNOFF PASS, 29
                                    fails (two slew    checks
                                    pins)
Setup, func, SS / TT / FF           +183.6 / +376.2 /  +221.8 / +351.4 /
                                    +427.3 ps          +409.5 ps
Setup, shift, SS / TT / FF          +905.7 ps at SS    +897.3 / +1,011.7 /
                                                       +1,076.4 ps
Hold, func and shift, FF (SS, TT)   +6.8 ps (+11.7,    +7.3 ps (+15.3,
                                    +9.5)              +16.0)
Worst signal slew, SS               0.3578 ns          0.2899 ns
Clock skew (command's figure)       -                  33.1 ps
Port register skew                  19.7 ps            15.0 ps
Clock slew                          -                  32.1 ps
Power on the workload, TT           57.50 mW           57.53 mW (50.77 mW
                                                       in the SRAMs)
Static IR drop, VDD / VSS           2.33% (16.3 mV)    2.32% (16.3 mV) /
                                                       1.86% (13.0 mV)
Utilization at sign-off             68.42%             68.56% (27,427 cells)
Wire length                         397,491 um         394,983 um
DRC, router violations              0, 0               0, 0
Coverage, mutants                   100% / 100%, 29 of 100% / 100%, 29 of
                                    30 and 19 of 20    30 and 19 of 20
=================================== ================== ==================

Global route had no overflow (28.01% of the resources used). Detailed
routing took 4,476 s beside the other builds' stages and ended with no
violation. The ECO stage found no pin over its slew limit and trimmed the
clock tree in four flavour swaps; its worst setup and hold were +149.6 and
+7.3 ps. ``make handoff-compact`` wrote all nine views.

Own checks
----------

Make ended with status 2, for A0's a1_metal miss, which stands in
``signoff/pending``, and the compact's clock tree check. Every other own
check passed:

- A0: floorplan, scan, spares, SLVT, x_reset, scan_shift and port_clocks.
- A1: the same with the GDS XOR (and its failing moved-M1 copy).
- Grade: floorplan, scan, spares, SLVT, scan_shift, port_clocks and
  clock_tree (SS 31.5 ps and 254.7 ps, FF 29.1 ps and 162.8 ps).
- Compact: floorplan (66.74% of the core placed, 68.56% after the tree),
  scan (6,496 of 6,496 registers on 16 chains), spares (70 groups, 3.64% of
  4,682.7 um2, farthest site 13.23 um), SLVT (20.60% of the cells), x_reset,
  scan_shift (1,599 shift cycles), port_clocks, the A1 reserve (+683.1 and
  +740.4 ps at SS against 180 ps) and the three failing cases (reserve at
  179.9 ps, spares without the groups beside the macro row).

::

    CHECK a1_metal FAIL: 145 fault(s), first: spare input spare_0_inv_1/A: via pad at (11.709, 11.385) um leaves the pin's M1 shape by 198 nm2
    CHECK clock_tree FAIL: SS skew 37.7 ps, mean latency 241.0 ps; FF skew 41.0 ps, mean latency 155.1 ps (skew 41.0 ps not below 40.0 ps) (bars: skew below 40 ps, mean at most 266.8 ps SS, 172.1 ps FF)

The compact has 958 hold buffers in its final database.

Not run or not met
------------------

- The compact's clock tree check misses the FF skew aim: 41.0 ps against
  below 40 ps. The routed trim measured the FF spread by the early
  arrivals, which read it at 39.0 ps.
- A0 keeps release 1.0's a1_metal miss (145 pads), so the block is not
  signed off as a whole by its own checks.
- The DRC deck samples 72 of the 360 windows of A0's die and 52 of the 260
  of the compact's; this run drew the default sample only.
