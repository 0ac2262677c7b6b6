013 Routing the narrow outline
==============================

The narrow outline was laid out from the frozen netlist of run 012
(``make OUTLINE=narrow``, the base's floorplan, pins and netlist from the
build of daf4e92): core 220.91 x 194.67 um, 54.79% of the free area, an
east column of 7.43 um after the refit strip of 7.53 um. Placement met
timing at every try (+37.6 to +52.8 ps at SS) with no trial route marker,
but routing or static drop failed in each, so the narrow outline has no
routed database and was not signed off.

=========================== ========= ============ ============ ===============
Grid and cap                Global    Detailed     Route timing Static drop at
                            route     route        SS / FF hold placement (own)
=========================== ========= ============ ============ ===============
As committed (cap 50% on    26% of    13,118       -79.5 /      not run
the east column, M5 2.7 um) die over  violations   -111.2 ps
                            capacity
No cap, M5 2.7 um           25% over  3,287        -57.5 /      2.56% (VSS)
                                                   -11.0 ps
No cap, M5 5.4 um           clean     0            +15.9 /      5.02% (VDD)
                                                   -8.0 ps
No cap, M5 5.4 um at        clean     not finished              3.43% (VDD)
0.216 um wide
No cap, M5 and M6 5.4 um    3 edges                             2.48% (VDD)
                            over
=========================== ========= ============ ============ ===============

The detailed router left most violations over context table 0 and in the
west channel beside bank 0 (shorts on M6 and M7, end-of-line spacing on M5
and M6, V5 and V6 cuts), where the wires of the west column cross the
table on the layers above its obstruction. The M5 straps every 2.7 um, with
their via stacks down to the rails, take the tracks that those wires need;
at 5.4 um the route closed, but the grid then loses too much of its reach
from the M7 pins to the rails, and the drop in the east column exceeds 3%.
For comparison the base's own estimate at placement is 1.88% (VDD) with
M5 at 2.7 um, where sign-off read 1.21% in run 012.

The cap on the east column, which the base needs, harms the narrow outline:
there the column is 7.43 um wide and the capped cells go over the band and
the channels instead.

Next step, not yet tried: M5 straps at 2.7 um in the band, the channels and
the east column and at 5.4 um over the small-table column only, judged at
global route and by the static drop before detailed routing. The west pins
cannot move, since the refit keeps their coordinates.

Not checked
-----------

No narrow build reached the ECO, the final database or sign-off, and the
narrow sign-off configuration is not written yet. The drop figures are the
project's own estimate at placement, with the feed points of the narrow
outline.
