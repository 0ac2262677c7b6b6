037 Trial: admission charges the cycle that a retry pass takes from its lane
============================================================================

Review row H1 leaves a bank unused for a cycle with no pass asking: both new
lanes send their retry passes to other banks, and the passes that admission
counted on the bank sit behind them. This trial charges that cycle in
admission's decision. It is a trial only: the RTL in the repository is
unchanged, and nothing here was reviewed or signed off.
``runs/037-admission-lost-cycle-trial/admission_lost_cycle.patch`` keeps the
RTL and bench change against commit 8816254.

The change
----------

The arbiter tells admission, from the requests and the order alone, which
passes lose whatever the other grants are: a pass that asks in any case is
ahead of them on their bank, or the bank is forced. A new lane whose pass
surely loses to a recirculated pass or to a forced bank sends it again in
the next cycle, and the pass that the lane loads behind it, whose bank the
ingress reports, then sits that cycle out if the retry pass wins another
bank. A fresh pass that stays behind such a retry pass does the same. The
decision charges one on each such bank, unless a pass that surely asks
wants the bank in the next cycle, and only while ``prs_ready`` is high. A
loss to the other new lane's pass needs no charge, because that lane then
sends the pass behind its winner. The bench adds ``lane_yield_held``, a
case of the fresh pass that stays behind its retry pass.

Results
-------

=================================== ========================================
Target                              Result with the change
=================================== ========================================
``make bench-waits``, 1 to 3 lanes  ``lane_yield``, ``lane_yield_both`` and
                                    ``lane_yield_held`` 11 cycles with no
                                    miss, ``recirc_wait`` 17, ``egress``
                                    within its bounds (the run of label
                                    writes forced onto a busy bank was not
                                    part of this bench)
``make bench-seeds``                30 of 30 pass, workload 1.542 to 1.582
                                    (1.540 to 1.615 without the change)
``make bench-burst``                passes
``make bench-lanes``                fails at one lane on the throughput,
                                    1.421 (listed), every other run passes;
                                    workload 1.574 at three lanes
Base placement                      +25.5 ps of setup, 36,764 cells after
                                    synthesis (+7.5 ps and 36,663 without
                                    the change, run 032)
``forced_write`` at 2 lanes         fails on seeds 1 to 3 as without the
                                    change (12 cycles for one pass, 21 for
                                    two), on the RTL of the trial with the
                                    bench of commit 8816254
=================================== ========================================

``lane_yield_held`` passes on the RTL without the change too, so it has
not been seen to fail. Two other forms were tried at 2 lanes on seeds 1 to
10: a charge only for a first-cycle loss to a recirculated pass met the
bound with the workload at 1.529 to 1.605 (1.554 to 1.603 when charged only
while ``prs_ready`` is high), and a charge for every sure loss, the other
new lane's included, made the collisions run fail its check that a
directed case is reached, on every seed. The new inputs of
``prs_ready``'s logic are rows of the arbiter's order matrix, reduced by
AND and OR, and registers; no grant reaches it.

The charge rests on a case analysis of the losses that can empty a bank's
askers, not on a proof. It covers losses to recirculated passes and to
forced banks, where the other new lane does not take over; the derivation
would have to show that no other loss leaves a counted bank without a pass
that asks. Not covered by it: losses that depend on the grants, a
recirculated pass not yet in a lane, yields inside recirculation lanes,
lost cycles after the decision's next cycle, and row G3. Not done: the design review that an admission change needs
before its RTL is taken, a layout past placement, sign-off, and the mutant
and coverage checks.
