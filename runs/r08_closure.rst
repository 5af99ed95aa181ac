Run r08: closing A0 class by class
==================================

Run r07 was SIGNOFF FAIL with two misses (slew on scan-enable pins, 40
M7.W.2 markers), held hold at +0.03 ps at FF with 8,867 hold buffers from
repair, and left the routed ECO round off. Run r08 rebuilt the block from the
power grid on, at commit ``0a7976a`` with the stage changes below, and the
sign-off command was run on it twice: once as routed (r08a) and once after a
flavour swap for the one slew miss that routing left (r08b, commit
``b14665e``). The figures below are from the sign-off command unless a
script is named.

DRC, M7.W.2
-----------

The M7 straps had been widened to 0.8 um for IR drop, above M7's 0.64 um
maximum width. They are back at 0.544 um at the 10.8 um pitch; M8 and M9 stay
at 2.0 um at 10 um. The derivation in the floorplan document (*Power grid*)
was redone for that width: the one-dimensional sum grows from 3.5 to 3.6 mV
of the 21 mV budget.

=================================== ===================== =====================
Item                                Run r07               Run r08a
=================================== ===================== =====================
M7 straps                           0.8 um at 10.8 um     0.544 um at 10.8 um
M7.W.2 markers                      40                    0
Static IR drop, 4 mW per SRAM       1.86% (13.0 mV)       1.89% (13.2 mV)
=================================== ===================== =====================

Slew on scan-enable pins
------------------------

In r07, repair_design had hung 80 to 95 scan-enable pins on one BUFx24, and
extraction took them to 0.3675 ns at FF. Every net with more than 32 loads now
gets a buffer tree cut from the placement in the ``place`` stage
(``flow/scripts/fanout_tree.tcl``), and global placement holds those nets so
that its own slew repair does not chain them first. The scan-enable net got
two levels and 264 buffers for its 6,548 loads, and 69 other nets of 33 to
87 loads got 144 buffers.

Routing left one miss elsewhere: an ``INVx1`` (``u_bank1/_3953_``) drives the
enable of ``u_bank1/u_compute_gate/u_icg`` 88 um away, and the routed wire
(21.4 fF) took its slew to 0.3437 ns at SS. The ECO stage now moves any driver
of a pin above its slew limit to a faster flavour of the same size, which
keeps the footprint and the wires, and keeps the swap only where the block's
hold slack stays at the margin. That driver went from RVT to LVT.

=================================== ================================ ================================
Worst slew (limit 0.32 ns)          Run r07                          Run r08
=================================== ================================ ================================
Scan-enable pins, FF                0.3675 ns, 80 to 95 per BUFx24   below 0.2222 ns, the block's
                                                                     worst at FF
Whole block, SS                     0.3374 ns, scan-enable pins      0.3437 ns at the ICG enable
                                                                     (r08a), 0.3091 ns (r08b)
=================================== ================================ ================================

Hold
----

Before any repair, the ``cts`` stage now lists every hold path at FF with
less than 10 ps of slack and classes it by where launch and capture hang on
the tree (``flow/scripts/hold_classes.tcl``). Clock reconvergence pessimism
removal is on, and the script stops if it is not. The skew is the capture
clock's lateness with the derates off; the derate cost is the slack that the
5% derates take on the unshared clock paths and the data path.

=============================================== ============ ============ ===========
Hold class at FF, under 10 ps                   Placement    Tree order   Mean skew,
                                                chain order               derate cost
=============================================== ============ ============ ===========
Scan hop between clock groups                   3,419        35           22, 9 ps
Scan hop between leaves of one group            71           23           28, 5 ps
Scan hop within one leaf                        0            0
Functional path at an SRAM                      345          351          43, 24 ps
Functional path between clock groups            57           61           28, 18 ps
Input port                                      697          687          (186), 19 ps
All                                             4,589        1,157
=============================================== ============ ============ ===========

Three quarters of the misses were shift hops between clock-gate groups, since
the chains ran as west-to-east strips across gated branches whose mean
arrivals lie up to 40 ps apart. The fix is at that cause: after the tree is
built the chains are stitched again along it, depth first and nearest first,
and cut into 15 core chains of 432 or 433 flops and the fabric chain of 63.
Of the 6,532 core hops, 5,948 now stay within one leaf and 56 cross between
groups. The tree's buffers are SLVT, which took its insertion delay at SS
from 273 to 409 ps (LVT) to 226 to 354 ps on the same placement, and hold
repair may use the RVT delay cells ``HB1xp67`` to ``HB4xp67``, which the
platform bars for pin access. A port or SRAM path then takes one cell.

=================================== ===================== =====================
Item                                Run r07               Run r08
=================================== ===================== =====================
Hold buffers after the tree         6,720                 720
Hold buffers, final                 9,058 of 35,436 cells 1,064 of 27,359 cells
Hold slack, FF, extracted           +0.03 ps              +6.9 ps (SS +11.3)
Clock latency, SS (sign-off)        318.3 ps              266.8 ps
Clock skew (sign-off, worst corner) 57.2 ps (SS)          68.5 ps (FF; SS 65.8)
Setup slack, SS                     +154.6 ps             +107.7 ps
=================================== ===================== =====================

The latency fell by 52 ps but sign-off's skew figure rose by 11 ps (8.6 ps
at SS, as run r10's record shows by corner), and
setup lost 47 ps: the worst path now runs from the bank 1 SRAM read to
``u_bank1/result_data_q[69]`` (24 levels), and its slack rests on the SRAM's
typical-only view, so it is an estimate. Both are left as they are.

Routed ECO round
----------------

The routed ECO round (buffers and an incremental detailed route) was not
needed in r08, since the flavour swaps left no hold or slew miss, and it
stays off unless ``ECO_ROUTE=1``. Its incremental route was reworked on a
copy of the routed r07 block, where it had stopped on DRT-1231.

The router stores its wires cut at the edges of its work tiles, with square
ends. Read back, such an end that lies on an M2 pin of a scan flop (D, SI, SE)
counts as that pin's connection, and a later pass with a tile edge at the
same place finds the pin without an access point and stops. The r07 pin
(``u_resolve_queue1/g_entry[9].data_q[24]`` SI, x = 196.650 um) lies on a
tile edge of the third pass, and r07 and r06 each hold five such nets, so
removing one pin's wires only moved the stop to the next. The router also
drops the taper records of the clock nets' wires and held them to their
double-spacing rule, which gave 229 spacing violations on the unchanged
block. ``flow/scripts/eco_route.tcl`` now removes the wires of nets with a cut
end on a pin as well and clears the non-default rules of the nets that keep
their wires while the router runs.

=================================== ============================ ============================
Routed ECO on the r07 block         Before                       After (four threads)
=================================== ============================ ============================
``make eco-route-trial``: 6 buffers stopped on DRT-1231 (r06,    83, 14, 8, 0 violations;
before scan inputs                  r07), no result in 25 min    1,546 s detailed route
``eco`` stage with ``ECO_ROUTE=1``  stopped on DRT-1231          566, 22, 8, 0 violations;
(23 buffers, 49 nets)                                            1,734 s detailed route
=================================== ============================ ============================

The times were measured beside other routes on the same machine. The first
two router passes visit every tile of the die whatever the change, about 11
minutes each on four threads. The trial was not run on the r08 block.

A1 reserves on the routed A0
----------------------------

``make timing_final`` now also reports every lookup response register that
the slot-counter bits reach, which are the nets that A1 change 1 taps.

=============================================== ================ ================
Reserve at SS, extracted                        Run r07          Run r08
=============================================== ================ ================
lookup0 / lookup1 second_valid register         +686.6 / +717.2  +674.9 / +646.9
Counter-fed response registers (184 of 190)     +383.4 ps        +356.1 ps
=============================================== ================ ================

The detailed route now keeps every V1 via on an M1 pin inside the pin
(``-via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1``).
``scripts/check_a1_metal.tcl`` reads the routed database and fails when a
spare input, tie output, reserved snapshot bit or second_valid data net is
joined to another pin by M1, or when a V1 pad on those pins reaches past the
pin. No pin is joined by M1 in either run. The pads that reach past their pin
fell from 854 of 3,242 (r07) to 145 of 3,513 (r08): the router still puts
some vias at the end of a short pin arm, where the 22 nm VIA12 pad is longer
than the 18 nm arm. The check is seen failing on a copy with one M1 join
added (``make check-a1-metal-bad``). It stays a miss (see *Open*).

The trial of A1 change 1 on a copy of the routed A0 was not finished when
this record was written, so the reserve is confirmed by the timing report
above and not yet by a routed change.

Surviving mutants
-----------------

The two mutants that survive (``itp_lookup_port.v:172`` and ``:145``) change
a response only on a bank result that breaks the table's slot rule: the valid
slots of a way form a prefix and an invalid slot is all zero. ``make prove``
now proves that rule by k-induction on each bank with a modelled SRAM (base
case 12 steps, induction depth 12, about 4 s), ``make prove-bad`` shows it
failing on three broken copies of the bank, and the bench asserts the rule at
every response (``slot_invariant``). The mutants still survive the command's
run (29 of 30, 19 of 20 in control logic), which is what no input can change.
The *Surviving mutants* section of the checks document gives the details.

Checks that did not apply
-------------------------

The sign-off command printed these reasons in both r08 runs:

============ ==============================================================
Check        Reason printed
============ ==============================================================
frozen       the configuration freezes nothing
rebuilt      no [[rebuilt]] view is listed
antenna      the kit has no antenna rules
levels       no macro is a hardened block with a gds and no netlist
faults       no [[fault]] is listed for this run
============ ==============================================================

Result
------

Run r08b is **SIGNOFF PASS** for ``genkwa_itp``: 28 checks pass and five
are not applicable; with ``--record`` the figures were written to
``runs/signoff.csv``. Run r08a, the same block before the slew swap, failed
only on that pin and on the two pending rows that nothing failed under any
more.

::

   SIGNOFF PASS genkwa_itp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The closing run then rebuilt everything from a clean checkout of commit
``ad8b178`` with ``build/`` linked to an empty folder (``make signoff``, eight
threads). Every stage repeated r08b's figures (the router's violation counts
pass by pass, the slacks and the swaps), the stages took 90 minutes (55 in
detailed route) and the command 26 minutes, and the recorded figures
compared within their tolerances:

::

   SIGNOFF PASS genkwa_itp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks on the final database of that run: floorplan, scan (6,548 of
6,548 registers on 16 chains), spares (3.70%, farthest row point 13.5 um),
SLVT (20.56% of cells, cap 25%), four-state reset, scan shift through every
chain and port clocks (core_clk worst 25.1 ps from the register mean at SS)
pass. The A1 metal check fails on 145 via pads, as above.

Open
----

- The routed ECO round and its trial ran only on the r07 block, after the
  closing run; the change to ``eco.tcl`` that they need leaves the default
  stage's result as it was but was not rebuilt from a clean checkout.
- The A1 metal check: 145 of 3,513 V1 pads on A1 pins reach past their M1
  pin (``signoff/pending``, key ``a1_metal``).
- Sign-off's clock skew figure rose from 57.2 to 68.5 ps while the latency
  fell, and setup at SS fell from +154.6 to +107.7 ps. Neither was
  investigated further.
- Hold repair uses the HB delay cells, which the platform bars for pin
  access. This route and the sign-off DRC were clean with them.
