036 Label writes forced onto a busy bank
========================================

Coverage of runs 033 and 035 missed one branch of the arbiter: the banks
that admission takes off at once, where a forced table access takes a bank
that a pass surely asks for. The directed run ``forced_write`` (commit
e514ab5) reaches it. It sends one-bank traffic on bank 6 for 1500 cycles,
three times, while the APB port rewrites one at a time the action entries
that the second and third passes on bank 6 read, so that a posted label
write holds a recirculated retry pass and is forced onto bank 6 while other
passes ask for it. A scratch copy of the RTL with a print on that branch
showed it reached, and the arbiter monitor counted 1 to 7 such cycles in
each round on seeds 1 to 3 at 2 lanes.

The run misses both latency bounds by one cycle:

======== ================================ ================================
Lanes    One pass, bound 11 (seeds 1-3)   Per further pass, bound 9
======== ================================ ================================
1        11, 12, 12                       9.00, 10.00, 9.00
2        11, 11, 12                       10.00, 10.00, 9.00
3        11, 11, 12                       10.00, 10.00, 9.00
======== ================================ ================================

The misses fall about one cycle after a forced write, so the write's cycle
costs a pass that had no cycle left, although the bank count holds the
write as a charge from its posting. The RTL of commit 119725f, the fourth
freeze, with the same bench at 2 lanes misses with the same errors in the
same cycles, so the arbiter change of the fifth freeze did not cause it.
The run stands in ``make bench-waits`` as a listed miss (review row F3,
``signoff/pending``); the sign-off bench holds twelve runs already, so its
coverage still misses the branch.
