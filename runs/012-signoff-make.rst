012 First sign-off from ``make signoff``
=======================================

``make signoff THREADS=8`` ran on a clean clone of commit daf4e92 (the RTL
of fd491ee, frozen since): synthesis, floorplan, grid, scan, placement,
clock tree, routing, five ECO rounds, the final database and GDS, then the
sign-off command in full with ``--record`` and the project's own checks on
the final layout. The layout took 10 minutes and the command 23 (1,352 s,
``-j 8``). The command's verdict::

  SIGNOFF PASS lfib: 27 passed; not applicable: lock, frozen, antenna,
  rebuilt, levels, faults, record

``lock`` is not applicable in a clone without the locked limits beside it,
and ``record`` only wrote ``runs/signoff.csv`` in this first recorded run.
The antenna check has nothing to judge, since the kit states no antenna
rules.

========================= ===========================================================
Figure                    Sign-off (SS 0.63 V 100 C, TT, FF; both modes)
========================= ===========================================================
Setup slack               +7.0 ps at SS ``func``; +83.3 ps TT, +120.2 ps FF;
                          ``shift`` +4.75 ns
Hold slack                +2.1 ps at FF, +4.9 ps at SS, in both modes
Endpoints                 53,805 timed, 530 under the crossing exceptions
Clock                     latency 307 ps at SS, skew 55.4 ps, slew 35.9 ps at worst;
                          port skew 32.9 ps (limit 44.45)
Power (workload, TT)      84.1 mW, of which the macros 75.9 mW
Static IR drop            8.5 mV, 1.21% (limit 3%)
Routing                   0 router violations, 0 opens, 0 shorts, nothing above M7
DRC                       0 violations in judged rules on 96 of 480 windows
                          (87,686 markers in the 17 rules that stock blocks break)
Coverage                  99.86% of lines, 98.89% of branches
Mutants                   28 of 30, 14 of 20 in control logic
Cells                     40,260 synthesized; 57,334 placed (8,724.8 um2), SLVT 9.6%
Outline                   die 231.66 x 196.83 um (45,597.6 um2),
                          core 229.50 x 194.67 um (44,676.8 um2)
========================= ===========================================================

The flow's own timing on its extraction was +1.4 ps setup at SS and +5.2 ps
hold at FF, against +7.0 and +2.1 ps at sign-off. The ECO used all five
rounds: repair found 305, 24, 14, 5 and 1 slew misses in turn, and the
fifth round rerouted the last 2 nets. A sixth round, had the limit allowed
one, would have checked that nothing was left; the command's
``electrical`` check passed 13 of 13 items.

Own checks
----------

============================ ====== =============================================
Check                        Result Figures
============================ ====== =============================================
Utilization (floorplan)      pass   47.97% of the free area (13,399.2 um2)
Vt mix (final DEF)           pass   SLVT 5,478 of 57,334 cells (9.6%)
Clock (SS and FF, both       pass   registers 302.9 to 369.1 ps at SS (skew
modes)                              66.3 ps), macros 221.2 to 291.2 ps; every
                                    bank clock 51.5 ps or more ahead of its
                                    launching registers at SS, 18.6 ps at FF
Scan shift (final netlist)   pass   8 chains, 10,422 flip-flops, 0 wrong bits
Four-state reset run         pass   no control output unknown after reset
RECIRC_LANES 1 and 3         fail   1 lane: ``collisions`` 10.00 per further pass
                                    (bound 9), 21 cycles for two passes; 3 lanes
                                    pass
Seeds 1 to 10                fail   ``collisions`` seeds 3, 5, 6 and 7: 12 cycles
                                    for one pass; seed 6 also 21 for two passes
============================ ====== =============================================

The two failing own checks are the latency misses that the pipeline
document describes; both stand in ``signoff/pending``, so ``make signoff``
ends with a failure although the command passed. The clock check found no
clock-path slew limit in the constraints, so it measured no clock slew; the
command's ``clocks`` check read 35.9 ps at worst.

Pictures: ``pictures/012-route.png`` (routed layout),
``pictures/012-density.png`` (placement density) and
``pictures/012-congestion.png`` (estimated routing congestion, RUDY), all
drawn from the final DEF.

Not checked
-----------

The narrow outline was not laid out or signed off on this RTL. DRC sampled
a fifth of the die's windows, as the command does. The timing of paths
through the macros rests on their typical-only views and is an estimate.
