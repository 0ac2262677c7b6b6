032 Arbiter that resolves retry passes over every lane: reviews, bench and layout
=================================================================================

Run 031 left a trial arbiter as a patch. Before its RTL was taken, its plan
went to a design review, and the changed plan to a second one (rows G1 to
G5 and H1 to H3 of *Sanglier-LFIB design review*). The RTL that followed is
commit 6aed7df. This record holds its bench runs and the layouts of three
states of the change, each laid out with ``make OUTLINE=base final
THREADS=8`` and then ``OUTLINE=narrow`` in a scratch clone.

Reviews
-------

The first review worked cases through the two-step arbiter of run 031. It
found a chain of lanes in which a retry pass wins only because another
lane's fresh pass left its bank, so its own fresh pass, first on a third
bank, is not sent and that bank stays unused (G1, shown on the arbiter alone
and by hand trace at 1, 2 and 3 lanes), the run 031 one-lane miss (G2), a
false claim in the first-pass derivation (G3), a table access refused by a
pass that left the order (G4), and plan text faults (G5).

The revised plan finds the winning retry passes as the least fixed point
over the lanes, takes the table access against the passes that still ask,
and makes admission's same-cycle count depend on the requests alone. The
second review found no fault in the fixed point or the lower bound, and one
new case that breaks the first-pass bound with no bank left unused while a
pass asks: both new lanes send their retry passes, and the passes counted on
a bank do not ask (H1, shown by a directed run). It also corrected the
plan's text on withdrawn grants (H2) and named the table access's timing
(H3).

Bench
-----

On the RTL of commit 6aed7df:

======================================= ======================================
Target                                  Result
======================================= ======================================
``make bench-waits``, 1 lane            every run passes: ``lane_yield`` 11
                                        cycles, ``lane_yield_both`` 11 (case
                                        not built), ``recirc_wait`` 19,
                                        ``egress`` at most one grant with no
                                        cycle left in a cycle
``make bench-waits``, 2 and 3 lanes     ``lane_yield_both`` fails on seeds 1
                                        to 3: 12 cycles in 8 of 24 attempts;
                                        the other runs pass as at 1 lane
``make bench-seeds``                    30 of 30 pass, workload 1.540 to 1.615
``make bench-burst``                    passes, 18 cycles
``make bench-lanes``, 1 lane            fails on the workload, 1.412 (listed);
                                        latency and collisions on seeds 1 to
                                        10 and the burst pass
``make bench-lanes``, 3 lanes           passes, workload 1.593
``make bench-yield-broken``             passes: the order check fails the
                                        lane yield run on the arbiter before
``make bench-arbiter-alone``            passes, 0 errors in 200,000 random
                                        request sets and the three cases
``make bench-arbiter-alone-broken``     passes: case 1 leaves bank 0 unused on
                                        the two-step arbiter
``make bench-burst-limit-8``            passes: the burst run fails with a
                                        limit of 8
======================================= ======================================

The sign-off command's function checks (``--only design,bench,mutants,coverage``)
passed on the same RTL: coverage 100% of lines and branches, mutants 28 of 30
and 16 of 20 in control logic. Two survivors are new, both in the changed
logic: admission's same-cycle count of a bank wanted by one lane's retry
pass stuck at 0 (105), and one bank comparison of the arbiter's order
stuck at 1 (107). Neither was answered in this run.

Layout
------

The first state of the RTL (the exact arbiter, with the crossbar's clock
gate and the retry register's data select still driven by the grants)
placed at -10.8 ps, and after routing and the ECO missed setup by 50.0 ps
with 118 failing ends. The worst paths ran from the resolver registers
through the arbiter's fixed point into the crossbar's lane clock gates,
whose enable must settle by the gate's own early clock, and into the retry
registers' data select, fanned out over 130 bits. Commit 6aed7df stores a
lane's lookup whenever the lane asks, since the crossbar uses it only in the
cycle after a grant, and loads the retry register whenever it is free or
leaving, since the pass is valid there only when it lost. The grants then
reach no clock gate, and the fresh grant no longer selects the retry data.

=========== ============== =========== =========== =========== ==========
State       Outline        Placement   Route setup ECO setup   ECO hold
                           setup                               FF, SS
=========== ============== =========== =========== =========== ==========
First       Base           -10.8 ps    -56.7 ps    -50.0 ps    +5.2, +8.1
6aed7df     Base           +7.5 ps     +10.5 ps    +5.9 ps     +5.1, +5.7
6aed7df     Narrow         +50.4 ps    -15.7 ps    +0.4 ps     +10.0,
                                                               +16.7
=========== ============== =========== =========== =========== ==========

Synthesis at 2 lanes gives 36,663 cells; the base routes at 53,869 and the
narrow refit at 57,850. Sign-off of both outlines is run 033.
