Sanglier-LFIB floorplan and power grid
======================================

The floorplan follows the data flow. The eight label banks stand upright in
one row along the north edge, in four pairs that face each other across a
pin channel. Read data leaves every bank at its south end into a logic band
that runs along the whole south edge, from the parser pins on the west edge
to the result pins on the east edge. The four small tables stack in a column
at the west end of the row, beside the lane heads that read them, and a
column of logic closes the row on the east. The targets, the memories and
the timing budget are given in *Sanglier-LFIB specification*, and the ports
in *Sanglier-LFIB interface*.

The figures below are those of the RTL of commit c10907d at
``RECIRC_LANES`` = 2, with 6,182.6 um\ :sup:`2` of synthesized cells. The
floorplan script (``flow/floorplan.tcl``, settings in ``flow/config.tcl``)
finds every macro by query and derives all sizes again whenever the netlist
changes, so the numbers move with the cell area as described below.
Coordinates are in um from the die's south-west corner. The core lies
1.08 um inside the die on every side.

Outline
-------

Utilization is the standard-cell area over the core area that the macros and
their halos leave free. The outline starts at 48%, so

    core area = macro area + halo area + cell area / 0.48

=========================== ======================= =====================
Figure                      Value                   Source
=========================== ======================= =====================
Macro area                  29,202.5 um\ :sup:`2`   LEF outlines, 12 macros
Halo area                   2,046.8 um\ :sup:`2`    1 um round each macro,
                                                    counted once where
                                                    halos overlap
Cell area                   6,182.6 um\ :sup:`2`    synthesis
Core area                   44,129.7 um\ :sup:`2`
Core                        227.72 x 193.86 um      aspect 1.17
Die                         229.88 x 196.02 um
Free area                   12,896.1 um\ :sup:`2`   47.94% utilized
=========================== ======================= =====================

The width must hold the macro row (213.68 um from the core's west edge to
the east edge of bank 7) and an east column of at least 14 um. The height
must hold a bank (166.6 um), its halo and a band of at least 36 um. Within
those bounds the aspect (width over height) is 1.15, and it is kept between
1.1 and 1.25. At today's cell area the bounds cannot all be met: the east
column wins, the width is 227.72 um, and the band takes what the area leaves.

The outline moves with the cell area as follows.

====================== =================== ======= ========= ========= ==========
Cells (um\ :sup:`2`)   Core (um)           Aspect  Band (um) East (um) Strip (um)
====================== =================== ======= ========= ========= ==========
6,183                  227.72 x 193.86     1.175   26.26     14.04     8.32
7,000                  227.72 x 201.42     1.131   33.82     14.04     9.07
7,500                  230.26 x 203.85     1.130   36.25     16.58     9.62
8,000                  234.79 x 204.39     1.149   36.79     21.11     10.24
====================== =================== ======= ========= ========= ==========

Below about 7,250 um\ :sup:`2` of cells the width stays at 227.72 um and
every 100 um\ :sup:`2` of cells adds 208 um\ :sup:`2` of core, so the band
deepens by about 0.9 um. From there the band holds at 36 um and the width
grows, and from about 7,900 um\ :sup:`2` the aspect returns to 1.15. A band
below 36 um is reported by the floorplan script, not refused.

Macro row
---------

The banks (20.33 x 166.6 um) have every pin on one long edge: read data in
the lower 68 um, write data from 70 to 138 um, and address, enables and clock
from 140 to 165 um. A pair is placed ``MY`` then ``R0``, so that both banks
face the channel between them, and pairs stand back to back. The row is
measured from the north edge, so the banks and the small column hang from
the core's north edge, each with its lower edge on the M4 pitch, which puts
its pins on tracks.

=============== ================= ============== ===========================
Macro           Orientation       West edge      Neighbour to the east
=============== ================= ============== ===========================
Small column    ``MY``            1.08           west channel, 6.01 um
Bank 0          ``MY``            23.81          pin channel 0, 7.05 um
Bank 1          ``R0``            51.19          bank 2, back to back
Bank 2          ``MY``            71.55          pin channel 1, 7.05 um
Bank 3          ``R0``            98.93          bank 4, back to back
Bank 4          ``MY``            119.29         pin channel 2, 7.05 um
Bank 5          ``R0``            146.66         bank 6, back to back
Bank 6          ``MY``            167.02         pin channel 3, 7.05 um
Bank 7          ``R0``            194.40         east column
=============== ================= ============== ===========================

Each pin channel carries the crossbar slice, return muxes and SEC-DED of its
pair at its foot, the address and write wires up to the bank pins, and the
hold buffers of the bank inputs. After the halos a channel has 5.05 um of
rows.

The small tables stack from the north edge in one column, pins facing east.
The two label space tables (``fakeram7_256x32``, 8.36 x 42 um) sit at the
top and the two context tables (``fakeram_256x64``, 16.72 x 42 um) lowest,
next to the band, because their read feeds the row add, the arbitration and
the admission in one cycle. The column is 168 um deep, 1.4 um deeper than
the banks.

Band and east column
--------------------

The band is the full width of the core below the bank row: 27.07 um deep
under the banks in both outlines, 23.40 um under the small column. It holds
the lanes from west to east: ingress and the lane heads next to the parser
pins, arbitration and egress control in the middle, SEC-DED, action and
egress in the east next to the result pins. The east column is 16.01 um wide
in the base and 7.43 um in the narrow outline.

Admission and the ingress registers it feeds (``arrive_*``, ``prs_ready``,
``taken``) are held during global placement in a region at the west end of
the band, from the core's west edge up to the small column's halo, 60 um
wide in the base and 20 um in the narrow outline. Left free, global
placement put them in the far corner of the east column in one base layout
and at the top of the west channel in one narrow layout, 140 to 200 um from
the parser pins, and ``prs_ready`` then missed its budget (run 023). Global
placement keeps every other cell out of a region, so the narrow outline,
whose band is fuller, gets the narrower one.

Placed densities (standard cells without taps, over the rows that no macro
or halo covers, after repair, from ``make regions``), for the frozen netlist
of commit daf4e92 in both outlines (runs 012 and 014):

================ ========== ========== ========== ==========
Region           Width,     Base       Width,     Narrow
                 base                  narrow
================ ========== ========== ========== ==========
Band             229.50 um  67.2%      220.91 um  73.5%
West channel     4.01 um    73.2%      4.01 um    49.2%
Pin channel 0    5.05 um    65.6%      5.05 um    72.6%
Pin channel 1    5.02 um    66.7%      5.02 um    66.8%
Pin channel 2    5.02 um    58.0%      5.02 um    74.3%
Pin channel 3    5.02 um    64.3%      5.02 um    63.8%
East column      15.01 um   37.7%      6.43 um    76.5%
================ ========== ========== ========== ==========

The band counts only the 22.40 um below the small column's halo. The base
caps the east column during global placement, and the narrow outline caps
the west channel instead (see the refit below).

Pins
----

======================= ====== ===== ======== ===================== ===============
Interface               Edge   Pins  Layers   Span                  Budget inside
======================= ====== ===== ======== ===================== ===============
Parser                  west   293   M4, M6   y 3.08 to 25.36       284 ps each way
Result                  east   187   M4, M6   y 3.08 to 25.36       462 ps each way
APB                     south  87    M5, M7   x 69.80 to 111.08     5 ns each way
``pclk``, ``presetn``   south  2     M5, M7   x 112.04 and 113.04
``clk``, ``rst_n``      south  2     M5, M7   x 114.92 and 115.92
Scan                    south  17    M5, M7   x 117.80 to 133.16
None                    north
======================= ====== ===== ======== ===================== ===============

The layers alternate from pin to pin. Parser and result pins are spread
evenly over the band's height less 2 um at each end, 0.076 um apart
(0.152 um on each layer). South pins are 0.48 um apart for APB and 0.96 um for the
rest. The core clock enters at the middle of the south edge.

The west pins have the tightest budget: the parser takes 578 ps of the
889 ps period, so 889 - 578 - 27 = 284 ps remain for the wire, the derate and
the setup of the capture flop, and likewise from the ``prs_ready`` flop to its
pin. The parser pins therefore sit beside the band, below the small column,
so that the capture flops can stand right at the pins.

Every pin's name, edge, layer and centre is written by the floorplan to
``pins.txt`` in the build folder, which is also the pin placement of the
hand-off.

Refit to the narrow outline
---------------------------

The narrow outline gives up a full-height strip off the east edge that
removes an eighth of the free area. For the frozen netlist (6,427.3
um\ :sup:`2` of cells, commit daf4e92):

    strip = (free area / 8) / core height = (13,402.2 / 8) / 194.67 = 8.61 um

and the site grid makes it 8.59 um.

=========================== ======================== ========================
Figure                      Base                     Narrow
=========================== ======================== ========================
Core                        229.50 x 194.67 um       220.91 x 194.67 um
Die                         231.66 x 196.83 um       223.07 x 196.83 um
Free area                   13,402.2 um\ :sup:`2`    11,730.7 um\ :sup:`2`
Utilization                 47.96%                   54.79%
East column                 16.01 um                 7.43 um
=========================== ======================== ========================

With the RTL of commit fd1bfda (5,741.0 um\ :sup:`2` of cells) the base core is
229.50 x 188.46 um and its free area 11,976.9 um\ :sup:`2`, so the strip is
(11,976.9 / 8) / 188.46 = 7.94 um, the narrow core 221.56 x 188.46 um and
its east column 8.07 um. With the RTL of the sixth freeze (5,777.1 um\ :sup:`2` of cells, run
039) the base core is 229.50 x 188.73 um and its free area 12,033.8
um\ :sup:`2`, so the strip is (12,033.8 / 8) / 188.73 = 7.97 um, which the
site grid makes 7.94 um, and the narrow core is 221.56 x 188.73 um. With the
RTL of the seventh freeze (6,045.9 um\ :sup:`2` of cells, run 044) the base
core is 229.50 x 191.43 um and its free area 12,658.6 um\ :sup:`2`, so the
strip is (12,658.6 / 8) / 191.43 = 8.27 um, which the site grid makes 8.26
um, and the narrow core is 221.24 x 191.43 um.

The strip falls inside the east column, so no macro moves. The narrow build
(``make OUTLINE=narrow``) takes the base's final netlist, its core less the
strip, and its pin record: west and south pins at exactly the base's centres
and layers, east pins at the same heights and layers on the new edge, so they
keep their order. Every south pin lies west of x = 134.1 um, far from the
strip, which starts at x = 222.0 um.

The refit keeps the base's logic. Every buffer of the base's final netlist
(clock tree, repair and hold buffers) is taken out before the floorplan, so
the logic gates, their sizes and the scan chains in the base's order stand as
the base left them. The refit then places the design, builds its own clock
tree and repairs by sizing and buffering alone, never by rebuilding logic,
swapping pins or copying gates. The scan stitch step only traces the chains
and checks that every scan flip-flop is on one. Sign-off's frozen check holds
the refit to the base's logic, ports and pin order.

The same cells in seven eighths of the free area leave less room for wires,
and the first narrow layouts did not route (run 013). The narrow outline
therefore has settings of its own, chosen at global route and by the static
drop of the placed design (run 014):

- The east column takes no density cap. After its halo it holds only
  6.4 um of rows, and a cap there sent the egress pool over the band and the
  channels, where it left 13,118 router violations.
- The west channel is capped at 60% during global placement, over the
  channel and the rows beside the label space tables. The wires of all four
  small tables run down that channel to the band, and at 79% of cells the
  router took them over the context tables and left violations there.
- Over the small tables the M5 straps stand 5.4 um apart for each net, in a
  grid of their own, instead of 2.7 um. There M5 feeds only the tables' own
  supply pins, and the label space tables' wires cross the context tables on
  M5.
- A VSS strap on M6 runs 1 um below the north edge. At the common pitch the
  last VSS strap lies 10.6 um below that edge, and the top of the east
  column, which holds the egress pool at 77%, dropped 2.9% on VSS.
- The admission region is 20 um wide instead of 60 um. At 60 um the ingress
  buffers and the lane heads sat about 30 um further east than without it,
  and the refit missed setup by 79 ps; at 20 um, before the flow repaired on
  global routes, it missed by 8.1 ps on one clock gate's enable (run 023).

Everywhere else the narrow outline keeps the base's grid, so its M5 straps
still stand 2.7 um apart in the band, the channels and the east column.
Without that the drop in pin channel 3 and the east column reached 5%. The
sparse straps cost drop on the label space tables instead: each is 8.36 um
wide and gets one VDD strap, and sign-off read 2.57% there, against 1.21%
for the base.

Halos and blockages
-------------------

============================ ==================================================
Item                         Setting
============================ ==================================================
Macro halo                   1 um on every side, for placement, taps and the
                             macro grid
Channel mouths               a soft placement blockage under each pin channel,
                             8 um deep and 4 um wider than the channel on each
                             side, so that the channel wires and their buffers
                             find room where the channel opens onto the band
Taps                         ``TAPCELL_ASAP7_75t_L`` every 25 um along the rows,
                             with endcaps at every row end
Signal routing               M2 to M7, clocks M4 to M7
============================ ==================================================

Power grid
----------

================== ======== ============ ============== =======================
Layer              Width    Pitch (net)  Direction      Role
================== ======== ============ ============== =======================
M1, M2             0.018    row          horizontal     cell rails
M5                 0.12     2.7          vertical       over every macro's M4
                                                        supply pins
M6                 0.288    5.4          horizontal
M7                 0.544    10.8         vertical       block supply pins
================== ======== ============ ============== =======================

VDD and VSS straps alternate on each layer, so on M5 a strap of each net
falls every 2.7 um. Vias join M1 to M2, M2 to M5, M5 to M6 and M6 to M7, and
M4 to M5 over the macros. The M7 straps are the block's pins for the chip's
M8 grid. The M5 pitch keeps every rail run short where repair buffers and
clock gates gather in the 5 um pin channels.

The chip's M8 straps of each net must lie at most 10.8 um apart, VDD and VSS
alternating, and feed the block only where they cross its M7 pins. At twice
that pitch the drop depends on where the first M8 strap falls, because the
band along the south edge draws most of the current (see the run record
*Static IR drop of the placed design*).

IR budget
---------

The drop limit is 3% of the supply for each rail. Sign-off solves it at the
typical corner, so each rail may drop 21 mV from 0.7 V, with every label bank
at 4 mW, every small macro at 1.5 mW and the cells at their own power.
``make ir-drop`` solves the placed design in the same way, fed at the M8
crossings, and writes those feed points as the sign-off configuration's
``[power]`` sources.

=================== ============== ==============
Worst drop, placed  Base           Narrow
=================== ============== ==============
VDD                 13.2 mV, 1.88% 14.1 mV, 2.01%
VSS                 10.7 mV, 1.52% 13.0 mV, 1.85%
Cell power          60.8 mW        58.6 mW
=================== ============== ==============

The placed design is held to about 2% per rail, which leaves a third of
the budget for the clock tree, the hold buffers and the workload's activity
that the placed figures leave out. The figures rest on the fakeram macros'
abstract views and are estimates until sign-off.
