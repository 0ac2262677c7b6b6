002 First structure placed at 48%
=================================

The first full RTL structure (commit 267784c, ``RECIRC_LANES`` = 2) was taken
through the flow at commit 8cf0159: synthesis, floorplan, power grid, scan
swap, global placement, scan stitch, repair and legalization. Timing is at SS
in func with ideal clocks, the scan flip-flops, the clock gates, 5% derates
(10% on the SRAMs) and 27 ps of setup uncertainty.

Outline
-------

The derivation gives 29,202.5 um2 of macros, 2,038.4 um2 of halos and
5,351.8 um2 of cells, so a 42,391 um2 core at 48%. The macro row with the
small-table column and a 6 um west channel ends 213.7 um from the west edge,
and the east column needs 14 um, so the aspect must be at least 1.22 and the
core is 227.72 x 186.30 um. The band under the banks is then 18.7 um, against
about 40 in the plan. The refit strip at this size would be 7.5 um.

Results
-------

::

  worst slack max 15.4
  tns max 0.0
  standard cells 42742, area 6702.7 um2, SLVT 7281 (17.0%)
  global route overflow markers 0

The worst ends, grouped::

  15.4  19    1 u_crossbar.gen_lane.stored/QN -> u_ingress.prs_ready/D
  17.0  26   61 u_egress.pool_left/QN -> u_egress.res_lse/D
  19.5  23    7 u_recirc.gen_half.u_context.u_ram/rd_out -> u_crossbar.lane_select/D
  23.3  27   66 u_recirc.gen_half.u_context.u_ram/rd_out -> u_crossbar.gen_lane.stored/D

Two more placement seeds gave -27.7 ps (the context table read into the
crossbar lane registers, 24 levels behind the macro's 240 ps access) and
-7.0 ps (egress pool to the result registers, 25 levels), so the layout meets
the 5% target (-44 ps) in every draw, with about 40 ps of spread between
draws. All three long groups are RTL paths: the egress choice of the oldest
result and its output mux in one cycle (``lfib_egress``), the context entry's
row add, range check and arbitration behind the macro read (``lfib_resolver``
into ``lfib_crossbar``), and the admission count into ``prs_ready``
(``lfib_admission``).

============================= ======== ======== =============
Figure                        Seed 1   Seed 2   Seed 3
============================= ======== ======== =============
Worst setup slack (ps)        15.4     -27.7    -7.0
Total negative slack (ps)     0.0      -973.0   -82.4
Standard cells                42,742   42,311   43,261
Cell area (um2)               6,702.7  6,667.5  6,782.0
============================= ======== ======== =============

Pictures
--------

``pictures/002-place.png`` shows the placed cells and ``pictures/002-density.png``
the placement density over the macros and the band. Both are drawn by
``make picture`` (``flow/picture.tcl``) from the placed DEF of seed 1. Cells
fill the pin channels from top to bottom and the east column; the four dark
spots under the channel mouths are the soft blockages.

Not checked
-----------

Hold is shown with ideal clocks only (-7.9 ps, before the clock tree and hold
repair). The band is far shallower than the plan's, so these figures say
little about the final floorplan. No congestion picture was drawn, because
the DEF carries no global routes; the trial global route found no overflowing
gcell edge.
