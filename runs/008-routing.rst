008 Routing of the base outline
===============================

``make final`` takes the tree of *Clock tree with a branch up each macro
channel* (run 007, same placement) through ``flow/route.tcl`` (a global route
that must end without overflow, the antenna check, detailed routing, fill of
every row, and the routed timing at SS and FF on extracted wires),
``flow/eco.tcl`` (repair on the routed wires and a route of what changed, in
up to three rounds) and ``flow/finish.tcl`` (database, DEF, netlist), then
merges the GDS in KLayout and draws the picture. From the placed database it
took 17 minutes and 3.6 GB at most on 8 threads: 2 for the tree, 4 for
routing (138 s of detailed routing), 8 for the three ECO rounds, each of
which routes the whole die again for a few nets.

Result
------

================================ ============ ============ =========== =========== ========== =====
Stage                            Setup, SS    TNS          Hold, SS    Hold, FF    Violations Slews
================================ ============ ============ =========== =========== ========== =====
Clock tree (placement estimate)  +15.0 ps     0            +10.3 ps    +10.0 ps
Global route (estimate)          -48.5 ps     -3,453 ps    -26.9 ps    -20.0 ps    0 overflow
Routed, extracted                -9.3 ps      -49.6 ps     -22.3 ps    -11.1 ps    6
ECO, one round, no margins       +0.3 ps      0            +0.6 ps     +0.3 ps     8
ECO, three rounds, margins       +1.1 ps      0            +5.9 ps     +4.6 ps     9          4
================================ ============ ============ =========== =========== ========== =====

The first ECO round resized 147 cells and added 183 hold buffers, and took up
the wires of 185 nets; the second and third took up 12 and 3. On the routed
wires the registers lie 270.5 to 340.8 ps at SS, 40.1 ps from the mean,
against 18.0 ps on the placement. The macro clock pins arrive 14 to 72 ps
ahead of their earliest launching register at SS and 15 to 44 ps at FF, more
than on the placement (*Clock tree with a branch up each macro channel*):
the branches run faster on their routes than the M5 estimate gave them.
Every macro input meets hold at FF with 24.2 to 90.7 ps to spare. Figures on the SRAMs' paths rest on their
typical-only views and are estimates.

The margins and rounds came from sign-off (*Sign-off of the first routed
base*): with one round and no margins it read hold up to 3.6 ps short and
seven scan-in slews up to 395 ps, against the 320 ps limit. A slew margin
alone made it worse, 12 pins up to 560 ps, because the buffers that repair
put in got wires that detour through the east column: 44 to 49 fF for a hop
of 20 to 65 um. The rounds take those wires as routed; four pins remain over
the limit in the router's extraction, two of them scan-in pins at 617 and
478 ps behind such detours near the south end of the east column.

The violations that the router leaves are at macro edges, all but one::

  Metal Spacing  u_crossbar.gen_bank[1].u_bank.u_ram, gen_bank[2]  (71.522, 28.320) - (71.550, 194.920) M4
  Metal Spacing  net _10504_, u_recirc.gen_half[1].u_context.u_ram  (17.716, 68.928) - (17.800, 68.976) M4
  Short          net _10504_, VSS                                   (17.716, 68.976) - (17.752, 69.000) M4

Three are the M4 obstructions of the banks that stand back to back (1 and 2,
3 and 4, 5 and 6), placed 28 nm apart; sign-off does not count these. Five
are pins in the bottom corner of a small table that sits on the one below
it, where the router can reach the pin only along the lower table's edge
(DRT-9934 names the three pins). Both are for the floorplan: banks that abut
or stand the M4 spacing apart, and a gap between stacked tables. The ECO's
routes added one short on M6 at the east edge of bank 7.

``pictures/008-route.png`` shows the final layout, drawn by ``make final``
(``flow/picture.tcl`` on the final DEF).

Global route
------------

With signals on M2 to M7, as the placement's trial route has them, the first
tree overflowed 14 gcell edges, all where a gcell holds the west edge of
bank 0 or the east edge of bank 7::

  comment: capacity:2 usage:3 congestion:1
  bbox = (214.3200, 87.7800) - (214.8900, 88.3500) on Layer -

Over the macro row only M6 runs east to west, and it loses tracks to the M6
straps. With M1 in the range as well (``route(signal_layers)``, M1 to M7 as
the specification allows) the route ended with no overflow, and 7,287 tracks
over 115% against 29,296.

Repair on the global routes was tried and dropped. It took setup from
-107 ps to +10 ps on the first tree, but the incremental route after it
overflowed 3 to 20 edges at the same macro edges, and a whole route after it
changed the wires under the repair (-100 to -160 ps). Repair now waits for
the routed wires, in the ECO stage.

Detailed route
--------------

The first tree, with 803 clock gate copies, left 4,812 violations when the
router gave up after 9 rounds::

  [WARNING DRT-9910] 4812 violations are left after 9 rounds; this call does not close the route.
  [INFO DRT-9984] Why: the count falls too slowly to reach 0 (8068 to 5859 in 16 passes). Cure: fewer
  wires over blocks (most over u_recirc.gen_half[0].u_context.u_ram): move or turn them so that buses go
  round, widen the channels, or thin out the supply straps that cross them.

=============================== ======== ==== ==== ====
Where they lay                  Count    M5   M6   M7
=============================== ======== ==== ==== ====
Over context table 0            1,534    369  647  253
West channel and column         1,087    334  193
Over bank 0                     729           594
Over context table 1            552      153  179  107
East column                     374      78   72
Over bank 7                     193           139
Elsewhere                       343
=============================== ======== ==== ==== ====

Each copied gate's enable ran to every copy across the die, and with the
copies' clocks these wires crowded the west column, where the small tables'
buses already run over the context tables between the M5 straps at 2.7 um.
Routed timing on that tree was -67.3 ps and -13.9 ps of hold, with the
registers 67.6 ps from the mean, and sign-off found the same
(*Sign-off of the first routed base*). Without the copies (run 007) the
router went from 30,049 violations to 122 in three rounds and closed all but
the six above.

Not checked
-----------

The narrow outline was not routed.
