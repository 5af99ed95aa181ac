Run r18: release 1.1.1, the grade signed off with the keyed reference model
==========================================================================

Run r18 is ``make signoff RELEASE=1`` from a clean clone at commit
``bb9059e``, with ``build/`` on an empty folder and eight threads a build,
from 17:15 to 20:02 (167 minutes). It built A0 with A1 on it and the 900 MHz
grade side by side, wrote the GDS XOR and the hand-off views of all three,
ran the sign-off command on the three databases side by side under the
release bars, and then the project's own checks on each. While the builds
ran, the clone moved to commit ``b2135c3``, which adds run r17's record and
takes the grade's four bench rows out of ``signoff/pending`` and changes no
stage input; the command ran at that commit, the release commit. The only
change from release 1.1 (run r16) that the builds or checks read is the
bench's reference model (run r17).

Databases
---------

=================== ==================================== =================================
Database            md5 of ``final.def``                 Same as
=================== ==================================== =================================
A0 (build/flow)     ``146d2619db627c38b2356c2c6177a4ed`` releases 1.0 and 1.1 (runs r10, r16)
A1 (build/a1)       ``7c681c8e2f74adb94292bc31cb690bcf`` releases 1.0 and 1.1 (runs r10, r16)
Grade (build/g900)  ``454aa467879771c7989bbcc14f7276bc`` release 1.1 (runs r15, r16)
=================== ==================================== =================================

The pictures of A0 and the grade equal the committed ``runs/routed.png`` and
``runs/g900_routed.png``. A0's detailed route took 50 minutes; the grade's
waited for it and took about 50 more (its stage time, 99 minutes, counts the wait).

Sign-off, release bars
----------------------

::

    SIGNOFF PASS genkwa_itp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS genkwa_itp-a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS genkwa_itp-900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check passed on all three (20 of 20 items each): no figure of
``runs/signoff.csv`` moved, so the record was not renewed. The four checks
that run the bench, from each configuration's report:

============== =============== ============== ======================== ============================
Configuration  bench           gatesim        coverage                 mutants
============== =============== ============== ======================== ============================
genkwa_itp     12 of 12 runs   24 of 24       100% lines (369 of 369), 29 of 30; 19 of 20 in
                                              100% branches (169/169)  control logic
genkwa_itp-a1  12 of 12 runs   24 of 24       100% lines (374 of 374), 29 of 30; 20 of 20 in
                                              100% branches (171/171)  control logic
genkwa_itp-900 12 of 12 runs   24 of 24       100% lines (369 of 369), 29 of 30; 19 of 20 in
                                              100% branches (169/169)  control logic
============== =============== ============== ======================== ============================

Mutants: one more in each draw was proved equivalent and replaced. The
survivors are numbers 18 (all) and 96 (control) on A0 and the grade, and 18
on A1, as in release 1.0; *Genkwa-ITP project checks*, *Surviving mutants*
gives the proof behind each. The command's figure for the bench's RTL
simulation time (``rtl_simulation_s``, the twelve runs) was 1.46 s (A0),
1.68 s (A1) and 1.43 s (grade), against 1.95, 2.25 and 1.93 s in run r16.

Grade figures from the command, SS unless named (equal to run r16's):

=================================== ===========================================
Figure                              Run r18
=================================== ===========================================
Setup, func, SS / TT / FF           +39.0 / +207.2 / +265.4 ps (SRAM address,
                                    an estimate)
Setup, shift, SS / TT / FF          +779.8 / +886.8 / +945.3 ps
Hold, func and shift, FF            +9.2 ps (SS +14.9, TT +18.3)
Clock skew                          31.5 ps
Port register skew                  11.2 ps
Clock slew                          27.2 ps
Power on the workload, TT           64.95 mW (estimate, 4.5 mW an SRAM)
Static IR drop                      1.97% (13.8 mV)
=================================== ===========================================

Own checks
----------

Make ended with status 2, for A0's a1_metal miss alone, which stands in
``signoff/pending``. Every other own check passed, as in run r16: floorplan,
scan, spares, SLVT, x_reset, scan_shift and port_clocks on A0; the same
with the GDS XOR (and its failing moved-M1 copy) on A1; and on the grade
floorplan, scan, spares, SLVT, scan_shift, port_clocks (worst 17.6 ps from
the register mean, SS and FF) and clock_tree::

    CHECK a1_metal FAIL: 145 fault(s), first: spare input spare_0_inv_1/A: via pad at (11.709, 11.385) um leaves the pin's M1 shape by 198 nm2
    CHECK clock_tree PASS: SS skew 31.5 ps, mean latency 254.7 ps; FF skew 29.1 ps, mean latency 162.8 ps

Not run or not met
------------------

- A0 keeps release 1.0's a1_metal miss (145 pads), so the block is not
  signed off as a whole by its own checks.
- The DRC deck samples 72 of the 360 windows of each die; this run drew the
  default sample only.
