016 Base outline signed off on the changed arbitration and admission
=====================================================================

The RTL was changed after the first freeze, because the own checks
``bench-seeds`` and ``bench-lanes`` failed in run 012 and the bank arbiter
gave the usual conflict to the new pass (review rows A1, A2 and C1 to C8).
This run rebuilt the base outline from a clean clone of commit fd1bfda with
``make signoff THREADS=8 SIGNOFF_OUTLINES=base:signoff/lfib.toml``, which
runs the base only, since the narrow outline's settings were still being
worked on. It took 41 minutes. The sign-off command passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 460 s
   PASS  clocks       16 of 16 items passed, 1299 s
   PASS  ir           2 of 2 items passed, 1137 s
   PASS  drc          3 of 3 items passed, 1250 s
   PASS  mutants      2 of 2 items passed, 1388 s
   SIGNOFF PASS lfib: 27 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults, record

Every own check on the final layout passed. ``bench-lanes`` failed at
``RECIRC_LANES`` = 1 (workload 1.463 descriptors per cycle), as the pipeline
document expects. ``bench-seeds`` passed with the bench of that commit. The
denser traffic mix of the collisions run came in later (commit 7ed8407) and
fails seed 3 by one cycle (21 for two passes). Both misses stand in
``signoff/pending``.

=============================== ======================= =======================
Figure                          Run 012 (daf4e92)       Run 016 (fd1bfda)
=============================== ======================= =======================
Setup, SS ``func``              +7.0 ps                 +6.3 ps
Hold, FF                        +2.1 ps                 +2.0 ps
Static IR drop, worst rail      1.21%                   1.31% (VDD)
Power, workload at TT           84.1 mW                 85.1 mW
Cells, synthesis                40,260                  36,634
Cells, routed                   57,334 (8,724.8 um2)    52,596 (7,902.3 um2)
Utilization (own check)         47.97%                  47.96%
SLVT share (own check)          9.6%                    11.0%
Die                             231.66 x 196.83 um      231.66 x 190.62 um
Core                            229.50 x 194.67 um      229.50 x 188.46 um
Port skew, ``clk`` at SS        32.9 ps                 35.2 ps (limit 44.45)
Clock slew, own check SS / FF   not measured            58.5 / 44.4 ps (60)
Coverage, lines / branches      99.86% / 98.89%         100% / 100%
Mutants caught, all / control   28 of 30 / 14 of 20     28 of 30 / 15 of 20
Workload, seeds 1 to 10         1.533 to 1.567          1.581 to 1.597
``collisions``, seeds 1 to 10   12 and 21 on 4 seeds    11 and 9.00 (bench of
                                                        fd1bfda)
=============================== ======================= =======================

The core is 6.2 um lower than in run 012 because synthesis gives 10.6% less
cell area, and the outline is derived from it at 48%. The band is 16.2 um of
core deep (20.9 um by the floorplan's count from the core edge) and holds
68.2% of its area in cells at placement; the channels hold 59.8 to 69.6% and
the east column 39.2%. The congestion estimate is highest in the pin
channels, the west channel and the east column above the band, where the
bank wires run, and the router closed them with no violation.

Two faults of the flow were found on the way and fixed before this run. The
ECO left three leaf-buffer inputs of one gated trunk at 65.7 ps against the
60 ps clock slew limit, because its driver was already the largest buffer
and the wire set the edge, so it now splits such a net (commit e39c6f3). The
feed points in the base configuration still came from the older, taller
core, and one VSS row lay above the new core, so the drop check stopped on
it; they were written again from ``make ir-drop`` (commit 0ae9d90).

The flow's own final report read -8.7 ps at SS on nine input-port and
``scan_en`` paths, where its ECO report read +1.9 ps; the final report
takes the port reference from the clock tree before the wire parasitics are
read. Sign-off, which reads its own parasitics, gave +6.3 ps.

.. image:: pictures/016-route.png
   :width: 45%
.. image:: pictures/016-density.png
   :width: 45%

Not run here: the narrow outline (run 014 and later), and the hand-off views
target, which was added to ``make signoff`` after this commit; ``make views
check-views OUTLINE=base`` on this build passed (12 views, 588 signal pins).
The ``record`` check was not applicable, since the run rewrote
``runs/signoff.csv``.
