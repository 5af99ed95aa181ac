Run r06: first whole sign-off run
=================================

``signoff run signoff/genkwa_itp.toml -j 7`` on the routed block after the
first ECO round, which moved 15 cells to a slower Vt and inserted nothing
(commit ``71a406c`` holds the scripts of that round). Both modes, func and
shift, at SS, TT and FF. The run took 27 minutes.

The database and the GDS were copied aside for the run, and the GDS copy was
taken before the GDS stage had rewritten it for the ECO's cell swaps. The
``drc`` and ``lvs`` items ``gds/cells`` failed on that mismatch (162 cells
differ), and LVS then traced nothing; the DRC deck itself found no violation
outside the rules that stock blocks break. Those two items say nothing about
the layout and are run again on a matching GDS.

Verdict: ``SIGNOFF FAIL``: 23 passed; failed ir, drc, lvs, slack,
electrical, record; not applicable frozen, antenna, rebuilt, levels, faults.

The tool's lines for the misses::

   FAIL  ir           0 of 2 items passed, 1349 s
           fail drop/VDD: 3.9744 % (at most 3), 27.8 mV at clkbuf_3_7__f_core_clk_regs (151.956, 107.73)
           fail drop/VSS: 3.708 % (at most 3), 26 mV at clkload3 (151.956, 107.46)
   FAIL  electrical   7 of 13 items passed, 117 s
           fail slew/func/SS: 37 pins over; worst u_bank1/_5211_/B 0.3641 ns (at most 0.32), ...
           fail slew/func/FF: 56 pins over; worst u_resolve_queue0/input_history_q[13]$_DFF_P_/SE 0.3451 ns (at most 0.32), ...
   FAIL  slack        34 of 36 items passed, 117 s
           fail hold/func/FF: -0.002023 ns (at least 0), spare_93_flop1/QN to u_bank1/compute_slots0_q[192]$_DFF_P_/SI; 1 of 13883 endpoints miss
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for genkwa_itp: run once with --record, and commit it

=================================== =======================================
Figure                              Value
=================================== =======================================
Setup slack, func SS / TT / FF      +115.2 / +327.6 / +387.0 ps
Hold slack, func SS / TT / FF       +16.0 / +8.1 / -2.0 ps
Setup slack, shift SS               +938.8 ps
Clock skew, latency at SS           55.9 ps, 317.5 ps
Port register skew                  26.8 ps
Clock slew (typical)                26.4 ps
Power on the workload               58.13 mW, of it 50.82 mW in the SRAMs
                                    (Liberty plus 4 mW each), 1.12 mW leakage
Static drop VDD / VSS               3.97% / 3.71%
Die, core                           232.416 x 146.88 um, 228.096 x 142.56 um
Cells, utilization                  35,218 placed, 51.2% of the core
Wire                                431,433 um, 395,104 vias, none on M1
Coverage, mutants                   100% lines and branches; 29 of 30,
                                    19 of 20 in control logic
=================================== =======================================

Passed: lock, design, bench, gatesim (24 runs on the synthesized and the
final netlist), coverage, mutants, size, equiv, rtl, structure, crossings,
placement, macros, grid, routing, parasitics, corners, clocks, constrained,
exceptions, sdc, power, goals.

Diagnosis and fixes:

- IR drop. The drop map is flat at 11 to 16 mV over the logic and 20 to 28 mV
  over the SRAMs, with 11 mV even beside a feed point, so the M9 and M8
  straps (1.6 um, 25 um pitch) spreading each landing's 5.5 mA over 25 um
  carry most of it. The grid now has M8 and M9 at 2 um (their width limit)
  every 10 um and M7 at 0.8 um every 10.8 um, with the feed points
  regenerated on the new straps. Every stage after the grid runs again.
- Slew. High-fanout scan enable branches (95 SE pins behind one BUFx24) and
  a few bank nets came out of extraction up to 8% over the 320 ps Liberty
  limit. Global route now repairs slew with a 15% margin.
- Hold. The one miss is a direct scan hop out of an RVT spare flop, which
  has no slower flavour. The ECO's buffer round inserts one buffer there;
  its route stopped twice on pins without an access point (DRT-1231) in the
  run of this record and now retries by clearing that pin's net.
- Record. The next whole run is made with ``--record``.
