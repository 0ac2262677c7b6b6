052 The narrow refit's clock slew, and one lane's admission trials
==================================================================

Two faults stood on commit df1f260: a clock pin of the narrow refit over the
constraints' clock path slew limit of 60 ps with the sign-off command's
parasitics, and one recirculation lane's latency misses in the
recirculation lane runs. The first is mended in the layout ECO (commit
522b69c); the second is not: no form of one-lane admission tried here met
every run with the workload at 1.421 descriptors per cycle or more, and the
RTL is unchanged (the eighth freeze, fd4c956).

Why the ECO left the clock pin over the limit
---------------------------------------------

On the narrow layout of run 046, ``clkbuf_leaf_12__10219_/A`` reads 59.4 ps
at SS in the router's extraction and 65.2 ps with the parasitics that the
sign-off command extracts (``--only electrical``, ``parasitics/SS.spef``),
read in the project's clock check. Both extractions use the kit's rules
file and 50 ohm resistor merging. On the net that drives the pin,
``clknet_3_2__f__10219_``:

=================================== ============ ============ =============
Extraction                          Resistors    Path R to    Elmore delay
                                                 the pin      to the pin
=================================== ============ ============ =============
router (flow)                       57           1,484.7 ohm  14.56 ps
router, ``-max_res`` 10, 100, 300   101, 30, 11  1,484.7 ohm  14.56 ps
sign-off command                    32           1,495.9 ohm  16.26 ps
=================================== ============ ============ =============

Total capacitance is 27.6 fF and 27.3 fF. The difference is where the
capacitance sits: sign-off's network lumps more of it toward the far pins,
which gives 12% more Elmore delay to this pin and 5.8 ps more slew. The
router's extraction keeps the same delay at every resistor limit, so no
setting of it closes the gap.

The sign-off command sets the kit's via resistances on the cut layers before
it extracts, and the technology LEF has none. A trial that set them the same
way before every routed extraction of the flow rebuilt both layouts to
byte-identical final DEFs (base ``dae7b7c2...``, narrow ``ba104a29...``): the
router's extraction does not read the database's cut resistances. It was
reverted. Its ``-lef_res`` option raised the net's resistance by 0.9% and the
worst clock pin to 60.2 ps (on ``clkbuf_leaf_21__10291_``). Slews at the 30
worst clock pins, sign-off against router: from 5.8 ps more
(``clkbuf_leaf_12__10219_``) to 0.7 ps less.

The mend
--------

``flow/eco.tcl`` (commit 522b69c), narrow refit only:

- The clock slew aim of run 051's trial: a clock driver is taken a size up
  where one of its pins reads over 54 ps, 10% under the limit, and a net is
  split only for a pin over the limit itself.
- Hold buffers on failing paths are taken out from round 8 on, while the
  hold slack through them less the fast delays of those taken out keeps
  15 ps (hold margin 10 plus release margin 5). In run 051's trial the one
  end that sign-off read 0.077 ps short, ``gen_lane[0].u_resolver.retry[120]``
  to ``u_crossbar.gen_lane[1].stored[104]``, ended in two BUFx2 hold buffers
  (41 ps at SS) while the register had 42.4 ps of hold at FF; both flip-flops
  were already super-low Vt, so the last swaps could not help it.

The base's ECO takes neither, and its final DEF stays byte-identical
(``dae7b7c2...``).

=============================================== ============ ================================
Narrow ECO form                                 Flow setup   Sign-off ``slack,electrical``
                                                at SS
=============================================== ============ ================================
aim 54 (run 051 trial)                          -7.3 ps, 4   setup -0.077 ps on 1 end
aim 54, last swaps within 8 ps                  -7.3 ps, 4   setup -0.077 ps on 1 end (the
                                                             same; 78 flip-flops swapped)
aim 54, hold buffers out from round 1, swaps 8  -27.5 ps, 5  not run (``prs_ready`` path)
aim 54, hold buffers out from round 8, swaps 8  -2.5 ps, 4   pass: setup +2.5 ps, hold +7.1
aim 54, hold buffers out from round 8 (taken)   -2.5 ps, 4   pass: setup +2.5 ps, hold +7.1;
                                                             clock check 59.5 ps SS, 56.0 FF
=============================================== ============ ================================

Taken out from the first round, the buffers of five registers went and the
rounds after ended 27.5 ps short on ``u_ingress.prs_ready``. From round 8
on, only the two buffers ahead of ``stored[104]`` went (19.3 ps of its 42.4
ps of hold). The wider swap margin moved nothing on that end and was not
kept.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_BENCH_STEPS=`` on commit 522b69c, on the
main build folder (the base was brought up to date: synthesis gave the
netlist of run 045 again, SHA-256 ``f3791e1e...``, and its ECO and final
DEF came out byte-identical; the narrow refit's ECO ran as above). It ended
``own checks and command: 0 failed``:

=============================== =============================== ===============================
Item                            Base                            Narrow refit
=============================== =============================== ===============================
Sign-off command                SIGNOFF PASS, 29 passed, 5 N/A  SIGNOFF PASS, 30 passed, 4 N/A
Setup at SS, ``func``           +3.5 ps                         +2.5 ps (``res_ready`` into
                                                                egress's output clock gate)
Hold, worst                     +2.2 ps (FF)                    +7.1 ps (FF), +16.6 ps (SS)
Clock check, sign-off's         59.2 ps SS, 50.9 ps FF; bank    59.5 ps SS, 56.0 ps FF; bank
parasitics: worst clock slew    margin 10.1 ps SS, 9.9 ps FF    margin 23.8 ps SS, 11.6 ps FF
Cells, area                     57,264, 8,485.8 um2             60,522, 8,624.6 um2
Utilization, Vt, scan, reset    pass (47.79%, SLVT 13.8%)       pass (54.61%, SLVT 16.5%)
run, views
Refit pins                                                      pass, 0 faults over 588 pins
=============================== =============================== ===============================

The bench steps were left out: they build the bench at 1, 2 and 3 lanes for
each list, which takes hours in one target, and the RTL and bench are those
of runs 048, 050 and 051. The narrow figures moved from the record (setup
+0.9 to +2.5 ps, hold +6.6 to +7.1 ps, cell area 8,620.5 to 8,624.6 um2)
within the command's tolerance, so its record check passed. The narrow
refit's sign-off was then run once more alone with ``--record`` on the same
layout (SIGNOFF PASS, 29 passed, the record check not applicable as it
writes), which wrote its figures to ``runs/signoff.csv``.

``runs/pictures/052-narrow-route.png`` is the layout flow's picture of the
narrow refit's final layout.

CI: a clean clone of 522b69c, ``HOME= THREADS=4 bash .ci/run`` beside the
sign-off run: 9 passed, 0 failed, in 1,452 s.

One lane's admission trials, not taken
--------------------------------------

Each form was written into a simulation copy whose limits are read from
plusargs (``052-narrow-clock-slew-and-one-lane-trials/one_lane_trials.patch``,
for commit df1f260; it holds all forms, selected by plusargs, with the extra
ports that the lane debt and the write hold need, and sets ``RECIRC_LANES``
to 1 in the copy), built with the bench's Verilator flags and run on 49
runs: ``heavy_recirc`` seeds 1 to 10,
``lane_switch``, ``lane_switch_random``, ``lane_rounds``, ``recirc_bursts``
and ``lane_mixes`` seeds 1 to 4, ``latency`` and ``collisions`` seeds 1 to
10, ``workload`` seed 1 and ``final_flood``.

- **Work and pace**: the lane work, a count of the passes that may still
  take the lane (a possible second pass from its transfer, a possible third
  from the read of its first pass, or from the transfer where noted, until
  the lane takes it or it is found not made), and a token bucket on possible
  second passes at a fixed rate with no refunds, whose limit allows a burst
  of 6 (2 where noted).
- **Write hold**: admission also stops while a context write is posted and
  for N cycles after, since the lane's head waits for a write to its context
  and the write takes both ports.
- **Lane debt**: the lane work plus a count of the cycles in which the lane
  had a pass and took none, less the cycles in which it had none.

=========================================== ========= ====== ===============================================
Form (work limit, pace per cycle)           Workload  Flood  Runs over a bound
=========================================== ========= ====== ===============================================
work 14, pace 1.3 (whole one-lane list)     1.476     1.475  heavy s1, 5, 7, 8; rounds s1, 2, 4; bursts
                                                             s1, 2, 4; mixes s1 to 4; latency s4;
                                                             collisions s3
work 12, pace 1.3                           1.436     1.427  rounds s4; mixes s2, 3, 4
work 14, pace 1.2                           1.413     1.412  13 runs
work 12, pace 1.2                           1.365     1.401  heavy s4, 9; mixes s1, 2, 3; collisions s2, 7
work 14, pace 1.3, burst 2                  1.276     1.256  collisions s6
work 12, pace 1.3, write hold 4             1.436     1.427  rounds s4; mixes s1, 3, 4; collisions s1, 2
work 12, pace 1.3, write hold 8             1.436     1.427  rounds s4; mixes s3; collisions s4, 8, 10
work 14, pace 1.3, hold 4, thirds at        1.311     1.320  mixes s1, 3, 4; collisions s1, 7, 8, 9
transfer
work 13, pace 1.3, write hold 2             1.462     1.451  7 runs
work 12, pace 1.3, debt                     1.413     1.423  rounds s4 (30 cycles, three passes); mixes s2
                                                             (21, two passes)
work 12, pace 1.4, debt                     1.417     1.442  9 runs
work 12, pace 1.3, burst 5, debt            1.401     1.395  heavy s6; mixes s1; collisions s4
work 11, pace 1.4, debt                     1.395     1.385  mixes s1, 4
work 12, pace 1.3, debt, write hold 2       1.413     1.423  rounds s4; mixes s1 to 4
work 13, pace 1.3, debt, write hold 4       1.462     1.456  10 runs
work 13, pace 1.4, debt                     1.504     1.482  11 runs
work 14, pace 1.4, debt                     1.499     1.509  24 runs
work 14, pace 1.4, debt, thirds at transfer 1.314     1.323  rounds s3; bursts s2; mixes s1 to 4
=========================================== ========= ====== ===============================================

Every miss is by one or two cycles: 21 or 22 for two passes (bound 20), 30
or 31 for three (bound 29). The ``lane_mixes`` misses fall in its part with
context writes in pairs under 80% second passes, and the ``collisions``
misses in its context writes at every offset of one-bank traffic: there
the lane loses cycles to the writes, which no form counted well enough.
The forms that missed only one to three runs held the workload at 1.395 to
1.436, and none met all 49.

Not done: no form was synthesized or run at 2 or 3 lanes, since each changes
only the one-lane branch; the stall, waits and burst runs were not run on
them.
