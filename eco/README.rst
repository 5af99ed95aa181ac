Genkwa-ITP revision A1
======================

Revision A1 is a metal-only change of the routed A0 block. It offers the
runner-up only at a counter of 2 or more, and it adds a sticky overflow flag
for each resolution queue, read in SNAP_STATUS (see *Genkwa-ITP interface*,
*Revision A1*). The A0 RTL, scripts and build stay as they are, so ``make``
still rebuilds A0, and every A1 file lives in this folder.

======================= ==========================================================
File                    Content
======================= ==========================================================
``a1_change1.patch``    RTL of change 1 (``itp_lookup_port.v``)
``a1_change2.patch``    RTL of change 2 (``itp_events.v``)
``a1_bench.patch``      Reference model and testbench for A1
``a1_design.json``      Design description of the patched sources
``a1.mk``               Patched copy in ``build/a1/src``, bench and mutant runs
``a1_eco.tcl``          The change on a copy of A0's ``final.odb``: reconnection,
                        wire cuts and the incremental route
``a1_common.tcl``       Netlist queries, spare selection and pin reconnection
``a1_change1.tcl``      Gates of change 1 on spare cells
``a1_change2.tcl``      Flags of change 2 on spare flops and gates
``a1_wires.tcl``        Wire reading and writing, held wiring, V1 pad fitting
``a1_route_held.tcl``   Route of the changed nets beside the held wiring
======================= ==========================================================

The change record and the picture use ``scripts/report_a1_changes.tcl`` and
``flow/scripts/picture.tcl``, and the patched copy is made by
``scripts/a1_source.sh``.

Build
-----

``make a1`` synthesizes the patched RTL (the reference of the equivalence
check), applies both changes to a copy of A0's final database in ``build/a1``,
streams its GDS, extracts it, and writes the change record
(``reports/a1_changes.txt``, ``make a1-record``) and a picture of the change
over the placement (``final.png``, ``make a1-picture``). ``make xor`` compares
the two GDS files, and ``make signoff`` builds and signs off every build.

How the change is made
----------------------

Both scripts find their objects by query: registers by their RTL names, the
nets that carry them through buffers and inverters, the claim gates of the
lookup ports by their four sources, the clear command's change detector as the
XOR of its two registers, and each spare as the free one of its kind nearest
to the signals that it joins. A spare is free while its inputs are on its
group's tie net. No cell is added, moved or resized.

============= ====== =================================================== ==========
Change        Gates  Function                                            Cut pins
============= ====== =================================================== ==========
1, per bank   11     Two eligible slots (4 OAI21, NOR2, 2 NAND2, OR2,    none
                     AOI21, NAND2), and an OR2 with joined inputs that
                     drives the ports' gates
1, per port   3      Claimed bank with two eligible slots, out of reset  D of
                     (2 NAND2, AOI21)                                    resp_second_valid_q
2, shared     2      Clear on core reset or clear command (AND2, OR2)    none
2, per port   3 and  Flag on a spare flop, its value through an INV,     D of
              a flop next state NOR2(NOR2(flag, drop), clear)        reserved_snapshot_q
============= ====== =================================================== ==========

Every net that gains or loses a pin is routed again, and every other routed
net is held as special wiring meanwhile, so the router can neither rip it up
nor move its vias. The router works in a session of its own on a DEF of the
held block, because it stops while writing access points into a database
with special nets, and its wires are read back as shapes.

The V1 pads of the new routes are then fitted to M1 as it was. A pad that
reaches past its pin is moved along its M2 track to the nearest place inside
the pin, and an A0 pad that reached past a pin and is gone is drawn again as
a short M1 wire on that pin. The ASAP7 V1 pad is 22 nm tall, so it overhangs the
18 nm arms and the ends of many cell pins, and without this step a changed
net would change M1.

The router of that session keeps no corner spacing to special wiring, so the
whole block is then routed once more with every net keeping its wire, as in
the routed ECO stage. The nets that this repair moves get their pads fitted
in the same way, against A0's own pads. ``make xor`` then checks the whole
GDS.

The change record
-----------------

``scripts/report_a1_changes.tcl`` reads the revision's database and SPEF at
SS with the func constraints, and its A1 stage log. It lists each spare used
with its kind, Vt, group and distance from its target point, and each net
that the change creates or extends with its routed length, its worst slew at
SS and its worst setup slack. It names every such net longer than 80 um (the
plan's figure for A0's longest feed) and every one at or over 0.32 ns of
slew, and gives the reserve consumed on each second_valid register, from the
final SS timing of the base and of the revision. The distance chooses spares
only; the length and slew are what a spare's wire costs. The slew limit itself
is judged by the sign-off command. ``scripts/def_net_diff.py`` names the nets
whose routing the repair route moved.

Revision A1 of the compact
--------------------------

``OUTLINE=compact`` on ``a1``, ``xor``, ``handoff-a1``, ``checks-a1`` and
``signoff-run-a1`` makes and judges the compact's A1 in ``build/compact/a1``,
from the same patches, design description and scripts, cut from the
compact's ``final.odb``. Its configuration is
``signoff/genkwa_itp_compact_a1.toml`` (``genkwa_itp-compact-a1``): the
compact's limits and feed points, the patched sources, a frozen check
against the compact's final database, and no cell added, moved or resized.
The reference netlist of its equivalence is A1's (``build/a1/1_synth.v``),
as the compact takes A0's netlist.

The scripts find registers, nets, claim gates and spares by query, so nothing
in them names a place or an instance of either die. What differs for the
compact is one setting of the stage, ``A1_REPAIR_RETRIES=8`` (``A1_ENV`` in
the ``Makefile``): the repair route runs again after a stop on a pin without
an access point (``DRT-1231``), with the named pins' nets cleared, since the
compact's routed ECO stage met such stops (run r21). On a copy of run r24's
compact the trial (run r25) needed no retry, nor did release 1.3 (run r26).

On the compact the held route may leave a marker that it cannot clear beside
the held wiring: in run r25 two M3 spacings between a new wire and a VSS
shape of the grid, in release 1.3 (run r26) three shorts and one spacing
between new wires and held nets. The stage hands such markers to the repair route and
lists them; the repair route must end clean, or the stage stops. On A0 the
held route ends clean, and A1 on A0 gives the same ``final.def`` as before.

The repair route also writes every segment of the clock nets that carry the
tree's non-default rule at the default width (``TAPER``), on A0 as on the
compact: their paths stay, but A1's clock wires are narrower than its base's
(3,259 segments on A0, 3,590 on the compact in run r25). A1's timing and the
compact A1's clock tree check read them from A1's own extraction. This is not
changed, since A1 on A0 stays byte for byte as released.

