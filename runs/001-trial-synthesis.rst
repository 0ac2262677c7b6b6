001 Trial synthesis at RECIRC_LANES 1, 2 and 3
==============================================

The first full structure of the RTL (as of commit 267784c, all twelve macros
and the final ports) was synthesized with the scripts of commit 33e4fb7 at
the slow corner for each legal value of ``RECIRC_LANES``, with every register
kept and the scan flip-flops not yet swapped in. The counts are standard cells without the twelve macros.

============= =============== ============== ====== ===========================
RECIRC_LANES  Standard cells  Cell area um2  SLVT   Registers
============= =============== ============== ====== ===========================
1             27,433          4,483.4        10.8%  7,998
2             34,389          5,351.8        7.1%   9,020
3             37,697          6,033.9        9.6%   10,042
============= =============== ============== ====== ===========================

The synthesis estimate of the layout put each value within 2 ps of the
889 ps clock. Every value stays far under the plan's 50,000 cells, and the
cell area under the 8,000 um2 from which the plan's outline was drawn.

Outline
-------

At ``RECIRC_LANES`` = 2 the floorplan derivation refused the netlist::

  floorplan: no aspect from 1.223 to 1.023 fits 42391 um2 of core

With 5,352 um2 of cells at 48% the core is 42,391 um2. The bank row with
the small-table column and its channels is 213.7 um wide, and the east column
needs 14 um more, which at that area asks for a width of at least 1.22 times
the height. A band of 36 um under the 166.6 um banks asks for an aspect of
at most 1.02. So the plan's floorplan needs about 7,300 um2 of cells or more
at 48%, which the first structure does not reach at any lane count.

The floorplan was changed to let the band give way in that case, with the
figures in its report, rather than stop (run 002). The RTL in progress after
this commit deepens each recirculation queue half from 4 to 16 entries and
synthesizes to 46,489 cells and 7,433 um2 at ``RECIRC_LANES`` = 2, which
derives a 229.6 x 203.9 um core with a 36.3 um band.

Not checked
-----------

No layout was made of the 1 and 3 lane netlists.
