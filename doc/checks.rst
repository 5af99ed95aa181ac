Genkwa-ITP project checks
=========================

The sign-off command judges timing, placement legality, taps, DRC, LVS, the
power grid, IR drop and equivalence. Some targets of the block are outside
it: the floorplan and scan targets, the spare groups, the SLVT share, the
unknown state after reset, the scan shift through every chain, the clock
figures at the port registers and the M1 metal that the metal-only revision
A1 must leave alone. The scripts below measure those and nothing that
sign-off already judges.

Every check prints its progress, ends with exactly one line
``CHECK NAME PASS`` or ``CHECK NAME FAIL: reason``, and exits non-zero on a
failure. A check fails when an input file, a section of its own report or an
object it looks for is missing, so a check that cannot run never passes.

Running the checks
------------------

Run every command from the project root. The layout checks take the database
in ``CHECK_DB`` and read it with odb only, so they need no Liberty. The scan,
spares and SLVT checks run on any database from ``8_stitch.odb`` on. The
floorplan check needs a legalized placement (``9_place.odb`` or later),
because global placement still leaves cells inside the keep-outs. The A1
metal check needs a routed database, and its make target reads
``build/flow/final.odb`` unless you give ``CHECK_DB``. Every command uses at
most three threads.

=========== ================================================================================== =======
Check       Command                                                                            Time
=========== ================================================================================== =======
floorplan   ``CHECK_DB=build/flow/9_place.odb openroad -exit -no_init -threads 3               5 s
            scripts/check_floorplan.tcl``
scan        ``CHECK_DB=build/flow/9_place.odb openroad -exit -no_init -threads 3               2 s
            scripts/check_scan.tcl``
spares      ``CHECK_DB=build/flow/9_place.odb openroad -exit -no_init -threads 3               12 s
            scripts/check_spares.tcl``
slvt        ``CHECK_DB=build/flow/9_place.odb openroad -exit -no_init -threads 3               1 s
            scripts/check_slvt.tcl``
x_reset     ``scripts/sim_x_reset.sh [RTL_DIR] [OUTPUT_DIR]``; ``make check-x-reset-a1`` runs  1 s
            it on a patched copy of the A1 sources
scan_shift  ``scripts/sim_scan_shift.sh [DATABASE] [OUTPUT_DIR]``                              35 s
port_clocks ``scripts/report_port_clocks.sh DATABASE [OUTPUT_DIR]``                            40 s
clock_tree  ``CLOCK_TREE_SPEF=SPEF scripts/report_clock_tree.sh DATABASE [OUTPUT_DIR]``          60 s
a1_metal    ``CHECK_DB=build/flow/final.odb openroad -exit -no_init -threads 3                 5 s
            scripts/check_a1_metal.tcl``
=========== ================================================================================== =======

Output goes to ``build/checks/``, in a folder of each configuration's own
(``scan_shift-compact``, ``x_reset_a1-compact`` and so on), since the two
halves of ``make signoff`` can run their checks at the same time.
``tests/cases/run_cases.sh`` builds the
broken inputs of *Broken inputs* below and shows that each check fails on its
own broken item.

Floorplan
---------

``scripts/check_floorplan.tcl`` holds the placed block and the flow's settings
to the floorplan targets.

======================== ===================================================================
Item                     Limit
======================== ===================================================================
Utilization              Standard cells, taps and macros over the core area, 48% +-2 points
                         before the clock tree. Fill and decap are not counted.
Core shape               Width over height 1.6 +-2%, wider than tall
Macros                   8, inside the core, top edge on the core's top edge
Macro orientation        Way A macro ``MY`` with its pins on its east edge, way B macro
                         ``R0`` with its pins on its west edge, A west of B with a channel
                         between them and no other macro in it
Keep-out                 No standard cell overlaps a macro grown by the tap halo of
                         ``flow/scripts/taps.tcl`` (2 um on every side)
Pin sides                ``lookup*`` west and ``resolve*`` east, both below the macro row;
                         ``fill_out*`` north; ``fill_in*``, ``ahb_*``, ``scan_*``, clocks and
                         resets south. A port that matches no rule fails.
Routing layers           No ``-signal`` or ``-clock`` range or ``MAX_ROUTING_LAYER`` in
                         ``flow/`` above M7, no port shape above M7, and once the block is
                         routed no signal wire, via or route guide above M7
Reference block          With ``CHECK_REFERENCE_DB``: every port's pin shapes, every macro's
                         place and orientation and the die box equal to those of the
                         reference database
======================== ===================================================================

A speed grade is held to the 800 MHz block. ``make check-floorplan GRADE=900``
builds the 800 MHz placement (``build/flow/9_place.odb``) if needed and names
it as the reference. On the grade's run r12 placement it compared 1,428 ports
and 8 macros and found no difference. On a copy of that placement with one
lookup pin moved up by one track and one macro moved 0.27 um east, the check
failed and named both.

The compact derivative is held to A0 differently (``make check-floorplan
OUTLINE=compact``, which sets ``CHECK_OUTLINE=compact``). Its outline is its
own target, so utilization must lie within 66% +-3 points, the figure that
the sizing rule gives its core. Its edges are shorter than A0's, so the pins
are compared by name, edge, layer and order along the edge, each layer of
an edge in turn, since the south edge's scan pins (M7) spread over the whole
width while the other south pins (M5) keep their own spans. The macros must
keep A0's orientations and their west-to-east order, and every ``fill_out``
pin must stand over the two macros beside the bank boundary, where the fill
bus crosses. On the placement of run r19 the check passed with 66.74%, six
edge and layer groups in A0's order and no fill pin outside the crossing. Its
first version compared the whole edge in one order and failed on the south
edge (``scan_mode`` M5 against ``scan_out[6]`` M7 at position 13), which the
per-layer order replaced.

Macros are told apart by their instance names (``u_bankN/u_wayM_a`` and
``_b``), independently of the way the floorplan script finds them. On a
database that has a clock tree (``clkbuf_*`` cells), utilization is measured
on the placed database instead, ``build/flow/9_place.odb`` or the file named
by ``CHECK_PLACED_DB``, because the target is a starting figure. The check
also counts the cells under the soft blockages of the pin channels and the
fill corridor by kind (buffers, spares, other logic). The flow lets buffers
and spare groups stand there, so these counts are printed and not judged.

Scan chains
-----------

``scripts/check_scan.tcl`` traces each chain from ``scan_in[k]`` through
buffers and inverters to the SI pin of a scan flop, then from that flop's QN,
until it reaches a ``scan_out`` port. A net whose trace reaches no SI pin or
more than one ends the chain with a fault.

============================== ============================================================
Item                           Limit
============================== ============================================================
Chains                         16, chain k from ``scan_in[k]`` to ``scan_out[k]``
Registers                      Every flop (``SDF*``, ``DFF*``) on exactly one chain
Clock domain                   All flops of a chain clocked from one port, ``core_clk`` or
                               ``fabric_clk``, traced through buffers and clock gates
Chain end                      No chain ends on a first synchronizer stage
                               (``u_*sync/stage1``, which covers ``itp_sync`` and
                               ``itp_reset_sync``). The check fails if it finds no such stage.
Balance                        Within a clock domain, the longest and shortest chain differ by
                               at most 1 flop
============================== ============================================================

Spare groups
------------

``scripts/check_spares.tcl`` finds the groups by their cell names
(``spare_N_*``). A group stands at the centre of the box around its cells.

============================== ============================================================
Item                           Limit
============================== ============================================================
Area                           Spare cells at least 3% of the standard cell area (spares
                               included, taps and other physical-only cells left out)
Reach                          Every site of every row within 15 um of a group
Threshold voltage              No spare cell is SLVT. Every cell of a group within 15 um of a
                               lookup response register is LVT.
Scan flops                     Every group holds at least one scan flop clocked from
                               ``core_clk`` and on a traced chain
============================== ============================================================

Distances are straight lines (Euclidean), from a site's centre to a group's
centre and from a group's centre to a register's centre, which is the plain
reading of "no site farther than 15 um". Every site of every row is judged,
not a sample: each group covers an interval of each row within reach, and the
sites must lie in the union of those intervals. The farthest site is found by
bisection to 0.01 um and printed for both the straight and the Manhattan
distance. The Manhattan figure is not judged. The lookup response registers
are the registers that drive a ``lookup*_resp_*`` port through buffers and
inverters.

SLVT share
----------

``scripts/check_slvt.tcl`` counts standard cells by the master name suffix
(``_L``, ``_R``, ``_SL``) and fails when SLVT cells are more than 25% of them.
Taps, fill and decap are left out, because they carry no function and would
only dilute the share. Spares are counted, since they are cells of the design
like any other. The share without spares and the share of the cell area are
printed as well. A master with no known suffix fails the check.

Reset with unknown state
------------------------

``scripts/sim_x_reset.sh`` simulates the RTL in four states with Icarus
(``-g2012``). The testbench ``tb/xreset/xreset_tb.v`` uses
``tb/models/fakeram_256x128.v`` and the platform's cell models for the clock
gate and the tie cell. Every register and every SRAM word starts unknown.

Both resets are held low for exactly their minimum length, 16 core_clk edges
(1.25 ns) and 8 fabric_clk edges (2.5 ns, started 0.3 ns late so that no
edges coincide), and then released. The inputs stay idle: valids and
``ahb_hsel`` low, ``ahb_htrans`` IDLE, ``ahb_hready`` high, scan controls low.
Data inputs are held unknown, so a data bit that leaks into a control output
shows. ``IDLE_DATA=zero`` drives them low instead.

In the middle of every cycle after its reset is released, the testbench
requires each of these to be 0 or 1: ``lookupN_ready``,
``lookupN_resp_valid``, ``lookupN_resp_hit``, ``lookupN_resp_second_valid``,
``fill_out_valid`` and ``scan_out``. ``ahb_hreadyout`` must be 1 and
``ahb_hresp`` 0 from the second fabric_clk cycle of the reset on, as the
interface specifies for two IDLE cycles. The run lasts 400 core_clk cycles
after the reset, past the table initialization, and fails if the lookup ports
never become ready.

The four handshake toggle registers (``snapshot_request_q``,
``clear_request_q``, ``snapshot_ack_q``, ``clear_ack_q``) have no reset by
design and stay unknown in this simulation. They are not forced, and the run
prints their values. The target outputs, ``ahb_hrdata`` and ``fill_out_data``
are data, and their unknown bits are printed and not judged.

Scan shift
----------

``scripts/sim_scan_shift.sh`` writes the netlist of a stitched database with
``write_verilog`` (``scripts/scan_netlist.tcl``), together with a table of
each chain's length and inversions from the same trace as the scan check.
Icarus then simulates the netlist with the platform's cell models and
``tb/models/fakeram_256x128.v`` in shift mode: ``scan_en`` and ``scan_mode``
high, both clocks at 10 ns, functional inputs low.

Each chain is flushed with zeros, then gets a walking one, then zeros, then
300 random bits. In every cycle after the first bit could arrive, each
``scan_out`` must equal the bit shifted in exactly one chain length earlier,
inverted once for each flop and inverter on the chain (``SDFH`` has only QN,
so every flop inverts). The walking one must leave each chain after exactly
its length. A chain of length zero fails.

The platform ships RVT models only, so the script copies each model under the
LVT and SLVT names in ``build/checks/scan_shift/cells.v``. Register outputs
get 50 ps of delay in that copy, because in a zero-delay simulation a flop
behind a longer clock path would otherwise take its neighbour's new value in
the same time step. Instance names that hold spaces are written with
underscores, since an escaped Verilog name ends at a space. Set
``SCAN_NETLIST`` to simulate another netlist against the traced chain table.

Clock arrival at the port registers
-----------------------------------

``scripts/report_port_clocks.sh`` reports the clock arrival at the port
registers at the SS and FF corners, one OpenROAD session a corner. It reads
``flow/constraints/genkwa_itp_func.sdc`` with ``clock_tree_built`` set, so
clocks are propagated, and parasitics from ``CHECK_SPEF_SS`` and
``CHECK_SPEF_FF`` when given, or else estimated from the placement.

The port registers of a clock are the first registers that the budgeted
inputs (``lookup*``, ``resolve*``, ``fill_in*``, ``ahb_*``) reach and the
last registers that reach the budgeted outputs, through any logic. For each
clock and corner the report gives the late and early insertion delay of the
port registers (range, mean, spread) and their worst distance from the mean
arrival over all registers of that clock, beside 5% of the period and 30 ps.
Sign-off judges that limit. This script only reports the figures, and it
fails when a corner, a clock or the port registers give no figures, or when
the database has no clock tree.

A1 reserve
----------

``scripts/check_reserve.sh LOG [BAR]`` reads the final timing log at SS
(``logs/timing_final_ss.log``, written by ``make timing_final``) and requires
both ``lookupN_resp_second_valid`` registers to keep at least 180 ps of setup
slack, the room that revision A1's runner-up gates need. A log of another
stage or corner, a count other than two registers or an unparsed line fails
the check. ``make check-reserve`` runs it on the build's own log, and the
compact's own checks include it.

Channel track use
-----------------

``scripts/channel_tracks.tcl`` (``make channel-tracks``, A0's
``build/flow/final.odb`` unless ``CHECK_DB`` is given) measures a routed
database and judges nothing beyond its own inputs. For each pin channel it
counts the free M3, M5 and M7 tracks and the most wires that cross one cut
line, every 1 um up the macro row, and it reports the M6 use over each macro
and the free M5 and M7 tracks over the two macros beside the bank boundary.
It fails on a database without routed wires (seen on run r18's
``9_place.odb``), without macros or with fewer than four channels. The
compact's channel width is derived from its figures (*Genkwa-ITP
floorplan*, *Compact derivative*).

Core clock tree
---------------

``scripts/report_clock_tree.sh DATABASE [OUTPUT_DIR]`` (``make
check-clock-tree``) measures the core clock's skew and insertion delay at SS
and FF, one OpenROAD session a corner, with the mode SDC of the grade
(``MODE_SDC_DIR``) and the SPEF in ``CLOCK_TREE_SPEF``, or wires estimated
from the placement without one. It counts every register clock pin of
``core_clk`` (6,485, scan flops, spare flops and synchronizers among them)
and the clock pin of each of the eight SRAMs. Clock gates and the 63
``fabric_clk`` registers are not counted. A pin's latency is the midpoint of
its early and late rise arrival, as in the sign-off command's skew figure.

============================ ================================================================
Item                         Limit
============================ ================================================================
Skew                         Latest minus earliest pin latency below 40 ps at SS and at FF
Insertion delay              Mean pin latency at most release 1.0's sign-off means, 266.8 ps
                             at SS and 172.1 ps at FF (``CLOCK_TREE_MAX_LATENCY_SS``, ``_FF``)
Groups skewed on purpose     Each listed in ``CLOCK_TREE_OFFSET_GROUPS`` with a reason, left
                             out of the skew figure and printed with its offset
============================ ================================================================

The report names the earliest and latest pins with their leaf and group and
writes a table of every group (free tree leaves, clock gates, SRAMs) to
``SS.groups.tsv`` and ``FF.groups.tsv``. On run r10's final database of
release 1.0 it fails with 65.8 ps at SS and 68.5 ps at FF, the sign-off
command's own figures, and mean latencies of 266.8 and 172.1 ps.

Without a SPEF it can also estimate the clock wires at another resistance
and capacitance (``CHECK_CLOCK_RC``, the arguments of ``set_wire_rc
-clock``) or from a global route with the flow's layers and adjustment
(``CHECK_PARASITICS=global_route``). ``scripts/clock_tree_compare.py A B``
takes each group's mean latency in table B less that in table A and gives
the count, mean, spread, least and most, over all groups and by kind; run
r15 used both to judge how far each estimate misses the extracted tree. The
script stops on a file that is not a group table.

A1 metal
--------

``scripts/check_a1_metal.tcl`` checks that revision A1 can remake the
connections it changes without touching M1 (specification, *Next revision*;
design review, second review, case 5). It finds the pins by name and kind:

=============== ===========================================================================
Kind            Pins
=============== ===========================================================================
Spare input     Every signal input of a spare gate or flop (``spare_N_*``)
Tie output      The output of each group's tie (``spare_N_tie``) and of the two tie cells
                that drive the reserved snapshot bits
Reserved bit    Every pin on the D net of ``reserved_snapshot_q[0]`` and ``[1]``, the
                registers of SNAP_STATUS bits 3 and 4
Runner-up valid Every pin on the D net of each lookup port's ``resp_second_valid_q``, where
                change 1 gates the runner-up
=============== ===========================================================================

For every net of such a pin, the check decodes the routed wire with its
patches and any special wiring. It then joins the M1 shapes that touch (the
pins, M1 wires and patches, and the M1 pad of each V1 via) into islands.

============================== ============================================================
Item                           Limit
============================== ============================================================
M1 join                        No checked pin shares an M1 island with another pin
Via pads                       Every V1 via pad that touches a checked pin lies inside that
                               pin's M1 shape
Reach                          A checked pin without an M2 shape has a via pad in its island
Objects                        At least one pin of each kind, two reserved bits, and one
                               runner-up valid register for each ``lookupN_resp_second_valid``
============================== ============================================================

A pad that leaves its pin adds M1 metal of its own, so A1 cannot remove or
move that via without an M1 change. A1 can still keep such a via and cut the
wire above it. The check reads the wire code itself, because odb's path
iterator skips the router's patches, and it stops when its segments and vias
differ from the iterator's on any net. A short, a virtual wire, an
unexpected cell orientation, an unrouted database or a missing object also
fails the check.

Some nets are not checked. The runner-up select lines that change 1 gates
(``slot_second``, eight for each lookup port) have no name in the flat
netlist, so the check cannot find them. The slot counter nets, the drop
pulses and the clear strobe that A1 taps stay connected and are not checked
either. The three tie cells that synthesis made for constant logic are
counted and not judged.

Run ``make check-a1-metal``, or give the database as
``make check-a1-metal CHECK_DB=...``. On ``final.odb`` of run r07 the check
fails in 5 s:

- No checked pin is joined to another by M1, and the 354 checked nets hold no
  M1 wire or patch. Their 3,272 checked pins are reached through 2,702 via
  pads, or on M2 where the cell has an M2 pin shape (580 pins, the flop data,
  scan and enable inputs).
- 854 of the 2,702 pads leave their pin's M1 shape, by 72 to 198 nm2 of a
  396 nm2 pad: 779 on spare inputs, 74 on tie outputs (both reserved ties
  among them) and one on the gate that drives ``resp_second_valid_q`` of
  lookup port 0. On ``spare_0_oai21_2/A2`` the pad reaches 7 nm past the
  side of the pin bar. On ``spare_0_nor2_1/B`` it is centred on the end of a
  pin stub, so half of it lies beyond the pin.

The detailed route of run r08 keeps V1 vias inside M1 pins where it can
(``-via_in_pin_bottom_layer`` and ``-via_in_pin_top_layer`` M1). On its
``final.odb`` no checked pin is joined by M1 either, and 145 of the 3,513
pads leave their pin: 87 on spare inputs, 56 on tie outputs and 2 at the
runner-up valid registers. The one examined (``spare_0_inv_1/A``) straddles
the upper edge of an 18 nm tall pin arm, so 11 nm of the 22 nm tall VIA12 pad
lies beyond the pin. The check fails on those pads, and the miss stays open.

A second attempt was tried on a copy of run r09's final stage and is not
part of the flow: each of those pads was moved along its M2 track to the
nearest place inside its pin, with the wire drawn on to it, where no other
net's M2 comes within 100 nm along the track and no other V1 within 36 nm.
All 145 pads have such a place on their own track, and 127 were moved, which
leaves 18 (10 with a 50 nm margin along the track); the others are blocked
by a neighbour's wire on the same track. The sign-off DRC of that copy passed,
but the deck ran on 72 of the die's 360 windows only, so the moves are not
shown clean everywhere.

A third attempt, ``make a1-metal-trial`` (``scripts/trial_pad_fit.tcl``),
makes the same move on a copy of ``final.odb`` (``build/a1check/pad_trial.odb``)
but holds each place to the LEF's own distances instead of the wide margins:
32 nm between M2 line ends on one track (``ENDTOEND 0.031``), 18 nm across
tracks, 20 nm between convex corners on the next track and 30 nm from V1 to
V1. On run r09's A0 it moved 140 pads and left 5 (3 spare inputs, 2 tie
outputs), and the check then failed on those 5. At each of them the place
inside the pin lies within 32 nm of another net's M2 line end on the same
track (26 nm at the three that were measured), so only a new route of that
net would free it. The sign-off command's routing check passed on the
copy (238 s); its DRC was not run on it.

A0's scripts stay as they were when A1 was cut from A0, so that ``make``
rebuilds the database that A1 starts from, and neither move is part of A0's
flow. A0 therefore keeps its 145 pads. Revision A1 uses the same move on the
pads of the nets that it changes (``eco/README.rst``), and the GDS XOR below
is the check that A1 left M1 alone.

``make check-a1-metal-bad`` shows the check failing on a join. It writes
``build/a1check/bad_a1_metal.odb`` from the same database with
``scripts/make_bad_a1_metal.tcl``, which adds an M1 wire from the V1 via on
``spare_0_nand2_1/A`` to the via on its neighbour pin B, both on
``spare_0_low``. It then runs the check on the copy and succeeds only if the
check fails and names that join. On r07 the copy gives::

    FAULT: spare input spare_0_nand2_1/B is joined by M1 to spare_0_nand2_1/A on spare_0_low
    FAULT: spare input spare_0_nand2_1/A is joined by M1 to spare_0_nand2_1/B on spare_0_low
    spare input:      3168 pins (576 with an M2 shape),  2 joined by M1,  2 on M1 metal,  2602 via pads, 779 leave the pin
    CHECK a1_metal FAIL: 856 fault(s), first: spare input spare_0_oai21_2/A2: via pad at (10.809, 11.457) um leaves the pin's M1 shape by 147 nm2
    CHECK a1_metal_bad PASS: the check fails on the joined copy

GDS XOR
-------

``scripts/gds_xor.py`` compares the A1 GDS with A0's (``make xor``). It reads
both streams with KLayout, merges every layer and datatype that either holds
on the flattened top cell, and XORs them in tiles on four threads. Layers are
named from the platform's layer map and classed as base (front-end layers,
LIG, LISD, V0 and M1, with their pin and label datatypes) or metal (V1 to V9,
M2 to M9). The check prints each layer with its count and area of
differences, compares the text labels and the top cell's placements (cell and
transform), and fails when a base layer differs, a placement differs, or a
layer cannot be classed. Metal layers may differ and are listed.

``make xor-bad`` writes a copy of A0's GDS with one M1 shape of the top cell
moved by 36 nm (``scripts/make_bad_gds.py``) and succeeds only when the XOR
fails and names M1. In run r09 the XOR took 48 s: no difference through M1,
105,274 placements identical, and M2 to M7 and V1 to V6 differ; the bad copy
fails on M1 with one polygon of 0.000648 um2.

Results on the routed database
------------------------------

The figures below come from ``build/flow/final.odb`` of run r07 (``make
checks CHECK_DB=build/flow/final.odb`` and ``make clocks_final``). The
utilization check reads the placed database that the routed one came from.

======================== ================================================ =======
Item                     Measured                                         Verdict
======================== ================================================ =======
Utilization              48.28% placed (target 48 +-2), 51.29% after the  pass
                         tree and repair
Core                     228.096 x 142.560 um, aspect 1.6000              pass
Macros                   8 on the top edge, A ``MY`` and B ``R0``,        pass
                         channels 13.716 um
Keep-out                 0 cells inside                                   pass
Pin sides                1,428 ports, each on its edge                    pass
Routing layers           12 settings in ``flow/``, none above M7          pass
Chains                   15 of 432 or 433 flops on core_clk, 1 of 63 on   pass
                         fabric_clk, 6,548 of 6,548 registers
Spare area               173.6 of 5,272.4 um2, 3.29%                      pass
Spare reach              farthest site 13.73 um (19.09 um Manhattan)      pass
Spare Vt                 96 groups, the 10 within 15 um of the 190        pass
                         response registers LVT
SLVT                     4,964 of 35,428 cells, 14.01%                    pass
Reset with unknown state no control output unknown                        pass
Scan shift               16 chains, walking one out after exactly the     pass
                         chain length, no wrong sample
Port register clocks     core_clk worst 31.6 ps from the register mean    report
                         at SS, 27.3 ps at FF (limit 62.5 ps); fabric_clk
                         1.5 ps
A1 metal                 no M1 join on 354 nets; 854 of 2,702 via pads    fail
                         on checked pins leave the pin's M1 shape
======================== ================================================ =======

Broken inputs
-------------

``tests/cases/run_cases.sh`` writes each broken input under
``build/checks/cases/CASE/`` from the placed database (or from ``SOURCE_DB``)
with the script of the same name in ``tests/cases/``, runs the check on it and
requires the check to fail on the broken item. It prints the verdict line and
the line that names the item, and ends with a count.

=========================== ============================================== =====================================================
Case                        Broken item                                    Failure line
=========================== ============================================== =====================================================
floorplan_pin_east          ``lookup0_valid`` moved to the east edge       ``FAULT: port lookup0_valid is on the east edge,
                                                                           expected west``
floorplan_macro_unmirrored  ``u_bank1/u_way0_a/u_ram`` turned to ``R0``    ``FAULT: u_bank1/u_way0_a/u_ram is R0, expected MY``
floorplan_cell_in_keepout   a spare inverter moved 1 um below a macro      ``FAULT: spare_0_inv... lies inside the keep-out of
                                                                           u_bank0/u_way1_b/u_ram``
floorplan_wire_m8           a 10 um M8 wire on ``lookup0_valid``           ``FAULT: signal net lookup0_valid has a wire on M8``
scan_unstitched             SI of the 101st flop of chain 3 left open      ``CHECK scan FAIL: 2 fault(s), first: chain 3: 0 scan
                                                                           sinks after u_bank0/result_data_q\[116\]$_DFF_P_``
spares_slvt                 a NAND2 of group 5 swapped to SLVT             ``CHECK spares FAIL: 1 fault(s), first: spare
                                                                           spare_5_nand2_nand2 1 is SLVT (NAND2x1_ASAP7_75t_SL)``
spares_group_removed        the cells of group 40 removed                  ``CHECK spares FAIL: 2 fault(s), first: the site at
                                                                           (98.523, 2.295) um is more than 15.0 um from every
                                                                           spare group``
slvt_over_cap               every third LVT or RVT logic cell swapped to   ``CHECK slvt FAIL: 1 fault(s), first: SLVT cells are
                            SLVT                                           27.81% of the standard cells, above 25%``
x_reset_unreset_flop        RTL copy without the reset of                  ``CHECK x_reset FAIL: lookup0_resp_valid is x at
                            ``resp_valid_q``                               20.001 ns``
bench_starve_count_unreset  RTL copy without the reset of                  ``CHECK forced_read_bench FAIL: BENCH FAIL at
                            ``starve_count_q`` in ``itp_bank.v``, run      786.250 ns (core edge 629): bank arbitration
                            with ``scripts/forced_read_bench.sh``          differs from every reading of the rules``
x_reset_a1_second_valid     the A1 sources (``scripts/a1_source.sh``,      ``CHECK x_reset FAIL: lookup0_resp_second_valid is x
                            both change patches) without the reset of      at 20.001 ns``
                            ``resp_second_valid_q``
scan_shift_enable_low       SE of the 1000th scan flop in the netlist      ``CHECK scan_shift FAIL: chain 3 length 357, walking
                            tied low, which the connection trace cannot    one after -1 cycles, 1029 of 1029 samples wrong``
                            see
port_clocks_no_tree         the placed database, which has no clock tree   ``CHECK port_clocks FAIL: SS: no clock tree in this
                                                                           database, so the figures above are of the
                                                                           unbuffered clock nets``
model_order_limit           the reference model's enumeration bound set    ``BENCH FAIL: the order model hit its enumeration
                            to 16 (``+model_order_limit=16``) in           limit 13 times``, under ``CHECK bench_run FAIL``
                            ``random`` seed 2 at 1.25 ns
=========================== ============================================== =====================================================

Two further failing cases run as make targets, because they need the
compact's or A0's own outputs:

=========================== ============================================== =====================================================
Target                      Broken item                                    Failure line
=========================== ============================================== =====================================================
``check-spares-bad``        the spare groups beside the macro row removed  ``CHECK spares FAIL: 10 fault(s), first: the site at
                            (``scripts/make_bad_spares.tcl``), as if those (2.187, 40.365) um is more than 15.0 um from every
                            row segments were too narrow to hold a group   spare group`` (compact placement, run r19)
``check-reserve-bad``       the first second_valid register's slack set to ``CHECK reserve FAIL: a second_valid register keeps
                            179.9 ps in a copy of the final timing log     less than 180 ps of setup slack at SS``
=========================== ============================================== =====================================================

Each target passes only when the check fails on its copy.

The floorplan cases were made from a placed database that already misses the
utilization target, so their verdict lines name that fault first and the
broken item in a later fault line.

Reference model's enumeration bound
-----------------------------------

The bench's reference model (``tb/itp_model.sv``) allows a lookup any
configuration of its set that the queued resolutions can reach, in any
interleaving of the two ports (``itp_table::reachable``). It lists those
configurations once each, with an associative array on the packed
configuration as the duplicate search, so the cost of one enumeration grows
with its count. It stops at a bound, 100,000 configurations unless
``+model_order_limit=N`` gives another. An enumeration that passes the bound
counts in ``limit_hits``, and the bench then ends the run with ``BENCH FAIL:
the order model hit its enumeration limit N times``, so a bound that is met
is never a silent pass.

In run r17 the largest enumeration of any run was 90 configurations at a
1.25 ns core clock and 4,759 at 1.111 ns, both in ``random`` seed 2
(``runs/r17_model_enumeration.rst``). With ``+model_digest`` the model logs
a digest of each lookup's allowed answers and each new largest enumeration;
``scripts/model_bench.sh study`` runs the twelve runs at both clocks with it,
and ``scripts/model_compare.py`` compares two such studies lookup by lookup.
The case ``model_order_limit`` under *Broken inputs* runs the bench with the
bound at 16 and requires the bound's failure line.

Limitations
-----------

- The checks find macros, spares, synchronizer stages and clock tree buffers
  by the names that the flow gives them. A renamed object makes the check fail
  with a message rather than pass.
- The scan shift simulation has no timing. It proves the connections, the
  shift function and the inversions, not hold on the shift paths, which
  sign-off times.
- The reset simulation runs the RTL, not a netlist, with one clock phase and
  idle inputs. The reset of one domain alone and resets in mid-traffic are
  the testbench's job.
- The port register figures use placement estimates unless a SPEF is given,
  and timing that involves the SRAM rests on its typical-only view, so such
  figures are estimates.

Surviving mutants
-----------------

The sign-off command draws the mutants; the bench answers them. Two mutants
survive, both in the response logic of lookup port 0. Each changes a response
only on a bank result that breaks the table rule of *Genkwa-ITP
specification*, section *Table*: the valid slots of a way form a prefix
(slot 0, then 1, then 2, then 3), and an invalid slot is all zero. No input
sequence leads to such a result, so no test can kill them and they stay
listed as survivors. A proof of the rule stands in for the test; the
command's own proof cannot, because it cuts the SRAMs out and leaves their
contents free.

======================================= ================================================================
Mutant                                  Why no input shows it
======================================= ================================================================
``itp_lookup_port.v:172``,              Slot 3 of a bank-1 way counts as valid for the runner-up pick.
``results[400]`` stuck at 1 in the      It changes the output only if slot 3 is invalid and holds a
``slot_second`` term                    non-zero target. The proof shows that an invalid slot 3 of a
                                        bank result has target zero
                                        (``result_invalid_slot3_target_zero``).
``itp_lookup_port.v:145``,              Inverts one term of the two-valid-slots test of bank 1. The
``valid1[1]`` inverted in               mutated and the true test agree whenever slot 0 is valid, and
``two_valid1``                          the test only counts when bank 1 returns a hit. The proof shows
                                        that a bank result with a hit has slot 0 valid
                                        (``result_hit_slot0_valid``).
======================================= ================================================================

Mutants run
~~~~~~~~~~~

With the bench as it stands, including the assertion below, ``signoff run
signoff/genkwa_itp.toml --only coverage,mutants -j 4 --out
build/signoff/mutants_formal`` caught 29 of 30 mutants over all modules (one
more proved equivalent and replaced) and 19 of 20 in control logic, with 369
of 369 lines and 169 of 169 branches covered. The survivors are the two
above, numbers 18 and 96 of that run.

Proof of the table rule
~~~~~~~~~~~~~~~~~~~~~~~

Run ``make prove``. It runs ``formal/prove.sh``, which runs SymbiYosys with
yices on ``formal/itp_table.sby`` and keeps its work in ``build/formal/``.
Yosys reads ``itp_bank.v``, ``itp_clock_gate.v`` and ``itp_sram_256x128.v``
from ``rtl/`` with ``read_slang``, and the harness
``formal/itp_table_formal.sv`` around them. The bank stands alone with every
input free in every cycle, which covers any use that the top makes of it, and
with ``scan_mode`` low as in functional mode. Its first clock edge resets it;
after that the reset is free as well. One task proves each bank.

The SRAMs are modelled, not left free. ``formal/fakeram_256x128.sv`` has the
macro's ports and keeps the word at one tracked address, which the solver
picks at the start and which is the same for the four macros of the bank. A
write replaces that word and a read returns it at the next edge, as in the
project's macro model. A read of any other address, or a cycle without an
access, returns a free word, which the harness assumes to keep the rule only
when the initialization walker has written its address since the last reset.
This is sound: at the first edge at which any written word broke the rule,
every earlier read had returned a good word, so the run that tracks that word
meets every assumption and fails the assertion on the tracked word. The clock
gate cell is modelled as the platform's latch and AND gate, and the clock
changes phase in every solver step.

The rule is asserted on both ways at the tracked address once written, on
the data of every lookup and update read, on the ways of the compute stage
after forwarding, on the write register while it can be written or
forwarded, and on every bank result, together with the two facts in the
table above. Asserting every stage makes the rule inductive in one step.

``make prove`` prints its progress and ends, like the checks above, with
``CHECK prove PASS`` or ``CHECK prove FAIL: reason``. It printed ``CHECK prove
PASS``: for both banks the base case of 12 steps (6 core clock cycles) from
reset and the induction of depth 12 passed, a successful proof by
k-induction, in about 2 s a bank and 4 s in all. The script passes only on that result. A
failed base case, an induction that does not hold, a time-out (900 s a task),
an engine error or a missing tool fails it. With ``sby`` off the path it
printed ``CHECK prove FAIL: sby not found``, and a copy of the script with a
3 s limit on the cover task printed ``CHECK prove_reach FAIL: 1 fault(s),
first: task reach timed out after 3 s``.

``make prove-reach`` runs the same model of bank 1 as a cover task to 530
steps, in ``build/formal/reach/``, and prints the solver's step once a
minute. It reached a bank result with a hit on two valid slots at step 517,
after the 256-cycle initialization, two updates and a lookup, in 28 and 31
minutes on two runs.
The assumptions therefore leave room for the traffic that the assertions are
about. This run takes too long to be part of ``make prove``.

Proof on broken copies
~~~~~~~~~~~~~~~~~~~~~~

``make prove-bad`` runs ``formal/prove_bad.sh``. It copies ``rtl/`` to
``build/formal/bad/CASE/rtl`` with one line of ``itp_bank.v`` changed, runs
the proof on each copy, and succeeds only when each copy fails on the named
assertion. It printed ``3 of 3 broken copies failed the proof`` and
``CHECK prove_bad PASS``.

=================== ============================================== =====================================
Case                Change in ``itp_bank.v``                       Failure
=================== ============================================== =====================================
walker_slot3        line 169: the walker writes slot 3 valid       base case, ``table_way0`` at step 3
allocate_slot1      line 461: a new way gets its target in slot 1  induction, ``write_register``
invalid_slot_target line 464: a new way keeps the target in its    induction, ``write_register``
                    invalid slots
=================== ============================================== =====================================

The base case does not reach past the 256-cycle initialization, so a broken
update rule shows as an induction step that does not hold. SymbiYosys ends
such a run as UNKNOWN (exit 4), and the script fails it like any undecided
proof.

Bench assertion
~~~~~~~~~~~~~~~

The bench asserts the rule at every response (``slot_invariant`` in its
response check) on every table state that the reference model compared the
response with. The sign-off rules keep the bench out of the design, so it
checks the states that the response must match rather than the SRAM words.
With the assertion, ``signoff run signoff/genkwa_itp.toml --only
lock,design,bench -j 4 --out build/signoff/bench_formal`` passed all 12 runs.
A bench built from a copy of the model whose rule check also rejected a
valid slot 1 failed the ``updates`` run at its first response, so the
assertion is checked.

Earlier survivors
~~~~~~~~~~~~~~~~~

Earlier survivors were answered by bench changes: the busy gate of the
snapshot command (``itp_ahb_regs.v:111``) by a command repeated two and three
fabric cycles after the first, and the weakest-slot search
(``itp_bank.v:412`` and ``:415``) by weakest-slot patterns under every order
of distinct counters and every set of tied minimums.

Starvation count across a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the reset of ``starve_count_q`` dropped (``itp_bank.v``, line 124, made
an empty statement), every run of the main bench passes. A bank then keeps
through a core reset the count of contention cycles that it had reached, so
its first forced update read after the reset comes early. That shows at the
ports only when a core reset meets a bank that is counting forced-read
contention and the first update read of that bank after the reset is again a
forced one. The main bench's core resets in mid-traffic (run ``core_reset``)
spread lookups over both banks with light resolution traffic, and its
forced-read contention (run ``latency``) has no reset, so no run of it meets
that case.

The main bench (``tb/``) is locked for sign-off, so the test is a second
bench of the same top, ``tests/bench/genkwa_itp_forced_read_tb.sv`` (top
``genkwa_itp_forced_read_tb``). The sign-off command runs it in its coverage
and mutants checks (``[[extra_bench]]`` in ``signoff/genkwa_itp_common.toml``,
runs ``+seed=1`` and ``+seed=2``, so for all five configurations). Under the
command's rules an extra bench does not count at a release, where the
mutants are judged by the main bench alone.

Both lookup ports stream requests into bank 0 while a burst of 20
resolutions on port 0 fills queue 0 past half. The reference model's twelve
arbitration readings (``tb/itp_model.sv``) step with every cycle, seeing from
the responses which port the bank granted three cycles earlier, and the run
fails when every reading is refuted. The readings start from a count of zero
after each core reset, as *Genkwa-ITP specification*, section
*Arbitration*, states. Such contention forces an update read every nine
cycles, and the count is zero in two consecutive cycles of the nine. Three
trials each let a core reset pin fall in that contention, 40, 43 and 46
cycles after the burst began, so at least two resets meet a count that is
not zero; after the walker the same contention starts again. A fourth trial
runs to the end of the burst and requires all 11 forced reads that bring the
queue below half. Each trial before a reset also requires two forced reads
before the pin falls.

Results, at commit ``53eaadb`` with Verilator 5.046 on this machine:

- On the RTL the bench passed with seeds 1 to 8 at 1.25 and at 1.111 ns,
  and ``scripts/forced_read_bench.sh`` (seed 1, 1.25 ns) passed on the A1
  sources that ``scripts/a1_source.sh`` makes with both change patches.
- On the copy without the reset it failed all sixteen in the first trial
  after a reset, at core edge 629 (1.25 ns) or 633 (1.111 ns), with all
  twelve readings refuted. The case ``bench_starve_count_unreset`` under
  *Broken inputs* repeats this in CI.
- A copy of the bench with one reset, at a chosen number of cycles after the
  burst (not kept in the project), showed the phase argument: on the copy
  without the reset it failed for 10 of the offsets 38 to 49 and passed at
  44 and 45, where the count is zero, at both clocks. The trials use 40, 43
  and 46, all of which fail it.
- The same copy on the RTL passed at every offset from 31 to 60 and failed
  at 30 with ``bench: the contention forced fewer than two update reads
  before the reset``, so the premise check fails when its premise does not
  hold.
- ``signoff run signoff/genkwa_itp.toml --only coverage,mutants -j 4 --out
  build/signoff/mutants39`` at ``53eaadb`` built both benches, passed both
  runs of the second bench with no mutant on, and gave the draw and the
  figures of *Mutants run* above: 29 of 30 caught (one more proved
  equivalent), 19 of 20 in control logic, the same two survivors, and 369 of
  369 lines and 169 of 169 branches. The lost reset of the starvation count
  is not in that draw. The command notes that each figure holds for the main
  bench alone as well.
- The bench check of the command (``--only lock,design,bench``, run
  ``bench39b``) runs the main bench only; it passed its 12 runs.
