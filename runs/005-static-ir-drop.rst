005 Static IR drop of the placed design
=======================================

``make ir-drop`` (``flow/ir_drop.tcl``) solves the static drop of each supply
on the placed design at the typical corner (0.7 V). Every label bank draws
4 mW and every small macro 1.5 mW, as the specification sets, and the cells
draw what the typical Liberty gives at the default activity with ideal
clocks (51.5 mW on the base, so 89.5 mW in all). The block is fed only where
the chip's M8 straps of a net would cross its M7 pins of that net, never
along whole straps. The RTL is that of commit c10907d, placed with seed 1.

Feed pitch
----------

The chip's M8 pitch is not ours to set, so we tried two pitches of each net
and every offset at a quarter pitch, on the base with the grid of commit
a2d4c21 (M5 straps 5.4 um apart). Worst drop of each rail against 21 mV (3%):

=========== ======== =============== ===============
M8 pitch    Offset   VDD             VSS
=========== ======== =============== ===============
21.6 um     5.4      12.6 mV, 1.81%  15.2 mV, 2.18%
21.6 um     10.8     12.5 mV, 1.79%  20.7 mV, 2.95%
21.6 um     16.2     16.7 mV, 2.38%  26.7 mV, 3.81%
10.8 um     0.0      12.2 mV, 1.74%  11.2 mV, 1.60%
10.8 um     2.7      12.1 mV, 1.72%  11.6 mV, 1.66%
10.8 um     5.4      12.2 mV, 1.74%  12.1 mV, 1.73%
10.8 um     8.1      12.0 mV, 1.72%  13.2 mV, 1.88%
=========== ======== =============== ===============

At 21.6 um the drop depends on where the first feed row falls: the band
along the south edge draws most of the current, and when a net's first row
lies 17 um north of the core edge its M7 pins carry the whole band's share
that far. At 10.8 um the drop stays within 1.9% at any offset, so the block
asks the chip for M8 straps of each net at most 10.8 um apart, VDD and VSS
alternating, and the analysis feeds it at 10.8 um from an offset of 2.7 um.

M5 pitch
--------

The first placement of the narrow outline (*Narrow outline through
placement*) dropped 17.9 mV (2.55%) on VDD in the channel between banks 6
and 7::

  VDD: 360 feed points, worst drop 17.9 mV (2.55% of 0.70 V, limit 3.0%) at load_slew11121 at (189.0, 129.9) um

Repair buffers and the egress clock gates gather in that channel at 20 to
28 uW each, and each row of the 5 um channel met one VDD M5 strap, so the
drop built up along the M1 and M2 rails (up to 10 mV over 2 um). The M5
straps moved from 5.4 to 2.7 um (``grid(m5_pitch)``), which halves every
rail run and takes about 12% of the M5 tracks instead of 6%.

=================== ============== ==============
Worst drop          M5 at 5.4 um   M5 at 2.7 um
=================== ============== ==============
Base, VDD           12.1 mV, 1.72% 6.5 mV, 0.92%
Base, VSS           11.6 mV, 1.66% 8.0 mV, 1.14%
Narrow, VDD         17.9 mV, 2.55% 8.3 mV, 1.19%
Narrow, VSS         12.0 mV, 1.71% 8.3 mV, 1.19%
=================== ============== ==============

Placement was not hurt beyond the spread of the seeds (worst setup slack and
total in ps, overflowing gcell edges of the trial global route):

========= ===================== =====================
Seed      Base, M5 5.4 um       Base, M5 2.7 um
========= ===================== =====================
1         -33.0 / -33.0, 0      -43.1 / -108.8, 0
2         -48.8 / -125.1, 0     -44.7 / -162.7, 0
3         -55.6 / -159.7, 0     -51.7 / -79.9, 0
========= ===================== =====================

With the new grid, any M8 offset gives at most 1.41% on the base and 1.64%
on the narrow outline.

Sources for sign-off
--------------------

``make ir-drop`` also writes the feed points as the ``sources.VDD`` and
``sources.VSS`` entries of the sign-off configuration's ``[power]`` table
(``ir_sources.toml`` in the build folder): 378 points of each net on the
base, 360 VDD and 378 VSS points on the narrow outline, one line for each
M7 pin.

Not checked
-----------

The activity is the default one, not the workload's; raising the input
activity to 0.2 added about 1.5 mV on the 5.4 um grid. The clock tree and
the hold buffers are not yet in, and the figures rest on the fakeram macros'
abstract views. The solver takes the layer resistances of the platform's
RC settings, whereas the sign-off check takes the kit's.
