006 Narrow outline through placement
====================================

``make OUTLINE=narrow place`` builds the refit from the base's frozen
synthesized netlist (``build/flow/base/synth/lfib.v``, RTL of commit
c10907d). The core keeps the base's height and loses the base's refit strip
off its east edge, every macro keeps its place, the west and south pins are
placed at the base's recorded centres and the east pins at the same heights
on the new edge (``pins.txt`` of the base's floorplan). The flow is that of
commit e693dd9 (M5 straps at 2.7 um, *Static IR drop of the placed design*).

Outline
-------

=============================== =============== ===============
Figure                          Base            Narrow
=============================== =============== ===============
Core                            227.72 x 193.86 219.40 x 193.86
Free area (less macros, halos)  12,896.1 um2    11,283.9 um2
Utilization of the free area    47.94%          54.79%
Band under the banks            26.26 um        26.26 um
East column                     14.04 um        5.72 um
=============================== =============== ===============

The strip is (12,896.1 / 8) / 193.86 = 8.32 um, 154 sites. The project's own
checks pass on the narrow placement::

  refit: PASS, 0 pin faults over 588 signal pins
  utilization: PASS, 54.81% of the free area, target 55% within 1 point
  vt_mix: PASS, SLVT 22.1% of standard cells, limit 35%

Global placement raised its target density from 0.62 to 0.75, since the
cells and taps need 0.71 of the free area in the narrow core.

Timing
------

SS, func, ideal clocks, derates and uncertainty, three seeds (worst setup
slack and total in ps, hold, overflowing gcell edges of the trial global
route):

====== ============================= =============================
Seed   Base                          Narrow
====== ============================= =============================
1      -43.1 / -108.8, -8.1, 0       -54.7 / -54.7, -7.8, 4
2      -44.7 / -162.7, -7.8, 0       -103.0 / -6,480.8, -8.1, 0
3      -51.7 / -79.9, -8.0, 0        -32.2 / -32.2, -8.1, 7
====== ============================= =============================

Seeds 1 and 3 miss only at ``prs_ready``, the admission path that the RTL
is being changed for (*Context tables next to the band*). Seed 2 also misses
on the context table read into the admission counters and the egress result
mux::

  -103.0  28    1 u_recirc.gen_half.u_context.u_ram/rd_out -> u_ingress.prs_ready/D
   -59.4  24   56 u_recirc.gen_half.u_context.u_ram/rd_out -> u_admission.bank_count/D
   -40.5  22   16 u_recirc.gen_half.u_context.u_ram/rd_out -> u_crossbar.lane_select/D
   -39.7  24   55 u_egress.pool_left/QN -> u_egress.res_lse/D

The narrow outline is as fast as the base in two draws of three; the
draw-to-draw spread is as large as the difference between the outlines.
With the M5 straps still at 5.4 um (commit d7516e1) the three draws gave
-63.3, -121.4 and -35.5 ps, missing on the same ends.

Density
-------

``make regions`` measures the placed cells (taps aside) over the regions
that no macro or halo covers:

============== ============ ============
Region         Base         Narrow
============== ============ ============
Band           58.7%        69.6%
West channel   62.0%        79.3%
Channels 0-3   55.2 - 63.6% 56.3 - 75.8%
East column    63.5%        67.3%
============== ============ ============

The cells that the base kept in its east column move into the band and the
channels. The overflowing edges of seeds 1 and 3 lie on the west edge of
bank 0 (x = 23.4 um), where the west channel, the densest region, meets it.

Pictures
--------

``pictures/006-narrow-place.png`` and ``pictures/006-narrow-density.png``
show seed 1 of the narrow outline.

Not checked
-----------

No clock tree, routing or sign-off has been run on the narrow outline. The
four to seven overflowing edges of the trial route were not followed up, and
the prs_ready miss waits for the RTL change.
