021 Admission counts every possible second pass until its first pass is read
=============================================================================

On the frozen RTL of fd1bfda, collisions seed 3 took 21 cycles for two
passes (runs 019 and 020), and ``RECIRC_LANES`` 1 and 3 missed the
recirculation bound. Admission held the second passes by bank with a window
of the last four cycles' descriptors and a limit of 7, since 6 took the
workload under 1.5 descriptors per cycle. Two findings changed that picture.

- The workload put label 0 in every stack entry below the one looked up, so
  about three quarters of its stacks counted a possible second pass on bank
  0. The specification's workload spreads labels over the banks, and the
  bench now does so in every entry (commit fde9e22). On the frozen RTL the
  workload then gives 1.575 to 1.617 descriptors per cycle (was 1.581 to
  1.597), and a limit of 6 no longer costs it the 1.5.
- The review of the change found that the window missed the transfers of
  the decision's own cycle, so a limit of 6 let eight second passes to one
  bank through in four cycles (review row D1).

Trials
------

Each trial was built in a scratch tree; the RTL patches against commit
b75241d are kept in ``runs/021-admission-count/`` (the limit of 7 against
0ce3a95). The bench figures are from ``make bench-seeds`` (seeds 1 to 10)
and ``make bench-lanes``, the layouts from ``make OUTLINE=base final
THREADS=8`` (6 for the last two), on the workload with labels spread over
the banks.

=========================================== ============================== ===========================
Trial                                       Bench, 2 lanes                 Base layout, flow's report
=========================================== ============================== ===========================
Window, limit 6, admission stopped during   every bound met; workload      -25.8 ps setup after ECO
a context write (limit6_context_stop)       1.582 to 1.613                 (22 ends), hold +1.3 ps
Window, limit 6, no stop                    collisions seed 2: 21 cycles   not laid out
Exact window, limit 6, stop                 collisions: 21 to 22 cycles on -28.2 ps (95 ends)
(exact_window_limit6_context_stop)          8 of 10 seeds
Exact window, limit 7, stop                 collisions: misses on 6 of 10  not laid out
Unread count, limit 8, stop                 every bound met; workload      +0.6 ps, hold +5.2 ps
(unread_count_limit8_context_stop)          1.580 to 1.621
Unread count, limit 8, no stop (taken,      every bound met; workload      +0.2 ps (ECO +3.7 ps),
0ce3a95)                                    1.580 to 1.621                 hold +5.2 ps
Unread count, limit 7, no stop              every bound met; workload      -27.1 ps (174 ends)
(unread_count_limit7)                       1.548 to 1.597
Unread count, limit 6, stop                 workload 1.435 to 1.469        not laid out
=========================================== ============================== ===========================

The stop of admission during a context write met every seed together with
the window, but not with the exact window, because it takes cycles away
only where admission would otherwise be open. A trace of the exact window's
miss on collisions seed 6, printed by a scratch monitor of bank 0's
requests and grants (stamp ``now``, ``prs_ready``, the registered transfers
with the banks of entries 0 and 1, the count of second passes, the bank
count, the context queue, and each lane's request with its due stamp,
``*`` for the grant), showed why the window itself fails. Transfers in
stamp cycles 16 to 18 and 20 to 22 brought 12 descriptors with entry 1 on
bank 0. Each left the window before its first pass was read, and the bank
count took the second passes over only from their SEC-DED cycle, so in
between nothing held them. Bank 0 was idle in cycle 21 and then granted in
every cycle until the late grants.

.. code-block:: text

   28927.615 now=21 rdy=1 taken=11 ab=0,1 sb=0,0 ctxw=0 sec_on=2 bank_next=2 q=0 |
   28928.504 now=22 rdy=1 taken=11 ab=0,0 sb=0,0 ctxw=0 sec_on=4 bank_next=6 q=0 | F0:20f*
   28929.393 now=23 rdy=0 taken=11 ab=0,0 sb=0,0 ctxw=0 sec_on=4 bank_next=9 q=0 | F0:21f* F1:21f
   ERROR at 28948.062 ns, cycle 32562: slot 15 (iface 129 count 2 lse 000483de 000104dc ee8d1eba e6157af7): 2 passes took 22 cycles, over the bound of 20

The count that was taken holds every possible second pass on its bank from
the cycle after its transfer until its first pass is read, where the bank
count takes it over, so no pass is uncounted at any time. The decision
leaves room for two transfers in its own cycle while ``prs_ready`` is high.
Without the stop it meets every bound on every seed, so the stop was left
out.

Results of the taken RTL (commit 0ce3a95)
------------------------------------------

Both columns are on the bench of commit fde9e22 and later, except where a
row says otherwise. The workload generator draws more random numbers there,
and the collisions run uses it in one of its phases, so every later phase of
that run sees other traffic than on the bench of b75241d. On the new bench
the frozen RTL happens to meet every collisions seed as well; the case of
seed 3 is no longer drawn. On the old bench the taken RTL meets every seed,
seed 3 included.

============================== ============================ ============================
Figure                         Frozen RTL (fd1bfda)         0ce3a95
============================== ============================ ============================
Workload, seeds 1 to 10        1.575 to 1.617               1.580 to 1.621
Latency, seeds 1 to 10         11 and 8.50 to 9.00          11 and 8.50 to 9.00
Collisions, seeds 1 to 10      11 and 9.00 on every seed    11 and 9.00 on every seed
Collisions, seeds 1 to 10,     21 cycles for two passes on  11 and 9.00 on every seed
bench of b75241d               seed 3 (runs 019, 020)
Collisions, seeds 11 to 20     12 cycles for one pass on    11 and 9.00 on every seed
                               seed 18 (workload with table
                               rewrites)
``RECIRC_LANES`` 1             1.453, collisions 10.00      1.460, collisions 9.00
``RECIRC_LANES`` 3             1.602, every bound met       1.617, every bound met
Label 0 below the looked-up    1.581 to 1.597 (run 019)     1.335 to 1.369
entry (the old workload)
Base layout, flow's report     +1.9 ps after ECO (run 020)  +3.7 ps after ECO, +0.2 ps
                                                            final
============================== ============================ ============================

Every other bench run passes (``make bench-verilator``), the exceptions run
after its lane-0 stacks took entry-1 labels on rotating banks, as its
comment meant (review row E1). ``make bench-second-count-broken`` shows the
RTL assertion on the count firing on a copy that leaves no room for the
decision's own cycle (collisions seed 1, at 13,374 ns of the run).

One lane stays under 1.5 descriptors per cycle. A scratch monitor of the
stop reasons in its workload run (seed 1) counted 441 stopped cycles of
2000: context charges 161, passes on their way 141, third-pass window 139,
second-pass window 101, waiting reads 54. With both windows at their 2-lane
limits (8 and 6) the workload gave 1.514, but the latency run took 21
cycles for two passes on seed 1 (bursts on distinct contexts), so the
limits were left as they are.

The burst run added at commit cd65fc1 (``make bench-burst``, seeds 1 to 3 on
the taken RTL) tries to build the burst of review row E4 with traffic led
onto the first passes' banks, in 160 attempts a seed. In bursts transferred
in four cycles no first pass waited more than 1 cycle (2 once, in a burst
spread over six cycles), at most 4 of the 8 second passes reached the bank
as late as the case needs, and the worst two-pass latency was 19 cycles, so
the run passes without reaching the case.

What is still open: one lane misses the throughput (1.460); the burst of
review row E4, which a limit of 7 would keep within its bound, is not
reached by any run; the limit of 7 was laid out once, missed setup by 27.1
ps on the arbiter's paths into ``prs_ready`` and the crossbar and on the
parser inputs, and was not closed. The narrow outline and sign-off of the
taken RTL are in the next run.
