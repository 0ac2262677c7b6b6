019 Both outlines in one sign-off run
=====================================

``make signoff THREADS=8`` on a clean clone of commit 3330e09, with an empty
environment apart from the tool paths, rebuilt the base outline from
synthesis to GDS, the narrow refit from the base's final netlist (run 018),
ran the sign-off command in full on each with ``--record``, then every own
check on each final layout and the bench steps. It took 61 minutes. The
bench of this commit holds the collisions case for the two arbiter mutants
that survived run 016 (``tb/README.rst``, "Mutants").

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1048 s
   SIGNOFF PASS lfib: 27 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults, record
   PASS  frozen       3 of 3 items passed
   SIGNOFF PASS lfib_narrow: 28 passed; not applicable: lock, antenna,
   rebuilt, levels, faults, record
   own checks and command: 2 failed

The two failures are the bench steps listed in ``signoff/pending``:
``bench-lanes`` (``RECIRC_LANES`` 1: 1.463 descriptors per cycle and
collisions 11.00 per further pass; 3: collisions 10.00) and ``bench-seeds``
(collisions seed 3, 21 cycles for two passes). Every other own check passed:

============================== ========================== ==========================
Own check                      Base                       Narrow
============================== ========================== ==========================
Utilization                    47.96% (target 48%)        54.81% (target 55%), the
                                                          synthesized netlist over
                                                          the narrow free area; the
                                                          refit's own start 64.93%
SLVT share                     11.0%                      18.7%
Clock slew, SS / FF            58.5 / 44.4 ps             59.2 / 48.6 ps
Bank clock margin, FF          20.8 ps                    18.9 ps
Scan shift, final netlist      8 chains, 9,456 flops,     8 chains, 9,456 flops,
                               0 wrong bits               0 wrong bits
Four-state run, final netlist  pass                       pass
Hand-off views                 12 views, 0 faults         12 views, 0 faults; six
                                                          bad cases fail
Refit pin rules                                           0 faults over 588 pins
============================== ========================== ==========================

The mutant run now catches 28 of 30 mutants and 18 of 20 in control logic on
both outlines, where run 016 caught 28 of 30 and 15 of 20. Mutants 93 and 109
(the arbiter's due comparison) are caught by ``collisions`` seed 2. The four
survivors (8, 30, 99 and 100) are the equivalent ones that
``tb/README.rst`` explains.

The base came out as in run 016 in every figure, and the narrow outline as in
run 018's dry run, whose final DEF this one equals byte for byte. The
figures below are this run's.

================================ ======================== ========================
Figure                           Base                     Narrow
================================ ======================== ========================
Setup, SS ``func``               +6.3 ps                  +5.8 ps
Hold, FF                         +2.0 ps                  +1.2 ps
Static IR drop, VDD / VSS        1.31% / 1.07%            1.37% / 1.57%
Power, workload at TT            85.1 mW                  85.1 mW
Cells, routed                    52,596 (7,902.3 um2)     57,418 (8,198.2 um2)
Port skew, ``clk`` at SS         35.2 ps                  34.4 ps
Wire length                      1,006.8 mm               999.3 mm
Coverage, lines / branches       100% / 100%              100% / 100%
================================ ======================== ========================

The ``record`` check was not applicable, since the run wrote its figures to
``runs/signoff.csv`` (the narrow rows changed with the refit of run 018). The
``lock`` check was not applicable in the clone, which has no locked limits
beside it.
