Genkwa-ITP interface
====================

Genkwa-ITP has two clock domains. The core domain (``core_clk``) holds the
lookup ports, the resolution ports, the table and the fill stage. The fabric
domain (``fabric_clk``) holds the AHB-Lite register file. Every port below is
sampled or driven on the rising edge of its domain's clock.

In this document a transfer is *sampled at edge n* when the block sees its
qualifying signals high at rising edge n of its clock. Latencies are counted
in edges from that edge.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

============== === ===== ==========================================================
Port           Dir Width Description
============== === ===== ==========================================================
core_clk       in  1     Core clock, 800 MHz in func mode, 100 MHz in shift mode
fabric_clk     in  1     Fabric clock, 400 MHz in func mode, 100 MHz in shift mode,
                         asynchronous to core_clk
core_rst_n     in  1     Core reset, active low, asynchronous, synchronized inside
fabric_rst_n   in  1     Fabric reset, active low, asynchronous, synchronized inside
scan_en        in  1     Scan shift enable (1 in shift mode, 0 in func mode)
scan_mode      in  1     Scan test mode, holds the clock gates open (1 in shift mode)
scan_in        in  16    Scan chain inputs, one per chain
scan_out       out 16    Scan chain outputs, one per chain
============== === ===== ==========================================================

Each clock may run at any frequency up to its func-mode one, in any ratio to
the other. Until scan is stitched in the layout, ``scan_out`` is driven low.

Lookup ports (N = 0, 1, core domain)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================== === ===== =================================================
Port                            Dir Width Description
=============================== === ===== =================================================
lookupN_valid                   in  1     A lookup request is presented
lookupN_ready                   out 1     The port can accept a request (registered)
lookupN_pc                      in  46    Branch PC
lookupN_history                 in  64    Path history
lookupN_resp_valid              out 1     Response valid for one cycle
lookupN_resp_hit                out 1     A tagged entry was found
lookupN_resp_first_target       out 46    Target of the strongest slot
lookupN_resp_second_valid       out 1     A runner-up target is offered
lookupN_resp_second_target      out 46    Target of the runner-up slot
=============================== === ===== =================================================

Resolution ports (N = 0, 1, core domain)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================= === ===== ==========================================
Port              Dir Width Description
================= === ===== ==========================================
resolveN_valid    in  1     A resolved indirect branch is presented
resolveN_pc       in  46    Branch PC
resolveN_history  in  64    Path history at the branch
resolveN_target   in  46    Resolved target
================= === ===== ==========================================

The resolution ports have no ready. A resolution is taken whenever
``resolveN_valid`` is high at a core_clk edge.

Fill bus (core domain)
~~~~~~~~~~~~~~~~~~~~~~

================ === ===== ==========================================
Port             Dir Width Description
================ === ===== ==========================================
fill_in_valid    in  1     Fill beat valid (south edge)
fill_in_data     in  288   Fill beat data (south edge)
fill_out_valid   out 1     Fill beat valid (north edge)
fill_out_data    out 288   Fill beat data (north edge)
================ === ===== ==========================================

AHB-Lite slave (fabric domain)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================ === ===== ==========================================
Port             Dir Width Description
================ === ===== ==========================================
ahb_hsel         in  1     Slave select
ahb_haddr        in  8     Byte address
ahb_htrans       in  2     Transfer type (IDLE 0, BUSY 1, NONSEQ 2, SEQ 3)
ahb_hwrite       in  1     Write when high
ahb_hsize        in  3     Transfer size, only 3'b010 (word) is supported
ahb_hwdata       in  32    Write data, valid in the data phase
ahb_hready       in  1     The previous transfer on the bus is complete
ahb_hreadyout    out 1     This slave's transfer is complete
ahb_hrdata       out 32    Read data
ahb_hresp        out 1     0 OKAY, 1 ERROR
================ === ===== ==========================================

Port electrical assumptions
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every input is driven by a ``BUFx4_ASAP7_75t_R`` outside the block, and every
output drives 4 fF. The clocks are driven by the same buffer. The budgets
below are given from the mean clock arrival at the block's registers.

============================= ========================= ====================
Ports                         Outside delay (max)       Outside delay (min)
============================= ========================= ====================
lookupN inputs                450 ps before the edge    0 ps
lookupN outputs               450 ps after the edge     0 ps
resolveN inputs               650 ps                    0 ps
fill_in_*                     600 ps                    0 ps
fill_out_*                    500 ps                    0 ps
ahb_* inputs and outputs      1100 ps                   0 ps
scan_* (shift mode only)      4000 ps                   0 ps
============================= ========================= ====================

Lookup protocol
---------------

A lookup is accepted at edge n when ``lookupN_valid`` and ``lookupN_ready``
are both high at edge n. The PC and history are sampled at that edge only.
``lookupN_ready`` is a register output. It is high in a cycle in which the
port's two-entry request buffer holds at most one entry. An entry whose bank
grant falls in that cycle still counts. A request that is presented while
ready is high is always taken. Ready is low during the core
reset and until the table initialization has finished (see *Reset*).

Each accepted lookup gets exactly one response. Responses on one port come
in acceptance order. ``lookupN_resp_valid`` is high for exactly one cycle per
response, and the response is sampled by the requester at edge n + L, where L
is the latency. With the bank free L is 4. A lookup that does not meet a
lookup of the other port in its bank, and whose predecessor in the port's
buffer does not either, has L of at most 6, whatever the resolution traffic.
Two lookups that are accepted at one edge on the two ports and fall in
different banks are both answered at L = 4 when no update holds either bank.
The ports can therefore accept two lookups every cycle.

While ``lookupN_resp_valid`` is low, ``lookupN_resp_hit``,
``lookupN_resp_second_valid`` and both target outputs are zero. When
``lookupN_resp_hit`` is low, the targets and ``lookupN_resp_second_valid`` are
zero too.

Response contents
~~~~~~~~~~~~~~~~~

The lookup's set in its bank is read. A way hits when its tag equals the
lookup's tag and at least one of its four slots is valid. When both ways hit,
way 0 is used. On a hit:

- ``first_target`` is the target of the valid slot with the highest counter.
  Among equal counters the lower slot number wins.
- ``second_valid`` is high when the way has a second valid slot.
- ``second_target`` is the target of the valid slot with the highest counter
  among the remaining ones, ties again going to the lower slot number.

When ``LOOKUP_EN`` in ``CTRL`` is low, every lookup is still accepted and
answered at the same latency, but as a miss.

Ordering against updates
~~~~~~~~~~~~~~~~~~~~~~~~

A lookup reads its set in one cycle and never sees a partly written entry.
The state it sees is the state of the set at some cycle between its
acceptance edge and its response edge. Whether a lookup sees an update whose
resolution was taken before the lookup was accepted is not defined.

Two lookups in one bank
~~~~~~~~~~~~~~~~~~~~~~~

When both ports want one bank in the same cycle, one is granted and the other
waits in its buffer. Both are answered, each in its port's order. The grant
goes to the request that has already waited a cycle, and between two requests
that are equal in this respect it alternates between the ports (round robin,
port 0 first after reset).

Resolution protocol
-------------------

A resolution sampled at edge n is registered, hashed in the next cycle and
written into its port's queue at edge n + 1. The queue holds
``RESOLVE_QUEUE_DEPTH`` entries. If the queue is full at that edge, the
resolution is dropped and ``DROPS_N`` counts it. A dequeue in the same cycle
does not make room for it, so a full queue drops even while it drains.
Resolutions are ignored, neither queued nor counted, while the core domain is
in reset, while the table is being initialized, and while ``UPDATE_EN`` is
low. Resolutions from one port update the table in the order they were taken.
Between the two ports the order is free. Two resolutions of the two ports for
one set therefore leave the set as either order would.

Each queued resolution updates its set by a read-modify-write of one way. The
update rules are given in the specification (*Update rules*). Two or more
resolutions of one port for the same set, back to back or with other traffic
between, each see the result of the previous one.

Fill bus
--------

``fill_out_valid`` and ``fill_out_data`` are ``fill_in_valid`` and
``fill_in_data`` delayed by exactly one core_clk cycle. The data register is
loaded only when ``fill_in_valid`` is high, so while ``fill_out_valid`` is
low, ``fill_out_data`` holds the data of the last valid beat. The fill stage
has no reset and keeps its one-cycle latency through a core reset.

AHB-Lite register file
----------------------

Transfers
~~~~~~~~~

A transfer's address phase ends at a fabric_clk edge where ``ahb_hsel``,
``ahb_htrans[1]`` (NONSEQ or SEQ) and ``ahb_hready`` are high. Every such
transfer gets exactly one wait state: in the first cycle of its data phase
``ahb_hreadyout`` is low, and in the second it is high and the transfer ends.
IDLE and BUSY transfers, and cycles in which the slave is not selected, get
a zero-wait OKAY, so ``ahb_hreadyout`` stays high.

A transfer gets the two-cycle ERROR response (``ahb_hresp`` high in both data
cycles, ``ahb_hreadyout`` low then high) and has no effect when any of these
holds at the end of its address phase:

- ``ahb_hsize`` is not 3'b010,
- ``ahb_haddr[1:0]`` is not zero,
- the synchronized fabric reset is still asserted.

Otherwise the response is OKAY. A transfer whose address phase ends before
the synchronized fabric reset asserts completes with OKAY after its wait
state, even when the reset asserts in its data phase. A write takes its data from ``ahb_hwdata`` at
the edge that ends the first data cycle and takes effect at that edge. A read
returns its data in ``ahb_hrdata`` in the second data cycle. In every other
cycle ``ahb_hrdata`` is zero. Reads of unmapped addresses return zero and
writes to them, or to read-only registers, are ignored, both with OKAY.

The address-phase and response registers of the slave are not reset. They
are known after two fabric_clk cycles of IDLE transfers, which every AHB-Lite
master drives during reset, so ``ahb_hreadyout`` is high and ``ahb_hresp`` low
from the second cycle of ``fabric_rst_n`` low on.

Register map
~~~~~~~~~~~~

======= ================= ==== ===========================================
Offset  Name              Type Description
======= ================= ==== ===========================================
0x00    CTRL              RW   Enables
0x04    STATUS            RO   Status of the table and the handshakes
0x08    COMMAND           WO   Snapshot and clear commands, reads zero
0x10    LOOKUPS0          RO   Snapshot of lookups accepted on port 0
0x14    LOOKUPS1          RO   Snapshot of lookups accepted on port 1
0x18    HITS0             RO   Snapshot of hit responses on port 0
0x1C    HITS1             RO   Snapshot of hit responses on port 1
0x20    RESOLVES0         RO   Snapshot of resolutions queued on port 0
0x24    RESOLVES1         RO   Snapshot of resolutions queued on port 1
0x28    DROPS0            RO   Snapshot of resolutions dropped on port 0
0x2C    DROPS1            RO   Snapshot of resolutions dropped on port 1
0x30    SNAP_STATUS       RO   Snapshot of core status
======= ================= ==== ===========================================

CTRL (0x00)

==== ============ ===== ===============================================
Bit  Name         Reset Description
==== ============ ===== ===============================================
0    LOOKUP_EN    1     When 0, lookups are answered as misses
1    UPDATE_EN    1     When 0, resolutions are ignored
31:2 reserved     0     Read zero, writes ignored
==== ============ ===== ===============================================

The enables reach the core domain through two-flop synchronizers, so a change
takes effect in the core between 2 and 3 core_clk cycles after the write.
Lookups and resolutions already taken finish normally.

STATUS (0x04)

==== ================= ===============================================
Bit  Name              Description
==== ================= ===============================================
0    INIT_DONE         The table initialization has finished (synchronized)
1    SNAPSHOT_VALID    The snapshot registers hold a completed snapshot
2    SNAPSHOT_BUSY     A snapshot command is in progress
3    SNAPSHOT_ABORTED  The last snapshot command was discarded by a core reset
4    CLEAR_BUSY        A clear command is in progress
5    CLEAR_ABORTED     The last clear command was discarded by a core reset
6    CORE_IN_RESET     The core domain is in reset (synchronized)
31:7 reserved          Read zero
==== ================= ===============================================

All STATUS bits are zero after a fabric reset, apart from INIT_DONE and
CORE_IN_RESET, which a fabric reset does not change and which follow the core
within three fabric_clk cycles.

COMMAND (0x08)

==== ========= ===============================================================
Bit  Name      Description
==== ========= ===============================================================
0    SNAPSHOT  Writing 1 starts a snapshot unless SNAPSHOT_BUSY is set
1    CLEAR     Writing 1 clears the event counters unless CLEAR_BUSY is set
31:2 reserved  Writes ignored
==== ========= ===============================================================

A snapshot command clears SNAPSHOT_VALID and SNAPSHOT_ABORTED and sets
SNAPSHOT_BUSY. The core copies all eight counters and its status into the
snapshot registers in one cycle. When the fabric sees the acknowledge,
SNAPSHOT_BUSY falls and SNAPSHOT_VALID rises. A clear command clears
CLEAR_ABORTED and sets CLEAR_BUSY. The core clears all eight counters in one
cycle, and CLEAR_BUSY falls when the acknowledge returns. A command written
with both bits set starts both, and the snapshot may hold the counters from
before the clear or the cleared ones. A command bit written while its busy bit is
set is ignored. Since the request and its acknowledge each pass a two-flop
synchronizer, a busy bit set by a command stays set at least until the third
fabric_clk edge after the edge that ends the command's write data phase: a
repeated command whose data phase ends at the second or third edge is
ignored.

Snapshot registers (0x10 to 0x30)

Reads return zero while SNAPSHOT_VALID is low. While it is high they return
the values copied at the snapshot. The event counters are 32 bits wide and
wrap. Each counts once per event in the core domain:

- LOOKUPSN, a lookup accepted on port N,
- HITSN, a response with ``lookupN_resp_hit`` high,
- RESOLVESN, a resolution written into queue N,
- DROPSN, a resolution dropped at a full queue N.

SNAP_STATUS (0x30)

==== ============ ===============================================
Bit  Name         Description
==== ============ ===============================================
0    INIT_DONE    The table initialization had finished
1    LOOKUP_EN    The synchronized LOOKUP_EN seen by the core
2    UPDATE_EN    The synchronized UPDATE_EN seen by the core
3    RESERVED0    Reserved for the next revision, reads 0
4    RESERVED1    Reserved for the next revision, reads 0
31:5 reserved     Read zero
==== ============ ===============================================

Reset
-----

Each reset pin is asynchronous and is synchronized by two flip-flops in its
own domain. The synchronized reset asserts two edges after the pin falls and
deasserts two edges after the pin rises. Both clocks must run while either
reset is asserted. Outside a reset either clock may stop. The other domain
runs on, and a pending command completes once both clocks run. Either pin must stay low for at least 8 fabric_clk cycles
and 16 core_clk cycles (20 ns in func mode). This length lets the reset reach
every register through its synchronizer, and lets the other domain see the
reset through its own synchronizer and return its side of each handshake to
idle.

Core reset
~~~~~~~~~~

A core reset clears the lookup buffers and responses, the resolution queues,
the bank pipelines and the event counters. It does not clear the table or the
snapshot registers. After the synchronized core reset ends, the table is
initialized: both banks write zero to all 256 sets, one set per cycle, which
takes 256 core_clk cycles. Until then ``lookupN_ready`` is low, resolutions
are ignored and INIT_DONE is low. ``lookupN_ready`` rises in the cycle after
the last initialization write.

A lookup accepted before a core reset that has not been answered when the
synchronized reset asserts is lost with its response. A response registered
at the edge at which the synchronized reset asserts is still delivered. The
fill stage is not affected.

In the fabric domain, a core reset clears SNAPSHOT_VALID. A snapshot or clear
command that is pending when the fabric sees CORE_IN_RESET is ended: its busy
bit falls and its aborted bit is set. A command written while the fabric
sees CORE_IN_RESET is ended at once: its busy bit stays low and its aborted
bit is set. The core never takes a snapshot or
clears the counters because of a command that it had not acted on when its
reset asserted.

Fabric reset
~~~~~~~~~~~~

A fabric reset returns CTRL and STATUS to their reset values and the slave to
idle. The core keeps running. The enables the core sees move to their reset
values (both 1) within one fabric_clk cycle and three core_clk cycles of the
synchronized fabric reset.
A snapshot or clear command that the core has acted on before it sees the
fabric reset completes in the core. One that it has not acted on is
discarded. A command is acted on within 4 core_clk cycles after the edge that
ends its write data phase. No reset of either domain ever makes the core
take a snapshot or clear the counters without a command.

AHB-Lite transfers during the fabric reset get the ERROR response, as
described above. The first transfer whose address phase ends at the third
fabric_clk edge after ``fabric_rst_n`` rises, or later, is taken normally.

Revision A1
-----------

Revision A1 changes two functions and no port, register address or timing.
Everything above holds for A1 except where this section says otherwise.

Runner-up
~~~~~~~~~

A1 offers the runner-up only when its counter is 2 or more. The runner-up is
chosen as in *Response contents*; ``first_target`` does not change. On a hit:

============================================ ============ =========================
Hit way holds                                second_valid second_target
============================================ ============ =========================
One valid slot                               0            0
A runner-up with a counter of 0 or 1         0            Target of the runner-up
A runner-up with a counter of 2 or more      1            Target of the runner-up
============================================ ============ =========================

A runner-up with a counter below 2 is withheld, but ``second_target`` still
carries its target. A requester uses ``lookupN_resp_second_target`` only while
``lookupN_resp_second_valid`` is high. Since no valid slot outranks the
strongest one, ``second_valid`` is high exactly when the way holds two valid
slots with a counter of 2 or more. While ``lookupN_resp_valid`` or
``lookupN_resp_hit`` is low, every response field is zero, as in A0.

Overflow flags
~~~~~~~~~~~~~~

Each resolution queue has a sticky overflow flag in the core domain. A1 reads
the flags in SNAP_STATUS:

==== ============ ===============================================
Bit  Name         Description
==== ============ ===============================================
0    INIT_DONE    The table initialization had finished
1    LOOKUP_EN    The synchronized LOOKUP_EN seen by the core
2    UPDATE_EN    The synchronized UPDATE_EN seen by the core
3    OVERFLOW0    Queue 0 dropped a resolution since the last
                  counter clear or core reset
4    OVERFLOW1    Queue 1 dropped a resolution since the last
                  counter clear or core reset
31:5 reserved     Read zero
==== ============ ===============================================

The flag of queue N is set at the core_clk edge at which a resolution of port
N is dropped, the edge at which DROPSN counts it. It stays set through any
later traffic. The core clears both flags in the cycle in which it clears the
counters for a clear command, and during a core reset. A snapshot copies the
flags in the cycle in which it copies the counters, so OVERFLOWN is 1 exactly
when DROPSN of the same snapshot is not zero, unless DROPSN has wrapped.

A drop in the cycle of the clear is lost: the clear wins, DROPSN does not
count the drop and OVERFLOWN stays 0. A drop in the next cycle sets the flag.

Outcomes with a flag set:

=============== ======= ===========================================================
Event           Flag    SNAP_STATUS bit of the flag
=============== ======= ===========================================================
Snapshot        Kept    1 once SNAPSHOT_VALID is set
Clear           Cleared 0 in later snapshots, until a new drop
Core reset      Cleared 0 while SNAPSHOT_VALID is low, then 0 in the next snapshot
                        unless a drop came before it
Fabric reset    Kept    0 while SNAPSHOT_VALID is low, then 1 in the next snapshot
Both resets     Cleared As for a core reset
=============== ======= ===========================================================

Either reset clears SNAPSHOT_VALID, so the snapshot registers read zero until
a new snapshot completes. A clear command that a fabric reset discards does
not clear the flags. Resolutions are ignored while the core is in reset or
initialization and while UPDATE_EN is low, so no flag is set then.
