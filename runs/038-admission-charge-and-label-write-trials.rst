038 Admission charge reviewed, and two further changes tried
=============================================================

The admission change of run 037 was reviewed before its RTL was taken
(review rows J1 to J5). The RTL of the sixth freeze, commit 0ecfae6, is
that trial with the fix of row J3. Two further changes were tried and not
taken: a charge for a sure loss to the other new lane (row J1), and label
writes issued in the bank slot of the recirculated pass that reads the
written entry (row F3). Layouts here come from ``make final`` with 8
threads in scratch clones. The sign-off of the frozen RTL is run 039.

Review of the trial
-------------------

The review worked cases by hand against the RTL and built its first case
as a directed plan. Its findings stand in *Sanglier-LFIB design review* as
rows J1 to J5. In short, the charge meets the case of row H1 but does not
close the first-pass term: a bank can still grant nothing in the cycle
after the decision when all of its counted passes are away, one of them a
recirculated pass still in its context read and the other behind a loss
that is not charged. Row J1 is such a loss, to the other new lane's retry
pass, and the bench now holds it as ``lane_yield_other``.

Changes tried
-------------

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - Change
     - Bench
     - Layout (``make final``)
   * - Trial of run 037 (commit f654d45 with its patch)
     - as in run 037
     - base: place +25.5 ps, route -30.5 ps, ECO -6.3 ps with 4 clock slew
       misses left by its skew buffers
   * - Trial with the fix of row J3, taken (commit 0ecfae6)
     - ``lane_yield_both`` and ``lane_yield_held`` 11 cycles at 1, 2 and 3
       lanes; ``lane_yield_other`` 12 cycles on every bank (row J1);
       ``forced_write`` still misses at every lane count; ``make
       bench-seeds`` 30 of 30, workload 1.542 to 1.582
     - base: place -0.3 ps, route +11.6 ps, ECO +1.6 ps setup and +5.2 ps
       hold; narrow: place +56.1 ps, route -8.9 ps, ECO +1.6 ps setup
       and +10.1 ps hold, with no slew, capacitance or router violations
   * - Also a charge for a sure loss to the other new lane, unless that
       lane's next pass is on the same bank (row J1)
     - ``lane_yield_other`` 10 cycles at 1, 2 and 3 lanes; ``collisions``
       misses its case of second passes due first at 2 lanes on seeds 1 to
       10, and takes 21 and 22 cycles for two passes on seeds 1, 3, 4 and 8
       at one lane
     - base: ECO +0.9 ps, and the sign-off command's timing checks passed
       on it; narrow: ECO +0.7 ps
   * - Also label writes in the bank slot of the recirculated pass that
       reads the entry (row F3), on the RTL of the row above
     - every run of ``make bench-waits`` passes at 1, 2 and 3 lanes,
       ``forced_write`` 11 cycles and 9.00 per further pass; 4 to 13 such
       writes a run, each word given checked against the bank's memory
     - base: ECO +1.5 ps; narrow: ECO -25.5 ps over 120 endpoints after 8
       rounds (scan enable tree, egress, and the grants into the table
       issue)

The charge for a sure loss to the other new lane was undone with the RTL of
the taken change held otherwise fixed: ``collisions`` then passes on seeds
1, 3, 4 and 8 at one lane, so that charge caused those misses. The case of
second passes due first needs a sure loss in new lane 1 to hold a third
pass off its bank, and the charge turns that loss into a cycle with
``prs_ready`` low; no timing of the case's traffic, over its idle beats and
leads, built it with the charge. The label
write change is kept as
``runs/038-admission-charge-and-label-write-trials/forwarded_label_write.patch``
against commit 0ecfae6, with its bench check. Its narrow refit began at
+26.1 ps after placement and lost it in global-route repair. The new grant
paths into the table issue are among the failing paths, so the change needs
its own layout work. Its review found a fault that loses a write (review
row K1): a recirculated retry pass that already holds an exception still
marks its lane as reading the written entry, so the write is issued in a
bank slot that another pass holds and lands in that pass's row. The
review's fix, one term in the resolver, and rows K2 to K4 are not in the
patch.

Probes
------

* ``lane_yield_held`` and ``lane_yield_both`` pass on seeds 1 to 3 at 2
  and 3 lanes on a copy of the trial without the charge for a fresh pass
  that stays behind its retry pass, so no run needs that part.
* ``lane_yield_held`` fails on a copy of the RTL whose lane buffers leave
  ``prs_ready`` high while they hold a pass: 16 descriptors over the bound
  on seed 1 (``make bench-held-broken``).
* The label write change's word check fails on a copy whose return mux
  drops the written word: the pass got 0 where the write stored
  0x1830909152.

Layout flow
-----------

The first layout of the trial stopped in its fifth ECO round, where the
walk up a macro's clock branch met a held tap net (ODB-0373) and then a
held clock split buffer (ODB-0362). Commit 89c8c96 stops the walk at a held
buffer and lets go of a held net while it moves a removed buffer's loads.
