Run r24: the compact's routed clock trim on the check's midpoints
=================================================================

Release 1.2's compact database (run r23) passes the sign-off command, but
the project's clock tree check reads 41.0 ps of skew at FF on it, 1.0 ps
over the aim of 40 ps (SS 37.7 ps). The ECO stage's routed trim had ended at
39.1 ps at SS and 39.0 ps at FF by its own measure. That measure takes the
late SS and the early FF arrival of each pin with both corners loaded, the
extremes that OpenSTA's pin properties give, while the check and the
sign-off command take the midpoint of each pin's early and late arrival at
one corner. At FF the two SRAMs of the second way of bank 1 end the tree:
on the routed wires their late arrival lies 23.4 ps after their early
one, against 19.1 ps at the earliest register (``spare_18_flop0``), so the
midpoints put them about 2 ps further apart than the early arrivals do.

Change
------

With ``CLOCK_TRIM_MIDPOINTS=1`` the trim measures each group by the
midpoints of its pins at SS and at FF, read per corner with
``report_arrival -scene``, and narrows the wider of the two as before
(``CLOCK_TRIM=both``). The compact's ECO settings take it; A0 has no trim and
the grade keeps its measure. The grade's ECO and final stages, run with the
changed script on a copy of run r23's routed grade, gave ``final.def``
``454aa467879771c7989bbcc14f7276bc`` again.

Run
---

Run r24 ran the ECO stage with the new measure on a copy of run r23's
routed database and extracted wires (``12_route.odb``, ``12_route.spef``,
built at commit ``316c6bf``), then the final, extraction and GDS stages, the
sign-off command with ``--record`` and four own checks. The stages before
the ECO do not read the setting, so this is the database that the flow
builds with it from a clean checkout; the whole flow was not run again.

=========================================== =================== ===================
Trim (ECO stage log)                        Run r23             Run r24
=========================================== =================== ===================
Measure                                     late SS, early FF   midpoints at SS
                                                                and FF
Before the trim, SS / FF                    44.4 / 40.8 ps      40.1 / 43.0 ps
After the trim, SS / FF                     39.1 / 39.0 ps      38.0 / 38.1 ps
Swaps                                       4                   3
Worst setup / hold after the ECO stage      +149.6 / +7.3 ps    +155.0 / +8.6 ps
=========================================== =================== ===================

=========================================== =================== ===================
Own check                                   Run r23             Run r24
=========================================== =================== ===================
Clock tree, skew SS / FF                    37.7 / 41.0 ps      38.0 / 38.1 ps
                                            (FAIL at FF)        (PASS)
Clock tree, mean latency SS / FF            241.0 / 155.1 ps    240.8 / 155.1 ps
SLVT share                                  20.60%              20.61% (PASS)
A1 reserve, lookup0 / lookup1               +683.1 / +740.4 ps  +683.1 / +736.0 ps
                                                                (PASS)
=========================================== =================== ===================

Sign-off command
----------------

::

    SIGNOFF PASS genkwa_itp-compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check is not applicable in a run that writes the record; the run
renewed the compact's 18 rows of ``runs/signoff.csv``.

=================================== ==================== ====================
Figure (sign-off command)           Run r23              Run r24
=================================== ==================== ====================
Setup, func, SS / TT / FF           +221.8 / +351.4 /    +222.2 / +351.7 /
                                    +409.5 ps            +410.1 ps
Setup, shift, SS                    +897.3 ps            +897.3 ps
Hold, func and shift, FF (SS, TT)   +7.3 ps (+15.3,      +8.8 ps (+14.8,
                                    +16.0)               +15.8)
Clock skew (command's figure)       33.1 ps              38.0 ps
Port register skew                  15.0 ps              17.2 ps
Worst signal slew, SS               0.2899 ns            0.2899 ns
Static IR drop                      2.32% (16.3 mV)      2.32% (16.3 mV)
Power on the workload, TT           57.53 mW             57.53 mW
DRC, router violations              0, 0                 0, 0
=================================== ==================== ====================

SRAM paths and power rest on the macro's typical-only view and the
specification's 4 mW per SRAM, so those figures are estimates.

Not run
-------

The floorplan, scan, spares, x_reset, scan_shift and port_clocks checks were
not run on run r24's database: the trim swaps the flavour of three clock
cells and moves no cell, so their inputs other than timing are those of run
r23. The hand-off views were not written from it. No release run includes
the change; the next one does.
