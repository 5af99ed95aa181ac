Genkwa-ITP project checks
=========================

The sign-off command judges timing, placement legality, taps, DRC, LVS, the
power grid, IR drop and equivalence. Some targets of the block are outside
it: the floorplan and scan targets, the spare groups, the SLVT share, the
unknown state after reset, the scan shift through every chain and the clock
figures at the port registers. The scripts below measure those and nothing
that sign-off already judges.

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
because global placement still leaves cells inside the keep-outs. Every
command uses at most three threads.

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
x_reset     ``scripts/sim_x_reset.sh [RTL_DIR] [OUTPUT_DIR]``                                  1 s
scan_shift  ``scripts/sim_scan_shift.sh [DATABASE] [OUTPUT_DIR]``                              35 s
port_clocks ``scripts/report_port_clocks.sh DATABASE [OUTPUT_DIR]``                            40 s
=========== ================================================================================== =======

Output goes to ``build/checks/``. ``tests/cases/run_cases.sh`` builds the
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
======================== ===================================================================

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
scan_shift_enable_low       SE of the 1000th scan flop in the netlist      ``CHECK scan_shift FAIL: chain 3 length 357, walking
                            tied low, which the connection trace cannot    one after -1 cycles, 1029 of 1029 samples wrong``
                            see
port_clocks_no_tree         the placed database, which has no clock tree   ``CHECK port_clocks FAIL: SS: no clock tree in this
                                                                           database, so the figures above are of the
                                                                           unbuffered clock nets``
=========================== ============================================== =====================================================

The floorplan cases were made from a placed database that already misses the
utilization target, so their verdict lines name that fault first and the
broken item in a later fault line.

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

The sign-off command draws the mutants; the bench answers them. Run
``signoff run --only coverage,mutants`` at commit ``d9d685b`` caught 29 of
30 mutants over all modules and 19 of 20 in control logic, with 100% of lines
and branches covered. Two mutants survive. Both change the response logic of
lookup port 0 only in table states that no sequence of inputs reaches, which
was argued from the update rules below and not proved: the command's own
proof cuts the SRAMs out, so their contents are free there.

======================================= ================================================================
Mutant                                  Why no input shows it
======================================= ================================================================
``itp_lookup_port.v:172``,              Slot 3 of a bank-1 way counts as valid for the runner-up pick.
``results[400]`` stuck at 1 in the      It changes the output only if slot 3 is invalid and holds a
``slot_second`` term                    non-zero target. A slot becomes invalid only through
                                        initialization or allocation, which both write the whole slot
                                        as zero, so an invalid slot always holds target zero.
``itp_lookup_port.v:145``,              Drops or inverts one term of the two-valid-slots test of bank 1.
``valid1[1]`` inverted in               The valid slots of a way always form a prefix (slot 0, then 1,
``two_valid1``                          then 2, then 3), since a replacement takes the lowest invalid
                                        slot first and no update clears one slot. On those four patterns
                                        the mutated and the true test agree.
======================================= ================================================================

Earlier survivors were answered by bench changes: the busy gate of the
snapshot command (``itp_ahb_regs.v:111``) by a command repeated two and three
fabric cycles after the first, and the weakest-slot search
(``itp_bank.v:412`` and ``:415``) by weakest-slot patterns under every order
of distinct counters and every set of tied minimums.
