Run r15: the grade's clock tree trimmed on its extracted wires
==============================================================

Run r13 left the 900 MHz grade's routed core clock skew at 42.7 ps at SS
against the 40 ps aim (30.7 ps at FF), after the tree stage had read 30.6 ps
on wires estimated from the placement. Run r15 first measured how far each
kind of wire estimate misses the extracted wires of that tree, and then
trimmed the routed tree on its extracted wires in the routed ECO stage, by
cell flavour, with no wire changed. It started from run r13's routed
database (``12_route.odb`` and ``12_route.spef`` of the release run r14,
which are byte for byte run r13's), so only the ECO stage and the stages
after it ran again. The change is ``flow/scripts/clock_balance.tcl``, sourced
by ``flow/scripts/eco.tcl`` with ``GRADE=900`` only, at commit ``f47c6dc``.

How well an estimate predicts the extracted tree
------------------------------------------------

``scripts/report_clock_tree.sh`` measured run r13's tree on the tree stage's
database (``10_cts.odb``) with the clock wires estimated at several
resistances and capacitances (``CHECK_CLOCK_RC``), and on the global-route
database (``11_grt.odb``) with the wires of a global route
(``CHECK_PARASITICS=global_route``). ``scripts/clock_tree_compare.py`` then
took each group's mean latency on the extracted wires (run r13's
``final.spef``) less its estimate, at SS. A group is a clock gate's
registers, a free-tree leaf buffer's registers, or one SRAM.

=================================== ======== ======== ======== ========= =========
Clock wire estimate                 Mean     Spread   Least    Most      Most less
                                                                         least
=================================== ======== ======== ======== ========= =========
Placement, M5 (the flow's)          -16.7    6.5      -28.6    -4.8      23.8
Placement, M6                       -10.5    5.8      -21.5    +4.3      25.8
Placement, M7                       -1.1     5.5      -11.2    +14.0     25.2
Placement, 12 ohm/um, 0.16 fF/um    -5.1     5.6      -15.6    +9.8      25.4
Placement, 8 ohm/um, 0.16 fF/um     -1.1     5.8      -11.1    +17.7     28.8
Global route (flow's layers and     -27.3    6.8      -44.9    -15.4     29.5
adjustment)
=================================== ======== ======== ======== ========= =========

Figures in ps. Every estimate puts the groups 24 to 30 ps apart in their
error, and the global route's does no better than the placement's, so no
wire setting of the tree stage could have kept a 30 ps window below 40 ps
on the routed block. With the flow's estimate the free-tree leaves came out
20.3 ps early on average, the clock gates 10.9 ps and the SRAMs 24.9 ps
(the SRAM trunks hang beside the free tree's first buffers). No estimate of
this section was carried into the flow.

The trim
--------

The ECO stage reads the routed block's SPEF at SS and FF and, before its
hold swaps, trims the tree. Each step takes the groups that end within
0.5 ps of the latest late arrival at SS and those that start within 0.5 ps
of the earliest, and tries every cell on their clock paths (up to the port,
and a gate's tree below it) in its other flavours: faster for the late
groups, slower for the early ones. It keeps the swap that narrows the spread
of late arrivals most or, at the same spread, leaves fewest groups at its
ends, while the block's worst setup slack stays within 1 ps and the worst
hold slack above 0 ps (the hold swaps that follow bring hold to the 10 ps
margin). It stops at a spread of 34 ps, and the spread of early arrivals at
FF may not pass 36 ps. Flavours of one cell share the layout, so no wire
moves, and the SPEF stays valid.

A first version tried only each group's own cells (its clock gate, the
tree below the gate, its leaf buffer, and single-load buffers above). It
made five swaps (four queue entry gates from RVT to LVT, one gated leaf
buffer from SLVT to LVT) and stopped at a spread of 40.7 ps of late
arrivals: the two entry gates of lookup port 1 were tied at the early end,
and only the delay buffer they share could move them together. That version
was not kept. The kept version, with the whole path, made two swaps:

=============================== ============ ======== ==================================
Cell                            From         To       For
=============================== ============ ======== ==================================
``clkbuf_leaf_13_core_clk``     SLVT         RVT      queue 1 entry 18 gate (earliest),
                                                      it also feeds the event holding gate
``clkbuf_0_core_clk_regs``      SLVT         RVT      every free-tree leaf and the two
                                                      SRAM trunks
=============================== ============ ======== ==================================

The spread of late arrivals at SS went from 46.5 to 32.3 ps in the stage's
own figures (ECO log, 147 s for the stage). Against run r13 the free-tree
leaves and the SRAMs moved 9.2 ps later at SS and 2.9 ps at FF, the two
gates below ``clkbuf_leaf_13_core_clk`` 14.3 ps later at SS, and the other
gates by 0.1 ps or less.

Result
------

``make check-clock-tree GRADE=900`` on the new ``final.odb`` and
``final.spef``, before (run r13) and after:

=============================== =========================== ===========================
Figure                          Run r13                     Run r15
=============================== =========================== ===========================
Skew, SS / FF, every pin        42.7 / 30.7 ps              31.5 / 29.1 ps
Mean latency, SS / FF           252.7 / 162.1 ps            254.7 / 162.8 ps
Earliest pin, SS                queue 1 entry 18 gate,      queue 0 entry 13 gate,
                                228.2 ps                    241.0 ps
Latest pin, SS                  queue 0 entry 14 gate,      ``read_select_q[8]`` of
                                271.0 ps                    queue 0 (leaf 30), 272.6 ps
Groups skewed on purpose        none                        none
Verdict                         FAIL (SS)                   PASS
=============================== =========================== ===========================

The latency stays below release 1.0's 266.8 and 172.1 ps. The sign-off
command's timing groups on the same database (``signoff run
signoff/genkwa_itp_900.toml --only timing,clocks,electrical``, its own
output folder) read clock skew 31.5 ps and mean latency 254.7 ps, setup
+39.0 ps at SS, +207.2 at TT and +265.4 at FF, shift +779.8 ps at SS,
hold +9.2 ps at FF in both modes (+14.9 at SS, +18.3 at TT), port register
skew 11.2 ps, and clock slew 27.2 ps.

Path classes at SS (``make timing_final GRADE=900``), slack in ps:

=========================== ============ ============
Path class                  Run r13      Run r15
=========================== ============ ============
SRAM read (estimate)        +108.3       +98.5
SRAM address and control    +39.0        +39.0
(estimate)
SRAM write data (estimate)  +230.4       +230.4
Forward select              +592.6       +592.6
Forward data                +146.5       +146.5
Fill input half             +98.9        +104.7
Fill output half            +306.2       +300.4
Lookup inputs               +104.3       +110.0
Lookup outputs              -            +288.4
=========================== ============ ============

The SRAM clocks moved with the free tree that holds the read select
registers, so the address class kept its slack and the read gave up 9.8 ps.
If the macro's delays scaled like the logic (*Genkwa-ITP floorplan*, *900
MHz speed grade*), the read would keep +11 to +55 ps and the address +14 to
+24 ps; both are estimates. The hold buffers (985) are those of run r13,
since the ECO adds no cell.

Sign-off record
---------------

``make signoff-record GRADE=900`` on the trimmed database renewed the
grade's row of ``runs/signoff.csv`` (setup +39.0 ps, hold +9.2 ps, power
64.95 mW; the other figures as in run r13). Its verdict was::

    SIGNOFF FAIL genkwa_itp-900 (not signed off): 22 passed; failed: drc, lvs;
    open: bench, coverage, mutants, gatesim

The DRC and LVS failures read run r13's GDS: ``make flow`` does not write the
GDS, so the two swapped buffers and 98 fill cells of the new final database
were not in it. After ``make gds GRADE=900`` the command's ``--only lvs,drc``
(its own output folder) passed both on the new GDS. The open items are the
locked bench model's limit, as in run r13.

Outside the project, the gate-level runs of random seed 2 were built again
from the command's own flattened netlists of this database (synthesized and
final) with the copy of the bench's reference model whose ordering limit is
300,000, with the command's Verilator options: all four variants of each
(all-ones start and three random starts) passed at 1.111 ns. The project's
bench is unchanged.

What was not done
-----------------

- The trim runs after routing, so the tree stage still balances on the
  placement's estimate, and a later change of placement or tree needs the
  trim to find its own swaps again. Its swaps are printed in the ECO log.
- The figures of this record come from main's build folder, rebuilt from
  run r13's route; the release run that rebuilds the grade from a clean
  checkout is run r16.
