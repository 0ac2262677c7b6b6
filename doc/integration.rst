Sanglier-LFIB integration notes
===============================

Sanglier-LFIB reaches the chip as one hard block, ``lfib``, with twelve SRAM
macros inside. It sits in the packet pipe between the header parser on its
west side and the next-hop block on its east side, and the chip carries eight
copies. The ports and their behaviour are given in *Sanglier-LFIB interface*
and the targets in *Sanglier-LFIB specification*. Coordinates are in um from
the die's south-west corner, and the core lies 1.08 um inside the die on
every side.

Outlines
--------

The block is delivered in two outlines of the same height. The base outline
is used as long as the next-hop block keeps its present size. If the
customer approves that block's growth, the chip takes the narrow outline,
which gives up a full-height strip of 8.26 um off the east edge.

========= ===================== ===================== ==================== ==============
Outline   Die                   Core                  Utilization          Run, commit
========= ===================== ===================== ==================== ==============
Base      231.66 x 193.59 um    229.50 x 191.43 um    47.79%               045, 8f48311
Narrow    223.40 x 193.59 um    221.24 x 191.43 um    54.61%               046, b7da033
========= ===================== ===================== ==================== ==============

Every west and south pin has exactly the same layer and centre in both
outlines. The east pins keep their heights, layers and order and move with
the east edge. The macros may be placed differently in the two outlines, so
the chip takes the abstract and GDS of the outline that it uses. On the RTL
of the eighth freeze, whose 2-lane netlist is that of the seventh, both
outlines pass the sign-off command and every own check of their layouts
(run 048, on the layouts of runs 045 and 046).

Pins
----

==================== ====== ========= ===== ====================
Interface            Edge   Layers    Pins  Span (base, run 016)
==================== ====== ========= ===== ====================
Parser               west   M4, M6    293   y 3.08 to 19.93
Result               east   M4, M6    187   y 3.08 to 19.93
APB                  south  M5, M7    87    x 70.72 to 112.00
``pclk``             south  M5        1     x 112.96
``presetn``          south  M7        1     x 113.94
``clk``              south  M5        1     x 115.84
``rst_n``            south  M7        1     x 116.82
Scan                 south  M5, M7    17    x 118.72 to 134.08
==================== ====== ========= ===== ====================

The north edge has no pins, and the layers alternate from pin to pin along
each edge. The exact reference is the pin table ``lfib_pins.csv`` in
``build/views/OUTLINE/``, written by ``make views OUTLINE=base`` (or
``narrow``) with the name, edge, layer and centre of every pin. The parser
pins lie beside the logic band and land directly in flip-flops. The budgets
outside the block are those of *Sanglier-LFIB specification*, "Targets".
Every input was timed as driven by a ``BUFx4_ASAP7_75t_L`` and every output
with 4 fF of load, and the chip should drive and load the ports no worse.

The block uses M1 to M7, with signals on M2 to M7 and supply straps on M5,
M6 and M7 over the whole core, and its abstract obstructs those layers
everywhere. The chip may route over the block on M8, between its power
straps, and on M9.

Power
-----

The block's supply pins are its M7 straps. They run north to south over the
whole core height, 0.544 um wide, with one strap of each net every 10.8 um
and each VSS strap 5.4 um west of its VDD strap. In the base outline (run
016) the VDD straps lie at x = 7.48 + 10.8 k (21 straps) and the VSS straps
at x = 2.08 + 10.8 k (22 straps). The narrow outline keeps these positions,
and its strip takes one strap of each net.

The block assumes that the chip's M8 straps run east to west across it, VDD
and VSS alternating, with the straps of each net at most 10.8 um apart,
because at twice that pitch the drop can exceed the limit (*Static IR drop
of the placed design*). Each M8 strap must land over the M7 pins of its own
net, joined to them by vias where they cross. The drop analysis feeds the
block at those crossings, with VDD rows at y = 3.78 + 10.8 k and VSS rows at
y = 9.18 + 10.8 k, one point on each strap of the row's net. The base has 18
VDD and 17 VSS rows with 378 and 374 points (run 016), and the narrow
outline 20 VDD and 21 VSS straps with 360 and 357 points (run 019).

The specification's drop limit of 3% of the supply per rail covers the
chip's grid and the block together, since their drops add. The block's own
share, and the part left for the chip's grid from the bumps down to the M7
pins, are given in "Figures and estimates".

Throughput
----------

The block takes up to two descriptors per cycle, and its admission logic
lowers ``prs_ready`` whenever the descriptors in flight could otherwise break
a latency bound, so the rate depends on the traffic. The specification's
workload, whose labels are even over the banks in every stack entry, gives
1.560 to 1.582 descriptors per cycle on the RTL of the eighth freeze, whose
2-lane logic is that of the seventh (runs 044 and 048). ``prs_ready`` also falls two
edges after ``res_ready`` is low, so a stall of the next-hop block stops
admission within three cycles. Admission counts the bank of
stack entry 1 for every stack of two entries or more until the first lookup
ends, because only that lookup tells whether the packet recirculates.
Traffic whose stacks share one label in entry 1, such as one service label
or an explicit null under many top labels, is therefore held back even when
no packet recirculates: with that label in entry 1 of every one-pass stack of
two entries or more the workload gives 1.221 descriptors per cycle at 2
lanes (1.203 at 1 lane, run 048). The count cannot be relaxed for it,
because it also keeps new lookups off a bank whose coming second passes
already fill it up to their deadlines (*Sanglier-LFIB pipeline*, "Worst-case
waits", run 049). Traffic that ends in the first lookup
leaves nothing behind: after 4,000 cycles of such descriptors the workload
gives 1.578 (run 048). With one recirculation lane the workload gives 1.506
to 1.540 descriptors per cycle (run 048). Every random and contention run
of the testbench meets the latency bounds. Two directed runs miss a bound
by a cycle at every lane count: a pass behind one that surely loses to the
other new lane, and label writes forced onto a busy bank; they and the
other cases that the derivation of the bounds leaves open are listed in
*Sanglier-LFIB pipeline*, "Worst-case waits".

Clocks
------

``clk`` and ``pclk`` enter at the south edge, near its middle. ``clk`` clocks
the core and the twelve macros, and ``pclk`` the APB side. The two clocks
are asynchronous. The block bounds its own crossings with a maximum delay of
one ``clk`` period and no hold check, so the chip needs no clock groups for
them and must keep the clocks asynchronous.

The port budgets are referenced to the mean clock arrival at the block's
port registers, not to the clock pin. The constraints take as reference the
port register whose arrival lies nearest that mean, so the budget outside
the block starts at the clock pin's arrival plus the mean insertion delay.
The chip should balance the parser's and the next-hop block's clocks to that
point. The insertion delays, port skews and clock slew are given in "Figures
and estimates". The constraints limit every clock path's slew to 60 ps,
which the own clock check measures on both trees at SS and FF.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB side. Both are
asynchronous at the pins and enter through two-flop synchronizers, and every
flip-flop inside resets synchronously. The clocks must therefore run while a
reset is low, ``clk`` for ``rst_n`` and both clocks for ``presetn``, which is
synchronized into each. From the pin each reset is bounded to one ``clk``
period and has no hold check. The SRAMs keep their contents through either
reset and start random at power-up, so software programs every table
through APB before traffic.

=========== ======= ================ ================================================
Reset       Clock   Shortest pulse   Reset of this domain alone
=========== ======= ================ ================================================
``rst_n``   clk     4 ``clk``        Lookups in flight are dropped, and ``prs_ready``
                    cycles           and ``res_valid`` fall within 4 cycles. APB
                                     transfers still end, with ``PSLVERR`` and no
                                     effect while the core is in reset
``presetn`` pclk    4 ``pclk``       The APB side returns to idle and abandons a
                    cycles           transfer in progress. Lookups go on
=========== ======= ================ ================================================

The shortest pulses and the behaviour after each reset ends are derived in
*Sanglier-LFIB APB crossing and resets*, "Minimum lengths".

Scan
----

Full scan uses eight chains, from ``scan_in[k]`` to ``scan_out[k]``.
``scan_en`` is held at 1 to shift and at 0 in function. In the shift mode
both clocks run at 100 MHz, and chain 7 needs ``pclk`` pulsing as well.

=============== ======= ============ ============================
Chains          Clock   Flip-flops   ``scan_out`` against input
=============== ======= ============ ============================
0 to 5          clk     1,375 each   inverted
6               clk     1,376        as shifted in
7               pclk    88           as shifted in
=============== ======= ============ ============================

Every scan flip-flop drives the next one from its inverted output, so a chain
of odd length returns its pattern inverted, as chains 0 to 5 do. The
lengths are those of run 044 (commit 0d80a33, the RTL of the seventh freeze), whose
scan shift simulation moved every chain on both final netlists without a
wrong bit. The narrow outline keeps the base's chains in
the same order, so one set of patterns serves both outlines. The tester gets
30% of each clock's period on the scan ports, which is 3.0 ns in shift and,
on the ``clk`` chains, 266.7 ps in function. ``scan_en`` is timed
against ``clk``. In shift the parser, result and APB ports keep their
functional budgets.

Views and constraints
---------------------

``make views OUTLINE=base`` (or ``narrow``) builds the hand-off views from
that outline's final database into ``build/views/OUTLINE/``.
``make check-views OUTLINE=...`` checks them against the final DEF, the
netlist's ports against the RTL, and the west and south rows of the two
outlines' pin tables against each other. The database itself stays in
``build/flow/OUTLINE/final/``.

===================== ========================================================
View                  Contents
===================== ========================================================
``lfib.gds``          final layout, macros included
``lfib.v``            final netlist with scan stitched
``lfib.lef``          abstract with the signal pins, the M7 supply pins and
                      obstructions on M1 to M7
``lfib_CORNER.spef``  parasitics for SS, TT and FF, which hold the same
                      extraction because the kit has one set of rules
``lfib_MODE.sdc``     constraints of ``func`` and of ``shift`` as sign-off
                      reads them, port budgets and crossing bounds included
``lfib_CORNER.lib``   timing model of ``func`` at SS, TT and FF
``lfib_pins.csv``     the pin table
===================== ========================================================

For chip timing in ``func`` the Liberty models serve. The ``shift`` mode has
no model, so it is timed flat on the netlist, the SPEF and ``lfib_shift.sdc``.

Figures and estimates
---------------------

The figures come from run 044 (commit 0d80a33, the RTL of the seventh
freeze), by the sign-off command and the own clock check, except the clock
slews at tree pins, which the own check read with the sign-off command's
parasitics in run 052, and the narrow refit's figures, which come from run
052 (commit 522b69c). The clock table below gives the base. The ECO delays the clock of a few registers late on
their data, ``prs_ready`` among them, within 40 ps of the mean arrival.

The kit's SRAM views are typical only. The constraints derate their delays
and checks by 10% each way at every corner, so every timing figure on a
path through a macro is an estimate, and so are the arcs of the Liberty
models that pass through one. The header comment of each model names them.
The macros' power below comes from the same typical views. The drop
analysis takes each label bank at 4 mW and each smaller macro at 1.5 mW, as
the specification sets, rather than the views' power, so the drop figures
are estimates too.

Insertion at the port registers is their mean clock arrival, and port skew
is the largest distance of one port register's arrival from that mean.

================================== ================== ================== ==========
Figure                             SS                 FF                 Source
================================== ================== ================== ==========
``clk`` insertion, port registers  358.7 ps           220.1 ps           sign-off
``clk`` port skew, bar 44.45 ps    30.4 ps            23.9 ps            sign-off
``clk`` at every register          355.4 to 414.0 ps  214.9 to 259.1 ps  own check
``clk`` skew, every register       58.6 ps            44.2 ps            own check
``clk`` at the macros              182.0 to 349.4 ps  109.9 to 208.6 ps  own check
``pclk`` insertion, port registers 84.5 ps            49.0 ps            sign-off
``pclk`` port skew                 1.0 ps             1.1 ps             sign-off
Clock slew, tree pins, limit 60 ps 59.2 ps            50.9 ps            own check
================================== ================== ================== ==========

================================================= ======================= =======================
Figure at TT, from sign-off                       Base                    Narrow
================================================= ======================= =======================
Clock slew, register pins, bar 60 ps              26.2 ps                 27.2 ps
Static drop, VDD                                  8.30 mV, 1.19%          8.63 mV, 1.23%
Static drop, VSS                                  7.73 mV, 1.10%          7.40 mV, 1.06%
Left for the chip's grid, 3% less the larger drop 12.7 mV, 1.81%          12.4 mV, 1.77%
Power of the workload run                         86.8 mW, macros 75.9 mW 86.4 mW, macros 75.9 mW
================================================= ======================= =======================
