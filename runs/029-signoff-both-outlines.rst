029 Sign-off of both outlines with the ECO of runs 025 and 027
==============================================================

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` on a clean clone of
commit 9476e38, the RTL of the fourth freeze with the one-lane limit of run
026. It took 126 minutes, its bench steps included.

Sign-off command
----------------

Both outlines gave SIGNOFF PASS: the base with 27 checks passed (lock,
frozen, antenna, rebuilt, levels, faults and record not applicable), the
narrow refit with 28 (frozen passes there).

============================== ======================= =======================
Figure                         Base                    Narrow refit
============================== ======================= =======================
Setup at SS, ``func``          +4.5 ps                 +3.9 ps
Setup at TT and FF             +90.6 ps, +128.4 ps     +88.9 ps, +129.1 ps
Setup, ``shift`` at SS         +4.75 ns                +4.77 ns
Hold at FF and SS              +3.8 ps, +5.1 ps        +6.6 ps, +14.9 ps
Port skew (bar 44.45 ps)       27.8 ps                 34.6 ps
Static IR drop, VDD and VSS    1.31%, 1.07%            1.37%, 1.31%
Power, workload at TT          85.9 mW                 85.5 mW
Routed cells, cell area        53,348, 8,116.4 um2     56,423, 8,162.3 um2
============================== ======================= =======================

Own checks
----------

Every own check of the base passed: utilization 47.89%, SLVT 12.8%, the
clock check (clk slew 53.9 ps at SS and 46.5 ps at FF, every bank clock
16.1 ps at SS and 10.1 ps at FF or more ahead of its launching registers),
scan through all 8 chains, the four-state run and the hand-off views.

On the narrow refit, utilization (54.73%), Vt mix (14.3%), scan, the
four-state run, the views and the refit's pin rules passed. The clock check
failed: banks 4 and 5 were clocked 17.6 ps at SS and 1.0 ps at FF after
the earliest register that launches into them. Their clock came 13.5 ps
ahead after the tree, and repair on global routes had put three BUFx3 and
BUFx4f buffers into their branch. The ECO now takes such buffers out of a
late macro's branch (commit d904329), and run 030 signs off the narrow refit
with it.

Bench steps
-----------

``make bench-lanes`` failed at one lane on the throughput (1.399), as
listed, and passed every other run at one and three lanes. ``make
bench-seeds`` and ``make bench-burst`` passed. ``make bench-burst-limit-8``
stopped at its patch step, because the case patch no longer applied to the
admission RTL of 3bff4cd; it was taken again at commit 55b3a48, where the
target fails the burst run as it must. ``make bench-waits`` failed on
``lane_yield`` and ``recirc_wait``, as run 028 found.
