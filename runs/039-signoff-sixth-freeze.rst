039 Sign-off of the sixth freeze
================================

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` on a clean clone of
commit 3321bae, whose RTL is that of commit 0ecfae6, the sixth freeze. It
rebuilt the base outline from synthesis to GDS and the narrow outline from
the base's final netlist and pins, ran the sign-off command on each and wrote
their figures to ``runs/signoff.csv``, ran the own checks of each final
layout, and then the bench steps. The layouts equal those of run 038, stage
by stage. The make target ended with a failure, on the two bench steps
listed in ``signoff/pending``, and on nothing else.

=================================== ======================================= =======================================
Check                               Base                                    Narrow
=================================== ======================================= =======================================
Sign-off command                    SIGNOFF PASS, 27 passed                 SIGNOFF PASS, 28 passed (frozen ports,
                                                                            pin order and logic)
Setup at SS, ``func``               +0.2 ps                                 +8.9 ps
Hold at FF, SS                      +2.6 ps, +7.5 ps                        +6.5 ps, +12.4 ps
Port skew at SS, bar 44.45 ps       24.4 ps                                 43.9 ps
Static drop VDD, VSS                1.32%, 1.08%                            1.39%, 1.09%
Power of the workload at TT         86.0 mW                                 85.8 mW
Cells routed                        54,454                                  58,628
Utilization (own check)             48.01%                                  54.83%
SLVT share (own check)              12.1%                                   21.5%
Clock slew at SS, limit 60 ps       59.3 ps                                 59.8 ps
Scan shift, final netlist           8 chains, 0 wrong bits                  8 chains, 0 wrong bits
Four-state reset run                passes                                  passes
Hand-off views                      pass                                    pass, west and south rows equal
Refit pin rules                     not applicable                          0 faults over 588 pins
Coverage, lines and branches        99.52%, 99.36%                          99.52%, 99.36%
Mutants                             27 of 30, 18 of 20                      27 of 30, 18 of 20
=================================== ======================================= =======================================

The base outline that the frozen netlist gives at 48% is a die of 231.66 x
190.89 um (44,221.6 um2) and a core of 229.50 x 188.73 um (43,313.5 um2),
from 36,959 cells and 5,777.1 um2 after synthesis.

Bench steps
-----------

============================== =============================================================================
Step                           Result
============================== =============================================================================
``bench-xstate``               passes on the RTL
``bench-lanes``                fails at one lane on the workload, 1.421 descriptors per cycle (listed);
                               latency and collisions on seeds 1 to 10 and the burst on seeds 1 to 3 pass at
                               1 and 3 lanes; 1.574 at three lanes
``bench-seeds``                30 of 30 pass, workload 1.542 to 1.582
``bench-burst``                passes on seeds 1 to 3, no attempt of 480 transfers the eight descriptors in four
                               cycles, two passes in 18 cycles at most
``bench-burst-limit-8``        passes: the burst run fails on the RTL with a limit of 8 (120 of 160 attempts)
``bench-waits``                fails, as listed: ``lane_yield_other`` takes 12 cycles for one pass on every
                               seed at 1, 2 and 3 lanes, and ``forced_write`` 12 for one pass or 21 for two
                               on seeds 2 and 3 at one lane and on seeds 1 to 3 at 2 and 3 lanes;
                               ``lane_yield``, ``lane_yield_both``, ``lane_yield_held`` (11 cycles),
                               ``egress`` and ``recirc_wait`` (17 cycles for two passes) pass
``bench-arbiter-alone``        passes: three cases and 200,000 random request sets, 0 errors
``bench-arbiter-alone-broken`` passes: the two-step arbiter leaves bank 0 unused in case 1
============================== =============================================================================

The margins are thin: setup +0.2 ps and clock slew 59.3 ps on the base,
port skew 43.9 ps and clock slew 59.8 ps on the narrow outline. The
sign-off command's lock check is not applicable in a clone. The mutant
survivor in admission's new charge is answered by the bench of commit
7bcc775 (run 040).

The layout pictures are ``runs/pictures/039-route.png`` and
``runs/pictures/039-narrow-route.png``.
