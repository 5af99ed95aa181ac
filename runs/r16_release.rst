Run r16: release 1.1 with the grade's trimmed tree, three builds from one clean checkout
========================================================================================

Run r16 is ``make signoff RELEASE=1`` from a clean clone at commit
``f47c6dc``, with ``build/`` on an empty folder and eight threads a build. It
is release 1.1's run again after run r15 added the routed clock trim to the
grade's ECO stage, and it replaces run r14 as release 1.1's record. As in run
r14 it built A0 with A1 on it and the 900 MHz grade side by side, wrote the
GDS XOR and the hand-off views of all three, ran the sign-off command on the
three databases side by side and then the project's own checks on each.
While the builds ran, the clone was moved to commit ``c4b5082``, which adds
run r15's record and the grade's renewed row of ``runs/signoff.csv`` and
changes no stage input, so that the release runs could compare the grade
with its record.

Databases
---------

=================== ==================================== =================================
Database            md5 of ``final.def``                 Same as
=================== ==================================== =================================
A0 (build/flow)     ``146d2619db627c38b2356c2c6177a4ed`` release 1.0 (run r10), run r14
A1 (build/a1)       ``7c681c8e2f74adb94292bc31cb690bcf`` release 1.0 (run r10), run r14
Grade (build/g900)  ``454aa467879771c7989bbcc14f7276bc`` run r15
=================== ==================================== =================================

The grade's ECO made the same two swaps as in run r15. The whole run took
188 minutes (13:00 to 16:08): the builds 147, A0's detailed route first and
the grade's once it had ended, then A1's ECO route; the three command runs
about 40 minutes side by side; then the own checks. The pictures of A0 and
the grade equal the committed ``runs/routed.png`` and ``runs/g900_routed.png``.

Sign-off, release bars
----------------------

::

    SIGNOFF PASS genkwa_itp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS genkwa_itp-a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL genkwa_itp-900 (not signed off): 25 passed; failed: bench, coverage, mutants,
    gatesim; not applicable: frozen, antenna, rebuilt, levels, faults

A0 and A1 give release 1.0's verdicts on release 1.0's databases. The grade
passes every check but the four that run the locked bench under its clocks
(the reference model's ordering limit, run r13), which the release bars do
not let stand as open. The record check passed: its figures equal run r15's
record. Grade figures from the command, SS unless named:

=================================== ===========================================
Figure                              Run r16
=================================== ===========================================
Setup, func, SS / TT / FF           +39.0 / +207.2 / +265.4 ps (SRAM address,
                                    an estimate)
Setup, shift, SS                    +779.8 ps
Hold, func and shift, FF            +9.2 ps (SS +14.9, TT +18.3)
Clock skew, mean latency            31.5 ps, 254.7 ps
Port register skew                  11.2 ps
Clock slew                          27.2 ps
Power on the workload, TT           64.95 mW (estimate, 4.5 mW an SRAM)
Static IR drop                      1.97%
=================================== ===========================================

Own checks
----------

Make ended with status 2, for the grade's command run under the release bars
and for A0's a1_metal miss, both listed in ``signoff/pending``.

================== ================================ ==================== ===========================
Check              A0                               A1                   900 MHz grade
================== ================================ ==================== ===========================
floorplan          pass                             pass                 pass, 0 of 1,428 ports and
                                                                         0 of 8 macros differ from
                                                                         A0
scan               pass                             pass                 pass, 16 chains, 6,548 of
                                                                         6,548 registers
spares             pass                             pass                 pass, 3.69%
SLVT               pass                             pass                 pass, 20.59%
x_reset            pass                             (A0's RTL)           (A0's RTL)
scan_shift         pass                             pass                 pass
port_clocks        pass                             pass                 pass, worst 17.6 ps from
                                                                         the register mean (SS, FF)
a1_metal           **fail**, 145 pads (pending)     (XOR instead)        (not applicable)
gds_xor            (reference)                      pass, and fails on   (not applicable)
                                                    the moved-M1 copy
clock_tree         (release 1.0's tree)             (A0's tree)          pass: SS 31.5 ps, mean
                                                                         254.7 ps; FF 29.1 ps,
                                                                         mean 162.8 ps
================== ================================ ==================== ===========================

Release 1.0's tree measured 65.8 and 68.5 ps of skew at SS and FF with mean
latencies of 266.8 and 172.1 ps (run r14, the same A0 database). The grade
has 985 hold buffers (A0: 1,064), and no group is skewed on purpose.

Not run or not met
------------------

- The grade is not signed off: its bench, gatesim, coverage and mutants
  checks fail on the locked model's enumeration limit. Outside the project,
  a copy of the model with a larger limit passes the failing run on the RTL
  (run r13) and on both netlists of this database (run r15).
- A0 keeps release 1.0's a1_metal miss.
- Coverage and mutants of the grade's configuration were not measured. The
  same RTL gives 100% and 29 of 30, 19 of 20 under the 800 MHz clocks.
- The DRC deck samples 72 of the 360 windows of each die. On the grade's
  database (main's build, the same ``final.def``) two more draws
  (``--only drc --seed 2`` and ``--seed 3``) passed as well.
