Run r12: the 900 MHz grade at placement and global route
=========================================================

The 900 MHz grade was built with ``make ... GRADE=900`` into
``build/g900/flow``, from the release 1.0 RTL, floorplan and scripts, with the
grade's layout SDC (``grade/900/genkwa_itp_flow.sdc``) and the synthesis clock
at 1,111 ps. The tree and global route stages ran with ``cts.tcl`` as in
release 1.0, so this run is the reference for the clock tree work of run r13.
The class table is from ``make timing GRADE=900`` (``report_timing.tcl``,
whose class report came in at commit ``0e68fad``); the release 1.0 columns are
the same script run on run r10's databases.

Synthesis
---------

Synthesis at 1,111 ps gives a netlist byte for byte equal to the one at
1,250 ps (21,039 cells). The ABC script that the flow uses maps for delay
whatever the target, so the synthesis clock does not change the result.

Scan controls and the fabric flops
----------------------------------

The first placement gave scan_en and scan_mode their 4 ns shift budget with a
nine-cycle multicycle to the core_clk flops. The tree stage then read
-3,351 ps at ``u_ahb_regs/hrdata_q[11]``::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: u_ahb_regs/hrdata_q[11]$_SDFF_PP0_ (... clocked by fabric_clk)
    4000.0 4307.3 v input external delay
    1111.0 1111.0   max_delay
           -3351.2   slack (VIOLATED)

The crossing bound from core_clk to fabric_clk covers a path from a port
whose delay counts from core_clk, and a max delay includes the external
delay, so 4 ns of it could never fit in 1.111 ns. The grade's SDC now gives
those paths their own max delay of 4 ns plus the crossing bound, so the
inside part keeps 1.111 ns as at 800 MHz. The first placement, tree and
global route were discarded; everything below is from the second.

Placement, class by class
-------------------------

Setup at SS with estimated wires and ideal clocks, scan flops, clock gates,
5% OCV and 40 ps uncertainty in. Slacks in ps; the SRAM classes rest on the
macro's typical-only view and are estimates.

=========================== ============== ============== ============= ============== ===========
Path class                  r10 placed,    r10 routed,    Lost, placed  r10 placed,    r12 placed,
                            1.25 ns        1.25 ns        to routed     1.111 ns       1.111 ns
=========================== ============== ============== ============= ============== ===========
SRAM read                   +231.1         +107.7         123.4         +92.1          +192.0
SRAM address and control    +179.3         +122.6         56.7          +40.3          +92.6
SRAM write data             +328.3         +329.1         -0.8          +189.3         +235.6
Forward select              +835.3         +727.5         107.8         +696.3         +677.7
Forward data                +374.0         +253.2         120.8         +235.0         +257.5
Fill input half             +472.0         +243.6         228.4         +333.0         +333.8
Fill output half            +527.7         +475.0         52.7          +388.7         +389.0
Lookup inputs               +525.0         +207.3         317.7         +386.0         +386.0
Lookup outputs              +353.8         +424.1         -70.3         +214.8         +294.9
=========================== ============== ============== ============= ============== ===========

Every class keeps at placement at least the 72 ps that release 1.0's worst
path lost between placement and sign-off (+179.3 to +107.7 ps, two different
paths), and the worst class, the SRAM address, keeps 92.6 ps. By the loss of
each class in run r10, the SRAM read would end near +69 ps and the SRAM
address near +36 ps once routed. Timing-driven placement at 1.111 ns takes
100 ps off the SRAM read and 52 ps off the SRAM address against run r10's
placement timed at 1.111 ns, with the same 24,439 cells and the same area.

The placed block has 24,439 cells, 48.22% of the core (the bound is 50%), and
19.0% SLVT cells (cap 25%). Global routing on the placement has no overflow
(M2 24.1%, M3 26.8%, M4 19.3%). The 800 MHz placement rebuilt after the SDC
change (crossing bound as a variable, mode SDCs of the grade in their own
folder) writes the same DEF as run r10's placement (md5
``4812d8f2b9e5f384bd1e18644d173c91`` for both).

Clock tree and global route with the release 1.0 tree
-----------------------------------------------------

=================================== ================= =================
Stage figure (flow log)             Run r10, 1.25 ns  Run r12, 1.111 ns
=================================== ================= =================
Tree buffers, balance buffers       700, 17           696, 18
Hold buffers after the tree         720               725
Setup / hold after tree repair      +112.9 / +8.6     +15.2 / -3.4
Setup / hold after global route     +67.1 / +14.8     +25.1 / +15.0
repair (global-route wires)
Overflow                            0                 0
Cell area use after global route    49%               50%
=================================== ================= =================

Both SRAM classes lose at the tree, and in both the cause is in the tree
(``report_checks`` on ``11_grt.odb`` at SS, wires estimated from the
placement, derates in):

- SRAM read, +145.7 ps (placed +192.0). The SRAM clock pin sees its edge at
  300.8 ps, behind ``clkbuf_sram`` (60.4 ps, driving the wire up to the pin at
  the macro's north end) and one balance buffer (24.6 ps), while the capture
  register ``u_bank1/result_data_q[164]`` in the ``u_result_gate`` group sees
  it at 250.1 ps: 50.7 ps of skew against the path.
- SRAM address, +69.2 ps (placed +92.6). The launching register
  ``u_resolve_queue0/read_select_q[1]`` hangs on the free leaf
  ``clkbuf_leaf_30_core_clk_regs``, whose buffer takes 94.6 ps on its long
  input wire, so the launch comes at 359.1 ps, later than every SRAM clock.

Both are the two causes that release 1.0's tree left (late free leaves on
long wires, and groups balanced by their mean arrival), and they are the
subject of run r13.
