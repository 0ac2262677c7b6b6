026 Admission limits for one recirculation lane
===============================================

The requirements ask for 1.5 descriptors per cycle on the workload at every
legal ``RECIRC_LANES``, and the latency bounds for every descriptor. One
lane gave 1.482 on seed 1 and met its latency runs on seed 1, which was all
that ``make bench-lanes`` ran. This run took the one-lane runs over seeds 1
to 10 and traced where admission stops, to find limits for one lane that
meet both. None does. The limit of two waiting context reads, which keeps
every latency run within its bounds, landed at commit 3bff4cd.

The one-lane limits are the values that the admission RTL takes where the
context table serves one read per cycle (``READS`` of 1). Synthesis at
``RECIRC_LANES`` 2 and 3 gave byte-identical netlists before and after the
change (36,518 and 41,967 cells), so the outlines in layout do not change.
At one lane the netlist grew from 28,287 to 28,333 cells.

Results at one lane
-------------------

The limits are given as context charges, second-pass window, third-pass
window and waiting context reads. "Count" is an extra one-lane count of
unread second passes and waiting reads, stopping admission above 11, which
was tried in the RTL of trials 4 and 5 only.

===== ============ ============== ====================== =============== ========= ===============================
Trial Limits       Workload,      Latency, seeds 1-10    Collisions,     Burst,    Why it was tried
                   seeds 1-10                            seeds 1-10      seeds 1-3
===== ============ ============== ====================== =============== ========= ===============================
0     15, 7, 5, 3  1.444 to 1.510 pass, 11 and 9.00      fail on 3, 7, 8 pass      the RTL of run 024
                                                         (21 for two)
1     15, 8, 6, 3  1.480 to 1.532 fail on 5 seeds (21    fail on 3       pass      the windows at their 2-lane
                                  to 22 for two)                                   values, as once before
2     18, 8, 6, 4  1.546 to 1.581 fail on 10 seeds       fail on 4       pass      every limit at its 2-lane value
3     18, 7, 5, 4  1.460 to 1.512 fail on 5 seeds (30    pass            pass      trial 1 stopped its two-pass
                                  for three)                                       bursts on the windows
4     18, 8, 6, 4, 1.524 to 1.588 fail on 6 seeds        fail on 4 seeds pass      a count of possible and known
      count                                                                        recirculations
5     18, 7, 6, 4, 1.486 to 1.534 fail on 7 seeds (30 to fail on 3 seeds pass      trial 4's bursts from idle need
      count                       32 for three)                                    the window at 7
6     15, 7, 5, 2  1.396 to 1.454 pass, 11 and 9.00      pass, 11 and    pass      trial 0's misses come from a
                                                         9.00                      lane backlog that never drains
7     18, 7, 6, 2  1.446 to 1.481 fail on seed 2 (30 for pass            pass      trial 6 with context and third
                                  three)                                           windows relaxed
===== ============ ============== ====================== =============== ========= ===============================

Trial 6 landed. On the workload it gives 1.399, 1.396, 1.417, 1.421,
1.419, 1.435, 1.413, 1.438, 1.424 and 1.454 descriptors per cycle on seeds
1 to 10, one pass in 10 to 11 cycles and each further pass in 7.00 to
8.00. Latency meets 11 on every seed and 8.00 to 9.00 per further pass.
Collisions meets 11 and 9.00 on every seed, and the burst run meets 18
cycles with no first pass waiting 3 cycles.

Why one lane misses
-------------------

A monitor in the bench of this run only (not kept) counted the cycles in
which admission stopped, by cause. On seed 1 of trial 0 it stopped in 518
of 2,000 cycles. Where one cause alone held, the count of passes on their
way stopped it in 102 cycles, the third-pass window in 44, second passes by
bank in 39, the context charges in 38, the second-pass window in 37, the
bank count in 37 and waiting reads in 6.

One lane reads one context per cycle. Admission learns that a pass
recirculates only in the SEC-DED cycle of the pass before it, and a
decision does not see the transfers of its own cycle, so 10 to 12
descriptors are admitted before the first real second pass is counted.
Until then only the stacks are known. In the workload 81% of stacks allow a
second pass and 54% a third, while 25% take one. Two-pass descriptors that
arrive two per cycle into an idle engine stay within the bounds up to about
eleven of them, and three-pass descriptors up to six or seven. The limits
that hold those bursts (second-pass window 7, third-pass window 5, context
charges 15) already cost the workload 0.03 to 0.05 descriptors per cycle,
and every relaxation that reached 1.5 let a burst run fail.

The collisions misses of trial 0 have a second cause. In the seed 3 trace
the late descriptor was admitted with 3 to 9 context charges and 0 or 1
waiting reads. First passes queued on one bank, the lane stalled while its
fresh and retry passes both lost arbitration, context writes took dispatch
cycles, and arrivals matched the lane's one pass per cycle, so its backlog
never drained. Only a limit of 2 waiting reads held every seed.

Reaching 1.5 with one lane would need admission to know which passes
recirculate before their bank read, which the design does not. Two lanes
are used, and ``bench-lanes`` fails at one lane on the throughput, which
stays listed.

``make bench-lanes`` now runs latency and collisions on seeds 1 to 10 and
the burst on seeds 1 to 3 at one and three lanes (commit b19f048). On a
clean clone of b19f048 it passed 47 of its 48 runs. The one failure is the
one-lane workload at 1.399 descriptors per cycle. At three lanes the
workload gave 1.585, latency 11 and 8.50 to 9.00, collisions 11 and 9.00,
and the burst 18 cycles on every seed.
