017 Narrow outline signed off on the frozen RTL
===============================================

The narrow outline was laid out from the base's final layout of run 016 (the
netlist, floorplan and pins of the frozen RTL of fd1bfda) in the same build
folder, from commit bb69622, whose flow adds the ECO fix of d89a0b0 (nets
that repair left without their wire are routed again) and the narrow grid of
run 014. The command was ``make signoff THREADS=8
SIGNOFF_OUTLINES=narrow:signoff/lfib_narrow.toml``, which took 43 minutes.
The sign-off command passed, the frozen check included:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 299 s
   PASS  ir           2 of 2 items passed, 987 s
   PASS  mutants      2 of 2 items passed, 1187 s
   PASS  clocks       16 of 16 items passed, 1249 s
   SIGNOFF PASS lfib_narrow: 28 passed; not applicable: lock, antenna,
   rebuilt, levels, faults, record

Every own check on the narrow layout passed: utilization 54.81% (target
55%), SLVT 10.6%, clock slew 59.0 ps at SS and 47.5 ps at FF, scan through 8
chains of 9,456 flip-flops, the four-state run on the final netlist, the
refit's pin rules (0 faults over 588 pins against the base's final DEF), and
the hand-off views, whose west and south rows equal the base's. The views
check's six bad cases failed as they should. The bench steps at the end
failed as listed in ``signoff/pending``: collisions seed 3 (21 cycles for
two passes) and ``RECIRC_LANES`` 1 and 3.

================================ ======================== ========================
Figure                           Base, run 016            Narrow, run 017
================================ ======================== ========================
Die                              231.66 x 190.62 um       223.72 x 190.62 um
Core                             229.50 x 188.46 um       221.56 x 188.46 um
Utilization (own check)          47.96%                   54.81%
Setup, SS ``func``               +6.3 ps                  +1.0 ps
Hold, FF                         +2.0 ps                  +1.5 ps
Static IR drop, VDD / VSS        1.31% / 1.07%            1.38% / 1.77%
Power, workload at TT            85.1 mW                  85.2 mW
Cells, routed                    52,596 (7,902.3 um2)     53,340 (7,946.5 um2)
Port skew, ``clk`` at SS         35.2 ps                  26.4 ps
Band density at placement        68.2%                    74.2%
Channels at placement            59.8 to 69.6%            49.4 to 73.2%
East column at placement         39.2% (15.0 um)          77.6% (7.1 um)
Mutants, all / control           28 of 30 / 15 of 20      28 of 30 / 16 of 20
================================ ======================== ========================

Placement met +10.7 ps and the tree -4.6 ps on one end. Routing opened 53
setup ends at SS (-40.4 ps) and 25 hold ends at FF, and the ECO closed them
in its rounds (0.0 ps setup, +5.2 ps hold in its own report); the failing
paths of the routed stage were not read for this record. The flow's final report read -4.3 ps of hold at SS on three
ends, which is the port reference taken before the wire parasitics, as in
run 016; sign-off gave +6.0 ps at SS.

The setup margin at sign-off is thin, +1.0 ps, so a small change of the
netlist or flow can turn it. The ``record`` check was not applicable, since
this run wrote the narrow rows of ``runs/signoff.csv`` for the first time.
The two outlines were signed off in two runs on the same RTL, not in one
``make signoff``.

.. image:: pictures/017-narrow-route.png
   :width: 45%
.. image:: pictures/017-narrow-density.png
   :width: 45%
