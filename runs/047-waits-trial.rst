047 Trial: the lost cycle behind a loss to the other new lane, and forced label writes
======================================================================================

``make bench-waits`` misses two bounds on the RTL of the seventh freeze,
commit 0d80a33: ``lane_yield_other`` (review row J1) and ``forced_write``
(review row F3). This trial mends the first in admission and records the
attempts on the second, which failed. It is a trial only. The RTL in the
repository is unchanged, and nothing here was reviewed, laid out or signed
off. ``runs/047-waits-trial/admission_due_later.patch`` holds the RTL change
against commit 0d80a33.

The runs were made from Verilator builds of the bench with the flags of
``make bench-waits``, one build for each ``RECIRC_LANES`` value, running the
run lists of ``bench-waits``, ``bench-seeds``, ``bench-burst``,
``bench-stalls``, ``bench-heavy`` and ``bench-lanes`` on seed 7 of the
simulator. The figures of commit 0d80a33 come from ``make bench-waits`` on a
clean clone, and the others from run 044.

Cause of the lane_yield_other miss
----------------------------------

In ``lane_yield_other`` lane 0's pass of x - 3 on bank C loses its first
cycle to lane 1's retry pass on C, so lane 0 sends it again at x, and its
pass of x - 2, first on bank A, does not ask. The other pass that the
decision of x - 1 counted on A is the second pass of x - 9, which is still
in its context read at x. Bank A grants nothing at x, the six lookups of
x - 1 and x take A from x + 1, and the last is granted at x + 6. The decision
charges such a lost cycle only for a loss to a recirculated pass or a forced
bank, so it let the pair of x in. The bench's lines for bank A = 0 at 2
lanes, transfer cycle from x and latency of the lookups of x - 2 to x:

::

    0d80a33: lane yield other, A 0: -2/9 -2/8 -1/10 -1/9 0/11 0/12
    trial:   lane yield other, A 0: -5/9 -5/8 -4/10 -4/9 0/8 0/9

Run 038 charged every sure loss to the other new lane and met this run, but
``collisions`` then missed at one lane and no longer reached its case of a
retry pass of recirculation lane 1 due first ahead of new lane 1's retry
pass. That case holds the same pattern: a new pass on bank 6 waits behind
its lane's retry pass, and the other pass counted on bank 6 is a third pass
in its context read. The difference is the due cycle of the pass on its
way. The second pass of ``lane_yield_other`` is due at x, the cycle of the
descriptors that the decision admits, and goes before them in due order.
The third pass of ``collisions`` is due six cycles after them. It goes
before them only in their first cycle, when the passes of x - 1 that are
due first still ask, so the bank's idle cycle leaves them their bound.

The mend
--------

Admission keeps for each bank the due cycle of the pass on its way to it,
the earliest where there are several (with two on their way admission stops
anyway). A new lane's pass that surely loses to the other new lane is now
charged like a loss to a recirculated pass, for the bank of the pass behind
it and for a fresh pass that stays behind it, unless the pass on its way to
that bank is due after the next cycle. The comparison is registered a cycle
ahead, so the ready logic adds only an AND of two flip-flops per bank. A pass
that becomes known in the decision's own cycle is left out of it, which
charges the bank, and with another in the register the bank has two on
their way and stops admission anyway. The change holds at every lane
count, since no run at one lane needs it left out.

A first form compared the due cycle in the decision's own cycle. It gave the
results below at 1, 2 and 3 lanes, but synthesis put it on the path to
``prs_ready`` at -319.7 ps (-34.6 ps worst on commit 0d80a33, both before
repair). The registered form takes ``prs_ready`` off the list of the 20
worst endpoints.

Results
-------

The first form, every run list, seeds as in the make targets:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run (bound)
     - 1 lane
     - 2 lanes
     - 3 lanes
   * - ``lane_yield_other``, one pass (11), commit 0d80a33
     - 12, 8 of 8 over
     - 12, 8 of 8 over
     - 12, 8 of 8 over
   * - ``lane_yield_other``, one pass, trial
     - 10, none over
     - 10, none over
     - 10, none over
   * - ``forced_write``, one pass and per further pass, seeds 1, 2, 3, commit 0d80a33
     - 11, 11, 11; 8.00, 8.00, 7.00
     - 11, 11, 12; 10.00, 10.00, 9.00
     - 11, 11, 12; 10.00, 10.00, 9.00
   * - ``forced_write``, trial
     - as before, passes
     - as before, fails
     - as before, fails
   * - Other runs of ``bench-waits`` (seeds 1 to 3)
     - pass, as before
     - pass, as before
     - pass, as before
   * - ``bench-seeds``: workload, descriptors per cycle (1.5)
     - not run
     - 1.554 to 1.603 (1.560 to 1.582 before)
     - not run
   * - ``bench-seeds``: latency and collisions, seeds 1 to 10
     - not run
     - 20 of 20 pass, at most 11 and 9.00
     - not run
   * - ``bench-lanes``: workload, seed 1
     - 0.673, under 1.5 (listed, as before)
     - not run
     - 1.568 (1.574 before)
   * - ``bench-lanes``: latency, collisions, burst
     - 23 of 23 pass
     - not run
     - 23 of 23 pass
   * - ``bench-burst``, seeds 1 to 3
     - in ``bench-lanes``
     - 3 of 3 pass, none of 160 attempts built, two passes at most 18
     - in ``bench-lanes``
   * - ``bench-stalls``, seeds 1 to 3
     - 9 of 9 pass, in flight 19 to 20, passed by at most 12
     - 9 of 9 pass, in flight 19 to 20, passed by at most 12
     - 9 of 9 pass, in flight 19 to 20, passed by at most 12
   * - ``bench-heavy``, seeds 1 to 10, one pass and per further pass
     - 10 of 10, at most 10 and 6.50
     - 10 of 10, at most 10 and 7.50
     - 10 of 10, at most 11 and 8.00

The registered form, the one in the patch, ran at 2 lanes only. Every run of
``bench-waits`` passes but ``forced_write``, which misses as before (11, 11
and 12 cycles for one pass, 10.00, 10.00 and 9.00 per further pass), and
``lane_yield_other`` takes 10 cycles with none over. ``bench-seeds`` passes
30 of 30 with the workload at 1.556 to 1.595 descriptors per cycle, and
``bench-burst`` (3 of 3, two passes at most 18), ``bench-stalls`` (9 of 9)
and ``bench-heavy`` (10 of 10, at most 10 cycles and 7.50 per further pass)
pass.

Synthesis at 2 lanes (``make synth``), against 38,875 cells and 6,045.9 um2
on commit 0d80a33:

============================ ============ =========== =================================
RTL                          Cells        Area, um2   Worst slack before repair
============================ ============ =========== =================================
Commit 0d80a33               38,875       6,045.9     -34.6 ps, ``res_lse`` in egress
First form                   40,178       6,189.3     -319.7 ps, ``prs_ready``
Registered form (the patch)  41,013       6,274.9     -139.2 ps, a recirculation lane's
                                                      retry register
============================ ============ =========== =================================

The registered form adds 56 registers (9,770 against 9,714 in the
synthesis report), but 2,138 cells. Its worst paths are the comparison into
the new register at -132.6 ps and paths of the resolvers and the arbiter
that the change does not touch, so synthesis traded them against the new
logic, and only a layout can tell what is left.

Forced label writes
-------------------

In ``forced_write`` at 2 lanes, seed 3, a label write posted after the
decisions that admitted the one-bank traffic took bank 6 ahead of every pass
in cycle 15366, while the retry passes of both new lanes, in their cycle 4,
asked for it. The second of them was granted in its cycle 6 and took 12
cycles. The write's charge starts at its posting, and the crossing gives
about two cycles of notice against the five that a decision covers. Two
changes were tried on the RTL of this trial at 2 lanes and not taken.

* The write takes the place of the recirculated retry pass that it holds,
  in the bank's order, so that only the passes after that pass wait for it
  (with the arbiter monitor and the arbiter's own bench changed to the new
  order). Seed 3 then meets 11 cycles, but seeds 1 and 2 still take 21
  cycles for two passes. In seed 2 the held pass was first on its bank only
  in its last cycle, so the write and the pass needed two cycles where one
  was left. One round of seed 2 no longer forced a write while a pass asked,
  which the run checks, and the workload gave 1.554 to 1.577 on seeds 1 to
  3.
* As above, and admission also keeps one cycle of a bank free while a
  recirculated pass is on its way to it or in a recirculation lane, since
  such a pass then takes two cycles of its bank. The workload fell to 1.421
  to 1.430 on seeds 1 to 3, ``collisions`` no longer reached its case of
  second passes due first on seeds 1 to 10, and seed 1 of ``forced_write``
  still took 21 cycles.

A forced write needs a bank cycle that admission has not counted, and on a
full bank no order of the passes gives it one without a pass losing a cycle.
Only the write in the slot of the pass that reads it (run 038), or a longer
notice of the write, which *Sanglier-LFIB interface* does not allow, removes
the cycle. Review row F3 stays open.

Open
----

* The registered form ran only at 2 lanes. Its runs at 1 and 3 lanes, the
  sign-off command's function checks (design, bench, mutants, coverage) and
  ``bench-xstate`` were not run.
* A layout of the change, and the design review that an admission change
  needs before its RTL is taken (rows J1 and J5, and the first-pass term of
  *Sanglier-LFIB pipeline*, "Worst-case waits", whose text is not updated
  here).
* The argument that a pass on its way that is due later absorbs the idle
  cycle rests on the passes of the cycle before asking in the first cycle of
  the descriptors admitted; a case in which they sit out that cycle too is
  not ruled out, and no run builds it.
* ``forced_write`` misses at 2 and 3 lanes as before (row F3).
