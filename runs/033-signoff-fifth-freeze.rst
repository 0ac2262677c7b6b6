033 Sign-off of both outlines on the RTL of the fifth freeze
============================================================

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` on a clean clone of
commit 47f8caf, whose RTL is that of commit 6aed7df. Both layouts came out
as in run 032. The sign-off command and the own checks of both outlines ran
in full, and the bench steps as far as ``make bench-lanes``. A termination
signal ended the target during ``make bench-seeds``; a stray kill of
processes on the machine and a restart of the shell that started the target
both fell in that period, and which of them ended it is not known.
The remaining bench steps ran afterwards in the same folder, one after
another as the target runs them.

Sign-off command
----------------

The base gave SIGNOFF PASS with 27 checks passed (lock, frozen, antenna,
rebuilt, levels, faults and record not applicable). The narrow refit gave
SIGNOFF FAIL on one item of 13 in electrical: the scan outputs
``scan_out[4]`` and ``scan_out[7]`` met logic with no buffer between. The
refit takes synthesis's output buffers out with the others, and on this RTL
the registers that end chains 4 and 7 also feed logic, so the port net held
the register's output and an inverter. Every other check of the narrow
refit passed, frozen included. Commit f1fdb97 makes each ECO round put a
buffer in front of such a port; its ECO on this run's routed base gives a
byte-identical database and SPEF, so this base is the one that the flow of
f1fdb97 gives, and run 034 signs the narrow refit off with it.

============================== ======================= =======================
Figure                         Base                    Narrow refit (failed)
============================== ======================= =======================
Setup at SS, ``func``          +10.8 ps                +2.9 ps
Setup at TT and FF             +88.3 ps, +129.4 ps     +90.9 ps, +133.0 ps
Setup, ``shift`` at SS         +4.74 ns                +4.76 ns
Hold at FF and SS              +0.5 ps, +3.9 ps        +5.2 ps, +12.9 ps
Port skew (bar 44.45 ps)       22.2 ps                 39.4 ps
Static IR drop, VDD and VSS    1.32%, 1.07%            1.38%, 1.45%
Power, workload at TT          85.8 mW                 85.5 mW
Routed cells, cell area        53,869, 8,091.5 um2     57,850, 8,246.5 um2
Coverage, lines and branches   99.75%, 99.67%          same RTL
Mutants caught                 28 of 30, 16 of 20      28 of 30, 16 of 20
============================== ======================= =======================

The base's worst hold path runs from a resolver's context key register to
the scan input of the retry register beside it, at FF. Coverage misses one
branch of the arbiter: the banks that admission takes off at once, where a
forced table access takes a bank that a pass surely asks for. The two new
mutant survivors are those of run 032, answered in run 035.

Own checks
----------

Every own check of both outlines passed. Base: utilization 47.99%, SLVT
15.1%, the clock check (clk slew 56.7 ps at SS and 48.2 ps at FF, every bank
clock 13.4 ps at SS and 6.0 ps at FF or more ahead of its launching
registers), scan through all 8 chains of 9,440 flip-flops, the four-state
run and the hand-off views. Narrow refit: utilization 54.85%, SLVT 18.3%,
the clock check (clk slew 58.9 ps at SS and 49.6 ps at FF, bank margins
37.1 ps and 12.1 ps), scan, the four-state run, the views with their bad
cases and the refit's pin rules (0 faults over 588 pins).

Bench steps
-----------

``make bench-xstate`` passed. ``make bench-lanes`` failed at one lane on the
throughput (1.412), as listed, and passed every other run at one and three
lanes. ``make bench-seeds`` and ``make bench-burst`` passed, and ``make
bench-burst-limit-8`` failed the burst run on its planted limit as it must.
``make bench-waits`` failed on ``lane_yield_both`` at 2 and 3 lanes (12
cycles in 8 of 24 attempts on seeds 1 to 3), as listed, and passed every
other run at 1, 2 and 3 lanes. ``make bench-arbiter-alone`` passed with 0
errors, and ``make bench-arbiter-alone-broken`` found bank 0 unused in case 1
on the two-step arbiter, as it must.
