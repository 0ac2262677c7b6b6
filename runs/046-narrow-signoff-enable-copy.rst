046 Narrow sign-off with the enable copy
========================================

Commit b7da033, whose ECO names the copied gate's output net apart from the
gate. On a clean clone whose build folder took run 045's layouts, ``make
final`` redid the base's ECO (same result, every later base stage up to
date) and the narrow refit's ECO, finish and GDS. Then ``signoff run
signoff/lfib_narrow.toml -j 8 --record`` and the narrow steps of ``make
signoff`` with its settings ran on that layout. The base's sign-off and
the bench steps are those of run 045.

In the ECO's ninth round ``remap47455`` (OA21) was copied to the skid clock
gate with an inverter, its input A1 fed from ``res_ready``'s port buffer
through a BUFx2, and two inverters were taken out. The layout flow ended at
-3.4 ps on three ends that sign-off reads as met.

=================================== =======================================================
Check                               Narrow
=================================== =======================================================
Sign-off command                    SIGNOFF PASS, 28 passed (frozen: ports, pin order and
                                    logic pass)
Setup at SS, ``func``               +0.9 ps, ``res_ready`` into egress's output clock gate
                                    enable (TT +72.6, FF +112.6); ``shift`` +4.75 ns
Hold at FF, SS                      +6.6 ps, +15.6 ps
Port skew at SS, bar 44.45 ps       38.4 ps
Static drop VDD, VSS                1.23%, 1.06%
Power of the workload at TT         86.4 mW
Cells routed                        60,470 (8,620.5 um2)
Own checks                          utilization 54.61%, SLVT 16.5%, clock slew 59.8 ps at
                                    SS (limit 60), bank margin 25.4 ps SS and 11.0 ps FF,
                                    8 chains with 0 wrong bits, four-state reset run,
                                    views, refit pins (0 faults over 588), view cases: pass
=================================== =======================================================

::

   PASS  slack        36 of 36 items passed, 766 s
   PASS  frozen       3 of 3 items passed, 508 s
   SIGNOFF PASS lfib_narrow: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The picture is ``runs/pictures/046-narrow-route.png``. Figures are in
``runs/signoff.csv``.
