011 Global route at the east edge of bank 7
===========================================

The post-placement flow (clock tree, routing, ECO, final database) was run
for the first time on the RTL of fd491ee, which is also the RTL of 1be0d38,
with three floorplan changes from the sign-off of run 010: a gap of 1.08 um
between the stacked small tables, a buffer at every input port
(``buffer_ports -inputs`` in the placement), and an east column of 16 um as
the plan has it, up from 14. Every run below used 8 threads and placement
seed 1.

Global route stopped with overflow in each of the first runs, always in the
one gcell column that holds the east edge of bank 7::

  [ERROR GRT-0116] Global routing finished with congestion.
  violation type: Horizontal congestion
  comment: capacity:9 usage:10 congestion:1
  bbox = (214.3200, 70.1100) - (214.8900, 70.6800) on Layer -

Cause
-----

The egress pool (about 2,760 flip-flops) fills the east column from end to
end above the band, and its read and write wires run the height of the
column. Over a bank only M5, M6 and M7 are free, so when the column's
vertical tracks run out the router carries wires up over bank 7 on M5 and
M7, and each such wire crosses the bank's edge on M6. The guides in the
edge gcell of one route were 975 on M6 against 41 on M4. The gcell that
holds the bank's edge has only its nine M6 tracks for that, and the count
ran one over in 2 to 14 gcells. Placement spread the cells evenly at its
target density of 0.62 (the least it allows is 0.61), so a wider column
only took more cells.

=============================================== ========= ==========
Change (on top of the one above)                Trial     Global
                                                route     route
                                                markers   overflow
=============================================== ========= ==========
East column 14 um                               0         2 edges
East column 16 um                               12        14 edges
M6 straps at 10.8 um instead of 5.4             3         7 edges
Global route with 200 congestion rounds         (same)    7 edges
Clock nets on M2 to M7 instead of M4 to M7      (same)    12 edges
East column 20 um (*)                           11        9 edges
Bank channels 6 um, east column 20 um (*)       39        43 edges
Routability-driven global placement             3         no change
East column above the band capped at 50%        0         0
  during global placement
The same cap, east column 20 um                 0         0
=============================================== ========= ==========

(*) These two runs synthesized a working copy of the RTL with changes in
progress (41,103 cells against 40,260), so they are indications only.

The cap is a partial placement blockage (``create_blockage
-max_density 50``) over the east column above the band, made in the
floorplan and removed after global placement, because legalization treats
a capped area as closed and the taps under it fail the placement check. The
M6 straps stay at 10.8 um, since M6 is the only east-west layer over the
macro row; static IR drop at placement was 0.92% (VDD) and 1.14% (VSS)
with the old pitch, against 3%.

Routed result
-------------

With the cap and the 16 um column, global route ended clean and detailed
routing left 4 violations, 3 after the ECO's three rounds:

============================ ========== ========== =============
Figure                       Placement  Route      ECO (final)
============================ ========== ========== =============
Setup WNS, SS                +53.5 ps   -2.5 ps    +2.2 ps
Setup WNS, FF                           +128.6 ps  +132.4 ps
Hold WNS, SS                            +1.6 ps    +6.3 ps
Hold WNS, FF                            -1.0 ps    +5.0 ps
Slew and capacitance misses             42         0
Router violations                       4          3
Standard cells               50,241     57,207     57,916
Cell area                    8,068.9    8,682.0    8,732.3 um2
============================ ========== ========== =============

The three violations left are M4 spacing between the obstructions of banks
that stand back to back (1 and 2, 3 and 4, 5 and 6), 28 nm apart because
each pair's west bank was rounded up to the site grid. The sign-off
``routing`` check passed them. The floorplan now abuts those banks.

On this final database the sign-off command's ``slack`` (36 of 36 items),
``electrical`` (13 of 13) and ``routing`` (5 of 5) checks passed; before
the port buffers, ``electrical`` had failed on six input ports.

With the banks abutted, a second run to the final database (same settings
otherwise) left no router violation after the ECO, at +1.1 ps setup (SS)
and +0.2 ps hold (FF) by the flow's own timing, with 57,180 cells
(8,713.6 um2).

Sign-off of the abutted build
-----------------------------

``make signoff`` on that build (8 threads; the command alone took 25
minutes) ended::

  SIGNOFF FAIL lfib (not signed off): 22 passed; failed: rtl, routing, drc,
  lvs, parasitics, record

=========== ===============================================================
Check       Cause
=========== ===============================================================
routing,    Two nets open at (21.7, 55.4) um: the ECO's third round added a
lvs,        slew buffer, but repair had already dropped the split net's
parasitics  wires, so the round counted no touched net and routed nothing
drc         Two V0.M1.AUX.3 markers (V0 as wide as M1) where an M1 jog joins
            two pins of one cell (``_65900_`` A2 and A3)
rtl         The RTL reading keeps 135 registers for the unwritten half of
            ``u_egress.ahead``; listed under ``[[retimed]]`` since
record      No row in ``runs/signoff.csv`` (the run was made without
            ``--record``)
=========== ===============================================================

The own clock check stopped on the same two open nets (extraction refuses
them). With every changed net counted in the ECO and signals on M2 to M7
(global route still clean without M1), the next build had no open net and
no router violation, and ``routing``, ``lvs``, ``parasitics`` and ``slack``
passed; ``electrical`` then failed on two pins at 0.52 ns against 0.32
left by the third round's own buffers, so the ECO now runs up to five
rounds.

Not checked
-----------

The first sign-off checks above were run on the build before the banks were
abutted. The clock tree held 4,067
hold buffers after the tree stage, 3,124 of them on scan inputs; that was
counted but not reduced.
