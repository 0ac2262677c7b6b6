023 A limit of 7 on second passes by bank, laid out again
========================================================

Review row E4 of the design review gives a burst that the count of second
passes by bank lets through with its limit of 8: eight two-pass descriptors
in four cycles, all with entry 1 on one bank, whose eighth second pass is
granted a cycle late if every first pass waits its full slack. A limit of 7
keeps that burst within its deadlines (*Sanglier-LFIB pipeline*, Admission
and credits). Its one layout in run 021 missed setup by 27.1 ps on paths
that the count does not touch, so the limit stayed at 8. This run looked
for the cause of that miss and tried to close both outlines with the limit
of 7. The base closed at the flow's report; the narrow outline did not, so
the RTL and the flow of commit bf4a606 stay as they are.

All layouts were built in scratch trees from bf4a606 with the RTL patch
``runs/021-admission-count/unread_count_limit7.patch``. The flow changes
tried here, the bench change and the case with the limit put back to 8
are in ``runs/023-limit7-closure/``, against the same commit.

Bench
-----

``make bench-seeds``, ``make bench-lanes`` and ``make bench-burst`` on the
limit of 7:

============================================ =========================================
Run                                          Result
============================================ =========================================
Workload, seeds 1 to 10, 2 lanes             1.548 to 1.597 descriptors per cycle, one
                                             pass 10 to 11, per further pass 7.00 to
                                             8.00
Latency and collisions, seeds 1 to 10        11 and 9.00 on every seed (8.50 on latency
                                             seed 6)
``RECIRC_LANES`` 1                           workload 1.482, latency and collisions 11
                                             and 9.00
``RECIRC_LANES`` 3                           workload 1.585, latency and collisions 11
                                             and 9.00
Burst, seeds 1 to 3                          no attempt transferred eight descriptors
                                             in four cycles; first-pass wait at most
                                             1, worst two-pass latency 18
============================================ =========================================

The burst run as committed fails on the limit of 7, since it requires at
least one attempt to transfer all eight descriptors in four cycles, which
the limit now forbids. ``burst_expects_no_eight.patch`` turns that into
the check that no attempt does. On a copy of the RTL with the limit put
back to 8 the changed run failed with "admission let eight second passes
on one bank through in four cycles", and the assertion case ``make
bench-second-count-broken`` still fired with the limit of 7.

Cause of the miss
-----------------

The limit of 7 changes two comparisons in admission, yet the base placed at
-28.3 ps against +41.3 ps with 8. The registers' positions after placement
show why. With 8, admission, the ``arrive_*`` registers and ``prs_ready``
sit in the west of the band, 20 to 45 um from the parser pins. With 7,
global placement took all of them to the north-east corner of the east
column (around x = 220 um, y = 130 to 185 um), beside the egress credits
and over 200 um from their pins, and the resolvers' retry registers went
up the bank channels with them. The worst ends after the clock tree were
then the parser ports: ``prs_ready`` 27.1 ps late through eight
repeaters, and ``prs_lse`` into ``arrive_bank``. Global placement put this
cluster in one place or the other, and the one-constant change moved it.

Trials, base outline
--------------------

Worst setup slack at SS and worst hold slack at FF by stage, from the flow's
reports (ps):

==================================================== ======== ========= ======== ======== ======== =========
Flow                                                 place    clock     route    ECO      final    hold, FF
                                                              tree                                 final
==================================================== ======== ========= ======== ======== ======== =========
as committed                                         -28.3    -27.1     -47.1    -27.1    -27.1    -0.3
admission region                                     -26.4    +1.6      -31.8    -14.5    -17.1    +5.1
region, enable branch to the pclk registers          same     same      same     -9.8     -10.3    +5.2
region, enable branches to clock gates and pclk      same     same      same     -12.6    -12.6    +5.2
region, branches, useful skew                        same     same      same     +0.9     +0.9     +5.1
==================================================== ======== ========= ======== ======== ======== =========

``same``: the stage was not run again. For the fourth trial the clock tree
and routing stages ran again at 6 threads and gave the figures of 8.

- Admission region: global placement holds the registers of admission and
  ``arrive_*``, ``prs_ready`` and ``taken`` (214 registers) in a region of
  the west band, 60 um wide, from the core's west edge up to the macro row.
  The region keeps other cells out of it during global placement (its
  report counts the rest at 70.3% of the free area instead of 64.6%), so it
  acts as a fence. Admission stayed in the west, the clock tree stage met
  setup, and the routed misses moved to ``scan_en`` and to paths into
  ``prs_ready``.
- Enable branches: ``scan_en`` is timed from the mean arrival of ``clk``
  with 30% of the period outside, into the pclk registers under the
  one-period bound between the clocks and into the clock gates, whose
  clock comes early. Repair built one tree for all 9,440 enables and
  reached some clock gates through a buffer with 31 loads at 121 ps slew.
  In the ECO, the 174 enable pins of clock gates and pclk registers were put
  on buffers of their own, one for each 60 um tile, on the port buffer's
  output. The ``scan_en`` misses went away.
- Useful skew: ``prs_ready`` is fed by admission logic from clock-gated
  resolver registers that the tree clocks about 100 ps later than it, while
  its path to the pin had over 100 ps to spare (narrow outline: 102.7 ps).
  In each ECO round, a register whose data missed by up to 30 ps, whose
  launches had room and whose data had hold to spare got up to three
  buffers ahead of its clock pin; 22 were put on the base. The base then
  met setup at +0.9 ps and hold at +5.1 ps in the flow's reports, with no
  router violation.

Trials, narrow outline
----------------------

================================================ ======== ========= ======== ======== ======== =========
Flow (base final it was refitted from)           place    clock     route    ECO      final    hold, FF
                                                          tree                                 final
================================================ ======== ========= ======== ======== ======== =========
region (base with region, -17.1)                 -11.1    -11.1     -30.1    -26.2    -26.2    +5.0
region, branches (base with branches, -12.6)     -60.3    -6.1      -77.7    -53.6    -53.6    +1.2
region, branches, skew (base at +0.9)            -65.7    +9.9      -17.3    -37.2    -37.2    +4.8
================================================ ======== ========= ======== ======== ======== =========

The narrow outline placed its table access registers
(``u_control.u_apb_core.ta_*``) far from the lane-2 resolvers (-60 ps at
placement), which the clock tree stage's repair recovered. In the last
trial the ECO made the routed design worse: each of its five rounds took
up the wires of about 3,000 nets, split or upsized clock drivers over the
slew limit, and added skew buffers, and it ended at -37.2 ps from -17.3 ps
after routing. The ECO keeps the last round's database, not the best one.
In run 022 the narrow outline of the limit of 8, without the region, met
setup at +2.7 ps.

Outcome
-------

The limit stays at 8, and review row E4 stays open. What was learned:

- The -27.1 ps of run 021 is a placement outcome, not a path that the limit
  adds: admission and the ingress registers can be placed in the far corner
  of the east column. The frozen layout has them in the west, but nothing
  in the flow holds them there.
- A fence for admission, branches of ``scan_en`` for the clock gates and
  the pclk registers, and useful skew at ``prs_ready`` closed the base at
  the flow's report. The narrow outline needs more: its ECO worsened the
  routed slack by 20 ps, and that is where the next attempt starts.
- With the limit of 7 the bench meets every bound at 2 and 3 lanes, and
  one lane gives 1.482 descriptors per cycle (1.460 with 8).

Not run: ``signoff`` on any of these layouts, and the own checks on them.
The first two base trials and the first narrow trial ran at 8 threads; the
ECO of the last three base trials ran at 6 or 7 threads, and the other two
narrow trials at 7.
