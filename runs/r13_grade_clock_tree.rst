Run r13: the 900 MHz grade's clock tree
=======================================

Run r12 placed the grade with every path class above its mark and routed it
with release 1.0's tree, which measured 78.5 ps of skew at SS and 76.7 ps at
FF on the routed block (``make check-clock-tree``). Run r13 rebuilt the tree
stage for the grade (``GRADE=900`` in ``flow/scripts/cts.tcl``) and took the
new tree through global and detailed route. The 800 MHz path of the script is
unchanged: with ``GRADE`` unset it writes a ``10_cts.odb`` byte for byte equal
to run r10's from run r10's placement.

Measurement
-----------

``scripts/report_clock_tree.sh`` counts every ``core_clk`` register clock pin
(6,485) and the eight SRAM clock pins, one corner a session, and takes a
pin's latency as the midpoint of its early and late arrival. On release 1.0
it gives the sign-off command's own skew and latency.

================================= ===================== =====================
Release 1.0, run r10 final.odb    SS                    FF
and final.spef
================================= ===================== =====================
Skew, every pin                   65.8 ps               68.5 ps
Skew, registers alone             65.8 ps               68.5 ps
Mean latency                      266.8 ps              172.1 ps
Earliest pin                      ``u_bank0/write_data  ``u_bank1/compute_
                                  _q[123]`` (write      slots1_q[145]``
                                  gate), 233.2 ps       (compute gate),
                                                        144.9 ps
Latest pin                        ``spare_67_flop0``    the same, 213.4 ps
                                  (``clkbuf_leaf_29``),
                                  299.0 ps
================================= ===================== =====================

The SRAM pins lie inside the register range there (250.6 to 273.4 ps at SS),
so both skew figures agree. The check fails on this database, as it must.

Causes and fixes
----------------

Release 1.0's free register tree alone spanned about 54 ps. The builder's
last-level buffers drive leaves more than 100 um apart, and a leaf hung at
the far end of such a net sees 40 to 55 ps of wire (``clkbuf_leaf_29``
behind 42.8 ps in run r10, ``clkbuf_leaf_30`` behind 94.6 ps of buffer delay
in run r12's tree). The grade's tree splits every last-level buffer whose
leaves span more than 120 um into two on the same input net (three were
split), and moves every such buffer that stands more than 10 um off the
centre of its leaves (17 of 78).

The balancing step of release 1.0 brought each clock gate group and SRAM to
the mean arrival of the free registers in 16 ps steps, so a group whose mean
lay less than 12 ps early got nothing and a group's spread was never seen.
The grade's step treats every clock gate, every SRAM and every free-tree
branch as a group with an earliest and a latest sink, finds the lowest top
that bypassing the builder's delay buffers can reach (four were bypassed),
and brings every group inside a 30 ps window below it with buffers sized in
place (14 to 31 ps each at SS). The SRAMs hang on one trunk buffer a side,
beside the first-level tree buffer, instead of on level-two tree nets, whose
long wires had delayed three subtrees by 10 to 17 ps.

Register groups go to the window's early end, and the SRAMs to its late end.
With the SRAMs at the early end the SRAM address class fell from +69.2 to
+47.8 ps at global route while the SRAM read rose from +145.7 to +163.3 ps,
since both classes meet at the SRAM clock pin. Moving the SRAMs to the late
end of the same window costs no skew outside it and brought the address back
to +70.6 ps, with the read at +149.3 ps. No group is skewed outside the
window, so the check's list of groups skewed on purpose is empty.

Tree stage and global route
---------------------------

Wires estimated from the placement; slacks in ps at SS (setup) and FF (hold).

=================================== ============= ============= =============
Figure                              r12 tree      Window, SRAMs Window, SRAMs
                                    (release 1.0) early         late (r13)
=================================== ============= ============= =============
Skew, SS / FF, every pin            88.5 / 82.7   28.4 / 32.7   30.6 / 36.8
Mean latency, SS / FF               275.2 / 175.4 265.0 / 167.6 265.0 / 167.6
Balance buffers, bypassed delay     18, 0         8, 4          12, 4
buffers
Hold buffers after the tree         725           694           694
Setup / hold after tree repair      +15.2 / -3.4  +50.1 / +8.5  +73.0 / +9.4
Setup / hold after global route     +25.1 / +15.0 +23.5 / +15.0 +19.0 / +13.8
repair (global-route wires)
SRAM read, global route             +145.7        +163.3        +149.3
SRAM address and control            +69.2         +47.8         +70.6
Forward data                        +155.7        +232.7        +182.7
Fill input half                     +101.2        +85.9         +85.9
Lookup inputs                       +94.6         +88.3         +88.3
Overflow                            0             0             0
=================================== ============= ============= =============

The class rows come from ``make timing`` on ``11_grt.odb`` (wires estimated
from the placement), the two slack rows above them from the stages' own logs
(global-route wires). The middle column was a trial at global route and was
not routed.

Detailed route and sign-off
---------------------------

The new tree was routed with 0 violations left, and
the routed ECO found no hold endpoint under its 10 ps margin (the grade's
margin, raised from 6 ps after run r12's sign-off read its worst hold 3 ps
below the flow's own figure). The sign-off command then ran on the database
with ``--record`` (``make signoff-record GRADE=900``, commit ``7831489``),
which wrote the grade's row of ``runs/signoff.csv``::

    SIGNOFF OPEN genkwa_itp-900 (not signed off): 24 passed; open: bench, coverage,
    mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

The r12 column is the same command without ``--record`` on run r12's routed
database (release 1.0's tree). Setup at SS and hold at FF in ps, from the
command unless a script is named; SRAM paths are estimates.

=================================== ===================== =====================
Figure                              Run r12 (release 1.0  Run r13 (grade tree)
                                    tree)
=================================== ===================== =====================
Setup, func, SS / TT / FF           +30.2 / - / -         +39.0 / +206.8 /
                                                          +265.9
Setup, shift, SS                    -                     +779.8
Hold, func and shift, FF            +3.9, ``scan_in[9]``  +8.3, ``resolve0_
                                    to a scan input       target[31]`` (SS
                                                          +12.4, TT +15.4)
Core clock skew, SS / FF            78.5 / 76.7           42.7 / 30.7
(``check-clock-tree``, every pin)
Mean core clock latency, SS / FF    264.5 / 170.4         252.7 / 162.1
Hold buffers                        974                   985
Port register skew, SS (limit       -                     22.8 ps
55.6 ps)
Worst slew, SS (limit 0.32 ns)      -                     0.3145 ns
Static IR drop, VDD / VSS           -                     1.97% / 1.71%
(4.5 mW per SRAM)
Power, workload, TT (estimate)      65.14 mW              64.96 mW
Cell area                           4,724.9 um2           4,697.5 um2
=================================== ===================== =====================

The release 1.0 figures at 800 MHz were 65.8 and 68.5 ps of skew and 266.8
and 172.1 ps of mean latency (run r10), and 1,064 hold buffers. The grade's
latency is 14.1 ps lower at SS and 10.0 ps at FF. The chains are still cut
along the tree, with 5,946 of the 6,532 core hops inside one leaf and 56
between clock groups.

Each class at SS, placed (run r12, the same placement) and signed off (the
flow's ``make timing_final``, whose worst path equals the command's):

=========================== ============ ============ ========
Path class                  Placed       Routed       Lost
=========================== ============ ============ ========
SRAM read (estimate)        +192.0       +108.3       83.7
SRAM address and control    +92.6        +39.0        53.6
(estimate)
SRAM write data (estimate)  +235.6       +230.4       5.2
Forward select              +677.7       +592.6       85.1
Forward data                +257.5       +146.5       111.0
Fill input half             +333.8       +98.9        234.9
Fill output half            +389.0       +306.2       82.8
Lookup inputs               +386.0       +104.3       281.7
=========================== ============ ============ ========

The cell area is 4,697.5 um2 of standard cells (49.5% of the core with the
macros after the tree, against the 50% bound at placement, where it was
48.22%), and 20.60% of the cells are SLVT (cap 25%).

The SRAM view is typical only, under a 10% derate, while the logic of the
bank read slows by 1.49 from TT to SS. If the macro's clock-to-output and
setup scaled from typical by 1.3 to 1.5 like the logic, the read class would
lose about 44 to 87 ps and the address class about 15 to 25 ps more
(*Genkwa-ITP floorplan*, *900 MHz speed grade*), which leaves the read at
+21 to +64 ps and the address at +14 to +24 ps. These are estimates.

Own checks on the routed grade
------------------------------

``make checks-grade GRADE=900 CHECK_DB=build/g900/flow/final.odb``: floorplan
(pins and macros equal to the 800 MHz block's, 0 of 1,428 ports and 0 of 8
macros differ), scan (16 chains), spares, SLVT (20.60%), scan shift and port
clocks pass. The clock tree check fails at SS::

    CHECK clock_tree FAIL: SS skew 42.7 ps, mean latency 252.7 ps (skew 42.7 ps not
    below 40.0 ps); FF skew 30.7 ps, mean latency 162.1 ps

At the tree stage the same script read 30.6 ps at SS on wires estimated from
the placement. Routing moved the groups by 4 to 29 ps against that estimate
(18.3 ps on average), least for the resolution queue 0 entry gates, which
now end latest (271.0 ps), and most for a few free leaves and the entry gate
of queue 1's entry 18, which ends earliest (228.2 ps). The balancing uses
only the placement's wires, so a spread of that size is not seen. The miss
stands in ``signoff/pending`` (``clock_tree``). Next steps are to balance on
global-route wires or to narrow the window by the measured spread.

The bench under the grade's clocks
----------------------------------

The command's bench, gatesim, coverage and mutants checks run the locked
bench with the grade's clock periods (core 1.111 ns, fabric 2.5 ns). One of
the twelve runs, random seed 2, fails on the RTL and on both netlists at the
same point::

    BENCH FAIL at 2202.872 ns (core edge 1981, fabric edge 880): port 0 lookup 793
    (key 02c3c0, accepted 1977) answered hit 1bee5c6fdacf second 2e455ce35983; allowed:
    BENCH FAIL: the order model hit its enumeration limit 1 times

Every one of its 26 errors has an empty allowed list. The reference model
enumerates the orders in which pending resolutions may have been applied to a
set, and gives up past 3,000 configurations. A copy of the model with the
limit at 300,000, built and run outside the project with the same Verilator
command, passes all twelve runs at 1.111 ns and random seed 2 at 1.25 ns, so
the design answers within the model's allowed set once the set is complete.
The bench is locked for this work, so the run stays a listed miss, and since
coverage and mutants need every unmutated run to pass, they cannot run under
the grade's clocks. Both measure the same RTL under the 800 MHz clocks (run
r10: 100% of lines and branches; 29 of 30 and 19 of 20 control mutants). The
netlist runs were not repeated with the larger limit.
