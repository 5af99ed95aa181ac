Run r14: release 1.1, three builds from one clean checkout
==========================================================

Run r14 is ``make signoff RELEASE=1`` from a clean clone at commit
``7831489``, with ``build/`` on an empty folder and eight threads a build. It
built A0 with A1 on it and the 900 MHz grade side by side
(``release-builds``, detailed routes taking turns), wrote the GDS XOR and the
hand-off views of all three, then ran the sign-off command on the three
databases side by side and the project's own checks on each. While the
builds ran, the clone was moved to commit ``c230b97``, which adds the grade's
row to ``runs/signoff.csv`` (from run r13's record run) and changes no stage
input, so that the release runs could compare the grade with its record.

Databases
---------

=================== ==================================== =====================
Database            md5 of ``final.def``                 Same as
=================== ==================================== =====================
A0 (build/flow)     ``146d2619db627c38b2356c2c6177a4ed`` release 1.0 (run r10)
A1 (build/a1)       ``7c681c8e2f74adb94292bc31cb690bcf`` release 1.0 (run r10)
Grade (build/g900)  ``b89e818eda468a22358c6da23afc56ac`` run r13
=================== ==================================== =====================

The builds took 151 minutes (08:28 to 10:59): A0's detailed route 55 minutes,
the grade's 56 once A0's had ended, and A1's ECO route after them. The three
command runs took 40 to 45 minutes side by side.

Sign-off, release bars
----------------------

::

    SIGNOFF PASS genkwa_itp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS genkwa_itp-a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL genkwa_itp-900 (not signed off): 25 passed; failed: bench, coverage, mutants,
    gatesim; not applicable: frozen, antenna, rebuilt, levels, faults

A0 and A1 give release 1.0's verdicts on release 1.0's databases. The grade
passes every check but the four that run the locked bench under its clocks,
which the release bars do not let stand as open (run r13 gives the cause).
Its figures equal its record of run r13, with which the release compared
them: setup +38.98 ps at SS (the SRAM address, an estimate), hold +8.3 ps at
FF in both modes, 64.96 mW, static IR drop within 3%.

Own checks
----------

The own checks ran after the command on each final database. Make ended with
status 2, for the grade's command run under the release bars and for the two
own-check misses that stand in ``signoff/pending``.

================== ================================ ==================== ===========================
Check              A0                               A1                   900 MHz grade
================== ================================ ==================== ===========================
floorplan          pass                             pass                 pass, 0 of 1,428 ports and
                                                                         0 of 8 macros differ from
                                                                         A0
scan               pass                             pass                 pass
spares             pass                             pass                 pass, 3.69%, 13.76 um
SLVT               pass                             pass                 pass, 20.60%
x_reset            pass                             (A0's RTL)           (A0's RTL)
scan_shift         pass                             pass                 pass
port_clocks        pass                             pass                 pass
a1_metal           **fail**, 145 pads (pending)     (XOR instead)        (not applicable)
gds_xor            (reference)                      pass, and fails on   (not applicable)
                                                    the moved-M1 copy
clock_tree         (before column, below)           (A0's tree)          **fail** at SS, 42.7 ps
                                                                         (pending); FF 30.7 ps
================== ================================ ==================== ===========================

The clock tree script on this run's A0 database, which is release 1.0's,
gives the before column: 65.8 ps of skew at SS and 68.5 ps at FF, mean
latency 266.8 and 172.1 ps. The grade's tree gives 42.7 and 30.7 ps, mean
latency 252.7 and 162.1 ps, with 985 hold buffers (A0: 1,064).

Not run or not met
------------------

- The grade is not signed off. Its bench, gatesim, coverage and mutants
  checks fail on the locked model's enumeration limit (run r13), and the
  clock tree aim is missed by 2.7 ps at SS.
- A0 keeps release 1.0's a1_metal miss.
- Coverage and mutants of the grade's configuration were not measured. The
  same RTL gives 100% and 29 of 30, 19 of 20 under the 800 MHz clocks.
- The DRC deck samples 72 of the 360 windows of each die, as the command
  runs it.
