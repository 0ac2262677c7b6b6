003 Soft blockages at the channel mouths
========================================

The density map of the first placements showed the densest bins where the
pin channels between facing banks open onto the band: crossbar slices, return
muxes and repair buffers gather there, beside the wires that run up the
channel to the address pins and down from the read data. A soft blockage
under each mouth (8 um deep, 4 um wider than the channel on each side) keeps
that spot free in global placement, so the logic gathers beside it and the
channel wires and later buffers have room.

The blockages were compared on the RTL of commit 267784c (run 002's netlist),
three placement seeds each, with the flow of commit 40b1c12 and
``floor(mouth_depth)`` at 0 and at 8 um. Timing is at SS in func with ideal
clocks, derates and uncertainty, as in run 002.

============== ==================== ==================== =====================
Seed           Without, WNS / TNS   With, WNS / TNS      Worst group without
============== ==================== ==================== =====================
1              -6.2 / -16.7         15.4 / 0.0          
2              -62.3 / -11,492.8    -27.7 / -973.0       context table read to
                                                         crossbar lane registers
3              -109.1 / -5,649.2    -7.0 / -82.4         context table read to
                                                         crossbar lane select
============== ==================== ==================== =====================

Without the blockages the context table read into the crossbar (20 to 22
levels behind the 240 ps access) missed by up to 109 ps and broke the 5%
target in two of three draws; with them every draw met it. No draw of
either kind left an overflowing gcell edge in the trial global route. The
blockages stay, at 8 um.

Not checked
-----------

The comparison was made on the first RTL structure, whose band is 18.7 um
deep, so the blockages take a larger share of it than they will in a 36 to
40 um band. It should be repeated on the RTL that sets the outline.
