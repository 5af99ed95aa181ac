Run r22: the compact's slew repair at global route
==================================================

Run r21 left two pins of the compact above the 0.32 ns slew limit at SS
after routing, and the ECO stage's flavour swaps could not bring them under
it. Run r22 looks for the cause on run r21's own databases, and then tries a
wider slew margin in the global route stage on a copy of run r21's tree
database (``10_cts.odb``, build ``224715b``), without a detailed route.

Estimate against route
----------------------

The slews below were read with OpenSTA at SS on run r21's global route
database (``11_grt.odb``, wires estimated from the guides) and on its routed
database before the ECO stage (``12_route.odb`` with ``12_route.spef``).
Slews are in ps.

=============================================== ========== ======== ===========
Pin                                             Global     Routed   Routed over
                                                route                estimate
=============================================== ========== ======== ===========
``u_bank1/_5224_/B``                            311.3      376.2    1.21
``u_bank1/write_data_q[27]$_DFFE_PP_/SI``       305.8      366.8    1.20
``u_resolve_queue0/input_target_q[27]$_DFF_P_/SI`` 266.9   357.8    1.34
``u_bank1/_4059_/A``                            269.1      342.1    1.27
``u_bank1/result_data_q[95]$_DFF_P_/SI``        267.5      338.3    1.26
``u_lookup_port0/_2040_/A1``                    264.4      330.9    1.25
=============================================== ========== ======== ===========

About 30 pins of the routed database lay over 320 ps before the ECO stage;
the ECO's swaps to faster flavours mended all but two of them. Every one of
them had estimated between 260.5 and 311.3 ps at global route. The stage's
slew repair works to 15% below the limit (272 ps), so it passed the pins at
260 to 272 ps, and the route then added 20 to 34% to them.

Two causes stand out:

- The scan input of ``input_target_q[27]`` is a chain head 150 um from the
  port buffer ``input4334`` (``BUFx2``) that drives it from ``scan_in``. Its
  wire capacitance rose from 32.4 fF estimated to 36.6 fF routed, and its
  slew by a third, since the routed wire has more resistance than the
  estimate gives it.
- ``u_bank1/_0263_``, the net of ``_5224_/B``, estimated 311.3 ps at the end
  of the stage although its first repair (41 nets, 84 buffers) had left no
  pin above 272 ps: the second incremental global route, after the hold
  buffers, lengthened it, and the stage repairs no slew after that.

On run r21's global route database 263 pins other than the SRAMs' write data
inputs estimate above 240 ps.

Trial
-----

``GRT_SLEW_MARGIN`` sets the margin of the stage's slew repair and repeats
the repair ahead of the second hold round. The trial ran the global route
stage twice on copies of run r21's tree database, with seven threads, at a
margin of 25% (240 ps) and of 30% (224 ps).

======================================= ============== ============== ==============
Global route stage                      Run r21 (15%,  Margin 25%     Margin 30%
                                        one repair)
======================================= ============== ============== ==============
Slew repair, first round                41 nets, 84    83 nets, 180   120 nets, 263
                                        buffers        buffers        buffers
Slew repair, second round               -              2 nets, 4      8 nets, 16
                                                       buffers        buffers
Hold buffers, second round              95             158            196
Overflow                                0              0              0
Resources used                          28.20%         27.99%         28.01%
Worst setup at SS, estimated            +138.2 ps      +148.9 ps      +145.3 ps
Worst hold at FF, estimated             +13.6 ps       +14.9 ps       +14.5 ps
Pins over 240 ps, SRAM write data aside 263            0              0
Spares                                  3.67%, 12.8 um                3.64%, 12.9 um
Utilization (the stage's report)        68%                           69%
======================================= ============== ============== ==============

At both margins only the 28 SRAM write data inputs of one macro lie above
240 ps (up to 251.5 ps). In run r21 the same inputs estimated the same and
routed to at most 260.2 ps, 1.03 times the estimate, since their wires are
short. The routed slew rose to at most 1.34 times the
estimate in run r21, so 240 ps could still route to about 322 ps, while
224 ps routes to about 300 ps. The compact takes the 30% margin
(``GRT_SLEW_MARGIN=30`` in its settings, commit ``316c6bf``). A0 and the
grade keep the 15% margin and the one repair, so their global route stage
runs the same commands as in release 1.1.1.

Not run here: a detailed route of either trial database. The release run of
release 1.2 builds the compact with the setting from the floorplan on, and
its record gives the routed result.
