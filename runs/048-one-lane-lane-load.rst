048 One lane's lane load
========================

Commit fd4c956 (RTL and bench) and 82b7f0a (bench lane runs). With one
recirculation lane, admission's count of lane passes held a possible second
pass from the transfer until its first pass was read and admitted only while
the count was at most 1 with ``prs_ready`` high, so one lane's workload gave
0.673 descriptors per cycle. The lane load replaces it: a token bucket on the
lane's rate, raised by every possible pass, lowered when a pass is found not
made, and lowered by one in every cycle while above zero; admission stops
above 6 less the room for the unseen transfers. The one-lane context
charges and windows take the two-lane limits (18, 8, 6) and the waiting
reads 3.

Before the change
-----------------

The bench of 82b7f0a on the RTL of d84387c (the seventh freeze), ``make -f
tools/sim.mk bench-lanes LANES=1`` on a clone:

=============================== =========================================
Run (seed 1, one lane)          Descriptors per cycle
=============================== =========================================
``workload``                    0.673 (fails under 1.5)
``shared_entry1``               0.672 (fails)
``final_flood``                 0.675 (fails)
=============================== =========================================

Trials
------

Simulation copies of the RTL whose one-lane limits and lane rule were read
from plusargs, one lane, ``workload`` on seeds 1 and 2 and
``heavy_recirc`` on seeds 1 to 10 (bound 20 for two passes, 29 for three).
"Count" is the count of lane passes of the seventh freeze; "limits" are the
context charges, second- and third-pass windows and waiting reads.

======================================================= ============== ============== ============
Rule and limits                                         Workload       Heavy, worst   Heavy seeds
                                                                                      over a bound
======================================================= ============== ============== ============
count 5; 15, 7, 5, 2 (seventh freeze)                   0.673, 0.665   17             0
count out of reach; 15, 7, 5, 2                         1.421, 1.412   21             4
count out of reach; 18, 8, 6, 2                         1.508, 1.512   22             6
count out of reach; 18, 8, 6, 3                         1.559, 1.546   22, 30 (3 p.)  8
count out of reach; 15, 6, 5, 2                         1.367, 1.358   20             0
count out of reach; 18, 7, 6, 2                         1.454, 1.463   21             4
count 5 only while a known pass waits; 15, 7, 5, 2      0.996, 1.008   19             0
count 8 only while a known pass waits; 18, 8, 6, 2      1.194, 1.183   21             3
count less passes found not made in 8 cycles; 18,8,6,3  1.551, 1.528   19             0
lane load 6; 18, 8, 6, 3 (taken)                        1.538, 1.540   20             0
lane load 8; 18, 8, 6, 3                                1.575, 1.562   22, 30 (3 p.)  7
======================================================= ============== ============== ============

The count less the recent passes found not made met the heavy run but the
latency run took 21 cycles for two passes on 5 of 10 seeds (with waiting
reads 2, on 7 of 10 and collisions seed 3), and it leans on the recent
past, so it was not taken. The
lane load with a limit of 6 met the latency and collisions runs on seeds 1 to
10; with waiting reads 2 the latency run missed on seed 2.

Trial for the shared entry-1 label
----------------------------------

A simulation copy of fd4c956 added to the count of second passes by bank a
token bucket per bank in the same form as the lane load: raised by a
possible second pass on the bank of its entry 1, lowered when its first pass
is read and found final, and by one in every cycle while above zero;
admission stopped while a bank's bucket was above 6 less the room for the
unseen transfers, and the count's own limit was raised to 11. Results:

=============================== =============== ===============
Run                             1 lane          2 lanes
=============================== =============== ===============
``shared_entry1``, seed 1       1.495           1.524
``workload``, seed 1            not run         1.587
``burst``, seeds 1 to 3         pass, 0 of 160  pass, 0 of 160
``latency``, seeds 1 to 5       not run         pass
``collisions``, seeds 1 to 5    not run         pass
=============================== =============== ===============

It changes the 2-lane netlist and the count that the first-pass derivation
rests on (at most 7 second passes on a bank until their first passes are
read), so it was not taken: it needs a review of that derivation, both
layouts and sign-off. It was not synthesized.

Bench of 82b7f0a
----------------

Each target on one clone of 82b7f0a, side by side, ``TB_THREADS=2``:

=============================== ==========================================================
Target                          Result
=============================== ==========================================================
``bench-lanes`` (1 and 3 lanes) workload 1.538 and 1.574, ``final_flood`` 1.521 and
                                1.578, latency and collisions seeds 1 to 10 and burst
                                seeds 1 to 3 pass; ``shared_entry1`` 1.203 and 1.221,
                                fails (listed)
``bench-heavy`` (1, 2, 3)       pass on seeds 1 to 10; one, two and three passes at most
                                11, 20, 29 / 11, 18, 26 / 11, 19, 26
``bench-stalls`` (1, 2, 3)      pass on seeds 1 to 3; at most 20 in flight, 14 passing
``bench-waits`` (1, 2, 3)       ``lane_yield_other`` 12 and ``forced_write`` 12 / 21 fail
                                at every lane count (listed); the other five pass
``bench-seeds`` (2 lanes)       30 of 30 pass; workload 1.560 to 1.582
``bench-burst``                 pass, 0 of 160 attempts on each of seeds 1 to 3
``bench-burst-limit-8``         fails on its bad case as it must (120 of 160 attempts)
``bench-second-count-broken``   fails at the assertion on its bad case, as it must
=============================== ==========================================================

One lane's ``workload`` on seeds 2, 3 and 4 with the ``bench-lanes`` build:
1.540, 1.539 and 1.506; ``final_flood`` on seed 2: 1.524. At 2 lanes, with
the ``bench-seeds`` build, ``shared_entry1`` gives 1.221 and ``final_flood``
1.578.

Synthesis at ``RECIRC_LANES`` 2 (``make synth``) gives 38,875 cells and
6,045.9 um2, and its netlist is byte-identical to that of run 045 (SHA-256
f3791e1e...91bfa7), so the layouts of runs 045 and 046 stand.

Sign-off
--------

``make signoff THREADS=8`` of 82b7f0a on a clean clone whose build folder
took the build of run 046 (the base layout of run 045 and the narrow refit of
run 046), with its bench steps set to ``bench-xstate bench-arbiter-alone
bench-arbiter-alone-broken``; the other bench steps ran on the second clone
above. Synthesis ran again and gave the same netlist, so no layout stage
was redone; the sign-off command then ran in full on each outline, followed
by the own checks. 99 minutes in all.

=================================== ========================== ===========================
Check                               Base                       Narrow refit
=================================== ========================== ===========================
Sign-off command                    SIGNOFF PASS, 28 passed    SIGNOFF PASS, 29 passed
                                    (record compared)          (frozen passes; record
                                                               compared)
Setup at SS, ``func``               +3.5 ps                    +0.9 ps
Hold at FF                          +2.2 ps                    +6.6 ps
Port skew at SS, bar 44.45 ps       30.4 ps                    38.4 ps
Static drop VDD                     1.19%                      1.23%
Power of the workload at TT         86.8 mW                    86.4 mW
Cells routed                        57,264 (8,485.8 um2)       60,470 (8,620.5 um2)
Coverage, lines and branches        99.53%, 99.38%             99.53%, 99.38%
Mutants, all and control            28 of 30, 18 of 20         28 of 30, 18 of 20
Own checks                          utilization 47.79%, SLVT   utilization 54.61%, SLVT
                                    13.8%, clock, scan,        16.5%, clock (slew 59.8 ps
                                    four-state, views: pass    at SS), scan, four-state,
                                                               views, refit pins, view
                                                               cases: pass
=================================== ========================== ===========================

::

   PASS  mutants      2 of 2 items passed, 2152 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lfib: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  frozen       3 of 3 items passed, 487 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lfib_narrow: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   own checks and command: 0 failed

The mutant draws leave the same four survivors as run 044, answered in the
bench notes. ``lock`` is not applicable in a clone.

``make ci`` on a clean clone of ded0ca9: 7 passed, 0 failed, 750 s of steps.
