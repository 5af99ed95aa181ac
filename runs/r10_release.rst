Run r10: both revisions from one clean checkout, release 1.0
============================================================

Run r10 is ``make signoff RELEASE=1`` from a clean clone at commit
``fdeec77``, with ``build/`` on an empty folder and eight threads. It rebuilt
A0 from the RTL to GDS, made A1 on A0's final database, wrote the GDS XOR and
the hand-off views of both revisions, and ran the project's own checks on
both final databases, in 110 minutes (21:09 to 22:59, detailed route 58 of
them, the A1 stage 21). Its two runs of the sign-off command stopped at once::

    signoff run signoff/genkwa_itp.toml -j 8 --release --record
    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The command compares a release with ``runs/signoff.csv`` and does not write
that record in the same run. Commit ``b5f7a3b`` changes only that flag in
``checks.mk`` (no stage input), and the clone was moved to it without any
stage being rebuilt. On the same build the command then ran four times, each
with ``-j 8``: ``make signoff-record`` and ``make signoff-record-a1`` side by
side, which renewed both revisions' rows of ``runs/signoff.csv``, and, from
the release commit ``4900995`` with that record, ``make signoff-run RELEASE=1`` and
``make signoff-run-a1 RELEASE=1`` side by side.

Rebuild
-------

A0's ``final.def`` is byte for byte the one of run r09, and A1's
``final.def`` the one of run r09b, so the stages repeat exactly at a fixed
thread count. The GDS streams differ only in their time stamps. These are
the checksums of release 1.0's databases, which a later run compares to show
A0 and A1 unchanged:

=================== ================================
Database            md5 of ``final.def``
=================== ================================
A0 (build/flow)     ``146d2619db627c38b2356c2c6177a4ed``
A1 (build/a1)       ``7c681c8e2f74adb94292bc31cb690bcf``
=================== ================================

=================================== ===================== =====================
Item                                A0                    A1
=================================== ===================== =====================
Setup, core_clk, SS (own report)    +107.7 ps             +107.7 ps
Hold, core_clk, FF (own report)     +6.9 ps               +6.9 ps
Setup, shift, SS                    +918.1 ps             +918.1 ps
second_valid registers, SS          +674.9 / +646.9 ps    +434.5 / +444.6 ps
Counter-fed response registers      +356.1 ps, 184 of 190 +341.1 ps, 186 of 190
Cells                               27,351                27,351 (38 spares
                                                          reconnected)
Held route of the changed nets      (reference)           225 s, 0 violations
Repair route of the whole block     (reference)           950 s, 0 violations,
                                                          49 nets moved
V1 pads that change M1              (reference)           0
GDS XOR                             (reference)           empty through M1;
                                                          M2 to M7, V1 to V6
                                                          differ
=================================== ===================== =====================

SRAM read paths use the macro's typical-only view, so every slack that
involves an SRAM is an estimate.

Own checks
----------

=============== ============================== ==============================
Check           A0 ``final.odb``               A1 ``final.odb``
=============== ============================== ==============================
floorplan       pass                           pass
scan            pass                           pass
spares          pass                           pass
slvt            pass (20.56%)                  pass (20.56%)
x_reset         pass                           (A0 sources only)
scan_shift      pass, 16 chains                pass, 16 chains
port_clocks     pass                           pass
a1_metal        FAIL, 145 pads past their pin  (A0 only; the XOR stands in)
gds_xor         (reference)                    pass, and fails on the
                                               moved-M1 copy
=============== ============================== ==============================

The A1 metal check stays in ``signoff/pending``. Its third attempt, ``make
a1-metal-trial`` (commit ``5b3451f``), moves each such pad along its M2
track on a copy of A0, held to the LEF's spacings. On r09's A0 (the same
database) it left 5 of the 145, each within 32 nm of another net's M2 line
end on its track, and the sign-off routing check passed on the copy in 238 s;
its DRC was not run. A0's scripts stay as they were when A1 was cut from A0,
so no move enters A0's flow (``doc/checks.rst``, *A1 metal*).

Clock skew
----------

The sign-off command reports one clock skew, the largest over modes,
corners and clocks, of the spread between the earliest and latest register
clock pin (midpoint of early and late arrival, SRAMs and clock gates left
out). Run r08's record put its 68.5 ps against run r07's 57.2 ps as the SS
figure, but 68.5 ps is the FF value. A separate OpenSTA session on r07's and
r09's ``final.odb`` and ``final.spef`` (outside the project, not committed)
repeated both figures and split them by corner:

=================================== ======== ======== ======== ========
Figure, core_clk, func              r07 SS   r07 FF   r09 SS   r09 FF
=================================== ======== ======== ======== ========
Mean register latency               318.3 ps 190.2 ps 266.8 ps 172.1 ps
Skew, latest minus earliest pin     57.2 ps  52.0 ps  65.8 ps  68.5 ps
=================================== ======== ======== ======== ========

At SS the skew rose by 8.6 ps. The free register tree alone spans about
54 ps in both runs, because a few leaves of ``clkbuf_3_7__f_core_clk_regs``
hang on long wires (``clkbuf_leaf_29_core_clk_regs``, 77 um away behind
42.8 ps of wire), and SLVT tree buffers shorten cell delay but not wire delay.
In r09 the early ends of the bank 0 write and bank 1 compute gate groups lie
11.5 ps below the free tree's earliest pin: the balancing step in
``flow/scripts/cts.tcl`` adds one 16 ps buffer only for a gap of 12 ps or more
and matches group means, not spans, so it left both groups about 10 ps early.
A rebuffered late leaf and a balance by each group's earliest and latest
sink would address both, but A0 is frozen for A1, so neither was built. Hold
(+6.9 ps at FF) and the port register skew (25.9 ps against 62.5 ps) pass.

Hand-off
--------

``make handoff`` wrote nine views for each revision under ``build/handoff``
(database, GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF and the
SDC of both modes), and for A1 the ECO scripts and the XOR report as well. Each Liberty corner was written
in a session of its own: the clock-to-output of ``lookup0_resp_valid`` at the
smallest load is 431.4 ps in the SS view and 263.3 ps in the FF view, so the
fast view does not carry the slow delays.

Sign-off
--------

The record runs gave SIGNOFF PASS for both revisions (28 and 29 checks, the
record itself only written) and changed three A1 figures of
``runs/signoff.csv`` within their tolerance, since r09's A1 rows came from the
held route before the repair route: setup slack 107.682 to 107.656 ps, hold
slack 6.886 to 6.898 ps, wire length 421,386 to 421,387 um. The release runs
at ``4900995`` gave::

    SIGNOFF PASS genkwa_itp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS genkwa_itp-a1: 30 passed; not applicable: antenna, rebuilt, levels, faults

======================== ====================== ======================
Figure (sign-off)        A0                     A1
======================== ====================== ======================
Setup, func, SS/TT/FF    +107.7/+302.8/+364.6   +107.7/+303.5/+364.6
Hold, func, SS/TT/FF     +11.3/+9.8/+6.9        +11.4/+9.8/+6.9
Setup, shift, SS/TT/FF   +918.1/+1,025/+1,084   +918.1/+1,025/+1,084
Hold, shift, SS/TT/FF    +11.3/+9.8/+6.9        +11.4/+9.8/+6.9
IR drop, VDD / VSS       1.89% / 1.54%          1.89% / 1.54%
Clock skew (worst        68.5 ps                68.5 ps
corner), port skew       25.9 ps                25.9 ps
Power, workload, TT      57.87 mW               57.87 mW
Mutants, all / control   29 of 30, 19 of 20     29 of 30, 20 of 20
Frozen, goals            (none frozen)          0 changes; 0 cells
                                                added, moved, resized
DRC                      0 judged markers, 72   0 judged markers, 72
                         of 360 windows         of 360 windows
======================== ====================== ======================

Slacks are in ps. The worst setup path at SS runs from the bank 1 SRAM read
(``u_bank1/u_way0_a/u_ram/rd_out[63]``) to ``u_bank1/result_data_q[69]``,
and rests on the SRAM's typical-only view, so it is an estimate. The worst
hold path at every corner is ``u_events/counter_q[95]`` to
``counter_snapshot_q[95]``. The DRC deck ran on 72 of the die's 360 windows,
as the command samples them; the rest of the die was not checked by it.

Run r11: the one command
------------------------

Commit ``ee938af`` runs the command's two revisions side by side inside
``make signoff``. From a clean clone at that commit, one ``make signoff
RELEASE=1`` (started 00:23, eight threads) rebuilt both revisions with
``final.def`` byte for byte as in run r10, and its release runs, reading the
record of run r10, gave::

    SIGNOFF PASS genkwa_itp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS genkwa_itp-a1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks of that run come after the command runs and had not ended
when this record was written, so run r11 has no own-check results of its
own. Its databases equal run r10's, on which the checks gave the results
above (the A1 metal check failing on A0's 145 pads).

Open
----

- The A1 metal check on A0 fails on 145 pads after three attempts, so the
  block is not signed off as a whole (``signoff/pending``, key
  ``a1_metal``).
- The clock tree's late free leaves and early gate groups were not rebuilt,
  since A0 is frozen for A1.
- A1's pad moves are checked by the sign-off routing check and the sampled
  DRC windows, and by no rule check of their own.
- ``make signoff RELEASE=1`` as one command ended with exit status 2 in run
  r10, because of the refused flag; its command runs were made by their own
  make targets on its build. Run r11 repeats the whole as one command.
