Run r01: first synthesis and queue depth
========================================

The queue depth ``RESOLVE_QUEUE_DEPTH`` is the block's sizing parameter. The
requirements say: "Resolution queue depth drives area: 12 entries per port
are planned and 8 to 20 are acceptable, which sets the burst absorbed before
updates drop." The 48,000 cells of the plan are an estimate, not a target.
The RTL of commit
``3298a32`` was synthesized with ORFS (``flow/config.mk``, slow corner, LVT,
RVT and SLVT, ``-noabc``) at the two ends and at the planned depth.

======= ================ ======================== ==================
Depth   Cells (ORFS)     Area incl. macros (um2)  Source
======= ================ ======================== ==================
8       17,853           13,783.7                 one-off run
12      18,931           14,009.3                 ``make synth``
20      21,047           14,464.5                 one-off run
======= ================ ======================== ==================

The cell counts are those of ``synth_stat.txt`` and include buffers and tie
cells. At depth 12, 1,346 of the cells are buffers and 6 are ties.

Diagnosis
---------

The estimate of 48,000 cells is more than twice what the design needs. The
lookup ports hash the PC and history ahead of their request buffers, so the
buffers hold 23-bit keys, and the bank sends 201 bits instead of 512 to the
ports. No depth within the allowed range comes near 48,000 cells, and no
logic is added to reach a size.

Decision
--------

The depth is set to 20 (commit ``00eec84``): it lies within the acceptable 8
to 20, and of those depths it absorbs the longest burst of resolutions before
updates drop, for 3,194 cells more than depth 8. The bench passed at depth 20 (``signoff run --only
design,bench``: 2.0 predictions per cycle, largest conflict-free latency 6).
The outline follows the synthesized area, so the core is smaller than the
plan's 244 by 153 um (see ``doc/floorplan.rst``).
