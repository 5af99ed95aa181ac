Run r07: denser upper grid, flavour-swap ECO, whole sign-off run
================================================================

What changed against r06 (commits ``71a406c`` to ``e6dbbd8``): M7 straps of
0.8 um at 10.8 um and M8 and M9 straps of 2 um at 10 um, with feed points
regenerated on them; slew repair at global route with a 15% margin; the ECO
stage on the routed block now closes hold by flavour swaps (data cells
slower, the capturing register in any flavour, the capturing leaf buffer
faster or the launching one slower) and leaves the routed buffer round off.
``make flow gds`` rebuilt every stage from the grid on (8 threads), and
``make signoff-record`` ran the whole command in both modes and wrote
``runs/signoff.csv``. The command took 24 minutes.

Verdict: ``SIGNOFF FAIL``: 26 passed; failed drc and electrical, both now
listed in ``signoff/pending``; not applicable frozen, antenna, rebuilt,
levels, faults, record (written by this run).

The tool's lines for the misses::

   FAIL  electrical   7 of 13 items passed, 86 s
           fail slew/func/SS: 46 pins over; worst u_ahb_regs/clear_ack_reference_q$_DFF_P_/SE 0.3374 ns (at most 0.32), ...
           fail slew/func/FF: 93 pins over; worst u_ahb_regs/clear_ack_reference_q$_DFF_P_/SE 0.3675 ns (at most 0.32), ...
   FAIL  drc          3 of 4 items passed, 1430 s
           fail rule/M7.W.2: 40 of 'Max. horizontal width of M7 : 640nm' at (133.76, 72.87) in genkwa_itp, ... ; stock blocks have none

=================================== =======================================
Figure                              Value
=================================== =======================================
Setup slack, func SS / TT / FF      +154.6 / +327.6 / +387.5 ps
Hold slack, func SS / TT / FF       +15.4 / +6.6 / +0.03 ps
Setup / hold slack, shift           +935.3 ps at SS / +0.03 ps at FF
Clock skew, latency at SS, slew     57.2 ps, 318.3 ps, 29.8 ps
Port register skew                  27.0 ps
Power on the workload               58.18 mW, of it 50.82 mW in the SRAMs,
                                    1.13 mW leakage
Static drop                         1.86% (13.0 mV), was 3.97%
Die, core                           232.416 x 146.88 um, 228.096 x 142.56 um
Cells, utilization                  35,428 placed, 51.3% of the core
Wire                                431,391 um, 395,567 vias
Coverage, mutants                   100% lines and branches; 29 of 30,
                                    19 of 20 in control logic
second_valid registers at SS        +686.6 / +717.2 ps (own report)
A1 spares                           96 groups, 10 LVT beside the response
                                    registers, 86 RVT; centres in
                                    ``r07_spare_groups.csv``; 5 more tie
                                    cells in the logic, 2 of them the
                                    reserved snapshot bits
=================================== =======================================

The project's own checks on ``final.odb`` (``make checks``) all pass; their
figures are in ``doc/checks.rst``. The hand-off views (``make handoff``) were
written: GDS, LEF, Liberty at SS and FF, netlist, SPEF and both SDCs.

Diagnosis and next fixes:

- Slew. The worst pins are scan-enable inputs behind ``load_slew*`` buffers
  that repair_design made, 80 to 95 SE pins on one BUFx24. The 15% margin at
  global route did not reach them, since extraction adds more. A routed ECO
  that buffers them stopped on DRT-1231 (pins without an access point, in
  cells it had not touched) in r06 and again here, after two iterations. The
  next fix is a fanout limit before routing, so that no scan-enable branch
  carries more than about 30 pins.
- DRC. The 0.8 um M7 straps exceed M7's 0.64 um maximum width. They go back
  to 0.544 um at the 10.8 um pitch; the drop should stay near 2%, since M8
  and M9 carried most of it.
- Hold closes at +0.03 ps at FF, with no margin; the ECO's two leaf-buffer
  swaps made it.
