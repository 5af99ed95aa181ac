Genkwa-ITP floorplan
====================

Genkwa-ITP is laid out flat as one block, ``genkwa_itp``, in ASAP7. The eight
``fakeram_256x128`` macros stand in one row along the north edge of the core,
flush with it. Bank 0 takes the west half of the row and bank 1 the east half.
A corridor between the banks carries the fill bus north, and the logic strip
below the row holds the lookup ports on the west, the bank logic under the
macros, the fill stage at the foot of the corridor, the event counters and
the AHB-Lite slave at the south centre, and the resolution queues on the east.

The synthesis and outline figures are those of the frozen netlist at queue
depth 20, from runs r03 and r18. The other numbers up to placement come from
an earlier run of ``make flow`` at queue depth 12 (run r02) on the RTL whose
files hash to ``d707adcf`` (``sha256sum rtl/*.v | sha256sum``). It is called
the reference run below. The clock tree, routing and final timing
figures come from a later run on the RTL that hashes to ``2c775c83``, called
the layout run. Figures marked run r08 come from the rebuild of the frozen
RTL at commit ``0a7976a`` (r08a) and ``b14665e`` (r08b, after the slew swap
in the ECO stage), recorded in ``runs/r08_closure.rst``. Timing and power
that involve the SRAM rest on its typical-only Liberty view and are
estimates.

Running the flow
----------------

Synthesis is OpenROAD-flow-scripts (ORFS) up to ``1_synth``. Every later
stage is a script of this project in ``flow/scripts/`` that reads the previous
stage's database from ``build/flow/`` and writes its own. Each make target
below reruns its stage only when the content of its inputs (scripts,
constraints, RTL, the previous database) or its command has changed, and
prints ``up to date`` otherwise. The flow runs on eight threads.

============= ============================== ======================================== ========
Target        Output                         Work                                     Run time
============= ============================== ======================================== ========
synth         ``1_synth.v``                  ORFS synthesis at the slow corner        43 s
floorplan     ``2_floorplan.odb``            outline, tracks, macros, blockages, pins 8 s
taps          ``3_taps.odb``                 well taps and row end caps               7 s
pdn           ``4_pdn.odb``                  rails, straps M5 to M9, SRAM connection  42 s
scan          ``5_scan.odb``                 every flop replaced by its scan flop     42 s
gplace        ``6_gplace.odb``               fill stage set, timing-driven placement  71 s
spares        ``7_spares.odb``               spare groups                             12 s
stitch        ``8_stitch.odb``               16 scan chains                           10 s
place         ``9_place.odb``                port buffers, repair, legalization       89 s
timing        ``logs/timing_*.log``          slow-corner setup, fast-corner hold      20 s
congestion    ``logs/congestion.log``        trial global route                       17 s
ir            ``reports/9_place_ir_*.csv``   static IR drop estimate                  60 s
picture       ``9_place.png``                placement and density pictures           1 s
cts           ``10_cts.odb``                 clock trees, setup and hold repair       285 s
grt           ``11_grt.odb``                 global route, repair on its wires        968 s
route         ``12_route.odb``               detailed route                           2,833 s
spef_route    ``12_route.spef``              extraction of the routed block           22 s
eco           ``13_eco.odb``                 hold ECO by flavour swaps (the grade     81 s
                                             trims its clock tree first, run r15)
final         ``final.odb``, ``final.def``   fill cells, final database               64 s
gds           ``final.gds``                  GDS stream                               6 s
spef          ``final.spef``                 extraction                               26 s
timing_final  ``logs/timing_final_*.log``    timing on extracted wires                53 s
clocks_final  ``port_clocks/*.log``          clock arrival at the port registers      60 s
picture_final ``final.png``                  routing picture                          3 s
============= ============================== ======================================== ========

The run times above ``cts`` are from the reference run on six threads, the
others from the layout run on eight. ``make flow`` runs all of them. A stage that fails stops make with a non-zero
exit, and its log in ``build/flow/logs/`` ends with the reason.

Synthesis
---------

Synthesis runs at the slow corner (``CORNER = WC``) with ``ASAP7_USE_VT =
LVT RVT SLVT``. The first Vt listed gives the flops, clock buffers, ties, taps
and hold buffers, so the flops and the clock tree are LVT and keep their
clock-to-output and insertion delay low. SLVT comes last and is left to ABC
for the critical logic. It ends at 19.4% of the placed standard cells of the
frozen netlist (run r03), below the 25% cap. The stock adder map and Yosys's
own ABC pass are turned off (``ADDER_MAP_FILE`` empty,
``SYNTH_ARGS = -noabc``), because the event counters, queue pointers and
arbiters are carry logic at 800 MHz, where that map is known to be slow on
this platform. ``DFFHQx4`` is given as do-not-use
on make's command line, since the platform's own list would override
``flow/config.mk`` and Yosys otherwise maps every flop to a cell with no scan
twin. Synthesis is hierarchical with every module kept, so each cell name
starts with its instance path (``u_bank0/...``), which the layout scripts use
to find the macros and the fill stage.

The frozen netlist is the one synthesized at queue depth 20. Run r03 placed
it first, and the release 1.1.1 build (run r18) synthesized the same netlist
again. Its floorplan stage measures it as below.

===================================== ================= ===========
Item                                  Value             Run
===================================== ================= ===========
Cells, macros included                21,047            r03, r18
Standard cells                        21,039            r18
Of which buffers and ties             1,502 and 6       r18
Standard cells without them           19,531            r18
Flops                                 6,356             r18
Standard cell area (LEF)              3,457.0 um2       r18
Standard cell area with scan flops    3,920.3 um2       r18
Macros                                8 (11,235.8 um2)  r18
===================================== ================= ===========

The floorplan stage prints every figure of the table but the area without
scan flops, which is the cell list of the synthesis report taken at LEF size.
Note that the netlist is less than half the 48,000 cells first estimated for
the block.

Outline
-------

The core holds the standard cells with their scan flops, the spares, the taps
and the macros at 48% utilization. The spares are 4% of the cell area (see
*Spare groups*), and the taps are one TAPCELL every 25 um of each row plus an
end cap at each row end, which the floorplan estimates from the outline
itself.

==================================== ==============
Term (run r18)                       Area
==================================== ==============
Cells with scan flops                3,920.3 um2
Spares (4% of the total)             163.3 um2
Taps (6,315 at 0.029 um2)            184.1 um2
Macros                               11,235.8 um2
Sum                                  15,503.6 um2
Core at 48%                          32,299 um2
==================================== ==============

The core height is a whole number of 2.16 um steps. A step is eight rows, and
with the macros flush with the north edge this keeps their M4 pins on M4
tracks. The width is the nearest multiple of 0.432 um (a whole number of sites
and of M5 tracks) to 1.6 times the height, and the floorplan takes the first
height whose core is large enough.

================= ===================================================
Item              Value
================= ===================================================
Core              228.096 x 142.56 um, 32,517 um2 (run r18)
Aspect ratio      1.600
Die               232.416 x 146.88 um (2.16 um margin)
Planned use       47.7% (run r18)
Taps placed       5,833 cells, 170.1 um2 (run r18)
Placed use        48.28% (run r03, after port buffers and repair)
================= ===================================================

This is the outline that the requirements set for A0, which A1 and the
900 MHz grade keep. The compact derivative has an outline of its own (see
*Compact derivative*). An earlier run at queue depth 12 (run r02) had
18,931 cells and a 224.64 by 140.40 um core at 47.3% planned use.

Macro row, channels and corridor
--------------------------------

Each way spans an A macro (tag and slots 0 and 1) and a B macro (slots 2 and
3). The macro's pins are all on its west edge on M4, so the A macro is
mirrored (``MY``) and faces its B macro (``R0``) across a pin channel. The two
ways of a bank stand back to back, so no pins face a neighbour without a
channel. The floorplan finds the macros by master name, the bank by the
instance path, the A macro by its 114 live read bits against the B macro's
100, and the pair by the write enable that the two macros of a way share.

A channel carries the live nets of its two macros south on M3, M5 and M7.
Half of those tracks are planned for them, so that the grid, the clock and
the hold buffers at the SRAM inputs get the rest. The corridor carries the
289 fill wires north on M5 and M7 with the same budget.

========== ==== ======================================= ==============
Span       Nets Vertical tracks per um (half used)       Width
========== ==== ======================================= ==============
Channel    439  27.8 + 20.8 + 15.6 on M3, M5, M7 (32.1)  13.716 um
Corridor   289  20.8 + 15.6 on M5, M7 (18.2)             15.876 um
========== ==== ======================================= ==============

Widths are rounded up to whole sites. The row is 8 x 16.72 + 4 x 13.716 +
15.876 = 204.5 um wide and is centred on the corridor, which leaves 11.80 um
of rows at each end. Soft blockages cover the channels and the corridor over
the full macro height, so global placement keeps logic out while the
legalizer can still put buffers there.

The fill stage sits at the foot of the corridor. Any height between the
south fill inputs and the north fill outputs gives it the same wire length,
so placement alone would not choose the foot. Before global placement the
script sets each of the 289 flops beside its output inverter in nine columns
of 33 rows, in the order of the fill_out pins, from 2 um below the macro row
down, and the legalizer is free to move them afterwards.

Logic placement
---------------

Global placement is timing-driven at a target density of 0.60, above the
mean density of the free rows, so each unit gathers near its pins and macros
instead of spreading over the whole strip. The bank logic lines the foot of
the macro row and the core edges beside it, where the SRAM pins come down the
channels. The lookup ports sit in the west part of the strip under bank 0,
beside their pins on the west edge, and the resolution queues fill the east
part beside theirs. The fill stage stands at the foot of the corridor, and the
event counters and the AHB-Lite slave lie at the south centre next to the
fabric pins.

That leaves the area between the lookup ports and the queues, most of the
south-west and centre of the strip, nearly empty. It is kept free on purpose.
The spare groups stand on their grid there as everywhere, hold and timing
repair can place buffers next to the paths they repair without moving other
cells, and a routed ECO finds free sites and tracks near any path. The outline
is frozen at RTL freeze, so the free area is not reclaimed.

Pins
----

Pins are placed by script on the die edge, on tracks, spread evenly over
their span in bus order, each port's inputs before its outputs.

============================ ===== ===== =============== ============================================
Ports                        Count Edge  Layer           Span
============================ ===== ===== =============== ============================================
lookup0, lookup1             414   west  M4              2 um above the core bottom to 2 um below the
                                                         macro row, port 0 above port 1
resolve0, resolve1           314   east  M4              the same span
fill_out_*                   289   north M5 and M7       inside the corridor
fill_in_*                    289   south M5              27.7 um centred under the corridor
core_clk, core_rst_n,        4     south M5              just west of the fill inputs
scan_en, scan_mode
fabric_clk, fabric_rst_n     2     south M5              just east of the fill inputs
ahb_*                        82    south M5              east of the fabric pins, 15.7 um
scan_in, scan_out            32    south M7              pairs spread over the full width
============================ ===== ===== =============== ============================================

The scan pairs are spread over the south edge. Once the clock tree exists
the chains follow the tree rather than the strips (see *Scan chains*), so the
wire from a scan-in pin to its chain's first flop can cross the block. It is
buffered like any other net and is timed only in the shift mode.

Power grid
----------

The block's supply pins are its M9 straps. The grid is:

======= ================ ============ ========== ===================================
Layer   Shape            Width        Pitch      Connection
======= ================ ============ ========== ===================================
M1, M2  rails            0.018 um     0.54 um    M1 to M2, M2 to M5
M5      vertical straps  0.12 um      5.4 um     M5 to M6; M4 stripes of the SRAMs
M6      horizontal       0.288 um     5.4 um     M6 to M7, V6 cuts 0.078 um apart
M7      vertical         0.544 um     10.8 um    M7 to M8
M8      horizontal       2.0 um       10 um      M8 to M9, V8 cuts 0.114 um apart
M9      vertical, pins   2.0 um       10 um
======= ================ ============ ========== ===================================

The cut pitches are given to ``add_pdn_connect`` because pdngen's own V6
arrays break the deck's 45 nm spacing and its V8 arrays break the GDS wire
check. M8 and M9 get the extraction rules' resistance by ``set_layer_rc``
(8.4e-3 and 8.9e-3), as the platform gives them none.

The static drop must stay within 3% of 0.7 V, 21 mV on each rail. Each SRAM
draws 4 mW, which is 5.71 mA over its 1,404 um2, or 4.07 uA/um2. That is about
six times the density of the logic (about 10 mW over 20,000 um2), so the grid is
sized under a macro. A strap of width w and pitch p that is fed at both ends
of a span L drops J p (Rs / w) L^2 / 8 in its middle, with J the current
density and Rs the sheet resistance (0.46, 0.38 and 0.40 ohm per square on
M5, M6 and M7 from the platform's wire resistance, 0.40 on M8 and M9). The
span of each layer is the pitch of the layer above, and M9 spans the 50 um
between bump rows.

======= =============== ======= ============
Layer   Span            Drop    Share
======= =============== ======= ============
M9      50 um           2.5 mV  M8 shares it
M7      10 um           0.4 mV
M6      10.8 um         0.4 mV
M5      5.4 um          0.3 mV
Sum                     3.6 mV  of 21 mV
======= =============== ======= ============

This one-dimensional sum ignores the vias, the rails and the current that
spreads sideways. The first grid (M7 0.544 um at 21.6 um, M8 and M9 1.6 um
at 25 um) had a sum of 15.1 mV by the same formula, but sign-off's analysis
of the routed block on the workload's power (58.1 mW, run r06), with the
feed points of the chip grid on M9, read 27.8 mV (3.97%) on VDD and 26.0 mV
(3.71%) on VSS: about 11 mV even next to a feed point, and 20 to 28 mV over
the SRAMs. M8 and M9 are therefore as dense as their 2 um width limit allows
at a 10 um pitch, and M7, which signals hardly use, has twice the strap
count at 10.8 um. With 0.8 um M7 straps sign-off read 13.0 mV (1.86%) on the
workload's 58.2 mW (run r07), but that width breaks M7's 0.64 um maximum
(40 markers of rule M7.W.2 in the same run). The straps are therefore 0.544
um wide, the width that the first grid used. The table above is for this
width (0.3 mV on M7 at 0.8 um), and the measured drop is given under *Timing after
routing*.

Clocking
--------

core_clk and fabric_clk enter at the south centre, beside the fill stage and
the AHB-Lite slave, which keeps the roots central to the logic strip.
Placement estimates clock wires on M5 (``set_wire_rc -clock -layer M5``),
whose 19 ohm/um matches a routed tree, instead of the platform's 51 ohm/um.
The tree is built after placement (see *Clock tree*). The constraints
measure port budgets from the mean clock arrival at the registers
(``at_mean_arrival``), so the layout flow must set ``::clock_tree_built`` to 1
and read the constraints again once the tree exists.

Constraints
-----------

``flow/constraints/`` holds a file of clocks, derates and port drive, a file
of port budgets and exceptions, and a file of scan chain ports, which three
mode files combine:

========================= ============ ==============================================================
File                      Clocks       Scan controls and scan ports
========================= ============ ==============================================================
``genkwa_itp_func.sdc``   1.25, 2.5 ns scan_en and scan_mode held at 0, scan ports untimed
``genkwa_itp_shift.sdc``  10, 10 ns    scan_en free at 4 ns, scan_mode held at 1, scan ports at 4 ns
``genkwa_itp_flow.sdc``   1.25, 2.5 ns free, scan ports at 40% of their clock's period
========================= ============ ==============================================================

The layout stages read ``genkwa_itp_flow.sdc``, so shift paths get the same
repair as functional ones. Chains 0 to 14 are on core_clk and chain 15 on
fabric_clk.

Scan and spares
---------------

Scan flops
~~~~~~~~~~

Every ``DFFHQNx1``, ``x2`` and ``x3`` becomes the ``SDFH`` of the same strength
and Vt, with SE on scan_en. odb's ``swapMaster`` refuses a master with more
pins (ODB-0045), so each flop is rebuilt under its own name with its D, CLK
and QN nets. SI stays on VSS until the chains are stitched. ``SDFH`` has only
QN, so every chain inverts from one flop to the next.

Spare groups
~~~~~~~~~~~~

Spare groups are placed after global placement at the centres of a grid of
at most 20 um, so that every point of a grid cell is within 14.2 um of its
centre. A centre over a macro moves to the nearest row, and a further group
is added wherever a row point would still be more than 15 um from one. Each
group holds two ``SDFHx1`` on core_clk and scan_en, one each of NAND2, NOR2,
AOI21, OAI21, INV, AND2 and OR2, and further gates in that order until the
groups hold 4% of the cell area, so that 3% still holds after the clock tree
and hold repair. Gate inputs and flop data inputs are tied low by the group's
own tie cell. Gates and ties are kept from optimization, and the flops are
left free for the tree builder. Groups within 15 um of a lookup response
register are LVT and the rest RVT.

=============================== ==========================================
Item                            Reference run
=============================== ==========================================
Groups                          96 on a 12 x 8 grid (12 LVT)
Group                           1.575 um2: 2 SDFHx1, TIELO, 9 gates
Share of the placed cell area   4.06% of 3,727 um2
Farthest row point from a group 13.4 um
=============================== ==========================================

Scan chains
~~~~~~~~~~~

The chains are stitched twice. For placement, the core_clk flops, spares
included, are cut into 15 strips of equal count from west to east, one chain
each, running up the west half of the strip and down the east half. After
the clock tree is built, the ``cts`` stage stitches them again along the tree.
It walks each clock's tree depth first from the root, taking at each net the
nearest register or branch first, and cuts the walk into 15 chains of equal
length. Consecutive flops then share a leaf buffer, or at least the branch
above it, so a shift hop sees almost no skew and little of the derate. The
fabric_clk flops form chain 15. The order within a chain is free for test,
and no chain mixes the domains.

A chain never ends on a flop that samples a reset pin or another clock domain,
because the scan-out port would then carry a synchronizer's first stage. The
last clean flop of the chain becomes the tail instead.

========== ======= ===================== ==========================================
Chains     Clock   Flops each            Hops (run r08)
========== ======= ===================== ==========================================
0 to 14    core    432 or 433            5,948 within one leaf, 528 between leaves
                                         of one clock group, 56 between groups
15         fabric  63
========== ======= ===================== ==========================================

Timing at placement
-------------------

The place stage buffers the ports and gives every net with more than 32 loads
a buffer tree of its own (``flow/scripts/fanout_tree.tcl``). Global placement
holds such nets untouched, because its slew repair would string their loads
on chains or hang 80 to 95 of them on one large buffer, which broke the slew
limit at the scan-enable pins after routing in run r07. The tree is cut from
the placement: the loads are halved across their longer side until no part
has more than 32 pins, each part gets a ``BUFx4f`` at its centre, and the
buffers are cut again in the same way, with ``BUFx12f``, until the driver sees
at most 32. The stage then repairs slew, capacitance and setup.

======================================= ======================================
Net (run r08)                           Tree
======================================= ======================================
scan_en, behind its port buffer         6,548 loads, 2 levels, 264 buffers
69 repair and logic nets                33 to 87 loads, 1 level, 144 buffers
======================================= ======================================

``make timing`` then reports the placed
block in the functional mode with estimated wires and ideal clocks, setup at
the slow corner (SS, 5% derates, 10% on the SRAM, setup uncertainty) and hold
at the fast corner.

========================================= =============== ===============
Item                                      Reference run   Run r08
========================================= =============== ===============
core_clk setup WNS / TNS (SS)             +169.5 ps / 0   +179.3 ps / 0
fabric_clk setup WNS / TNS (SS)           +1091.5 ps / 0  +1092.5 ps / 0
Crossings and reset pins (max delay)      +788.1 ps       +927.3 ps
lookup0 second_valid register setup       +644.8 ps       +642.0 ps
lookup1 second_valid register setup       +567.0 ps       +612.7 ps
core_clk hold (FF, ideal clocks)          +0.1 ps         -0.0 ps
fabric_clk hold (FF, ideal clocks)        +11.1 ps        +9.8 ps
Trial global route                        17% of tracks   17.6% of tracks
SLVT share of the cells                   16.3%           19.0%
Placed use of the core                    48.0%           48% (15,680 um2)
========================================= =============== ===============

Both trial routes have no overflow. Hold at placement is read with ideal
clocks and only shows that no path is short before the tree.

The worst functional setup paths run from the resolution queue's read select
(``u_resolve_queue0/read_select_q``) through the bank arbitration to the
SRAM address pins, 13 to 15 logic levels. Hold is repaired after the clock
tree, when it is meaningful.

Clock tree
----------

The ``cts`` stage loads the slow (SS) and fast (FF) libraries together, with
the SRAM's typical view standing in for both, so that setup is repaired at SS
and hold at FF in one session. Both trees use ``BUFx12f`` in SLVT, with clock
wires estimated on M5. The SLVT buffers took the insertion delay at SS from
273 to 409 ps (LVT) to 226 to 354 ps on the same placement, and with it the
derate that hold pays on the clock paths that launch and capture do not
share. They add about 2% to the SLVT share of the cells. core_clk has 56 clock gates, and the builder gives the
registers behind each gate a subtree of their own.

The SRAM clock pins are taken off core_clk before the tree is built, since the
builder would otherwise give the macros a tree of their own, clocked well
ahead of the registers. Each pin lies at the north end of its macro, about
80 um above the logic strip. Once the tree exists, each SRAM is driven by a
buffer placed at its pin, and that buffer is hung two levels above the nearest
leaf of the free register tree.

The builder balances the gated subtrees only coarsely. Their mean arrivals
lay between 309 and 377 ps at SS in the layout run, and the scan paths
between them then needed thousands of extra hold buffers. The stage therefore compares the
mean arrival of each gate's registers and of each SRAM with the mean of the
free registers, and puts one ``BUFx12f`` (about 16 ps at SS) ahead of the
gate or SRAM for each step that it is early. A group that is late stays as
it is.

After the tree, ``::clock_tree_built`` is set and the constraints are read
again. Before any repair, the stage lists every hold path at FF with less than
10 ps of slack (``flow/scripts/hold_classes.tcl``, written to
``reports/10_cts_hold_*.csv``) and classes it by where its launch and capture
registers hang on the tree. For each path it gives the skew, which is how much
later the capture clock arrives than the launch clock with the derates off,
and the derate cost, which is the slack that the 5% derates take on the
unshared clock paths and on the data path. Clock reconvergence pessimism
removal is on, and the script stops if it is not. For a port the skew column
is the capture clock's whole latency, because the input budget counts from the
mean register arrival.

=============================================== ============ ============ ===========
Hold class at FF, under 10 ps (run r08)         Placement    Tree order   Mean skew,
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

Almost all misses of the placement order were shift hops between clock-gate
groups, whose mean arrivals lie up to 40 ps apart. The chains are therefore
stitched again along the tree (see *Scan chains*) before repair, which leaves
58 scan paths. Most of the rest are the port inputs, whose budget has no
minimum delay outside the block, and the SRAM paths, which carry the macro's
10% derate.

The stage then repairs slew and capacitance, setup at SS, and hold at FF with
10 ps of margin over the constraints' own 8 ps. The platform bars every xp
size for pin access, the delay cells ``HB1xp67`` to ``HB4xp67`` among them,
but hold repair is allowed the RVT delay cells, because one of them holds a
port or SRAM path where ``BUFx2`` takes two or three. Legalization ends the
stage. The spare flops are on the register tree like any other flop.

============================================== ================= =================
Item                                           Run r07           Run r08
============================================== ================= =================
Tree buffers                                   691 (20 balance)  700 (17 balance)
Delay buffers from the builder                 25                21
Dummy loads from the builder                   476               498
Hold buffers after the tree                    6,720             720
Hold buffers after global route                8,867             1,064
============================================== ================= =================

The arrivals below are measured on the routed block with extracted wires. The
register figures are late arrivals at every register clock pin (gates
excluded), and the port registers are those that ``scripts/report_port_clocks.sh``
finds on the budgeted ports.

========================================== ================== ==================
Clock arrival (layout run, extracted)      SS                 FF
========================================== ================== ==================
core_clk registers, late                   309.0 to 369.6 ps  182.3 to 235.3 ps
core_clk register mean                     343.8 ps           203.7 ps
core_clk SRAM clock pins                   311.4 to 353.1 ps  197.5 to 232.1 ps
core_clk port registers, farthest off mean 31.4 ps            26.6 ps
fabric_clk registers, late                 63.3 to 65.2 ps    36.3 to 38.4 ps
fabric_clk port registers, farthest off    1.0 ps             1.2 ps
========================================== ================== ==================

Note that the core_clk port registers may lie up to 5% of the period
(62.5 ps) from the mean, so the 31.4 ps passes, but it is above the 30 ps
that also appears in the report.

Routing
-------

Signals are routed on M2 to M7 and the clock trees on M4 to M7. M8 and M9
carry only the supply grid. The ``grt`` stage routes globally with the
platform's 0.25 adjustment on M2 to M7, and stops on any overflow. It then
repairs on the global route's wires in two incremental rounds. The first
repairs slew, setup and hold, and the second repairs hold again, because
the rerouting after the first took up to 15 ps of hold from the paths that
it had repaired. Both hold rounds use 15 ps of margin. The ASAP7 technology
LEF has no antenna rules, so ``check_antennas`` has nothing to find.

=================== ========================== =================
Layer (run r08)     Global route use           Routed wire
=================== ========================== =================
M2                  25.2%                      77,241 um
M3                  28.6%                      133,448 um
M4                  21.9%                      84,685 um
M5                  11.3%                      44,708 um
M6                  24.5%                      77,605 um
M7                  0.8%                       2,682 um
All                 19.1%, no overflow         420,373 um
=================== ========================== =================

Detailed routing runs on eight threads and stops after 30 passes. Every V1
via on an M1 pin must lie inside the pin (``-via_in_pin_bottom_layer`` and
``-via_in_pin_top_layer`` M1), because revision A1 rewires spare and tie pins
above M1 and a pad that reached past its pin would be M1 metal of the route.
In run r07, without that rule, 854 of the 3,242 pads on the pins that A1 may
use reached past the pin. In run r08 the route took 58 minutes, and its
violations fell from 13,265 after the first pass to 2,191, 1,621, 80, 19, 12,
12, 10 and none. The stage fails if any violation is left. The router places
349,043 vias and no wire on M1.

The ``final`` stage fills every free site with ``DECAP`` and ``FILLER``
cells of the three Vt flavours, keeps the taps, and writes ``final.odb`` and
``final.def`` before any extraction, which would drop the router's patches.
It then checks in the DEF that no net of a spare cell has a wire or patch on
M1, so that a metal-only revision can rewire the spares from M2 upward.

The ``gds`` stage writes a KLayout technology file next to the DEF, whose LEF
paths count from the DEF's real folder (``build`` is a link, so a path
counted from the link's side would not resolve). KLayout only warns about a
LEF that it cannot find, and the signal vias are then lost, so the stage
fails when any via that the DEF names is missing from the GDS. The merge is
the platform's ``def2stream.py``, which keeps the cells as instances and
streams pins on datatype 251. The SRAM abstract has no layout, so its cell is
empty.

=================================== ==============================
Item (layout run)                   Value
=================================== ==============================
Standard cells (no fill or taps)    35,231
Of which spare cells                1,344
Cell area                           5,256 um2
Spare share of the cell area        3.30%
Core use (cells, taps, macros)      51%
Fill cells                          72,778
=================================== ==============================

Timing after routing
--------------------

``make timing_final`` extracts the routed block with the platform's RCX rules
and reads the SPEF in one session for each corner, in the functional mode,
with propagated clocks. One SPEF serves both corners, since ASAP7 has one set
of rules.

============================================ ================== ==================
Item (extracted)                             Layout run         Run r08b
============================================ ================== ==================
core_clk setup WNS / TNS (SS)                +123.5 ps / 0      +107.7 ps / 0
fabric_clk setup WNS / TNS (SS)              +1,052.9 ps / 0    +1,083.7 ps / 0
Crossings and reset pins (max delay, SS)     +937.5 ps          +918.1 ps
lookup0 second_valid register setup (SS)     +689.2 ps          +674.9 ps
lookup1 second_valid register setup (SS)     +718.6 ps          +646.9 ps
Counter-fed response registers (SS)                             +356.1 ps
core_clk hold WNS / TNS (FF)                 -2.0 ps / -2.0 ps  +6.9 ps / 0
fabric_clk hold WNS / TNS (FF)               +9.8 ps / 0        +14.8 ps / 0
SLVT share of the cells                      14.1%              20.6%
Static IR drop (sign-off, workload power)                       1.89% (13.2 mV)
============================================ ================== ==================

In run r08b the ECO stage left no hold miss after its flavour swaps (three
cells) and moved one slew-limited driver to LVT. The worst setup path runs
from the bank 1 SRAM read to ``u_bank1/result_data_q[69]`` (24 levels); its
slack rests on the SRAM's typical-only view and is an estimate. The
counter-fed response registers are the 184 of 190 lookup response registers
that the slot counter bits reach, which A1 change 1 taps.

The layout constraints leave scan_en free and give it 500 ps at the
functional clock, so the scan enable pins can read up to 30 ps short at
global route while the functional mode has over 100 ps of setup slack. The
shift mode times scan_en at 10 ns with its 4 ns budget and holds scan_mode
at 1 as a static test pin.

Routed ECO
----------

A routed ECO inserts cells on the routed block, removes the wires of their
nets and routes those nets again: ``global_route -start_incremental`` before
the edits, ``-end_incremental`` after them, then ``detailed_route``. The
router keeps every net that still has wires, but its first two passes visit
every tile of the die, at about 11 minutes each on four threads. On the
blocks of runs r06 and r07 it stopped with DRT-1231 on pins of cells that the
ECO had not touched, and retrying after removing that pin's wires only moved
the stop to the next such pin.

Both faults come from the way the router reads its own wires back. It cuts
wires at the edges of its work tiles and stores the pieces with square ends.
The D, SI and SE pins of the ``SDFH`` scan flops lie on M2, so such a cut can
fall on a pin, where the router takes it for the pin's connection. A later
pass with a tile edge at the same place then finds that pin without an access
point inside its tile and stops. The r07 block has five such nets, among them
the SI pin of ``u_resolve_queue1/g_entry[9].data_q[24]`` at x = 196.650 um, a
tile edge of the third pass, where it stopped. The router also ignores the
wires' taper records, so it holds the clock nets' tapered wires at the flops
to their non-default rule's double spacing. A pass over the unchanged r07
block found 26 such spacing violations on M1 and 203 on M2. Sign-off's
routing check holds these nets to the LEF's spacing and passes.

``flow/scripts/eco_route.tcl`` holds the steps that the ``eco`` stage and the
trial share. It removes the wires of the nets with a cut end on a pin as well,
so that they are routed again from their guides, and it clears the
non-default rules of the nets that keep their wires while the router runs and
sets them back afterwards. ``make eco-route-trial`` inserts a buffer before
each of the six scan inputs with the least hold slack in a copy of the routed
block, legalizes the buffers with every other cell locked, and routes. On the
r07 block no other cell moved, and the router left 83, 14, 8 and then 0
violations in 26 minutes on four threads (1,546 s, with a peak of 20 GB).
The ``eco`` stage's routed round (``ECO_ROUTE=1``) on the same block inserted
23 buffers for slew and hold and routed 49 nets again: 566, 22, 8 and then 0
violations in 29 minutes.
The trial fails on any violation, or when the detailed route takes longer
than ``ECO_TRIAL_MINUTES`` (40). ``ECO_TRIAL_FROM`` names another folder that
holds ``12_route.odb`` and ``12_route.spef``.

Layout checks
-------------

The flow stops with a non-zero exit on each of these faults. Each was shown
once on a deliberately broken input.

============================== ========================= =========================================================
Fault                          Where                     Broken input and message
============================== ========================= =========================================================
Unconstrained endpoint         floorplan, place, cts,    fill_out budget removed: ``289 unconstrained endpoints``
                               grt (``check_setup``)
Constraint that matches        every stage that reads    ``get_ports lookup2_valid`` added:
nothing                        the SDC                   ``port 'lookup2_valid' not found`` stops the stage
Illegal macro placement        floorplan, place          a macro moved 15 um onto its neighbour:
                                                         ``u_bank0/u_way0_a/u_ram overlaps u_bank0/u_way0_b/u_ram``
Supply pin off its net         pdn, scan, spares, place, an SRAM's VDD disconnected:
                               cts, grt, final           ``1 supply pins not on VDD/VSS``
Spare net wired on M1          final                     an M1 segment added to ``spare_0_low`` in a copy of the
                                                         DEF: ``1 spare nets are wired on M1``
Via missing from the GDS       gds                       the GDS streamed with LEF paths counted from the link:
                                                         ``VIA12`` to ``VIA67`` reported missing
============================== ========================= =========================================================

OpenSTA only warns about a constraint that names nothing, so the stages
capture what ``read_sdc`` prints and stop on any warning. The supply check
also caught a real fault while the flow was written: ``global_connect`` skips
cells marked do-not-touch, which left the spare gates unsupplied (976 pins)
until the marking was moved after it. The grid's own connectivity
(``check_power_grid``) is checked on the shapes before legalization and with
the cells after it.

900 MHz speed grade
-------------------

The 900 MHz grade (*Genkwa-ITP specification*, *Clocks and speed grades*)
keeps the outline, the pins and the macro row, so every path keeps its length
and its wires while the core cycle is 138.9 ps shorter. The port budgets keep
their values in ns, so the port paths lose the same 138.9 ps. The lookup
latency is already at its locked maximum of six cycles, so no path class can
be given a register stage, and each must fit by placement, sizing, buffering
and clocking alone. The grade's layout constraints
(``grade/900/genkwa_itp_flow.sdc``) give scan_en and scan_mode their shift
timing, a 4 ns budget and nine core cycles to the core_clk registers with hold
at the same edge, so that repair spends no SLVT cells or area on the 6,548
scan-enable pins at 1.111 ns.

The figures below are from run r10's databases at SS: the placed block (``9_place.odb``, estimated wires and ideal
clocks, as ``make timing`` reads it) and the routed block (``final.odb`` and
``final.spef``, propagated clocks). The first two slack columns use the
800 MHz functional constraints and the last one the grade's, so the last
column is the release 1.0 layout timed at 1.111 ns, not a build of the grade.
The class report of ``flow/scripts/report_timing.tcl`` gives every row but
the update read, the top-two pick, the SRAM enable and the resolution inputs,
which come from an OpenSTA session on the same databases and constraints that
is not part of the project. The grade's own figures follow the table. Each slack is the worst of
its class at that stage, and the path column names the routed one. Classes
that start or end at an SRAM rest on its typical-only view and are estimates.

================================== ========================================== ======== ======== ======= =========
Path class (run r10, SS)           Worst routed path                          Placed   Routed   Lost    Routed,
                                                                              1.25 ns  1.25 ns          1.111 ns
================================== ========================================== ======== ======== ======= =========
Bank read, SRAM through tag        bank 1 way 0 A ``rd_out[63]`` to           +231.1   +107.7   123.4   -31.3
compare and way select to          ``u_bank1/result_data_q[69]``
``result_data_q`` (estimate)
Update read, SRAM to the tag and   bank 0 way 1 B to                          +598.3   +511.8   86.5    +372.8
target compares (estimate)         ``u_bank0/compute_target_equal_q[7]``
Top-two pick, ``result_data_q`` to ``u_lookup_port1/resp_first_target_q[38]`` +437.0   +356.1   80.9    +217.2
the response registers
SRAM address (estimate)            ``u_resolve_queue0/read_select_q[4]`` to   +179.3   +122.6   56.7    -16.4
                                   bank 0 way 0 A ``addr_in[5]``
SRAM enable (estimate)             ``u_lookup_port0/read_pointer_q`` to       +211.0   +170.7   40.3    +31.7
                                   bank 0 way 0 B ``ce_in``
SRAM write data (estimate)         ``u_bank0/init_done_q`` to ``wd_in[70]``   +328.3   +329.1   -0.8    +190.1
Same-set forwarding                ``u_bank0/compute_forward_q[0]`` to        +374.0   +253.2   120.8   +114.2
                                   ``u_bank0/write_data_q[195]``
Fill bus, input half               ``fill_in_valid`` to the fill stage's      +472.0   +243.6   228.4   +104.6
                                   clock gate enable
Fill bus, output half              ``u_fill_stage/data_q[119]`` to            +527.7   +475.0   52.7    +336.0
                                   ``fill_out_data[119]``
Lookup inputs                      ``lookup1_history[19]`` to                 +525.0   +207.3   317.7   +68.3
                                   ``u_lookup_port1/entry1_key_q[19]``
Lookup outputs                     core reset synchronizer to                 +353.8   +424.1   -70.3   +285.1
                                   ``lookup1_ready``
Resolution inputs                  ``resolve1_valid`` to the queue's input    +381.9   +192.4   189.5   +53.4
                                   clock gate enable
================================== ========================================== ======== ======== ======= =========

Slacks are in ps. The lost column is the slack that the class lost between
placement and routing. It differs from class to class, and the block's own
figures (+179.3 ps placed, +107.7 ps routed) come from two different paths.
The write registers reach ``wd_in`` with +583.2 ps routed at 1.25 ns, and the
fill inputs reach the fill stage's data registers with +359.9 ps.

The grade's own build (runs r12 and r13, ``make timing`` and ``make
timing_final`` with ``GRADE=900``) places with the clock at 1.111 ns and
repairs toward it, and its tree balances the SRAMs against the registers, so
it keeps more than the release 1.0 layout timed at 1.111 ns.

=========================== ============ ============ ============
Path class, SS, 1.111 ns    r10 routed   Grade placed Grade routed
                            (last column (run r12)    (run r13)
                            above)
=========================== ============ ============ ============
SRAM read (estimate)        -31.3        +192.0       +108.3
SRAM address and control    -16.4        +92.6        +39.0
(estimate)
SRAM write data (estimate)  +190.1       +235.6       +230.4
Forward data                +114.2       +257.5       +146.5
Fill input half             +104.6       +333.8       +98.9
Lookup inputs               +68.3        +386.0       +104.3
=========================== ============ ============ ============

Run r15 trims the routed tree in the grade's ECO stage, which moves the free
register tree and the SRAM clocks 9.2 ps later at SS. The read class then
reads +98.5 ps, the address class +39.0 ps (its read select registers move
with the SRAMs), the fill input half +104.7 ps and the lookup inputs
+110.0 ps; the other classes keep run r13's figures within 6 ps
(``runs/r15_grade_clock_balance.rst``).

The bank read is the hardest class, and its cycle divides as follows on the
worst path of run r10.

=================================================== ========== ==========
Bank read, run r10 (estimate)                       1.25 ns    1.111 ns
=================================================== ========== ==========
Cycle                                               1,250.0 ps 1,111.0 ps
Setup uncertainty                                   40.0 ps    40.0 ps
SRAM clock-to-output (218 ps typical, 10% derate)   239.8 ps   239.8 ps
Left for skew, wire, logic and setup                970.2 ps   831.2 ps
SRAM clock later than the capture register's clock  32.0 ps    32.0 ps
Cells, 12 stages (5 gates, 7 buffers)               691.8 ps   691.8 ps
Wire                                                92.7 ps    92.7 ps
Register setup                                      46.1 ps    46.1 ps
Slack                                               +107.7 ps  -31.3 ps
=================================================== ========== ==========

The path needs 862.6 ps where 831.2 ps are left at 1.111 ns. The 24 levels
that the timing report gives for it include the 12 clock tree buffers ahead
of the SRAM clock pin, and the data path itself has 12 cells. The seven
buffers carry the way select to the 200 result bits and take 386 ps.

The macro row makes the SRAM classes the hardest. The macro's pins are all on
one side edge on M4: the read outputs in its south 37 um, the write data
above them, and the address, enables and clock at its north end, 78 to 84 um
up. The read outputs are therefore close to the logic strip and the bank read
has little wire, but its clock-to-output is a fixed 22% of the 1.111 ns cycle
that no repair shortens. The address and enables climb the pin channel to the
north end. On the worst address path a ``BUFx2`` at the foot of the row drives
20.9 fF up the channel to a ``BUFx6f`` at the pins, which takes 53.6 ps of
wire, and 23.6 ps more reach the pins of the four macros. The SRAM clock pin
is at the north end too, and the macro's clock buffer there is fed through
30.8 ps of wire up the channel. On the worst read path of run r10 the SRAM's
clock arrives 32.0 ps after that of the capture register, whose gated group
lies early. A later SRAM clock costs the bank read and helps the address, and
because both classes meet at the same clock pin, moving the SRAM clock only
trades one against the other. At 1.111 ns they are short by 31.3 and 16.4 ps,
47.7 ps together, so the room must come from their far ends (a later clock at
``result_data_q`` or an earlier one at ``read_select_q``) or from their logic. The outline and the macro row are frozen, so neither the
channel length nor the pin positions can change.

The input ports lose most between placement and routing, because placement
times them with ideal clocks and before hold repair. The lookup inputs carry
three ``HB4xp67`` hold buffers (337.2 ps of their 465.8 ps of cells), which
hold repair at FF adds because the port minimum is 0 ps. The fill input half
and the resolution inputs end at clock gate enables, whose clock arrives 124
to 127 ps ahead of the register clock that the budgets count from, and the
gate's setup is about 70 ps.

The macro has only a typical view, timed at SS with a 10% derate on its
delays (218 to 239.8 ps clock-to-output) and its setup of 50 ps unchanged.
The standard cells of the bank read take 691.8 ps at SS against 463.4 ps at
TT (1.49 times) in the same session, the clock buffers ahead of the SRAM 1.27
times, and the read path has +107.7 ps at SS against +349.1 ps at TT. If the
macro's clock-to-output and setup scaled from typical by 1.3 to 1.5 like the
logic, they would be 283 to 327 ps and 65 to 75 ps. As an estimate, the bank
read would then lose 44 to 87 ps more and the SRAM address 15 to 25 ps more,
which would put the release 1.0 layout at -75 to -118 ps and -31 to -41 ps at
1.111 ns.

Compact derivative
------------------

The compact derivative (*Genkwa-ITP specification*, *Compact derivative*)
places the frozen netlist of A0 in a 193.536 x 120.96 um core inside a
197.856 x 125.28 um die. You build it by giving ``OUTLINE=compact`` to make,
which builds in ``build/compact/flow``, takes the netlist of A0 as it is, and
sets the outline and the settings named below. Its floorplan is derived from
the released one. The macro row keeps its order, orientations and pairing,
the pin channels are narrowed to what the routed channels of A0 use, and the
fill bus crosses over two macros in place of the corridor.

Figures of run r18 come from the release 1.1.1 build, whose routed A0
database is the one measured here. Run r19 measured those channels for the
compact and placed the compact as a trial, runs r20 and r21 routed it and
ran the sign-off command on it (``runs/r21_compact_slvt_gates.rst``), and
release 1.2 (run r23, ``runs/r23_release.rst``) built and signed it off. Routed, the compact's
channels beside the crossing carried the fill wires on M3 and peaked at 0.49
of their free tracks, the outer channels at 0.34 (run r21).

Pin channels
~~~~~~~~~~~~

One rule sizes the channels of both outlines:

.. code-block:: none

   width = ceil(nets / (share x (1/0.036 + 1/0.048 + 1/0.064)) / 0.054) x 0.054

The three terms are the tracks per um of M3, M5 and M7, and share is the
part of those tracks planned for the nets of the channel. For nets the
floorplan takes its own count of the live nets of a way's two macros, 439.
A0 plans a share of 0.5, which gives 13.716 um. The compact plans 0.66
(``CHANNEL_TRACK_USE=0.66``), which gives 10.368 um. Each channel is
3.348 um narrower than in A0.

The share comes from the routed channels of A0. ``scripts/channel_tracks.tcl``
reads the routed A0 database of run r18 and counts, on each vertical layer of
each channel, the free tracks (those that no power shape or macro
obstruction blocks) and the wires that cross each cut line, one every 1 um
from the macro bottom to the core top. By its count each channel carries 441
live nets. The peak is the most wires on one cut line, and nearly every peak
lies on the cut line at the macro bottom.

================ ================= ================= ================ ==================
Channel, run r18 M3 peak / free    M5 peak / free    M7 peak / free   M3, M5 and M7
                                                                      (sum of peaks)
================ ================= ================= ================ ==================
1                123 / 364 (0.338) 86 / 272 (0.316)  7 / 195 (0.036)  216 / 831 (0.260)
2                160 / 364 (0.440) 44 / 266 (0.165)  5 / 176 (0.028)  209 / 806 (0.259)
3                129 / 367 (0.351) 47 / 266 (0.177)  5 / 196 (0.026)  181 / 829 (0.218)
4                116 / 363 (0.320) 84 / 272 (0.309)  8 / 184 (0.043)  208 / 819 (0.254)
================ ================= ================= ================ ==================

The three layers together use at most 0.260 of their free tracks (channel 1),
and by layer M3 at most 0.440 (channel 2), M5 0.316 (channel 1) and M7 0.043
(channel 4). M6, which runs across the macros, peaks at 414 of 1,121 free
tracks (0.369), over ``u_bank0/u_way0_a/u_ram``.

M3 binds. At 10.368 um a channel has about 288 M3 tracks, of which about 16
lie under straps. The 160 M3 wires of channel 2 would fill about 0.59 of the
free ones, and the three layers together about 0.37. These fills count the
wires of A0 against the tracks of the compact and are estimates until the
compact is routed.

Macro row
~~~~~~~~~

The eight macros keep the order, the orientations (the A macro ``MY``, the B
macro ``R0``) and the pairing of A0. Without a corridor the row is
8 x 16.72 + 4 x 10.368 = 175.232 um wide. It is centred, which leaves
9.152 um at each core end, or 7.152 um of rows after the 2 um tap halo. That
is wider than a spare group, which is packed 3 um wide, so no row segment
beside the macro row is left that a spare group cannot serve.

=========================== =========== ========== =======================
Macro (run r19)             Orientation x (um)     Channel to the east
=========================== =========== ========== =======================
``u_bank0/u_way0_a/u_ram``  MY          11.312     28.032 to 38.400 um
``u_bank0/u_way0_b/u_ram``  R0          38.400
``u_bank0/u_way1_a/u_ram``  MY          55.120     71.840 to 82.208 um
``u_bank0/u_way1_b/u_ram``  R0          82.208
``u_bank1/u_way0_a/u_ram``  MY          98.928     115.648 to 126.016 um
``u_bank1/u_way0_b/u_ram``  R0          126.016
``u_bank1/u_way1_a/u_ram``  MY          142.736    159.456 to 169.824 um
``u_bank1/u_way1_b/u_ram``  R0          169.824
=========================== =========== ========== =======================

Every macro stands at y 39.12 um, flush with the core top at 123.12 um.

Fill bus crossing
~~~~~~~~~~~~~~~~~

The compact has no corridor. The 289 fill_out wires cross on M5 and M7 over
the two macros beside the bank boundary, ``u_bank0/u_way1_b/u_ram`` and
``u_bank1/u_way0_a/u_ram`` (x 82.208 to 115.648 um). The abstract of the
macro obstructs M1 to M4 only, which ``scripts/channel_tracks.tcl`` confirms
from the master. Over these two macros A0 has 326 free M5 tracks of 348 on
each, and 242 and 241 free M7 tracks of 261 (run r18). That gives about 652
M5 and 483 M7 tracks for 145 M5 and 144 M7 fill_out pins.

The fill flops stand at the foot of the row under the crossing. The gplace
stage of run r19 set the 289 bits of the fill stage in 20 columns of 15 rows
below 36.990 um.

From the fill flops at the foot (about 36 um) to the north die edge
(125.28 um), each fill output runs about 88 um of M5 or M7 over the macros,
where no buffer can stand. On M5 that is roughly 1.7 kOhm and 15 fF, which
with its driver at SS gives an estimated 150 ps against the 500 ps output
budget. At placement (run r19) the fill output half kept +486.7 ps, where A0
placed kept +527.7 ps (run r10).

Logic strip
~~~~~~~~~~~

The logic strip below the macro row is 36.96 um tall (2.16 to 39.12 um). Its
rows were measured on the taps-stage database of run r19, after the tap halo
has cut them, as the sum of the bounding boxes of the rows. Under the macros
the halo ends the rows at 36.990 um. In the channels and at the core ends the
rows go on up to the core top, and a row counts to the strip when it starts
below 39.12 um. The taps are counted by the row they stand in.

================================== ====== ============= ================
Rows (run r19, taps stage)         Rows   Area          Taps
================================== ====== ============= ================
Strip, below the macro row         177    6,826.2 um2   812, 23.7 um2
Four channels, above the strip     1,244  2,122.1 um2   2,488, 72.6 um2
Two core ends, above the strip     622    1,197.0 um2   1,244, 36.3 um2
All rows                           2,043  10,145.4 um2  4,544, 132.5 um2
================================== ====== ============= ================

Every tap is a ``TAPCELL_ASAP7_75t_L``, which also serves as the end cap of a
row. The rows above the strip hold their two end caps each and no other tap.
The strip therefore holds 354 end caps and all 458 taps within rows.

Finding C4 of the compact plan's review asks that the budget of the strip
count the taps and the rows that the halo removes. Counted that way, the
strip has 6,826.2 um2 of rows (the compact plan estimated about 6,830 um2)
with 23.7 um2 of taps.

=========================================== ==================== ===============
Strip fill                                  Cells without taps   Fill of the
                                                                 strip's rows
=========================================== ==================== ===============
At placement (run r19)                      4,254.5 um2          62.7%
At sign-off size (A0, runs r10 and r18)     4,693.2 um2          69.1%
=========================================== ==================== ===============

Each fill is the cells and the 23.7 um2 of taps over 6,826.2 um2, with every
standard cell counted in the strip. The buffers that stand in the channel
rows were not counted out, and the true fill of the strip is therefore
somewhat lower. The placement figure includes 170.4 um2 of spares. The
sign-off figure takes the cells of A0 at sign-off and lies close to the
compact plan's figure of about 69%. With the taps and macros, the placed
cells take 66.74% of the core (project floorplan check, run r19).

Placement density and padding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The compact places at a target density of 0.72 with one site of padding on
the left of each cell only (``PLACE_DENSITY=0.72``, ``PLACE_PADDING="1 0"``).
A0 places at 0.60 with one site on each side. The mean cell is about 0.69 um
wide (3,920.3 um2 over 21,047 cells in 0.27 um rows). One site (0.054 um)
adds about 8% to it, and two sites about 16%. With one site the padded cells
fill about 67.5% of the strip at placement, and with two about 72.4%, above
the target. A target of 0.60 would lie below even the unpadded fill (62.7%).
The target of 0.72 sits above the strip's fill at sign-off size (69.1%), so
that the repair and hold buffers added after placement still find room near
their paths.

Pin edges and tracks
~~~~~~~~~~~~~~~~~~~~

The pins keep the edges and the order of A0.

================================ ===== ===== =========== =========================== ==================
Ports                            Count Edge  Layer       Span                        Tracks in the span
================================ ===== ===== =========== =========================== ==================
lookup0, lookup1                 414   west  M4          4.16 to 37.12 um (32.96 um) about 686 on M4
resolve0, resolve1               314   east  M4          4.16 to 37.12 um            about 686 on M4
fill_out_*                       289   north M5 and M7,  33.04 um over the crossing  about 688 on M5,
                                             alternating                             516 on M7
fill_in_*                        289   south M5          27.7 um, centred under the  about 577 on M5
                                                         crossing
clocks, resets and scan controls 6     south M5          beside the fill inputs, as
                                                         in A0
ahb_*                            82    south M5          east of the fabric pins, as
                                                         in A0
scan_in, scan_out                32    south M7          pairs over the full width
================================ ===== ===== =========== =========================== ==================

The lookup pins take 0.60 of the M4 tracks of their span and the resolution
pins 0.46. The project's floorplan check compares the pins of the compact
with those of A0 by name, edge, layer and order along the edge. In run r19
every edge matched: west M4 414, east M4 314, north M5 145, north M7 144,
south M5 377 and south M7 32.

Spare grid
~~~~~~~~~~

At the 20 um pitch the compact core gives a 10 x 7 grid. Run r19 placed
70 groups (8 of them LVT, near the lookup response registers) of 170.4 um2,
which is 4.01% of the 4,254.5 um2 of standard cells at placement. The
farthest site is 13.21 um from a group (spares check, run r19).

Feed points
~~~~~~~~~~~

The grid has the layers, widths and pitches of A0. ``scripts/feed_points.tcl``
derives the feed points from the compact outline on the same 50 um pitch,
12 points a net:

====== ================================ ======================
Net    x (um)                           y (um)
====== ================================ ======================
VDD    8.66, 58.66, 108.66, 158.66      12.64, 62.64, 112.64
VSS    6.16, 56.16, 106.16, 156.16      12.64, 62.64, 112.64
====== ================================ ======================

A0 has 15 points a net, at y 23.44, 73.44 and 123.44 um, and its top row
would lie outside the grid of the compact (finding C5 of the compact plan's
review). With them the sign-off command reads a static drop of 2.33%
(16.3 mV) at 4 mW per SRAM (run r21, an estimate), near the 16.5 mV that
A0's 13.2 mV scales to with 12 points in place of 15.

Timing of the placement trial
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make timing`` with ``OUTLINE=compact`` reports the placed compact as it
does A0, with setup at SS on estimated wires and ideal clocks, and with scan
flops, clock gates, OCV and uncertainty in. Slacks are in ps. The SRAM
classes rest on the macro's typical-only view and are estimates.

=================================== =========== =========== ========
Path class, SS, 1.25 ns             A0 placed   Compact     Change
                                    (run r10)   placed
                                                (run r19)
=================================== =========== =========== ========
SRAM read (estimate)                +231.1      +428.4      +197.3
SRAM address and control (estimate) +179.3      +299.7      +120.4
SRAM write data (estimate)          +328.3      +407.5      +79.2
Forward select                      +835.3      +872.9      +37.6
Forward data                        +374.0      +338.1      -35.9
Fill input half                     +472.0      +489.1      +17.1
Fill output half                    +527.7      +486.7      -41.0
Lookup inputs                       +525.0      +520.2      -4.8
Lookup outputs                      +353.8      +488.9      +135.1
=================================== =========== =========== ========

=================================== ===================== ======================
Item                                Compact placed        A0 outline placed
                                    (run r19)             (grade, run r12)
=================================== ===================== ======================
core_clk hold at FF, ideal clocks   +0.1 ps
Trial global route, overflow        0                     0
M2 use                              31.3%                 24.1%
M3 use                              36.1%                 26.8%
M4 use                              32.0%                 19.3%
M5, M6, M7 use                      18.6%, 33.2%, 2.8%
SLVT share                          18.9% of 24,420 cells
=================================== ===================== ======================

The classes whose wires got shorter gain against A0, the SRAM read most. The
class that the strip's density makes hardest is forward data, in the bank
logic from ``compute_forward_q`` to ``write_data_q`` through 14 logic levels.
Among the logic classes it is the one that loses against A0 at placement
(-35.9 ps). It is deep logic packed in the densest part of the strip, so its
cells cannot sit at their ideal places, and repair has little room for larger
cells and buffers. The fill output half, whose wire over the macros has no
buffer (*Fill bus crossing* above), loses 41.0 ps and the lookup inputs
4.8 ps. The SRAM address class stays the worst in absolute terms, at
+299.7 ps.

Slew after routing
~~~~~~~~~~~~~~~~~~

The compact's routed wires came out slower against their global route
estimate than A0's. In run r21 about 30 pins lay over the 0.32 ns slew limit
at SS after the detailed route, each of which had estimated between 260.5
and 311.3 ps at global route, and the route added 20 to 34% to them
(``runs/r22_compact_slew_margin.rst``). The ECO stage's swaps to faster
flavours mended all but two, a chain head's scan input 150 um from its port
buffer and a bank input whose net the stage's second reroute had lengthened
after its slew repair. The compact's global route stage therefore repairs
slew to 30% below the limit (224 ps estimated, which routes to about 300 ps
at the worst ratio seen) and repeats the repair ahead of its second hold
round (``GRT_SLEW_MARGIN=30``). In run r22's trial that cost 279 buffers
against run r21's 84, kept the estimated setup at +145.3 ps and left no pin
above 240 ps but the SRAM write data inputs of one macro (251.5 ps, 260.2 ps
routed in run r21). A0 and the grade repair to 15% once, as released. In
release 1.2 (run r23) the routed compact had no pin over the limit: the ECO
stage found none to swap, and the sign-off command's worst signal slew is
0.2899 ns at SS.

Open items
----------

- In the functional mode the scan ports have no delays, so ``check_setup``
  there lists 16 inputs, 16 outputs and 32 unconstrained endpoints (the
  scan-out ports and the chain heads' SI).
- In the shift mode OpenSTA passes no clock edge through a clock gate whose
  test enable is held at 1, so its registers are unconstrained there (7,103
  endpoints). Sign-off times them itself.
- The port input hold paths depend on which register ``at_mean_arrival``
  takes as the reference, so a change of the tree that moves the mean arrival
  moves their slack by up to 10 ps.
- 145 V1 pads on the pins that revision A1 uses reach past their M1 pin (see
  *Routing*).
