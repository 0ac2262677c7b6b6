031 Trial: an arbiter that gives a yielded bank to the next pass
================================================================

The lane yield of run 028 leaves a bank unused for a cycle: the arbiter
works out each bank's grant from the requests alone, and the pass first on
the bank is a fresh pass whose lane goes to the lane's older retry pass on
another bank. This trial changes the arbiter so that such a fresh pass
leaves its bank's order and the bank goes to the next pass. It is a trial
only: the RTL in the repository is unchanged, and nothing here was signed
off. ``runs/031-arbiter-lane-yield-trial/`` keeps the RTL patch and the bench
patch against commit 4ec55aa.

The change
----------

Grants are worked out in two steps. A fresh pass whose own retry pass wins
against every request in the first step is left out of its bank's order,
and the banks are granted again. Letting every retry win feed back would
make a combinational loop between lanes, so it stops at two steps, and one
case stays: a retry pass that wins only because another lane's fresh pass
left its bank, while its own fresh pass is first on a third bank. The bench
monitor counts such cycles, and no run had one. The table access, the
withdrawn grants of label writes and admission's use of the grants are
unchanged. The grant path gains two to three gate levels.

With no bank left unused, two first passes of one beat can no longer both
be granted with no cycle left, which the recirculated wait case of run 028
needs, so that case closes too.

The bench patch moves the arbiter monitor to the new order, adds a case
that fails on the old arbiter (``bench-yield-broken``), and moves the
collisions run's case of second passes due first, which had been reached
only through the yield.

Bench
-----

=================================== ========================================
Target                              Result with the change
=================================== ========================================
``make bench-waits``, 1 to 3 lanes  all 27 runs pass: ``lane_yield`` 11
                                    cycles with no miss and no unused bank,
                                    ``recirc_wait`` 19 cycles, ``egress`` at
                                    most one grant with no cycle left in a
                                    cycle
``make bench-seeds``                30 of 30 pass, workload 1.540 to 1.615
``make bench-burst``                passes, 18 cycles
``make bench-lanes``, 3 lanes       passes, workload 1.593
``make bench-lanes``, 1 lane        fails: workload 1.412 (as listed), and
                                    collisions seed 2 takes 21 cycles for
                                    two passes (new)
every ``bench-*-broken`` target     fails as it must
=================================== ========================================

The new one-lane miss has a second pass wait for the single recirculation
lane and a context write while two second passes ahead of it hold bank 4.
It depends on alignment, and neither the change alone nor the bench change
alone gives it.

Layout
------

Synthesis at 2 lanes gave 36,399 cells (36,518 without the change), and
the base placed at +20.5 ps of setup (-26.4 ps without it, mostly from
placement's own variation). The flow of commit 4ec55aa then closed both
outlines in its own reports:

========== ============ ============ ============ ===============================
Outline    Route setup  ECO setup    ECO hold FF  Farthest register from the
                                                  mean clock arrival at SS
========== ============ ============ ============ ===============================
Base       -28.2 ps     +2.3 ps      +5.1 ps      37.5 ps
Narrow     -24.0 ps     +0.3 ps      +10.1 ps     42.5 ps (bar 44.45 ps)
========== ============ ============ ============ ===============================

Not done: sign-off of either outline, the mutant and coverage checks, and a
fix for the one-lane collisions case. The RTL change would be a fifth
freeze, with its design review first.
