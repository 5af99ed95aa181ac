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
``a1_rounds.tcl``       Check and repair rounds after the first route
``a1_check.tcl``        Full-die rule check of a database, in strips
``a1_markers.tcl``      The check run beside the stage, and its markers read
``a1_repair.tcl``       Release 1.3's whole-die repair route (``A1_METHOD=repair``)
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
              a flop next state NOR2(NOR2(flag, drop), clear)            reserved_snapshot_q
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

That session is blind to part of the rules towards held wiring: it keeps no
corner spacing and no end-of-line keep-out to a held wire, so its own count
judges nothing (on A0 it reads 0 where a full check finds 45). The stage
therefore goes on in rounds (``a1_rounds.tcl``), each judged by a rule check
of the whole die with every wire read as routed wiring (``a1_check.tcl``,
the router's own checker in four strips of the die, the non-default rules
cleared for the check only). The base's own check gives 413 markers on A0,
tile-edge pieces and the like that the base was signed off with; a marker
counts when the base lacks it. Each marker of a round is written to
``reports/a1_markers_N.txt`` with what it releases:

- a marker between a changed net and a held one releases the changed net,
  which keeps its wire, and draws a keep-out on the marker's box for the
  held side, so that the router mends the changed wire there and the held
  wire stays. Keep-outs stay for every later round;
- a marker that the previous round left, one that names no changed net, or
  one between a changed net and a held net that an earlier round's
  keep-out did not part from it, releases the held nets it names as well:
  the moved neighbours, each listed with its marker in
  ``reports/a1_released.txt``, and each counted as a changed net from then
  on.

The released nets are routed beside the held wiring as before, with route
guides from their database guides and the gcells that their wires cross
(the global router leaves a net with a wire alone), their pads are fitted to
A0's M1, and the check runs again. The stage ends when no marker is left
that the base lacks, and stops with the markers listed when a round clears
none of the previous round's or after eight rounds (``A1_MAX_ROUNDS``). Clock
nets stay held with their rule unless a marker names one. At the end the
stage lists every net whose wire differs from A0's, and stops if one is
neither a changed net nor released by a marker.

Release 1.3's method, a whole-die repair route with every net keeping its
wire (``a1_repair.tcl``), is kept as ``A1_METHOD=repair``. It clears every
clock net's non-default rule for the route, so that the router writes all
their segments back without it (``TAPER``), and it moves nets that the change
does not touch: 162 nets besides the 85 changed ones on A0 in release 1.3,
130 of them clock nets (``scripts/def_net_diff.py``, run r28).

On A0 the rounds took 45 markers to none in six rounds with seven moved
neighbours and no clock net changed (run r28). On the compact, whose
claim logic lies in a more crowded place, they went 63, 60, 36, 27, 21 and
22 in six rounds of about 20 minutes and had not ended in that run. Most
of its markers are corner spacings (38 of round 0's 63) on M2 and M3, where
the changed wires ran beside held ones, and many rounds left markers
between two nets that the round itself routed: the held wiring and the
keep-outs left the router no room.

Two settings serve such a die (``A1_ENV`` in the ``Makefile``):

- ``A1_ROOM_UM``, off unless set: a marker between nets that the round
  routed, or one that the previous round left, also releases the held
  signal nets with a base wire on its layer within that distance of its
  box (never a clock net or a supply); a keep-out is lifted once every net
  it was drawn for is released; and a net that a left-over marker names
  alone routes again from no wire. On the compact at 0.1 um the rounds went
  63, 44 and 43 with 41 neighbours released by round 2, since each
  released neighbour routed anew met held wires of its own (run r29).
  It is not used.
- ``A1_FIRST_GUIDES``, ``held`` unless set: with ``incremental`` the first
  route reads the changed nets' guides from the stage's own incremental
  global route, which counts the held nets' routes as used, in place of
  the held session's global route, which sees the held special wiring as
  free tracks. On the compact the held session's global route put 1,729 of
  the changed nets' 2,762 units of demand on M2, and the incremental one
  put 779 of 2,962 there and spread the rest up to M7 (run r29). The compact takes
  ``incremental``; A0's rounds, which ended without it, keep ``held``.
  Laying the changed nets out on M4 to M7 alone stopped the held route
  within a minute (``DRT-0255``, no path for ``a1_overflow_next1`` in its
  guides).

``scripts/check_a1_locality.py`` (``make check-a1-locality``) judges the
result: no clock net may differ from the base in any shape, via or rule
(``TAPER`` included), every other net that differs must be a changed net or
a released neighbour within 2 um of a changed net's wire, and the XOR may
show no area farther than 2 um from one (the ``far_um2`` column of
``make xor``). The rules of the clock tree (``CTS_NDR_*``) double the spacing
and keep the layers' default widths, so a ``TAPER`` segment has the width of
the rest; what it loses is the doubled spacing towards later routing. A0's
own ``final.def`` has 2,102 of the 6,292 routing elements of its 130 ruled
clock nets drawn so, since A0's routed ECO stage clears the rules in the same
way. ``make xor`` then checks the whole GDS.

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
whose routing differs from the base's.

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
in them names a place or an instance of either die, and the A1 stage is the
same on both except for ``A1_ENV``. The compact's A1 keeps release 1.3's
repair (``A1_METHOD=repair``): in four attempts (run r29) its rounds did not
end within the time a release gives them, the best of them at 40, 26,
20, 17, 20, 14 and 11 markers in rounds 0 to 6 of 13 to 19 minutes each (``A1_CHECK_STRIPS=8``
``A1_FIRST_GUIDES=incremental``). It therefore misses the locality targets:
its repair rewrites the ruled clock nets without their rule and moves other
nets, and ``make checks-a1 OUTLINE=compact`` prints the locality check's miss
without gating on it. ``A1_REPAIR_RETRIES=8`` serves that repair route, which runs again
after a stop on a pin without an access point (``DRT-1231``) with the named
pins' nets cleared, as the compact's routed ECO stage met such stops (run
r21).
