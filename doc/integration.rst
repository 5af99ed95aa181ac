Genkwa-ITP integration guide
============================

Genkwa-ITP is delivered as one hard block, ``genkwa_itp``, in ASAP7. The
eight ``fakeram_256x128`` SRAMs stand in a row along the north edge, the logic
lies in a strip below them, and every signal pin sits on the die edge. This
guide gives what you need to place the block in a chip, connect its supplies
and time it. The figures come from run r08b (commit ``b14665e``) unless
another run is named. The closing run from a clean checkout of ``ad8b178``
and the release run r10 (release 1.0, built at ``fdeec77``, signed off at
``4900995``) repeated them exactly, and the views of release 1.0 are those
that ``make handoff`` writes at that commit. Releases 1.1 (run r16) and 1.1.1
(run r18, signed off at ``b2135c3``) rebuilt A0's and A1's ``final.def`` byte for byte, so
their views come from the same databases; release 1.1.1 changes only the bench's reference
model. Releases 1.2 and 1.3 and run r30 rebuilt A0 byte for byte too; since run
r30 the shift mode times ``scan_en`` (*Timing views* below). Outline, pin and supply figures were read
from the A0 database itself.

Outline and pins
----------------

============================ =================================================
Item                         Value
============================ =================================================
Die                          232.416 x 146.88 um (34,137 um2), origin at (0, 0)
Core                         228.096 x 142.56 um, 2.16 um inside the die edge
SRAMs                        8, along the north edge of the core
Signal routing in the block  M2 to M7, clock trees on M4 to M7
Obstruction                  M1 to M9 over the whole outline in the abstract
============================ =================================================

The abstract LEF obstructs every routing layer over the whole outline, so you
must route no chip signal across the block. Only the chip supply grid lands on
the block, on its M9 pins (see *Power*).

============ ===== ======================================================= =====
Edge         Layer Ports                                                   Pins
============ ===== ======================================================= =====
West         M4    ``lookup0_*``, ``lookup1_*``                            414
East         M4    ``resolve0_*``, ``resolve1_*``                          314
North        M5    ``fill_out_valid``, even bits of ``fill_out_data``      145
North        M7    odd bits of ``fill_out_data``                           144
South        M5    ``fill_in_*``, ``ahb_*``, clocks, resets, scan controls 377
South        M7    ``scan_in``, ``scan_out``                               32
============ ===== ======================================================= =====

The 1,426 signal pins sit on routing tracks at the die edge. On the south edge
the clock, reset and scan control pins lie just west (``core_*``, ``scan_en``,
``scan_mode``) and east (``fabric_*``) of the fill inputs, and the AHB-Lite
pins east of the fabric pins. The north fill outputs lie inside the corridor
between the two SRAM banks, straight above the fill inputs, so the fill bus
can continue north without a detour. The spans are given in *Genkwa-ITP
floorplan*, *Pins*, and the port list in *Genkwa-ITP interface*, *Ports*.

Clocks and resets
-----------------

The block has two clocks, which are asynchronous to each other. Both enter at
the south centre and each has its own tree inside the block.

========== ====== ============== ========== ===================== ==============
Clock      Mode   Period         Frequency  Setup / hold          Domain
                                            uncertainty
========== ====== ============== ========== ===================== ==============
core_clk   func   1.25 ns        800 MHz    40 / 8 ps             lookup,
                                                                  resolution,
                                                                  table, fill
fabric_clk func   2.5 ns         400 MHz    80 / 8 ps             AHB-Lite slave
core_clk   shift  10 ns          100 MHz    40 / 8 ps
fabric_clk shift  10 ns          100 MHz    80 / 8 ps
========== ====== ============== ========== ===================== ==============

At sign-off the mean clock latency was 266.8 ps at SS and 172.1 ps at FF.
The skew between register clock pins was 65.8 ps at SS and 68.5 ps at FF,
and the clock slew was 31.2 ps. The Liberty views carry the latency in their
arcs, so you must not add it again at the top level.

Both resets are active low and asynchronous, and each is synchronized by two
flip-flops in its own domain. You may assert either reset alone. A core reset
lets the fabric domain run on and aborts a pending snapshot or clear command.
A fabric reset lets the core run on, and the core enables return to 1 within
one fabric_clk cycle and three core_clk cycles of the synchronized fabric
reset. The fill stage has no reset and keeps working through
a core reset.

============================== ================================================
Rule                           Value
============================== ================================================
Minimum low time, either pin   8 fabric_clk cycles and 16 core_clk cycles
                               (20 ns in func mode)
Clocks during reset            both must run while either reset is asserted
Lookups after core reset       ``lookupN_ready`` low for the 256 core_clk
                               cycles of table initialization
Reset pin timing               1.25 ns to its synchronizer, no hold check
============================== ================================================

What each reset clears is given in *Genkwa-ITP interface*, *Reset*.

Port budgets
------------

Each budget is the delay outside the block, counted from the mean clock
arrival at the block's registers. In the hand-off SDC every such delay is
written against the register clock pin nearest that mean (``-reference_pin``),
so the SDC must be read with the block's own netlist. Every minimum is 0 ps.

=============================== ============== ================ =================
Ports                           Clock          func, max        shift, max
=============================== ============== ================ =================
``lookupN_*`` inputs, outputs   core_clk       450 ps           450 ps
``resolveN_*`` inputs           core_clk       650 ps           650 ps
``fill_in_*``                   core_clk       600 ps           600 ps
``fill_out_*``                  core_clk       500 ps           500 ps
``ahb_*`` inputs, outputs       fabric_clk     1,100 ps         1,100 ps
``scan_in/out[0:14]``           core_clk       500 ps           4,000 ps
``scan_in/out[15]``             fabric_clk     1,000 ps         4,000 ps
=============================== ============== ================ =================

The functional budgets keep their values in shift mode. In func mode the
scan ports carry no data and get a loose budget only so that every port is
timed. Paths between the two clocks are bounded at 1.25 ns without clock
latency and have no hold check.

Sign-off assumed a ``BUFx4_ASAP7_75t_R`` driving every input and a 4 fF load
on every output. The hand-off SDCs keep that drive and load, while the
Liberty views leave them out, so that your own drivers and loads time the
ports.

Power
-----

The supply pins are the block's M9 straps, and the supply is 0.7 V.

====== ===== ====== ======== ======== =================== =====================
Net    Layer Straps Width    Pitch    x of the straps     Length
====== ===== ====== ======== ======== =================== =====================
VDD    M9    23     2.0 um   10 um    8.66 to 228.66 um   142.58 um, the core
                                                          height
VSS    M9    23     2.0 um   10 um    6.16 to 226.16 um   the same
====== ===== ====== ======== ======== =================== =====================

The static IR drop was checked with the chip grid landing on the M9 straps at
15 feed points per net, on a 50 um grid.

====== ============================================== ======================
Net    Feed points, x (um)                            y (um)
====== ============================================== ======================
VDD    8.66, 58.66, 108.66, 158.66, 208.66            23.44, 73.44, 123.44
VSS    6.16, 56.16, 106.16, 156.16, 206.16            23.44, 73.44, 123.44
====== ============================================== ======================

You must feed the block at these points or more densely. The check took the
workload's power of 57.87 mW, of which 50.78 mW is in the SRAMs (their
Liberty power plus 4 mW each). That is 82.7 mA on each net at 0.7 V, or about
5.5 mA per feed point, and it gave a drop of 1.89% (13.2 mV) against the
limit of 3% (21 mV). The SRAM power is an assumption of the specification,
not a characterized figure, so the drop is an estimate. The grid inside the
block is derived in *Genkwa-ITP floorplan*, *Power grid*.

Timing views
------------

The Liberty views are timing models of the whole block in func mode, written
from the routed database with its extracted SPEF and propagated clocks. Each
corner is written in a session of its own, because a session that holds
several corners gives the fast view the slow corner's delays. The SDCs are
written in a third session, so that no constraint read for one view reaches
another.

========== ============================= =========================================
View       Standard cells                SRAM
========== ============================= =========================================
SS         0.63 V, 100 C                 typical view (0.7 V, 25 C), 10% derate
FF         0.77 V, 0 C                   typical view (0.7 V, 25 C), 10% derate
========== ============================= =========================================

The SRAM macro has only a typical-corner view, which serves at every corner
with a 10% derate, so every timing figure that involves an SRAM is an
estimate. The worst setup path, from the bank 1 SRAM read to
``u_bank1/result_data_q[69]``, is one of them. The standard cells carry a 5%
derate.

There is no Liberty view of the shift mode. You time shift with the netlist,
the SPEF and ``genkwa_itp_shift.sdc``, which times ``scan_en`` against core_clk
with its 4 ns budget, bounds it to the fabric_clk flops as a crossing after
those 4 ns, and holds ``scan_mode`` at 1.

============================== ============================== ===============
Result at sign-off             Value                          Limit
============================== ============================== ===============
Setup, func, SS / TT / FF      +107.7 / +302.8 / +364.6 ps    no negative
Hold, func and shift, FF       +6.9 ps (SS +11.3, TT +9.8)    no negative
Setup, shift, SS               +614.1 ps (run r30)            no negative
Slew                           0.3091 ns at SS, 0.2222 ns     0.32 ns
                               at FF
Port register skew             25.9 ps                        5% of period or
                                                              30 ps
============================== ============================== ===============

The hold slack of the input ports depends on which register the budgets take
as the mean, and can move by up to 10 ps when the tree changes.

Scan
----

The block has 16 scan chains. Every flop is on exactly one chain, and no
chain mixes the clock domains.

========== ========== ================ =================================
Chains     Clock      Flops each       Pins
========== ========== ================ =================================
0 to 14    core_clk   432 or 433       ``scan_in[k]`` to ``scan_out[k]``
15         fabric_clk 63               ``scan_in[15]`` to ``scan_out[15]``
========== ========== ================ =================================

To enter shift mode, hold ``scan_mode`` at 1, which keeps every clock gate
open, and ``scan_en`` at 1, which selects the scan input of every flop. Then
run both clocks at 10 ns with both resets deasserted. In func mode you must
hold both pins at 0. The scan flops have only an inverting output, so the
data inverts at every flop, and the netlist gives the number of inversions
of each chain. No chain ends on the first stage of a synchronizer. The chains
are described in *Genkwa-ITP floorplan*, *Scan chains*.

Revisions A0 and A1
-------------------

Revision A1 is a metal-only change of the routed A0 database. It makes two
functional changes from 38 spare cells (36 gates and 2 flops) and the two
reserved tie cells, and it adds, moves and resizes no cell (run r09). Its
timing at the ports is that of A0 (setup +107.7 ps at SS, hold +6.9 ps at
FF), so an integration timed with A0's views holds for A1 too, but you should
use each revision's own Liberty and SPEF.

=============================== =========================== =============================
Item                            A0                          A1
=============================== =========================== =============================
Runner-up target                offered for any second      offered only when its counter
                                valid slot                  is 2 or more
SNAP_STATUS bits 3 and 4        reserved, read 0            sticky queue-overflow flags of
                                                            resolution ports 0 and 1, set
                                                            by a drop and cleared by a
                                                            clear command or a core reset
Cells and their places          reference                   the same
Layers through M1               reference                   the same
Routing from V1 up              reference                   changed at the reconnected
                                                            spare and tie pins
Outline, pins, LEF              reference                   the same
Liberty, SPEF, netlist          reference                   new
=============================== =========================== =============================

``make xor`` compares the two GDS files on every layer and datatype. The
base layers must be equal, the metal layers may differ, and a layer that
fits neither class fails the comparison. The placed cells of the top (cell
name and transform, vias left out) must be equal too. The report is part of
the A1 hand-off. ``make xor-bad`` shows the comparison failing on a copy of
A0 with one M1 shape moved by 36 nm.

=========== ================================================================
Class       Layers
=========== ================================================================
Base        well, substrate, fin, gate, dummy, gate cut, active, select,
            SDT, Vt, SRAM, boundary, text and die area layers, LIG, LISD, V0
            and M1, each with its pin, label, net and blockage datatypes, and
            the placement blockages (31/0)
Metal       V1 to V9 and M2 to M9, with their datatypes
=========== ================================================================

Note that a V1 pad that reaches past its M1 pin is M1 metal. In A0, 145 of
the 3,513 V1 pads on the pins that A1 may use reach past their pin, so the A1
change fits the pads of every net it reroutes back to A0's M1
(``eco/README.rst``). In run r09 the XOR is empty through M1, and M2 to M7
and V1 to V6 differ.

Run r30 rebuilt A1 with a change made only where it is needed
(``eco/README.rst``). Against release 1.3's A1 on A0 (``final.def``
``7c681c8e…``), run r30's A1 (``7a3fe450…``, as run r28's trial) uses
the same 38 spares and logic, adds, moves and resizes no cell, and keeps
every clock net as in A0: release 1.3's A1 had rewritten all 6,292 routing
elements of the 130 clock nets with a non-default rule without that rule
(``TAPER``, the same width but without the doubled spacing), where A0 has
2,102 so. Besides the 85 changed nets, 7 neighbours move, none more than
0.5 um from a changed net's wire, against 32 in release 1.3, and the XOR
against A0 has no area farther than 2 um from a changed net's wire. Port
timing stays that of A0 (setup +107.7 ps at SS, hold +6.9 ps at FF). The
compact is reissued too, with its SRAM clock nets under the tree's spacing
rule (run r29), and its A1 with it (*Revision A1 of the compact*). No
database of run r30 passes the release bars, since the shift mode's
``scan_en`` bound is over a sign-off limit (*Genkwa-ITP README*, *Open
items*), so no release is tagged from them; release 1.3's databases are the
last released.

Hand-off files
--------------

``make handoff`` writes both revisions, A0 from ``build/flow`` and A1 from
``build/a1``, and builds A1 first when it is missing.
``make handoff-a0`` and ``make handoff-a1`` write one revision each. A view is
written again only when its inputs change. On A0 the three sessions took 27,
37 and 39 s on four threads, and the XOR of A1 takes about a minute. Each
revision has its own folder, ``build/handoff/a0`` or ``build/handoff/a1``,
with these files.

============================== ==============================================
File                           Content
============================== ==============================================
``genkwa_itp_ss.lib``          Liberty timing model, func mode, SS
``genkwa_itp_ff.lib``          Liberty timing model, func mode, FF
``genkwa_itp_func.sdc``        Flattened constraints of func mode
``genkwa_itp_shift.sdc``       Flattened constraints of shift mode
``genkwa_itp.lef``             Abstract LEF with pins and obstructions
``genkwa_itp.v``               Netlist without fill, decap and tap cells
``genkwa_itp.spef``            Extracted parasitics of the final database
``genkwa_itp.gds``             GDS, standard cells as instances, SRAM cell
                               empty
``genkwa_itp.odb``             Final OpenROAD database
``a1_xor.txt``                 GDS XOR report of A1 against A0 (A1 only)
``eco/*.tcl``                  ECO scripts of the change (A1 only)
``eco/*.patch``                RTL patches of the change (A1 only)
============================== ==============================================

The GDS holds an empty cell for each SRAM, because the macro abstract has no
layout. You must merge the SRAM layout before you stream out the chip.

900 MHz grade
-------------

The 900 MHz grade is a second build of A0 from the same RTL, floorplan and
scripts (``make ... GRADE=900``, in ``build/g900/flow``), with the core clock
at 1.111 ns. Its views come from ``make handoff-grade GRADE=900`` into
``build/handoff/g900``, with the same file names as A0's. The figures below
are from run r15 (sign-off record at commit ``f47c6dc``), and release
1.1.1's run r18 rebuilt the same database (``final.def``
``454aa467879771c7989bbcc14f7276bc``) and signed it off under the release
bars at commit ``b2135c3`` (see *Genkwa-ITP README*, *Status*). Its bench,
gate-level runs, coverage (100% of lines and branches) and mutants (29 of
30, 19 of 20 in control logic) pass with the bench's keyed reference model
of run r17.

=============================== ============================== ==============================
Item                            800 MHz (A0, release 1.0)      900 MHz grade
=============================== ============================== ==============================
core_clk, func                  1.25 ns                        1.111 ns
fabric_clk, func                2.5 ns                         2.5 ns
Both clocks, shift              10 ns                          10 ns
Port budgets                    as in *Port budgets*           the same values in ns
Crossing and reset pin bound    1.25 ns                        1.111 ns
Outline, pins, macros, supply   reference                      the same (pins and macros
pins                                                           compared by the floorplan
                                                               check)
Liberty views                   timed at 1.25 ns               timed at 1.111 ns, SS and FF
                                                               each in a session of its own
Setup, func, SS / TT / FF       +107.7 / +302.8 / +364.6 ps    +39.0 / +207.2 / +265.4 ps
Hold, func and shift, FF        +6.9 ps                        +9.2 ps
Mean clock latency, SS / FF     266.8 / 172.1 ps               254.7 / 162.8 ps
Core clock skew, SS / FF        65.8 / 68.5 ps                 31.5 / 29.1 ps
Port register skew, SS          25.9 ps                        11.2 ps
SRAM power (assumed)            4 mW each                      4.5 mW each
Power on the workload, TT       57.87 mW                       64.95 mW
Static IR drop, VDD / VSS       1.89% / 1.54%                  1.97% / 1.71%
=============================== ============================== ==============================

Run r30 gave a new grade database (``final.def``
``d30baa9660811417ae1f1d43c7059c4e``), since its build no longer repeats
release 1.3's (*Genkwa-ITP README*, *Open items*). Its figures in the table
become: setup +19.5 / +213.2 / +272.3 ps at SS / TT / FF, hold +8.6 ps at FF,
mean clock latency 256.8 / 163.6 ps and skew 30.6 / 29.2 ps at SS / FF by the project's
check, port register skew 11.4 ps, power 64.94 mW and static IR drop 1.98% /
1.71%. Outline, pins and supply figures do not change; its Liberty, SPEF and
netlist are new.

The feed points of *Power* serve the grade too. With 4.5 mW per SRAM the
block draws about 92.8 mA on each net at 0.7 V, about 6.2 mA a feed point.
The abstract's pins and outline are those of A0, so a chip floorplan made
for release 1.0 takes the grade without change, and only the Liberty, SPEF
and netlist differ. Time the chip against the grade's own Liberty views,
since its latency and clock-to-output differ from A0's. The SRAM figures rest
on the macro's typical-only view and are estimates; if the macro's delays
slowed like the logic, the bank read would lose about 44 to 87 ps and the
SRAM address about 15 to 25 ps of their slack.

Compact derivative
------------------

The compact derivative is A0's netlist and function in a smaller outline
(``make ... OUTLINE=compact``, in ``build/compact/flow``, configuration
``genkwa_itp-compact``). Its views come from ``make handoff-compact
OUTLINE=compact`` into ``build/handoff/compact``, with the same file names
as A0's; on release 1.2's database (run r23) it wrote all nine. The figures
below are from run r23, the compact's build in release 1.2 (commit
``316c6bf``, ``final.def`` ``e1a47ba41ad0093975458ab04a5e1017``), whose
sign-off record was written at commit ``7fef3aa``. It gives SIGNOFF PASS
under the release bars; its clock tree reads 41.0 ps of skew at FF by the
project's check, 1.0 ps over the aim (see *Genkwa-ITP README*, *Status*).
The hand-off views are those of that database. Release 1.3
supersedes this compact; its figures are in *Revision A1 of the compact*
below.

=============================== ============================== ==============================
Item                            A0 (release 1.0)               Compact (run r23)
=============================== ============================== ==============================
Die                             232.416 x 146.88 um,           197.856 x 125.28 um,
                                34,137 um2                     24,787 um2
Core                            228.096 x 142.56 um            193.536 x 120.96 um
Clocks, modes, port budgets     as in *Clocks and resets* and  the same
                                *Port budgets*
Pin edges, layers and order     reference                      the same, spans scaled to the
                                                               shorter edges
Fill outputs                    over the corridor between the  over the two macros beside the
                                banks                          bank boundary, x 82.2 to
                                                               115.6 um
M9 supply straps                23 a net, 10 um pitch          19 a net, 10 um pitch
Feed points                     15 a net (*Power*)             12 a net, below
Setup, func, SS / TT / FF       +107.7 / +302.8 / +364.6 ps    +221.8 / +351.4 / +409.5 ps
Hold, func and shift, FF        +6.9 ps                        +7.3 ps
Mean clock latency, SS / FF     266.8 / 172.1 ps               241.0 / 155.1 ps
Core clock skew, SS / FF        65.8 / 68.5 ps                 37.7 / 41.0 ps
Port register skew, SS          25.9 ps                        15.0 ps
Power on the workload, TT       57.87 mW                       57.53 mW
Static IR drop                  1.89% (13.2 mV)                2.32% (16.3 mV)
=============================== ============================== ==============================

====== ================================ ======================
Net    Feed points, x (um)              y (um)
====== ================================ ======================
VDD    8.66, 58.66, 108.66, 158.66      12.64, 62.64, 112.64
VSS    6.16, 56.16, 106.16, 156.16      12.64, 62.64, 112.64
====== ================================ ======================

A chip floorplan made for A0 does not take the compact: the outline, every
pin position and the abstract's obstruction differ, while the pin names,
edges, layers and their order along each edge stay those of A0, so the
wiring to the block keeps its topology. The abstract obstructs M1 to M9 over
the whole compact outline as it does for A0. With 4 mW per SRAM the block
draws about 82 mA on each net at 0.7 V, about 6.8 mA a feed point, against
5.5 mA for A0, so you must land the chip grid at these points or more
densely. The SRAM figures rest on the macro's typical-only view, and power
and IR drop on the specification's 4 mW per SRAM, so they are estimates.

Revision A1 of the compact
--------------------------

Release 1.3 reissues the compact: its flow now ends with the routed clock
trim measured on the clock tree check's midpoints (run r24), which changes
three clock cells' Vt flavours and so the Vt layers against release 1.2's
compact (``final.def`` ``e1a47ba4…``). Release 1.3's compact supersedes
release 1.2's, and no revision is cut from the latter. Its figures in the
table above become (run r26, ``final.def``
``97d8c1b3570fd7996b080e4e631cee80``): setup +215.7 / +369.9 / +422.8 ps at
SS / TT / FF, hold +5.9 ps at FF, mean clock latency 241.7 / 156.0 ps and
skew 36.7 / 36.6 ps at SS / FF by the project's check, port register skew
17.5 ps, power 57.52 mW and static IR drop 2.32% (16.3 mV). Outline, pins,
feed points and supply figures do not change, so a chip floorplan made for
release 1.2's compact takes release 1.3's; its Liberty, SPEF and netlist are
new. The compact's route does not repeat from one clean build to the next
(*Genkwa-ITP README*, *Open items*), so take the views of the release you
integrate, not a rebuild.

Run r30 built the compact again (``final.def``
``99f58d036f57911340b327d55595cc53``): its placement and tree stages mirror
cells in name order, so its build now repeats (runs r27 and r29), and the
nets from each SRAM's clock pin up to the tree take the tree's spacing rule
(run r29). Its figures become: setup +192.4 / +308.8 / +371.0 ps at SS / TT /
FF, hold +11.8 ps at FF, mean clock latency 241.0 / 155.2 ps and skew 27.2 /
30.1 ps at SS / FF by the project's check, port register skew 13.6 ps, power
57.50 mW and static IR drop 2.32% (16.3 mV). Outline, pins, feed points and
supply figures do not change.

Revision A1 of the compact makes A1's two changes on the compact's routed
database as A1 does on A0's (*Revisions A0 and A1*): 38 spare cells (36
gates and 2 flops) and the two reserved tie cells reconnected, no cell
added, moved or resized, and a GDS XOR against the compact that is empty on
every layer through M1. For an integrator it changes what A1 changes for A0
and nothing else: the runner-up target and SNAP_STATUS bits 3 and 4 behave
as in A1, and the outline, pins, abstract LEF, feed points and supply figures
are the compact's. Use the compact A1's own Liberty, SPEF and netlist. Its
views come from ``make handoff-a1 OUTLINE=compact`` into
``build/handoff/compact_a1``, with the XOR report (``a1_xor.txt``, which
names the compact's database by md5) and the ECO scripts; run r26 wrote
all nineteen files. Run r30 cut it from that run's compact
(``final.def`` ``19bef6e7cbacbafa6dc02fe1d3c480e9``, run r30). Its figures:
setup +192.8 ps at SS, hold +11.8 ps at FF, reserve consumed on the
second_valid registers 126.5 / 114.4 ps, clock skew 27.1 / 30.2 ps at SS /
FF. A1's repair route writes the clock nets'
wires at the default width (``eco/README.rst``); the views carry A1's own
extraction of them.
