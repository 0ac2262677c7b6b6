024 Sign-off on the RTL of the fourth freeze
============================================

The RTL changed at commit 985d1f4 (the limit of 7 on second passes by bank,
run 023), and the flow changed with it, so both outlines were rebuilt and
signed off again by ``make signoff THREADS=8 SIGNOFF_RECORD=--record`` on
clean clones. Each attempt rebuilt both outlines from synthesis.

Attempts
--------

=========== ====================================== ===============================================
Commit      Base                                   Narrow
=========== ====================================== ===============================================
feb9529     ``parasitics`` FAIL: the nine scan     stopped during its layout
            enable branch nets had no parasitics
fa34510     SIGNOFF PASS, every own check passes   ``slack`` FAIL: hold at FF -2.4 ps on four scan
                                                   paths in the egress pool; the run was stopped
86ba9b6     SIGNOFF PASS, every own check passes   SIGNOFF FAIL: ``slack`` (setup -8.5 ps) and
                                                   ``clocks`` (port skew 193.4 ps); own clock check
                                                   fails on slew
=========== ====================================== ===============================================

- feb9529: the ECO named each enable branch buffer and its net alike. The
  sign-off command's parasitics check then found those nine nets without
  parasitics, and its slack check passed with them unloaded. A scratch
  sign-off of the parasitics alone on a layout with the buffers named apart
  passed, and commit fa34510 names them apart.
- fa34510: the base layout is that of run 023 and passed everything. The
  narrow refit met hold at +4.6 ps in its ECO and missed it at sign-off by
  2.4 ps at FF, on scan paths from ``u_egress.res_lse[117]`` into the egress
  pool: the refit's routes read hold 7 ps worse at sign-off than in its ECO.
  Commit 86ba9b6 has the narrow ECO keep 10 ps of hold in hand.
- 86ba9b6: hold at FF now passes on the narrow outline (+2.1 ps), but setup
  at SS misses by 8.5 ps on two parser inputs, ``prs_lse[75]`` into both
  ingress entries of lane 0. A weak hold cell (``HB1xp67``) drives a 13 fF
  wire there, and the sign-off command's extraction gave it 10% more
  capacitance than the ECO's, which had read +3.9 ps. The ECO's clock slew
  step split the same gated egress clock net (behind
  ``u_egress.gen_pool[15].u_gate``, an ``ICGx1`` that has no larger size) in
  five successive rounds, each time putting a far load behind a new
  ``BUFx16f``; 58 egress pool registers then arrive up to 193 ps after the
  mean clock arrival at SS, and the clock gate's output slew is 102.6 ps
  (limit 60) in the own clock check. In run 022 this step split no net.

Results
-------

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` on a clean clone of
86ba9b6 rebuilt both outlines, ran the sign-off command and every own check
and bench step in 78 minutes, beside scratch layouts on the same machine,
and wrote the figures of both outlines to ``runs/signoff.csv``. It ended
with "own checks and command: 3 failed": the narrow outline's sign-off, its
own clock check, and ``bench-lanes``.

.. code-block:: text

   SIGNOFF PASS lfib: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL lfib_narrow (not signed off): 26 passed; failed: slack, clocks; not applicable: lock, antenna, rebuilt, levels, faults, record
   fail setup/func/SS: -0.008541 ns (at least 0), prs_lse[75] to u_ingress.gen_lane[0].gen_entry[1].stored[43]$_DFF_P_/D; 2 of 28979 endpoints miss
   fail port_skew/func/SS/clk: 0.19336 ns (at most 0.04445), u_egress.gen_pool[15].stored[46]$_DFF_P_/CLK at 0.5374, mean 0.344; 58 of 9352 port registers over
   clock: FAIL, SS func: clk latency 188.8 to 572.6 ps, skew 383.8 ps, worst bank margin 33.1 ps, clk slew 102.6 ps, pclk slew 39.1 ps, 3 faults
   refit: PASS, 0 pin faults over 588 signal pins

The bench steps: ``bench-xstate`` passes; ``bench-seeds`` passes every run
and seed (workload 1.548 to 1.597 descriptors per cycle, every latency and
collisions seed at 11 and 9.00, 8.50 on latency seed 6); ``bench-burst``
passes on seeds 1 to 3 with no attempt transferring all eight descriptors in
four cycles; ``bench-lanes`` fails at one lane (1.482) and passes at three
(1.585). In the workload run of seed 1 the arbiter gave 127 conflicts of a
recirculated pass and a new pass in its cycle 2 to the recirculated pass,
none to the new pass and 1 to neither.

================================ ======================= ======================= ======================= =======================
Figure                           Base, run 022 (0ce3a95) Base, run 024           Narrow, run 022         Narrow, run 024
================================ ======================= ======================= ======================= =======================
Setup, SS ``func``               +4.1 ps                 +6.5 ps                 +2.7 ps                 -8.5 ps
Hold, FF                         +2.9 ps                 +3.7 ps                 +0.3 ps                 +2.1 ps
Static IR drop, worst rail       1.32% (VDD)             1.31% (VDD)             1.69% (VSS)             1.37% (VDD)
Power, workload at TT            84.9 mW                 85.9 mW                 84.9 mW                 85.6 mW
Cells, synthesis                 36,601                  36,518                  36,601                  36,518
Cells, routed                    51,657 (7,860.3 um2)    53,351 (8,116.5 um2)    54,670 (8,016.4 um2)    57,211 (8,255.3 um2)
Utilization (own check)          47.85%                  47.89%                  54.68%                  54.73%
SLVT share (own check)           7.1%                    12.8%                   14.1%                   14.7%
Port skew, ``clk`` at SS         27.4 ps                 33.5 ps                 26.9 ps                 193.4 ps
Clock slew, own check SS / FF    56.0 / 48.6 ps          53.8 / 46.5 ps          57.9 / 47.7 ps          102.6 / 75.6 ps
Wire                             1,088.1 mm              1,140.1 mm              990.0 mm                1,047.2 mm
Scan flip-flops                  9,440                   9,440                   9,440                   9,440
Mutants, all / control           28 of 30 / 18 of 20     28 of 30 / 18 of 20     28 of 30 / 18 of 20     28 of 30 / 18 of 20
================================ ======================= ======================= ======================= =======================

The base's port skew is largest at ``prs_ready``, whose clock the ECO
delayed by two buffers (run 023), 33.5 ps after the mean against the bar of
44.45 ps. The mutant survivors are the same four as before (8, 30, 99 and
100).

.. image:: pictures/024-density.png
   :width: 45%
.. image:: pictures/024-narrow-density.png
   :width: 45%

Open after this run: the narrow outline's setup and port skew, each in
``signoff/pending`` with its cause; the ECO's clock slew step needs a bound
on the buffers it chains, and the narrow outline a new layout and sign-off.
Not run: a second ``make signoff`` that compares with the figures recorded
here.
