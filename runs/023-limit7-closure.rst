023 A limit of 7 on second passes by bank, and the layout fixes it needed
=========================================================================

Review row E4 of the design review gives a burst that the count of second
passes by bank lets through with its limit of 8: eight two-pass descriptors
in four cycles, all with entry 1 on one bank, whose eighth second pass is
granted a cycle late if every first pass waits its full slack. A limit of 7
keeps that burst out (*Sanglier-LFIB pipeline*, "Recirculated-pass bank
wait"). Its one layout in run 021 missed setup by 27.1 ps on paths that the
count does not touch, so the limit had stayed at 8. This run found the cause
of that miss, changed the flow where the layouts showed faults, and closed
both outlines with the limit of 7 in the flow's reports. In run 024 the
sign-off command passes the base, and the narrow refit misses setup by
8.5 ps on two parser inputs.

All layouts were built in scratch trees from commit bf4a606 with the RTL
patch ``runs/021-admission-count/unread_count_limit7.patch`` and the flow
changes below, which landed at commits 985d1f4 (RTL), 3a016f0 (the layout
tool's settings) and 79f3563 (flow). ``runs/023-limit7-closure/`` keeps the
first set of flow changes, the bench change and the case with the limit put
back to 8, against bf4a606.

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

The burst run of bf4a606 required at least one attempt to transfer all
eight descriptors in four cycles, which the limit now forbids, so it failed.
It now checks that no attempt does. On a copy of the RTL with the limit put
back to 8 it fails with "admission let eight second passes on one bank
through in four cycles" (``make bench-burst-limit-8``), and ``make
bench-second-count-broken`` still fires the RTL's assertion.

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
then the parser ports: ``prs_ready`` 27.1 ps late through eight repeaters,
and ``prs_lse`` into ``arrive_bank``. Global placement put this cluster in
one place or the other, and the one-constant change moved it. Without a
region the narrow outline put admission at the top of the west channel,
140 um from its pins.

Trials, base outline
--------------------

Worst setup slack at SS by stage and worst hold slack at FF at the end, from
the flow's reports (ps). "Global route" is the slack on global routes before
and after the repair that the later trials add there.

============================================ ===== ===== ============ ===== ===== ===== =====
Flow                                         place clock global route route ECO   final hold,
                                                   tree                                 FF
============================================ ===== ===== ============ ===== ===== ===== =====
as at bf4a606                                -28.3 -27.1              -47.1 -27.1 -27.1 -0.3
admission region, 60 um                      -26.4 +1.6  -109.3       -31.8 -14.5 -17.1 +5.1
region, enable branch to the pclk registers  same  same               same  -9.8  -10.3 +5.2
region, enable branches, one at each tile    same  same               same  -12.6 -12.6 +5.2
as above, useful skew                        same  same               same  +0.9  +0.9  +5.1
branch buffers at the port buffer            same  same               same  +0.7  +0.7  +5.2
repair on global routes, incremental         same  same  -109.3/-4.9  +2.8  +4.2  -4.5  +5.3
port budgets read again in the ECO, 8 rounds same  same  same         same  +4.2  +4.2  +5.3
repair on failing paths' cells, full reroute same  same  -109.3/-64.5 -15.5 +1.0  +1.0  +5.0
============================================ ===== ===== ============ ===== ===== ===== =====

``same``: the stage gave the figure of the row above. The clock tree and
routing stages ran again at 6 threads for the fourth row and gave the
figures of 8. The last row is the flow as landed.

- Admission region: global placement holds the registers of admission and
  ``arrive_*``, ``prs_ready`` and ``taken`` (214 registers) in a region of
  the west band from the core's west edge up to the macro row. Global
  placement keeps every other cell out of a region (its report counts the
  rest at 70.3% of the free area instead of 64.6%), so the region is a
  fence. Admission stayed in the west and the clock tree stage met setup.
- Enable branches: ``scan_en`` is timed from the mean arrival of ``clk``
  with 30% of the period outside, into the pclk registers under the
  one-period bound between the clocks and into the clock gates, whose
  clock comes early. Repair built one tree for all 9,440 enables and
  reached some clock gates through a buffer with 31 loads at 121 ps slew.
  The ECO puts the 174 enable pins of clock gates and pclk registers on
  BUFx12f buffers of their own, one for each 60 um tile, beside the port
  buffer. The ``scan_en`` misses went away.
- Useful skew: ``prs_ready`` is fed by admission logic from clock-gated
  resolver registers that the tree clocks about 100 ps later than it, while
  its path to the pin had about 100 ps to spare. In each ECO round, a
  register whose data misses by up to 30 ps, whose launches have room and
  whose data has hold to spare gets up to three buffers ahead of its clock
  pin. The landed base took 6.
- Repair on global routes: the clock tree stage met setup, but the same
  layout read -109.3 ps on global routes and -31.8 ps after detailed
  routing, and the route stage repaired nothing. Repaired in incremental
  mode, the layout tool sized every cell together (15,474 on the narrow
  outline, 9,678 of them to another threshold voltage) and added hold
  buffers. That reached -4.9 ps on the
  global routes, but left detailed routing 180,959 violations to start
  from (148,008 after a full global route), against 24,238 without the
  repair, and on the narrow outline it had not converged after 16
  iterations and 20 minutes. The landed flow repairs
  setup on the cells of failing paths alone, routes globally again, and
  leaves hold to the ECO. Detailed routing then started from 32,873
  violations and ended clean.
- Port budgets: the stage scripts read the constraints right after the
  database, before any parasitics, and the port budgets count from the
  register nearest the tree's mean arrival. On the extracted wires another
  register was nearest, 13.6 ps later, so the final report read -4.5 ps
  where the ECO had read +4.2 ps. In run 022, sign-off read +4.1 ps where the
  ECO read +3.7 ps and the final report +0.2 ps, so sign-off follows the
  extracted wires. The ECO now reads the constraints again at the start of
  each round and before its report, and the final report after extraction.

Trials, narrow outline
----------------------

================================================= ===== ===== ============ ======= ===== ===== =====
Flow (base it was refitted from)                  place clock global route route   ECO   final hold,
                                                        tree                                   FF
================================================= ===== ===== ============ ======= ===== ===== =====
region 60 um (base with region, -17.1)            -11.1 -11.1              -30.1   -26.2 -26.2 +5.0
region, branches (base with branches, -12.6)      -60.3 -6.1               -77.7   -53.6 -53.6 +1.2
region, branches, skew (base at +0.9)             -65.7 +9.9               -17.3   -37.2 -37.2 +4.8
region 60 um, branches at the port (base at +0.7) -9.3  +1.6               -115.1  -79.0 -79.0 +1.8
no region (base at +0.7)                          -35.9 -58.4              -131.1  -79.5 -79.5 -0.7
region 20 um (base at +0.7)                       +20.8 +17.5              -30.7   -8.1  -8.1  +5.1
region 20 um, incremental repair (base at +4.2)   -49.7 +1.2  -127.5/-6.8  stopped
region 20 um, landed flow (base at +1.0)          +9.5  +5.0  -150.6/-15.4 +12.4   +4.2  +4.2  +4.6
================================================= ===== ===== ============ ======= ===== ===== =====

- The narrow ECO of the third row made the routed design worse: each of its
  five rounds took up the wires of about 3,000 nets, split or upsized clock
  drivers and added skew buffers, and it ended at -37.2 ps from -17.3 ps.
- With a region 60 um wide, the ingress buffers and the lane heads sat
  about 30 um further east than in run 022, since the narrow band is
  fuller. At 20 um the admission registers fill about a fifth of the
  region, and the refit came within one clock gate's enable of closing
  (-8.1 ps) before the global-route repair.
- In the narrow refit, repair had left ``scan_en`` driving two pins, and the
  ECO's enable branches stopped on it; the ECO now puts the port buffer
  back first.

Outcome
-------

The limit of 7 keeps the burst of review row E4 out, and the bench meets
every bound at 2 and 3 lanes. The -27.1 ps of run 021 was a placement
outcome, not a path that the limit adds: admission and the ingress
registers could be placed anywhere from the parser pins to the far corner
of the east column, and nothing in the flow held them. The landed flow
holds them in the west and repairs setup on global routes, the ECO gives
the scan enable's timed pins their own branches, follows the port budgets
on the routed wires, and can delay a register's clock where its launches
have room.

One more narrow trial, on the landed flow with 10 ps of hold in hand, kept
10 ps of setup in hand in its ECO as well, since the refit's routes had read
12 ps worse at sign-off than in the ECO on one parser input. Its rounds
then rerouted 400 to 900 nets each, setup at their starts swung between
+0.3 and +10.8 ps, and it ended at -13.2 ps, so that setting was not taken.

Not run here: ``signoff`` in full on any of these layouts and the own checks
on them, which run 024 does on the landed flow. ``signoff run --only`` read
the parasitics of one base layout and the slack of one narrow layout.
