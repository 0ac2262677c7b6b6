051 A test for admission's table wait, and the narrow refit's clock slew
=========================================================================

Two faults that every CI test passed: an admission decision that goes on
while a table access waits, and a clock pin of the narrow refit over the
constraints' clock path slew limit of 60 ps. The RTL is unchanged (the eighth
freeze, fd4c956). The flow is unchanged too: the layout trial below was not
taken, so the layouts of runs 045 and 046 stand.

Both layouts were rebuilt from an empty build folder at ``THREADS=8`` on
commit 544f640 (the RTL, constraints and flow of 98a36f9): the base has
57,264 cells and the narrow refit 60,470, and the flow's own timing of the
narrow refit reads -3.4 ps on three ends at SS, as in run 046.

Admission's table wait
----------------------

The fault joins the last limit of admission's decision with OR instead of
AND (``tests/cases/admission/table_wait_or.patch``): admission then goes on
while a table access waits, as long as at most four passes wait for a
context read. Built at 2 lanes with ``make bench-verilator`` settings:

- the twelve runs of the sign-off bench pass;
- of the 92 runs that ``make bench-heavy``, ``bench-stalls``,
  ``bench-recirc``, ``bench-waits``, ``bench-seeds``, ``bench-lanes`` and
  ``bench-burst`` list at one lane count, 84 pass, seven fail as they fail on
  the RTL (``lane_yield_other`` and ``forced_write`` on seeds 1 to 3,
  ``shared_entry1`` at 1.216), and ``lane_switch_random`` on seed 1 takes 12
  cycles for one pass. CI runs none of them.

A first form of the new run, with lookups of one label alone and label and
space accesses among them, passed on the fault with a longest access phase of
9 ``pclk`` cycles (6 on the RTL): admission stops on the bank's own count
often enough that the accesses find free cycles. One-pass pops whose labels
step through the banks leave admission nothing to stop for, and both new
lanes read the space copy in every cycle, so ``table_wait`` (commit aa9d185)
sends those first and lookups of one label after.

======================================== =====================================
Run                                      Result
======================================== =====================================
``make bench-table-wait`` (seeds 1 to 3) BENCH PASS on each, longest access
                                         phase 6 ``pclk`` cycles (bound 9)
``make bench-table-wait-broken``         fails as it must: ``APB access to
                                         1008c never ended`` (the first space
                                         access among the pops on banks in
                                         turn)
======================================== =====================================

Both targets are CI steps from commit 9820565, and bench steps of
``make signoff``.

Clock slew of the narrow refit
------------------------------

The sign-off command's electrical check (version 1.6d, ``--only electrical``
on the narrow layout of run 046) passes its 13 items: its slew items hold
every pin to Liberty's 0.32 ns, and the worst at SS is a data pin at
0.2427 ns. The constraints' ``set_max_transition -clock_path 60`` is not
among them. The project's clock check measured it on the router's own
extraction, which reads the narrow refit's worst clock pin at 59.8 ps.

Read with the command's parasitics (``parasitics/SS.spef`` of that run) in
the same timer, ``clkbuf_leaf_12__10219_/A`` is at 65.2 ps against 59.4 ps on
the router's extraction, 9.7% more. The net that drives it,
``clknet_3_2__f__10219_``, has nearly the same total capacitance (27.3 fF
against 27.6 fF) and resistance (2,386 ohm against 2,366 ohm) in both, cut
into 32 segments against 57. The next largest difference is 4.4 ps at
``clkbuf_2_0_0__10244_/A`` (53.7 to 58.1 ps); the base's worst clock pin
reads 59.2 ps at SS with the command's parasitics.

The clock check now reads the command's parasitics where ``CLOCK_SPEF_DIR``
gives them, and ``make signoff`` passes each outline's (commit 039214c). On
the narrow layout of run 046 it fails, at SS in both modes::

  clock: SS func: clk slew at 14442 tree pins, worst 65.2 ps, limit 60
  clock: SS func: slew 65.2 ps at clkbuf_leaf_12__10219_/A over the clk limit of 60.0 ps

At FF the narrow refit reads 53.3 ps. The base passes: 59.2 ps at SS and
50.9 ps at FF (its parasitics from ``--only electrical`` on the base).

Layout trial, not taken
-----------------------

``runs/051-table-wait-and-clock-slew/narrow_clock_slew_aim.patch`` (for
commit 039214c) gives the narrow refit's ECO an aim of 54 ps for clock pins,
10% under the limit: a driver is taken a size up for a pin over the aim, and
a net is split only for a pin over the limit. The base's ECO result is
byte-identical with it.

- A first form that also split nets for pins over the aim split three nets in
  round 1, began round 2 at -45.0 ps, and stopped with ODB-0370 on a held
  split buffer.
- The form in the patch: 9 rounds, the flow's own timing -7.3 ps on four ends
  at SS, 60,525 cells. The sign-off command with ``--only slack,electrical``
  passes electrical, but setup at SS in ``func`` misses by 0.077 ps on one of
  29,801 ends (``gen_lane[0].u_resolver.retry[120]`` to
  ``u_crossbar.gen_lane[1].stored[104]``, a register whose skew buffer the
  ECO takes back at the port skew bar); hold +7.1 ps. The clock check with
  that run's parasitics passes: 59.3 ps at SS, 55.8 ps at FF.

The trial layout met the clock limit and missed setup, and no other layout
was tried in this run, so the narrow refit's clock slew stands as a known
issue.
