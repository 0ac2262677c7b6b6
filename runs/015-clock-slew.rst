015 Clock slew limit at SS
==========================

The constraints now hold every clock pin to 60 ps (``set_max_transition
-clock_path``), and ``make check-clock`` reads the slew at every pin of the
tree. The runs below start from the placement of the base outline built by
the flow of commit 35da78f and take it through the tree, routing, ECO and
final views of commit 2e6762f with four threads. A second run from the same
placement gave the same figures.

Before
------

On the final layout of that flow the check found 632 ``clk`` pins over the
limit at SS and 15 at FF::

  clock: SS func: clk slew at 14634 tree pins, worst 91.1 ps, limit 60
  clock: SS func: slew 64.6 ps at clkbuf_0__10996_/Y over the clk limit of 60.0 ps
  clock: FF func: clk slew at 14634 tree pins, worst 67.1 ps, limit 60

Every net over the limit lay in a tree behind one of the 93 clock gates. Each
gate clocks registers spread over much of the die, so the top of its tree is
a few nets, mostly of 100 to 250 um, driven by ``BUFx2`` to ``BUFx12f``.
These nets get no non-default rule from the tree builder, and routed they
were up to 1.6 times as long as their bounding box. Their extracted
capacitance came to 1.2 times the tree builder's estimate on average and up
to 2.2 times, so a net estimated at 60 ps reached 91 ps. The ungated tree,
whose upper nets carry the rule, came within 3% of its estimated capacitance.

Fix
---

The tree is built with the capacitance of the clock layers (M4 to M7) raised
by half, of ``BUFx8`` to ``BUFx24`` alone, with the leaves aimed at 30 ps.
The wire values go back to the flow's own once the tree stands. The ECO then
takes the driver of any clock net that its extraction finds over the limit
one size up, and reads the constraints again, since the port budgets count
from the tree's mean arrival. On this placement it sized four drivers in
three rounds.

Trials on the same placement, read at SS on the routed layout before the ECO
unless marked:

============================================== ============= ============
Tree                                           Worst slew    Nets over
============================================== ============= ============
As before                                      90.3 ps       142
Leaves and inner nets aimed at 40 ps           85.8 ps       69
Strong buffers, leaves at 30 ps                87.6 ps       36
The same after five rounds of ECO sizing       76.6 ps       14
Capacitance raised by half (chosen)            62.8 ps       2
The chosen tree after the ECO                  58.8 ps       0
============================================== ============= ============

Sizing alone does not reach the limit: 14 nets stayed over it with a
``BUFx24`` driver, since their wire, not their driver, set the edge. A
non-default rule on every level of the tree left 6,973 violations in the
seventh pass of detailed routing, and on the 240 gated trunks over 80 um
412,886 after the first, so both were dropped. Estimates by the extraction
rules built the tree of SLVT buffers and still left 67 nets over the limit.

Result
------

The check's figures are the latest rising arrival at each pin, with OCV.
Both modes read the same at each corner.

============================== ====================== ======================
Figure                         Before                 After
============================== ====================== ======================
Worst ``clk`` slew, SS         91.1 ps, 632 pins over 58.8 ps, none over
Worst ``clk`` slew, FF         67.1 ps, 15 pins over  51.7 ps, none over
Worst ``pclk`` slew, SS and FF 30.4 ps, 17.2 ps       35.7 ps, 20.5 ps
Register latency, SS           302.9 to 369.1 ps      342.2 to 398.3 ps
Register latency, FF           174.5 to 214.4 ps      204.6 to 247.1 ps
Register skew, SS and FF       66.3 ps, 39.9 ps       56.1 ps, 42.4 ps
Worst bank margin, SS and FF   51.5 ps, 18.6 ps       33.2 ps, 18.4 ps
Setup, SS (flow, final)        +1.4 ps                -1.5 ps, 4 ends
Hold, SS and FF (flow, final)  +5.5 ps, +5.2 ps       +14.1 ps, +3.9 ps
Setup and hold, sign-off       +7.0 ps, +2.1 ps       +4.6 ps, +2.2 ps
Tree buffers and inverters     2,052                  2,288
Standard cells                 57,334 (8,724.8 um2)   58,793 (8,894.5 um2)
============================== ====================== ======================

The mean register latency at SS rose by 37 ps (``final/lfib_clock.txt``:
309.6 to 346.3 ps) and the registers' farthest from the mean fell from 34.8
to 25.1 ps. The deeper tree cost setup before the ECO: the routed layout
missed by 32.9 ps on 62 ends, against 6.7 ps on 3 before, and the ECO closed
it. The final report, in a session of its own, picks the port reference
register before the parasitics are read, where the ECO picked it after, and
reads four input paths 1.5 ps short. Sign-off's slack, electrical and clocks
checks passed on the final layout (``--only``). The sign-off figures before
are those of run 012.

The check's slew case now reads limits of 10 ps after the design's own. On
the final layout, which passes without them, it fails as it should::

  clock: SS func: slew 16.3 ps at clkbuf_0_clk/A over the clk limit of 10.0 ps

Not checked
-----------

The tree was not tried on another netlist or seed, and no capacitance factor
other than 1.5 was taken through routing. At the tree stage the check prices
the branch wires up the macro channels at the platform's clock wire values,
not M5's, and reads two branch inputs at 64.6 and 73.4 ps; routed they stay
under the limit. The full sign-off was not run.
