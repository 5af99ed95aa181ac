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

Build
-----

``make a1`` synthesizes the patched RTL (the reference of the equivalence
check), applies both changes to a copy of A0's final database in ``build/a1``,
streams its GDS and extracts it. ``make xor`` compares the two GDS files, and
``make signoff`` builds and signs off both revisions.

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
