045 Sign-off with the narrow refit's enable copy
================================================

Commit 8f48311 (RTL of the seventh freeze, 0d80a33, unchanged), whose
layout ECO copies the logic gate ahead of a failing clock gate enable to
the gate when setup still fails after the repair rounds. ``make signoff
THREADS=8 SIGNOFF_RECORD=--record`` ran as one target on a clean clone with
an empty build folder (230.7 minutes). Before the narrow refit's sign-off
began, the clone was brought to commit 41e0235, which only takes the row
``lfib_narrow:slack`` off ``signoff/pending``.

ECO trials on run 044's routed narrow refit
-------------------------------------------

The narrow refit of run 044 missed one path, ``res_ready`` into the enable
of egress's skid clock gate, by 3.7 ps. The path ran 350 um for 126 um
between the port buffer and the gate: six inverters up the column of
egress's place decode, which ``res_ready`` also feeds, then an OA21 and its
inverter 65 um past the gate among the drivers of the OA21's other inputs
(93 ps and 356 ps in hand). Each trial started from run 044's narrow ECO
result and ran the ECO's rounds on it (layout flow's extraction):

===================================================== ===========================================
Trial                                                 Result
===================================================== ===========================================
Cells of paths within 5 ps put on straight lines      worst -78.2 ps after one round, 215 ends fail
Cells of failing paths only, stretches under 2x       skid enable -18.9 ps: the inverter's other
                                                      load got two buffers in series on the path
The layout tool's own routed repair, all gains   skid enable -1.4 ps, 4 rounds, 3 undone
Copy of OA21 and inverter by the gate, fed through a  skid enable +109.2 ps, worst -4.3 ps
buffer halfway, by hand                               (``prs_ready``) after four rounds
Copy as an ECO step, buffer halfway                   ``res_ready`` into egress's count in flight
                                                      -5.5 ps (8 fF more on the port buffer)
Copy as an ECO step, BUFx2 beside the port buffer     skid enable +91.7 ps, worst -3.3 ps, the ends
                                                      that sign-off read as met in run 044
===================================================== ===========================================

Results
-------

The base layout is the same as run 044's (ECO timing and sign-off figures
equal). The narrow refit ended at -3.4 ps in the layout flow, on paths that
sign-off reads as met.

====================== ================================================ ==================================================
Check                  Base                                             Narrow
====================== ================================================ ==================================================
Sign-off command       SIGNOFF PASS, 27 passed                          SIGNOFF FAIL: its netlist reader refused the final
                                                                        netlist, where the copied gate and its output net
                                                                        were both named ``enable_copy_0``; rtl, equiv,
                                                                        structure, crossings, frozen, power, ir and the
                                                                        final netlist's gatesim could not run; slack and
                                                                        the other checks passed
Own layout checks      all pass                                         all pass
====================== ================================================ ==================================================

Bench steps: ``bench-lanes`` fails at one lane (0.673 descriptors per
cycle) and ``bench-waits`` on ``lane_yield_other`` (12 cycles at 1, 2 and
3 lanes) and ``forced_write`` (10.00 per further pass at 2 and 3 lanes), as
listed; ``bench-xstate``, ``bench-seeds`` (30 of 30, workload 1.560 to
1.582), ``bench-burst``, ``bench-burst-limit-8``, ``bench-stalls``,
``bench-heavy``, ``bench-arbiter-alone`` and its broken case pass. The
target ended with 3 failed: the narrow sign-off, ``bench-lanes`` and
``bench-waits``. Commit b7da033 names the net apart (run 046).
