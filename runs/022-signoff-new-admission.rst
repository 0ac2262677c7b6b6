022 Both outlines signed off on the RTL of the third freeze
===========================================================

The RTL changed at commit 0ce3a95 (run 021), so both outlines had to be
rebuilt and signed off again from one ``make signoff THREADS=8
SIGNOFF_RECORD=--record`` on a clean clone, which writes the new figures to
``runs/signoff.csv``. It took three attempts, because the refit of the new
base layout met two faults of the narrow flow that the old one had not.

Attempts
--------

=========== ============================= ==========================================================
Commit      Base                          Narrow
=========== ============================= ==========================================================
0ce3a95     SIGNOFF PASS, every own check layout stopped in scan stitch: chain 5 ends after 1,114
            passes                        cells without reaching ``scan_out[5]``
5c0a853     same layout, SIGNOFF PASS     SIGNOFF FAIL: ``electrical`` ``port_buffers``, "1 ports
                                          meet logic with no buffer or pad between: prs_count[5]"
cb17027     stopped at the clock tree     not reached
1390374     stopped before sign-off       a scratch layout of the narrow outline with the port
                                          buffer put back at placement: -12.0 ps after ECO
844486d     same layout, SIGNOFF PASS,    SIGNOFF PASS, every own check passes
            every own check passes
=========== ============================= ==========================================================

The scan stitch of the refit traces the base's chains from each
``scan_in[k]`` through buffers and inverters. On the new base layout, timing
repair had put a ``CKINVDCx20`` clock inverter on chain 5, which the trace
did not take for an inverter. It now follows clock inverters and hold
buffers as well (commit 5c0a853).

The refit's placement repair then took out the input buffer of
``prs_count[5]`` while it rebuilt the net behind it, so the port drove an
inverter and an AO32 directly. ``buffer_ports`` had buffered all 359 inputs
before repair; after it, the narrow placement held two ports without a
buffer, ``prs_count[5]`` and ``prs_lse[138]``, the second driving a single
inverter, which the sign-off command accepts. The placement, clock tree and
ECO stages now put back the buffer of any input port that drives more than
one load or anything but a buffer or an inverter (commits cb17027 and
1390374; the first stopped at the clock tree, which does not read the file
that held the procedure). On the base it finds nothing, so the base layout
is the same in every attempt.

Put back at placement, the one buffer moved every later stage of the narrow
layout, and its ECO ended at -12.0 ps on 20 paths from one SEC-DED register
(``gen_lane[3].u_secded.out_carried[109]``) to the egress pool's deadline
comparators, whose clocks arrive 57 ps before the launching register's. Left
to the ECO, which puts it back in its first round, the narrow layout up to
routing is that of the attempt on 5c0a853 and ends at +2.4 ps (commit
844486d). The attempt on 1390374 was stopped once the scratch layout showed
this; one of its processes, which the stop missed, still wrote into the
next attempt's build folder, so that attempt was stopped as well and the
final run used a folder of its own.

Results
-------

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` on a clean clone of
844486d rebuilt both outlines, signed off each and ran every own check and
bench step in 62 minutes. The only failing step is ``bench-lanes``, for the throughput of
one lane, as listed in ``signoff/pending``.

.. code-block:: text

   SIGNOFF PASS lfib: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lfib_narrow: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   PASS  mutants      2 of 2 items passed
         all: 28 of 30 caught; control: 18 of 20 caught (both outlines)
   refit: PASS, 0 pin faults over 588 signal pins
   utilization: PASS, 54.68% of the free area, target 55% within 1 point
   == bench-lanes FAILED
   sign-off command: SIGNOFF PASS lfib: 27 passed; ...; SIGNOFF PASS lfib_narrow: 28 passed; ...
   own checks and command: 1 failed

================================ ======================= ======================= ======================= =======================
Figure                           Base, run 020 (fd1bfda) Base, run 022           Narrow, run 020         Narrow, run 022
================================ ======================= ======================= ======================= =======================
Setup, SS ``func``               +6.3 ps                 +4.1 ps                 +5.8 ps                 +2.7 ps
Hold, FF                         +2.0 ps                 +2.9 ps                 +1.2 ps                 +0.3 ps
Static IR drop, worst rail       1.31% (VDD)             1.32% (VDD)             1.57% (VSS)             1.69% (VSS)
Power, workload at TT            85.1 mW                 84.9 mW                 85.1 mW                 84.9 mW
Cells, synthesis                 36,634                  36,601                  36,634                  36,601
Cells, routed                    52,596 (7,902.3 um2)    51,657 (7,860.3 um2)    57,418 (8,198.2 um2)    54,670 (8,016.4 um2)
Utilization (own check)          47.96%                  47.85%                  54.81%                  54.68%
SLVT share (own check)           11.0%                   7.1%                    18.7%                   14.1%
Port skew, ``clk`` at SS         35.2 ps                 27.4 ps                 34.4 ps                 26.9 ps
Clock slew, own check SS / FF    58.5 / 44.4 ps          56.0 / 48.6 ps          59.2 / 48.6 ps          57.9 / 47.7 ps
Wire                             1,006.8 mm              1,088.1 mm              999.3 mm                990.0 mm
Scan flip-flops                  9,456                   9,440                   9,456                   9,440
Mutants, all / control           28 of 30 / 18 of 20     28 of 30 / 18 of 20     28 of 30 / 18 of 20     28 of 30 / 18 of 20
================================ ======================= ======================= ======================= =======================

The four mutant survivors are the same as before (8, 30, 99 and 100), with
the equivalence arguments of the testbench notes. The base's margins are
thinner than at the second freeze, and the narrow outline's hold at FF is
+0.3 ps, from ``gen_lane[2].u_return.access_carried[8]`` to
``gen_lane[2].u_return.out_carried[8]``; its setup margin is on ``scan_en``
into an APB register's scan enable.

.. image:: pictures/022-density.png
   :width: 45%
.. image:: pictures/022-narrow-density.png
   :width: 45%

Not run here: a second ``make signoff`` that compares with the figures just
recorded (the ``record`` check was not applicable, since this run wrote
them), and ``make bench-burst``, which is not part of ``make signoff``.
