Run r19: the compact derivative placed and its tree balanced
============================================================

Run r19 is the compact derivative's first build, through global route, at
commit ``423ee5f`` (``make grt OUTLINE=compact``, eight threads). It places
A0's netlist in the 193.536 by 120.96 um core and was judged at placement,
at the tree stage and at global route before any detailed route. The derivation of the floorplan is in
*Genkwa-ITP floorplan*, *Compact derivative*.

Channels and first floorplan
----------------------------

A first floorplan kept A0's 13.716 um channels, set the row against the east
edge and left 4.9 um of core at the west end (2.9 um of rows after the tap
halo). It was placed once and dropped unjudged, because the channel widths
had not yet been derived. ``make channel-tracks`` on A0's routed database of
run r18 then read the channels' use at their worst cut line:

======= ============ ============ ========== ====================
Channel M3           M5           M7         M3, M5, M7 together
======= ============ ============ ========== ====================
1       123 of 364   86 of 272    7 of 195   0.260
2       160 of 364   44 of 266    5 of 176   0.259
3       129 of 367   47 of 266    5 of 196   0.218
4       116 of 363   84 of 272    8 of 184   0.254
======= ============ ============ ========== ====================

With 66% of the tracks planned for the 439 channel nets
(``CHANNEL_TRACK_USE=0.66``) the channels are 10.368 um wide, and the row of
175.232 um is centred with 7.152 um of rows at each end after the halo.

Placement
---------

Global placement ran at a density of 0.72 with one site of padding on the
left (``PLACE_DENSITY=0.72 PLACE_PADDING="1 0"``); its last overflow was
0.194 as in A0. The placed block holds 24,420 cells, 66.74% of the core by the
floorplan check, with 18.9% SLVT. Port buffering added 862 input and 531
output buffers, and repair found 33 slew misses and added 70 buffers.

============================ ================== ==================
Placement check              Compact, run r19   A0 placed
============================ ================== ==================
Utilization of the core      66.74%             48.2% (r12 grade)
Spare groups, share          70, 4.01%          96, 4.06% (run r18)
Farthest site from a group   13.21 um           13.76 um (run r18)
Pins against A0              every edge and     reference
                             layer in order
Global route overflow        0                  0 (grade, run r12)
M2 / M3 / M4 use             31.3 / 36.1 /      24.1 / 26.8 /
                             32.0%              19.3% (grade, r12)
M5 / M6 / M7 use             18.6 / 33.2 /      -
                             2.8%
============================ ================== ==================

Setup at SS on estimated wires with ideal clocks, scan flops, clock gates, 5%
OCV and 40 ps of uncertainty in, in ps (``make timing OUTLINE=compact``). The
SRAM classes rest on the macro's typical-only view and are estimates.

=========================== ============== ============== ============== ==============
Path class                  A0 placed,     A0 signed off  Compact        Compact after
                            run r10        run r10        placed         the tree
=========================== ============== ============== ============== ==============
SRAM read                   +231.1         +107.7         +428.4         +376.8
SRAM address and control    +179.3         +122.6         +299.7         +286.9
SRAM write data             +328.3         +329.1         +407.5         +395.8
Forward select              +835.3         +727.5         +872.9         +778.7
Forward data                +374.0         +253.2         +338.1         +141.6
Fill input half             +472.0         +243.6         +489.1         +236.3
Fill output half            +527.7         +475.0         +486.7         +518.7
Lookup inputs               +525.0         +207.3         +520.2         +214.2
Lookup outputs              +353.8         +424.1         +488.9         +491.8
=========================== ============== ============== ============== ==============

Every class kept at least the 72 ps that A0's worst path lost between
placement and sign-off, and the worst class at placement, the SRAM address,
kept +299.7 ps. After the tree the forward data class is the worst at
+141.6 ps, still above that mark. Hold at FF with ideal clocks read +0.1 ps.

Tree stage
----------

The first tree used the grade's method unchanged and ended with its groups
from 299.9 to 354.4 ps, with 138 balance buffers:

.. code-block:: none

   cts: 75 balance groups, 11 of them free tree branches, window top 308.6 ps from u_bank1/u_compute_gate/u_icg
   cts: 2 delay buffers bypassed, latest group end 355.9 ps
   cts: 138 balance buffers, all groups 299.9 to 354.4 ps

The builder had hung every free register branch below one chain of eight
delay buffers (``delaybuf_25`` to ``delaybuf_32``, 124 ps). Below it, the
branches that climb the channels and the core ends to the spare flops there
(``wire5373``, ``clkbuf_split_0`` and ``_1``) ended 50 ps later than the
rest, up to 355.9 ps. The grade's rule bypasses a delay buffer only if no
group below it drops under the window, and the SRAMs below the chain, at 290
to 298 ps, forbade every bypass. The window top then rose to 355.9 ps, and the
balancing delayed everything towards it. Two more faults showed in a traced
copy of the stage: a balance buffer at the input of a group at the end of a
long wire moved it by -2.3 and -4.6 ps (``clkbuf_3_3_0`` and ``_3_2_0``),
because it took the wire's load off the group's input, and a buffer that took
load off a shared net made the other groups on it earlier again.

Three changes, behind settings that only the compact sets, fixed this:

- ``CLOCK_TREE_REACH=60`` lets a bypass take the groups below it up to 60 ps
  under the window, to be delayed again, and leaves out the SRAMs, which take
  their delay at their own pin.
- With a reach, a balance buffer that gains nothing at the group's input is
  tried beside the wire's driver.
- With a reach, the balancing runs in four passes.

======================================= ================== ==================
Tree stage, placement wires             Grade's method     With the changes
======================================= ================== ==================
Delay buffers bypassed                  2                  6
Balance buffers                         138                44
Groups, SS late arrivals (stage)        299.9 to 354.4 ps  275.3 to 310.6 ps
Clock tree check, SS skew / mean        41.5 / 268.4 ps    37.5 / 269.1 ps
Clock tree check, FF skew / mean        49.7 / 167.6 ps    49.7 / 167.8 ps
Hold buffers from repair                731                675
======================================= ================== ==================

At FF the tree still ends at the two SRAMs of bank 1 way 1 (199.6 ps, 31.8 ps
above the mean), whose clock runs about 100 um from their trunk on wire that
does not speed up at FF, and at two leaves of ``clkbuf_split_2`` in the east
channel (193 ps). The routed trim therefore narrows the wider of the two
corners for the compact (``CLOCK_TRIM=both`` in its ECO stage).

Global route
------------

Global routing after the tree has no overflow (27.96% of the resources
used). The stage's worst setup slack after its repair is +111.1 ps and its
worst hold +15.0 ps, above the 72 ps mark, so detailed routing was started.

Not checked here: the static IR drop (left to sign-off) and the shift mode,
which is timed by sign-off.
