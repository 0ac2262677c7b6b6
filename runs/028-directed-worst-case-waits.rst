028 Directed runs of the worst-case waits
=========================================

*Sanglier-LFIB pipeline*, "Worst-case waits", left terms unproved and named
cases that no run reached. Three directed runs now build them (commits
a0c2560 and 0f1c33d; *Sanglier-LFIB testbench* describes each). This run is
``make bench-waits TB_THREADS=2`` on a clean clone of commit c534ed4, which
runs each on seeds 1 to 3 at ``RECIRC_LANES`` 1, 2 and 3. The RTL is that
of the fourth freeze with the one-lane limit of run 026.

============================================= ============ ============ ============
Figure (seeds 1, 2 and 3)                     1 lane       2 lanes      3 lanes
============================================= ============ ============ ============
``lane_yield``: longest one pass (11)         12, 12, 12   12, 12, 12   12, 12, 12
``lane_yield``: attempts over the bound       78, 80, 68   78, 80, 68   78, 80, 68
(of 240)
``egress``: most no-slack grants in one cycle 2, 2, 2      2, 2, 2      2, 2, 2
``egress``: largest egress excess (late > 0)  0, 0, 0      0, 0, 0      0, 0, 0
``egress``: latest recirculated grant, cycles 3, 3, 3      3, 3, 3      3, 3, 3
after due
``recirc_wait``: longest two-pass latency     21, 21, 21   21, 21, 21   21, 21, 21
(20)
``recirc_wait``: attempts over the bound      23, 16, 17   15, 17, 21   15, 17, 21
(of 240)
============================================= ============ ============ ============

``lane_yield`` and ``recirc_wait`` fail at every lane count and ``egress``
passes, so ``make bench-waits`` fails and stands in signoff/pending.

The lane yield. The arbiter works out each bank's grant from the requests
alone. When the pass first on a bank by the order is a fresh pass whose
lane goes to the lane's older retry pass on another bank, the bank is left
unused for that cycle. Admission's decision counts the two passes of the
cycle before on that bank, within its limit of 2, so three beats of one-pass
lookups on one bank behind such a yield bring the last of them to 12
cycles. Every attempt in which the yield occurs misses, and the others meet
11. The first-pass proof assumed that the bank grants a counted pass in
every cycle, which the yield breaks.

The recirculated wait. Two two-pass descriptors whose first passes are
granted with no cycle left, through the lane yield, send their second
passes to a bank that six new passes of the next three beats also ask for.
Admission counts neither second pass on that bank until their first passes
are read, and the new passes are due first, so the second of the second
passes is granted at its due cycle plus 6 and takes 21 cycles for two
passes. Whether the case exists without the lane yield is not known.

Egress. Two results with no cycle left meet in one cycle in about half the
attempts, but no attempt reached a recirculated pass granted 5 cycles after
its due cycle in the same cycle, which the third result of the case needs.
The egress term stays open.

Neither miss has an RTL fix yet. Leaving a fresh pass out of its bank's
order when its lane's retry pass is granted, or counting such a lane head
in admission, are the candidates (review rows F1 and F2).
