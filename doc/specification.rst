Genkwa-ITP specification
========================

Genkwa-ITP predicts the targets of indirect branches for one core. It holds
1,024 tagged entries of up to four targets each in eight single-port
256x128 SRAMs (``fakeram_256x128``), answers two lookups a cycle from the
fetch unit, and learns from two streams of resolved branches. The block also
carries the 288-bit L2 fill bus from its south edge to its north edge through
one register stage.

The ports, registers and every ordering rule that a user sees are in
*Genkwa-ITP interface* (``interface.rst``). This document gives the
organization, the algorithms and the implementation that verification and
layout need.

Table
-----

The table has two banks. Each bank has 256 sets of two ways, and each way
spans two macros, so a bank has four macros and the block eight.

=========== ================================================================
Macro       Word layout
=========== ================================================================
way A macro tag [13:0], slot 0 [63:14], slot 1 [113:64], bits [127:114] zero
way B macro slot 2 [49:0], slot 3 [99:50], bits [127:100] zero
=========== ================================================================

A slot is 50 bits: valid [49], counter [48:46] and target [45:0]. A way is
valid when any of its slots is valid. An invalid slot is all zero. Unused bits
are written as zero and never read.

The macro has no write mask, so a write replaces the whole word and every
update writes both macros of one way. The platform's behavioural model of the
macro ORs a write into the old word. Every simulation of this project
therefore uses ``tb/models/fakeram_256x128.v``, in which a write replaces the
word and a read returns the word at the rising edge after the address.

Hash
----

Lookups and resolutions use one hash. It folds the 46-bit PC and the 64-bit
history into a 23-bit key by XOR:

.. code-block:: none

   key[22:0] = pc[22:0] ^ pc[45:23]
             ^ history[22:0] ^ history[45:23] ^ {5'b0, history[63:46]}

   bank = key[0]
   set  = key[8:1]
   tag  = key[22:9]

Lookup
------

A lookup reads both ways of its set. A way hits when its tag equals the
lookup's tag and the way is valid. When both ways hit, way 0 is used. The
top-two pick on the hitting way orders the valid slots by counter, highest
first, with ties going to the lower slot number. The first is the response's
first target and the second, if there is one, its second target.

Update rules
------------

A resolution with target T updates its set as follows.

1. On a hit, when a valid slot already holds T (the lowest such slot if
   several do):

   - if its counter is below 7, the counter is incremented,
   - if its counter is 7, the counter of every other valid slot of the way is
     halved (shifted right by one). The matching slot stays at 7.

2. On a hit, when no valid slot holds T, the weakest slot is replaced by T
   with counter 1. The weakest slot is the lowest invalid slot, or, when all
   four are valid, the slot with the lowest counter, ties going to the lower
   slot number.

3. On a miss, a way is allocated: the invalid way if exactly one is invalid,
   way 0 if both are, and otherwise the way whose highest counter is lower,
   ties going to way 0. The allocated way gets the new tag, slot 0 holding T
   with counter 1, and slots 1 to 3 invalid.

The other way of the set is never written by an update.

Pipeline
--------

The pipeline of a lookup accepted at edge n is:

Each cycle below is named by the edge that ends it.

========== ============================================================
Cycle      Work
========== ============================================================
n          hash of the pins ahead of the buffer register, written into
           the buffer at edge n
n+1        bank request from the buffer head, bank arbitration, SRAM
           address and enable
n+2        SRAM read, tag compare and way select in the bank; 201-bit
           result (hit and four slots) registered in the bank
n+3        the port claims its bank's result, top-two pick, response
           registered
n+4        response sampled by the requester
========== ============================================================

The hash is computed from the input pins in the acceptance cycle, so the
request buffer holds only the 23-bit key. Tag compare and way select happen
in the bank, so 201 bits per bank, not 512, travel to the lookup ports.

An update that is granted its read in cycle r goes through the bank as:

========== ============================================================
Cycle      Work
========== ============================================================
r          queue head popped, bank arbitration, SRAM read of all four
           macros
r+1        the slots of both ways registered with the set, tag and
           target, together with the tag and target compares of both
           ways and of the last computed way; the set is compared with
           the last computed way
r+2        new way computed (rules above), with same-set forwarding;
           written into the bank's write register
r+3        write of both macros of the computed way
========== ============================================================

Forwarding. A bank never grants update reads in two consecutive cycles, so
its update writes are never consecutive either. An update that reads in r
misses at most one write to its set: that of the previous update, which read
in r-2 and writes in r+1. The bank keeps the last computed way (way number,
set, both words) in its write register until the next update is computed. In
r+1 the set of the update is compared with that register and the result is
registered. In r+2, when it matched, the way that the register names is taken
from the register in place of the SRAM data. The initialization walker
clears the register's valid bit.

Arbitration
-----------

Each bank grants one access a cycle. While the table is being initialized the
walker owns both banks. Afterwards the order is:

1. the pending update write,
2. a forced update read (see below),
3. a lookup that has waited,
4. an update read whose queue is at least half full, when no update write is
   due in the next cycle,
5. a lookup in its first cycle,
6. any other update read.

A lookup has waited when the cycle is later than the first cycle after its
acceptance edge. It may have waited in the second buffer entry. Between two
lookups of equal rank the bank alternates (one round-robin pointer per bank,
which starts at port 0 and moves to the other port whenever it decides a
tie).

An update read is eligible when a queue's head is for this bank and the bank
did not grant an update read in the previous cycle. When both queues' heads
are eligible and only one of them is at least half full, that one goes first
under every rule. Otherwise a second round-robin pointer per bank, which
starts at queue 0 and moves to the other queue whenever it decides between
the two, picks the queue. A queue is half full when it holds at least
``(RESOLVE_QUEUE_DEPTH + 1) / 2`` entries.

Rule 4 never displaces a lookup in a cycle before an update write, so a
lookup in its first cycle loses at most that cycle, and a lookup that has
waited can only lose a cycle to an update write. Writes are never
consecutive, which bounds the latency at six cycles when no lookup of the
other port competes for the bank.

Forced update read. When both ports stream lookups into one bank, a waiting
lookup is always present and rule 4 would never be reached. Each bank
therefore counts, in a 3-bit saturating counter, the cycles in which both
ports request it and an eligible update read of a half-full queue is not
granted. When the counter is 7 and the same holds again, the update read is
granted under rule 2. The counter returns to zero whenever the bank grants
an update read, and a core reset sets it to zero. Rule 2 applies only while
both ports compete for the bank, so it never delays a lookup that meets no
other lookup.

Initialization
--------------

After the synchronized core reset ends, the walker writes zero to set 0, 1,
..., 255 of all four macros of both banks, one set per cycle. It takes 256
cycles, after which INIT_DONE rises and the lookup ports become ready.

Event counters and snapshot
---------------------------

``itp_events`` keeps the eight 32-bit counters in the core domain. A snapshot
copies the counters and the core status into the snapshot holding register,
which has no reset and changes only on a snapshot. The fabric domain reads
the holding register only while SNAPSHOT_VALID is set, which follows the
acknowledge of the snapshot handshake, so the register is stable whenever it
is read. Bits 3 and 4 of SNAP_STATUS are loaded from tie-low cells that are
kept through synthesis. They are reserved for the queue-overflow flags of the
next revision, which will reconnect their inputs to spare logic.

Clock-domain crossings
----------------------

================================ =========== =================================
Signal                           Direction   Scheme
================================ =========== =================================
LOOKUP_EN, UPDATE_EN             fabric>core two-flop synchronizer
snapshot request toggle          fabric>core two-flop synchronizer, edge detect
clear request toggle             fabric>core two-flop synchronizer, edge detect
fabric reset state               fabric>core two-flop synchronizer
snapshot acknowledge toggle      core>fabric two-flop synchronizer, edge detect
clear acknowledge toggle         core>fabric two-flop synchronizer, edge detect
INIT_DONE                        core>fabric two-flop synchronizer
core reset state                 core>fabric two-flop synchronizer
snapshot holding register        core>fabric qualified by SNAPSHOT_VALID
================================ =========== =================================

The toggle registers on both sides have no reset, so a reset of one domain
never changes a toggle that the other domain watches. While a domain is in
reset, or sees the other in reset, its receiving side copies the synchronized
toggle into its reference register, so no event is taken. A fabric command
that is pending when the core resets is discarded and shown by its aborted
bit.

Clocks and speed grades
-----------------------

Release 1.0 is signed off at 800 MHz. A 900 MHz speed grade of A0 is built
from the same frozen RTL, with the same function, pins and macro row, and the
same outline (die 232.416 x 146.88 um, core 228.096 x 142.56 um). Only the core
clock and the figures that follow from it change. The grade's sign-off
configuration is ``genkwa_itp-900``, and the flow's make targets build it in
``build/g900/flow`` when given ``GRADE=900``.

=================================== ====================== ======================
Item                                800 MHz (release 1.0)  900 MHz grade
=================================== ====================== ======================
core_clk, func mode                 1.25 ns                1.111 ns
fabric_clk, func mode, asynchronous 2.5 ns                 2.5 ns
Both clocks, shift mode             10 ns                  10 ns
Setup corner                        SS, 0.63 V, 100 C,     the same
                                    5% OCV
Setup uncertainty, core / fabric    40 / 80 ps             the same
Hold uncertainty                    8 ps                   the same
Crossing and reset pin bound        1.25 ns                1.111 ns
Power of each SRAM (assumed)        4 mW                   4.5 mW
Static IR drop                      at most 3% per rail    the same
Signal layers                       M1 to M7               the same
Lookup latency, no conflict         at most 6 cycles       the same
=================================== ====================== ======================

The port budgets keep their values in ns (*Genkwa-ITP integration guide*,
*Port budgets*), so each takes a larger share of the shorter cycle. The SRAM
power is the 800 MHz assumption scaled with the clock. The lookup latency is
already at its maximum of six cycles, so the grade has the pipeline of
*Pipeline* above and no added stage.

Next revision
-------------

Revision A1 is a metal-only change on the routed A0 database. It adds two
functions from spare gates and tie cells, without adding, moving or resizing
a cell:

1. The runner-up is offered only when its counter is 2 or more.
2. A sticky queue-overflow flag per resolution port, set by a drop, cleared
   by the counter-clear strobe in the core, and read through SNAP_STATUS
   bits 3 and 4.

A0 keeps these reserves for it:

- At least 180 ps of setup slack at SS on the registers that hold
  ``lookupN_resp_second_valid``, for three spare gates and up to 30 um of
  detour.
- At least 50 ps of setup slack at SS on every other response register whose
  fan-in contains the slot counters (the first and second target registers).
  A1 loads the counter nets with a spare input and up to 30 um of wire, about
  6 fF, which slows a weak driver by about 20 ps. A trial A1 route confirms
  the reserve before A0 is frozen.
- Spare-gate inputs, tie-offs and the inputs of the two reserved snapshot
  bits are routed on M2 and above, with no M1 metal between two pins, so
  that A1 can open and remake them without changing anything through M1.

Compact derivative
------------------

The compact derivative is a separate product, Genkwa-ITP in a smaller
outline. It takes the frozen RTL and netlist of A0. Its sign-off
configuration is ``genkwa_itp-compact``, the flow builds it when given
``OUTLINE=compact``, and it is released as 1.2.

The outline target of the requirements, a 1.6:1 core at 48% starting
utilization, is the outline of A0. It stands for A0, for revision A1 and for
the 900 MHz grade, which keep that outline. The compact derivative has an
outline target of its own, and a tighter one: 64% to 66% starting utilization
by the same sizing rule (standard cells with their scan flops, spares at 4%,
taps and macros), or about 69% once the cells reach their sign-off size. Its
locked die-area goal of 24,700 to 24,800 um2 fixes that outline. The eight
macros alone take 11,235.8 um2, 48.0% of the compact core, so any 1.6:1 core
smaller than that of A0 starts above 48%.

=============================== ============================ ===============================
Item                            A0, A1 and the 900 MHz grade Compact derivative
=============================== ============================ ===============================
Configuration                   ``genkwa_itp``,              ``genkwa_itp-compact``
                                ``genkwa_itp-a1``,
                                ``genkwa_itp-900``
Core                            228.096 x 142.56 um,         193.536 x 120.96 um
                                32,517 um2                   (448 x 0.432 um by
                                                             56 x 2.16 um), 23,410 um2
Die (2.16 um margin)            232.416 x 146.88 um          197.856 x 125.28 um
Die area                        34,137 um2                   24,787 um2 (27% less),
                                                             goal 24,700 to 24,800 um2
Starting utilization target     48%                          64% to 66%
Shared with A0                  A1: the routed database,     frozen RTL and netlist, clocks,
                                changed in metal only.       modes, port budgets, corners,
                                Grade: RTL, function, pins,  static IR limit, SLVT cap and
                                macro row and outline        spare rules
=============================== ============================ ===============================

The compact derivative keeps the clocks of A0 (core_clk 1.25 ns, fabric_clk
2.5 ns in mode func and both 10 ns in mode shift), the static IR limit of 3%
per rail with each SRAM taken at 4 mW, and the 25% cap on SLVT cells. Its
floorplan, derived from that of A0, is described in *Genkwa-ITP floorplan*,
*Compact derivative*.
