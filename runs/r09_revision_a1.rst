Run r09: revision A1 on the routed A0 block
===========================================

Run r09 built both revisions from a clean clone (commit ``6ee975c``, with
``build/`` on an empty folder and eight threads). The A0 stages were built
first from ``efb65e7``, whose A0 flow files are the same, and the later
commits then added only A1 stages, so ``make`` found every A0 stage up to
date. The two sign-off runs ran side by side, each with ``-j 8``; the A1 run
used ``--record`` to write A1's first rows into ``runs/signoff.csv``.

A0
--

The A0 stages repeat run r08b exactly (setup +107.7 ps at SS, hold +6.9 ps
at FF, 27,351 cells, IR drop 1.89%). The sign-off command gives SIGNOFF PASS for ``genkwa_itp`` (29 passed).

The change
----------

A1 is made by ``eco/a1_eco.tcl`` on a copy of A0's ``final.odb``
(``eco/README.rst``). Change 1 gates the D input of each lookup port's
``resp_second_valid_q`` with "the claimed bank holds two eligible slots",
built from the bank result registers' valid and upper counter bits. Change 2
builds each queue's overflow flag on a spare flop and moves the D input of
each reserved snapshot bit from its tie cell to the flag.

=================================== ==========================================
Item                                Run r09
=================================== ==========================================
Spare cells used                    38 (36 gates, 2 flops), each at most
                                    19.8 um from the signals it joins
Nets that lose or gain a pin        13 lose, 72 gain; 85 routed again
Routed nets held as special wiring  27,468
Detailed route of the changed nets  210 s, 0 violations (whole stage 238 s)
V1 pads fitted to A0's M1           27 moved along their track, 17 A0 pads
                                    drawn again, 0 left
Cells added, moved, resized         0, 0, 0 (``frozen``)
GDS XOR through M1                  empty; 105,274 placements identical
Layers that differ                  M2 to M7, V1 to V6
=================================== ==========================================

Routing the changed nets
------------------------

The first trial used the stock incremental route on the whole block, with the
tile-cut fix of ``flow/scripts/eco_route.tcl``. It routed with no violation
in 29 minutes on four threads, but the router ripped up and rerouted
neighbouring nets while it repaired the first pass's 353 violations
(1,607 V2 differences), and the XOR failed on M1::

    M1             19/0    base   46        0.008856   0       DIFF
    CHECK gds_xor FAIL: M1 19/0 differs

All 46 were V1 pads on nets that the change touched or the router moved: 15
A0 pads gone and 31 new ones reaching past their pins. The ASAP7 VIA12 pad
is 22 nm tall and overhangs 18 nm pin arms and the ends of arms, so every
rerouted pin can change M1.

The stage now holds every other routed net as special wiring, so that the
router cannot move it, and routes only the changed nets. Holding them in the
database made the router crash while writing access points
(``dbITerm::setAccessPoint``), and ``-no_pin_access`` left the new pins
without access (DRT-0218), so the router reads a DEF of the held block in a
session of its own and its wires are read back. Keeping the wires of the tie
nets that lost a pin left five violations that 20 passes could not clear, so
those nets are routed again as well. Afterwards each new pad that reaches past
its pin moves along its M2 track into the pin, and each A0 pad that is gone
is drawn again as a short M1 wire on its pin. A patch would serve on a routed
net, but the extraction stopped with an assertion on a net left with one pin
and a patch-only wire.

Slew
----

The first full A1 sign-off failed ``electrical`` on two pins::

    fail slew/func/SS: 2 pins over; worst spare_18_nand2_2/B 0.3729 ns (at most 0.32), spare_25_nand2_1/B 0.3726 ns (at most 0.32)

Both are the lookup ports' gates fed by bank 1's "two eligible slots", a
NAND2x1 spare about 80 um away. Each bank's signal now drives the ports
through a spare OR2x2 with joined inputs next to it, and ``electrical``
passes.

Timing
------

==================================== ================= =================
Figure (own report, SS unless noted) A0                A1
==================================== ================= =================
Setup, core_clk                      +107.7 ps         +107.7 ps
Hold, core_clk, FF                   +6.9 ps           +6.9 ps
second_valid registers, port 0 / 1   +674.9 / +646.9   +434.4 / +444.6
Counter-fed response registers       +356.1 ps, 184    +341.1 ps, 186
                                     of 190            of 190
==================================== ================= =================

Change 1 cost about 230 ps at the ``second_valid`` registers, against the
180 ps that A0 had to keep there, and the tapped counter and valid nets cost
the counter-fed registers 15 ps. The SRAM read paths use the macro's
typical-only view, so these slacks are estimates.

A1 sign-off
-----------

The command gives SIGNOFF FAIL for ``genkwa_itp-a1``, 27 passed::

    FAIL  routing      4 of 11 items passed, 1862 s
            fail rules/Corner_Spacing/M2: 10 ... a1_bank0_slots01_either and u_lookup_port0/_0402_ at 31.524 47.187 um ...
            fail rules/Corner_Spacing/M3: 23 ... a1_bank0_slot0_ineligible and bank0_result_data[37] at 31.167 46.842 um ...
            fail rules/Lef58EolKeepOut/M2: 8 ...
    FAIL  drc          3 of 7 items passed, 2064 s
            fail rule/M2.S.6: 5 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
            fail rule/M3.S.6: 14 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...

Equivalence with the resynthesized patched RTL, ``rtl``, frozen (placement,
base layers, pins and outline; 0 cells added, moved, resized or removed),
slack in both modes at every corner, electrical, LVS, IR drop (1.89%), the
bench (all twelve runs with the A1 checks), gate simulation, coverage (100%)
and mutants (29 of 30, 20 of 20) pass. Of the 45 router rule violations, 33
are corner spacing on M2 and M3, most between a rerouted net and a held
wire: the router in the held session did not keep corner spacing to the
special wiring that stood for the held nets. One cluster on
``a1_bank0_slots01_either`` at (31.53, 47.20) um (minimum width, area and
end-of-line rules on M2) lies where a V1 pad was moved along its track. The
A1 figures were written into ``runs/signoff.csv`` by that run (``--record``).

Run r09b: repair route
----------------------

Commit ``f5eff3f`` adds a repair to the A1 stage: after the held route and
the pad fitting, the whole block is routed once more with every net keeping
its wire (six nets with a cut end on a pin routed again, 130 clock rules
cleared as in the routed ECO stage), and the pads of the nets that this
moves are fitted against A0's own pads. The stage ran by hand with the make
stage's settings (eight threads) on r09's A0 ``final.odb``, and the sign-off
command ran on its database; a clean ``make signoff`` of that commit has not
been run yet.

===================================== =====================================
Item                                  Run r09b
===================================== =====================================
Violations after the held route       0 (router's own count)
Repair route                          824 s, 40 violations in its first
                                      pass, 0 left
Nets moved by the repair              49, every pad fitted, 0 past A0's M1
Whole A1 stage                        1,089 s
GDS XOR through M1                    empty; M2 to M7 and V1 to V6 differ
second_valid registers, SS            +434.5 / +444.6 ps
Sign-off command                      SIGNOFF PASS genkwa_itp-a1, 30 passed;
                                      routing, drc (72 of 360 windows),
                                      equiv, frozen, record among them
Own checks on that database           floorplan, scan, spares, slvt and
                                      scan_shift pass
===================================== =====================================

Open
----

- The A1 metal check on A0 still finds 145 V1 pads past their pins. A move of
  each along its track, tried on a copy of the final stage, brought it to 18
  (10 with a 50 nm margin); it is not in the flow, and the sign-off DRC of
  that copy ran on 72 of 360 windows only. The row stays in
  ``signoff/pending``.
- A1's pad moves after the repair route are checked only by the sign-off
  routing check and the DRC's sampled windows, not by a rule check of their
  own.
- Run r09b's A1 database was made outside a clean ``make signoff``; the next
  closing run must build both revisions from one clean checkout of
  ``f5eff3f`` or later.
- No release was made.
