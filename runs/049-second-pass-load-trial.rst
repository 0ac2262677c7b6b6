049 Second-pass load trial
==========================

Commits 09ad1ef, 80aa19d and 91ddb26, reverted by 276941d and f08ac1e. The
count of second passes by bank holds every second pass that a stack allows
on the bank of its entry 1 from the transfer until the first pass is read,
and stops admission above 3 while ``prs_ready`` is high. Where one label is
shared by entry 1 of every one-pass stack of two entries or more, about half
of the descriptors count on one bank whether or not anything recirculates,
and the workload gives 1.203 descriptors per cycle at one lane and 1.221 at
two (run 048). The trial added a second-pass load per bank, a token bucket on
the bank's rate, first in place of the count and then beside it with the
count's limit raised to 11. Two reviews found a latency miss for each form,
so neither was taken, and the RTL is that of the eighth freeze.

The load
--------

A possible second pass raises the load of its bank in the cycle after its
transfer, and the load falls by one in every cycle while above zero.
Admission stops while the load with the transfers that the decision sees is
above 3 and ``prs_ready`` is high. An exhaustive search of its states under
every choice of transfers and of cycles where other counts hold
``prs_ready`` low (``model/second_load.py`` of commit 09ad1ef, removed with
the trial) gave:

============ ============ ================================ ===============
Limit        States       Most second passes on one bank   Largest load
                          in a window of n cycles          with seen ones
============ ============ ================================ ===============
6            24           n + 1, 2, 3, 2, 3, 2 ... (n + 3) 5
7            24           n + 1, 2, 3, 3, 3 ... (n + 3)    5
8            30           n + 1, 2, 3, 4, 4 ... (n + 4)    6
============ ============ ================================ ===============

A second pass transferred at t reaches its bank 8 to 11 cycles later and
is due by t + 14, so n + 3 fits the second passes alone, as the count's 7 in
four cycles does. Giving room back for a pass found not made breaks that:
with refunds at the read of the first pass, 4 or 8 cycles after the
transfer, a search of scratch models found at least n + 7 (a switch from
traffic that ends in pass 1 to traffic that recirculates) and stopped there.
A refund is exact only while the bucket has not emptied since the pass's
transfer. Flooring the bucket at the count of unread passes kept n + 3 in a
finished search (230,486 states), which makes it at least as strict as the
count itself; a floor of 1 gave at least n + 7, a floor of 2 at least n + 5
(search stopped at 3 million states) and a floor of 3 n + 4.

Simulation
----------

Copies of the RTL whose rules were read from plusargs, seed 1,
``shared_entry1`` and ``workload`` (500 + 12,000 cycles):

================================================== =============== =============== ============ ============
Rule                                               Shared, 1 lane  Shared, 2 lanes Workload, 1  Workload, 2
================================================== =============== =============== ============ ============
count at 7 (eighth freeze, run 048)                1.203           1.221           1.538        1.560-1.582
count at 7 seeing its own cycle's transfers at     1.258           1.286           1.554        1.584
the ports (stop above 5)
load 7 with refunds, count at 11 (run 048 trial)   1.495           1.524           not run      1.587
load 6 without refunds, count at 11                1.369           1.393           not run      not run
load 7 alone (commit 09ad1ef)                      1.452           1.481           1.537        1.589
load 7, count at 8                                 1.329           1.359           not run      not run
load 7, count at 9                                 1.419           1.448           not run      not run
load 7, count at 10                                1.442           1.480           not run      not run
load 7, count at 11 (commit 91ddb26)               1.452           1.481           1.537        1.589
================================================== =============== =============== ============ ============

On 09ad1ef and 91ddb26 the workload after the flood of descriptors that end
in pass 1 gave 1.546 at one lane and 1.605 at two, and the burst run on seed
1 transferred none of its 160 bursts in four cycles at either lane count.
On 91ddb26 the heavy recirculation run at one lane took at most 19 cycles
for two passes on seeds 1 and 3. The bench's own monitor of second passes
by bank (at most n + 3 in any n cycles) saw n + 3 at most. The workload at
2 lanes for the eighth freeze is the range over seeds 1 to 10.

After the revert the bench targets ran on a clone of 91ddb26 (``TB_THREADS=2``,
six targets side by side). At one lane the trial misses the bound of 9 cycles
per further pass in runs that pass on the eighth freeze:

================================================= ==========================================
Target (91ddb26)                                  Result
================================================= ==========================================
``make bench-lanes``, one lane                    ``collisions`` fails on seeds 1, 2, 3, 4, 6,
                                                  7, 8, 9 and 10 (10.00 or 11.00 cycles per
                                                  further pass, bound 9); ``shared_entry1``
                                                  1.452
``make bench-lanes``, three lanes                 only ``shared_entry1`` fails (1.481)
``make bench-heavy``                              one lane: seeds 4 and 10 fail (10.00 per
                                                  further pass); 2 and 3 lanes pass
``make bench-seeds`` (2 lanes, seeds 1 to 10)     pass
``make bench-stalls``                             pass at 1, 2 and 3 lanes
``make bench-waits``                              ``lane_yield_other`` seeds 1 to 3 and
                                                  ``forced_write`` seeds 2 and 3 fail at 1,
                                                  2 and 3 lanes, as listed for the freeze
``make bench-burst``                              pass
``make bench-burst-limit-8``                      fails as a target: the RTL assertion on
                                                  the load fired before the burst's count
``make bench-second-load-broken``                 the load's assertion fires, as it must
================================================= ==========================================

So the trial's loss of the count's hold on new passes is seen in runs at one
lane, not only in the reviewed cases.

Reviews
-------

Each review worked cases cycle by cycle on a model of one bank that holds
the count, the load, the bank count and the count of passes on their way,
with first-pass waits set by other traffic, as in the burst case of
*Sanglier-LFIB pipeline* ("Worst-case waits"). They are rows L1 to L5 of
*Sanglier-LFIB design review*.

* Load alone (L1). It lets a possible second pass go after a cycle of the
  bank's rate, before the first pass is read, so at the decision nothing
  holds it. Transfers of 1, 1, 1, 1, 1, 2, 2 and 2 descriptors in cycles x
  to x + 7, all with entry 1 on bank b, whose first passes wait 3, 3, 2 and
  1 cycles, bring eleven second passes to b with deadlines x + 14 to
  x + 21, one for every grant from x + 11. The decision at x + 8 is made
  with ``prs_ready`` low, where the load is not checked, and the bank count
  holds one read pass, so a one-pass lookup on b is transferred at x + 9.
  Twelve passes then need the eleven grants, and in due order the last
  second pass takes 21 cycles for two passes.
* Load beside the count at 11 (L2). The count refuses the lookup of L1 (11
  unread at x + 8). Transfers of 1, 1, 1, 2, 2 and 2 descriptors in x to
  x + 5, whose first passes wait 3, 3, 2, 1, 1, 0, 0, 0 and 0 cycles, reach
  a decision at x + 8, made with ``prs_ready`` low, with 9 unread second
  passes on b, within the limit of 9 while low, and a bank count of 1. A
  one-pass lookup on b at x + 9 makes ten passes for the nine grants from
  x + 11 to x + 19, and the second pass due at x + 19 is granted at x + 20,
  21 cycles for two passes. The count at 7 refuses the transfers of x + 5
  at the decision of x + 4 (5 unread, over 3).

In both rules the fullest stream of second passes has no slack, so a single
new pass on the bank breaks the bound. The frozen count keeps a new pass on
the bank out of that window, because its most unread second passes at a
decision that admits are 3 with ``prs_ready`` high and 5 with it low; its
conceded case (*Sanglier-LFIB pipeline*, "Recirculated-pass bank wait")
needs six new passes. A random search of 40,000 traffic patterns a rule
found no miss of the frozen rule with up to six new passes, but it did not
find L2 either, so it is weak evidence. Every limit of the count that gives
the shared entry-1 workload 1.421 or more at one lane (10 or 11 beside the
load) admits with 6 or more unread second passes on one bank.

Layouts
-------

Both forms were laid out on the base outline with 8 threads and stopped
before the narrow refit and sign-off. At 48% the cell area of 09ad1ef gave
a core of 229.50 x 191.16 um, and that of 91ddb26 the core of run 045,
229.50 x 191.43 um.

==================================== ================= =================
Figure                               09ad1ef (load)    91ddb26 (load and
                                                       count at 11)
==================================== ================= =================
Synthesis, cells and area            38,670, 6,024.7   39,197, 6,067.5
Setup SS after the ECO               +1.2 ps           +11.6 ps
Hold FF / SS after the ECO           +5.1 / +5.7 ps    +5.1 / +6.7 ps
Cells after the ECO                  56,723            57,431
==================================== ================= =================

The eighth freeze gives 38,875 cells and 6,045.9 um2 after synthesis (run
044). On 91ddb26 the worst setup path runs from ``prs_lse[151]`` into an
ingress buffer register::

   Startpoint: prs_lse[151] (input port clocked by clk)
   Endpoint: u_ingress.gen_lane[1].gen_entry[0].stored[87]$_DFF_P_
                                 11.6   slack (MET)

Not run or not checked
----------------------

No sign-off, narrow refit or equivalence check ran on either form, and the
bench targets ran on 91ddb26 only. The reviews' models leave out the idle-cycle charge, label writes,
the lanes' retry structure, context queue waits and the other banks, and
their cases were not built through the ports; they rest on reasoning. The
RTL after the revert equals that of commit 98a36f9, so the layouts and
sign-off of run 048 stand.
