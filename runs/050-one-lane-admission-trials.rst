050 One lane's admission against the recirculation lane runs
=============================================================

Commits 59ba3a0 and 9775e01 add the recirculation lane runs (``make
bench-recirc``). The RTL is that of the eighth freeze (fd4c956), whose lane
load fails them at one lane, and three other forms of one-lane admission
were tried against them without finding one that also keeps the workload at
1.5 descriptors per cycle. No RTL change was taken, so synthesis and the
layouts of runs 045 and 046 stand.

The eighth freeze on the new runs
---------------------------------

``lane_switch`` sends 60 beats of pops whose label count allows a second
pass, then 16 descriptors that make it. The lane load falls by one in every
cycle and by one more for each pop found not to recirculate, so it sits at
zero through the pops. After the switch those refunds go on for about five
cycles and cancel the raises of the recirculating descriptors, so admission
takes two per cycle until the waiting reads see the first known pass.
Fourteen second passes then reach the single lane at two per cycle, and the
lane takes one per cycle:

::

  lane_switch_latencies 14,15,15,16,16,17,17,18,18,19,19,20,20,21,17,17

``make bench-recirc`` on a clone of 9775e01, one build per lane count side
by side (worst latency for one, two and three passes):

=============================== ======================= =============== ===============
Run                             1 lane                  2 lanes         3 lanes
=============================== ======================= =============== ===============
``lane_switch``                 9, 21: fails            9, 15           9, 15
``lane_switch_random`` s1-4     21, 29 to 31: all fail  18 to 19, 27    18, 27 to 28
                                                        to 28
``lane_rounds`` s1-4            21 to 22, 29 to 31:     17 to 18, 26    18, 26 to 28
                                all fail                to 27
``recirc_bursts`` s1-4          20 to 22, 29 to 31:     18 to 19, 27    18 to 19, 26
                                all fail                to 29           to 28
``lane_mixes`` s1-4             19 to 22, 28 to 29:     18, 26 to 27    17 to 19, 26
                                seeds 3 and 4 fail                      to 27
=============================== ======================= =============== ===============

The worst one-pass latency is 11 cycles at most in every run. The runs
took about 4 minutes once built.

Trials
------

Each form was written into ``lfib_admission.sv`` for one lane only (the
patch ``050-one-lane-admission-trials/lane_windows_work_pace.patch``
applies to commit 31092c5 and holds all three, selected by ``LANE_MODE``
and ``PACE_RATE``) and run on simulation copies whose limits were read from
plusargs, at one lane, seed 1 unless noted.

* **Windows.** For every window of the last 16 cycles, the possible lane
  passes counted in it less its length. A second pass counts in the cycle
  after its transfer and a third pass in the read of its first pass (later
  six cycles after the transfer). A pass found not made leaves exactly the
  windows that hold it, found by its stamp, so the demands that are still
  possible or made never exceed n plus the limit in any n cycles, unlike
  the lane load. The limit is on the largest window.
* **Lane work.** One count of the passes that may still take the lane: a
  possible second pass from its transfer, a possible third pass from the
  read of its first pass, until the lane takes the pass or it is found not
  made.
* **Pace.** Beside the lane work, a token bucket on possible second passes
  alone at a fixed rate below two per cycle, with no refunds.

===================================== =========== ============================================
Form and limit                        Workload    Recirculation and heavy runs (2 / 3 passes)
===================================== =========== ============================================
Windows, 6                            1.253       heavy s1-4 pass; collisions s1 21
Windows, 8                            1.498       heavy s1 20
Windows, 9                            1.538       heavy s1 21
Windows, 10 (thirds at transfer + 6)  1.567       heavy s1-5 21
Windows, 9 (thirds at transfer + 6)   1.508       heavy s1-5 21
Lane work, 10                         1.274       heavy s1, 3, 4, 5 pass
Lane work, 11                         1.377       heavy pass; switch 19; rounds 19 / 29;
                                                  bursts 20 / 29
Lane work, 12                         1.468       heavy s4 21; rounds 32; bursts 21
Lane work, 13                         1.503       heavy s1, 3, 4, 5 21; rounds and bursts 21
Lane work 13, pace 1.3 per cycle      1.424       all pass (heavy s1, 4, 5; rounds; bursts)
Lane work 14, pace 1.3 per cycle      1.448       all pass
Lane work 14, pace 1.4, deeper        1.513       heavy s4, 5 21; rounds 22 / 30; bursts 32
Lane work 16, pace 1.4, deeper        1.558       heavy s4, 5 21; rounds 22; bursts 32
Lane work 13 and windows 9            1.504       heavy s4, 5 21; rounds and bursts 21
===================================== =========== ============================================

The windows keep the switch within its bound only at limits that leave the
workload near 1.25. Their bound on demands holds, but it is a bound on the
rate at which passes are counted, and the lane falls behind that schedule
in the heavy run: after a stretch of third passes the windows are empty
while the queue still holds passes, and a burst of about 11 descriptors in
six cycles then reaches a lane that is already busy. The lane work counts
that lag, and meets every run at 11, but the workload then gives 1.377.

Every form misses in the same way. Admission learns that a pass
recirculates in the SEC-DED cycle of the pass before it, five cycles after
the transfer, and its decision acts two cycles later. At 1.5 descriptors
per cycle the workload transfers about 1.22 possible second passes per
cycle, about 8.5 over those seven cycles, nearly all found not made. A
burst from an idle lane at two descriptors per cycle that all recirculate
brings the same count of real passes, the lane takes one per cycle, and the
last of about ten waits past its slack once first-pass bank waits are added.
Every limit that kept the recirculation and heavy runs within their bounds
gave the workload 1.448 at most, and every limit that reached 1.5 missed
a bound by 1 to 4 cycles.

Not done
--------

No form was synthesized, and none was run at 2 or 3 lanes, since each is
built only for one lane. The limits were judged on seed 1 of the workload
and on a few seeds of the other runs, not on every seed. ``make signoff``
was not run: the RTL is unchanged, and ``bench-recirc`` joins the bench
steps of ``make signoff`` as a listed miss (``signoff/pending``).
