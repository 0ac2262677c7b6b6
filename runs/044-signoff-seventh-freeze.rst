044 Sign-off of the seventh freeze
==================================

Commit 0d80a33, the seventh freeze, whose egress declares its pair and
write orders packed (run 043). On a clone of it the layout flow built both
outlines with ``make final THREADS=8`` and ``make final OUTLINE=narrow
THREADS=8``, and on a clean clone of the same commit, whose build folder
took those layouts (every layout stage was up to date there), the steps of
``make signoff`` ran side by side rather than as one target, to finish in
the time left: ``signoff run signoff/lfib.toml -j 6 --record`` and
``signoff run signoff/lfib_narrow.toml -j 6 --record`` at once, each
followed by the own checks of its final layout with the settings that
``make signoff`` passes, and the bench steps in three other clones of the
same commit. The limit-of-8 case was refreshed at commit 150bd5f, after its patch
had stopped at the patch step, and ran again.

Layouts
-------

Synthesis gives 38,875 cells and 6,045.9 um2, and the base outline at 48%
is the same as in run 042. In the layout flow the base ended at +4.3 ps of
setup (hold +5.2 ps at FF, registers 29.6 ps at most from the clock mean,
57,264 cells) and the narrow refit at -3.3 ps (hold +10.0 ps at FF, 37.4
ps, 60,467 cells), on four paths: the return mux into ``prs_ready``, a
retry register into the crossbar, ``res_ready`` into egress's skid clock
gate and the recirculation queue into context copy 1.

Results
-------

=================================== ======================================= =======================================
Check                               Base                                    Narrow
=================================== ======================================= =======================================
Sign-off command                    SIGNOFF PASS, 27 passed                 SIGNOFF FAIL, 27 passed, failed: slack
                                                                            (frozen ports, pin order and logic pass)
Setup at SS, ``func``               +3.5 ps                                 -3.7 ps, one endpoint
Hold at FF, SS                      +2.2 ps, +7.2 ps                        +6.8 ps, +18.1 ps
Port skew at SS, bar 44.45 ps       30.4 ps                                 38.4 ps
Static drop VDD, VSS                1.19%, 1.10%                            1.23%, 1.06%
Power of the workload at TT         86.8 mW                                 86.4 mW
Cells routed                        57,264                                  60,467
Utilization (own check)             47.79%                                  54.61%
SLVT share (own check)              13.8%                                   16.5%
Clock slew at SS, limit 60 ps       57.7 ps                                 59.8 ps
Scan shift, final netlist           8 chains, 0 wrong bits                  8 chains, 0 wrong bits
Four-state reset run                passes                                  passes
Hand-off views                      pass                                    pass, west and south rows equal
Refit pin rules                     not applicable                          0 faults over 588 pins
Coverage, lines and branches        99.53%, 99.38%                          99.53%, 99.38%
Mutants                             28 of 30, 18 of 20                      28 of 30, 18 of 20
=================================== ======================================= =======================================

::

   FAIL  slack        35 of 36 items passed, 1343 s
           fail setup/func/SS: -0.003731 ns (at least 0), res_ready to u_egress.u_skid_gate.gate/ENA; 1 of 29801 endpoints miss, by 0.003731 ns in all

The row ``lfib_narrow:slack`` was added to ``signoff/pending`` after the
run; a run with it would end OPEN, not PASS. Both runs wrote their figures
to ``runs/signoff.csv``.

The narrow refit's one failing path is ``res_ready`` into the enable of
egress's skid clock gate, 3.7 ps short at SS. ``res_ready`` now also
returns the places of the results that it transfers to the free list, 24
more loads, and the refit's repair carried it across the east column
through a chain of inverters. The base meets the same path.

Bench steps
-----------

============================== =============================================================================
Step                           Result
============================== =============================================================================
``bench-xstate``               passes on the RTL
``bench-lanes``                fails at one lane on the workload, 0.673 descriptors per cycle (listed);
                               latency and collisions on seeds 1 to 10 and the burst on seeds 1 to 3 pass at
                               1 and 3 lanes; 1.574 at three lanes
``bench-seeds``                30 of 30 pass, workload 1.560 to 1.582
``bench-burst``                passes on seeds 1 to 3, no attempt of 480 transfers the eight descriptors in four
                               cycles, two passes in 18 cycles at most
``bench-burst-limit-8``        passes with the case of commit 150bd5f: the burst run fails on the RTL with a
                               limit of 8 (120 of 160 attempts); with the case as it stood it stopped at the
                               patch step
``bench-waits``                fails, as listed: ``lane_yield_other`` takes 12 cycles for one pass on every
                               seed at 1, 2 and 3 lanes, and ``forced_write`` 12 for one pass or 10.00 per
                               further pass at 2 and 3 lanes; at one lane ``forced_write`` passes;
                               ``lane_yield``, ``lane_yield_both``, ``lane_yield_held`` (11 cycles),
                               ``egress`` and ``recirc_wait`` (17 cycles for two passes) pass
``bench-stalls``               passes at 1, 2 and 3 lanes: 0 results over their bound, 19 to 20 in flight, at
                               most 12 results passing a waiting one
``bench-heavy``                passes on seeds 1 to 10 at 1, 2 and 3 lanes: one pass at most 10, 11 and 11
                               cycles, each further pass at most 6.50, 7.50 and 8.00
``bench-arbiter-alone``        passes: its cases and random request sets, 0 errors
``bench-arbiter-alone-broken`` passes: the two-step arbiter leaves bank 0 unused in case 1
============================== =============================================================================

The bench steps ran in three clones of commit 0d80a33, the limit-of-8 case
again on commit 150bd5f. CI on a clean clone of commit 150bd5f gave 7
passed, 0 failed in 13.9 minutes beside these runs.

The layout pictures are ``runs/pictures/044-route.png`` and
``runs/pictures/044-narrow-route.png``.
