004 Context tables next to the band
===================================

The RTL of commit c10907d (deadline-ordered bank arbitration, lookahead
admission, table access in idle slots) was taken through the flow to
placement at ``RECIRC_LANES`` = 2. It synthesizes to 39,238 standard cells and
6,182.6 um2 (30,917 and 5,166.1 um2 at one recirculation lane, 43,473 and
7,006.8 um2 at three). Timing is at SS in func with ideal clocks, the scan
flip-flops, the clock gates, derates and uncertainty.

Outline
-------

============================ ==========
Figure                       Value
============================ ==========
Macro area                   29,202.5 um2
Halo area                    2,046.8 um2
Synthesized cell area        6,182.6 um2
Derived core area            44,129.7 um2
Core                         227.72 x 193.86 um (aspect 1.17)
Band under the banks         26.3 um
East column                  14.0 um
Utilization of the free area 47.94%
Refit strip                  8.3 um
============================ ==========

The east column sets the width, so the band is what the area leaves: 26 um
against the plan's 40, because the cells are 6,183 um2 where the plan drew
its outline from 8,000.

Cause
-----

With the label space tables lowest in the west column (as in runs 002 and
003), every draw missed by far::

  -251.2  35    1 u_recirc.gen_half.u_context.u_ram/rd_out -> u_ingress.prs_ready/D
  -197.1  32   56 u_recirc.gen_half.u_context.u_ram/rd_out -> u_admission.bank_count/D
  -143.4  32   16 u_recirc.gen_half.u_context.u_ram/rd_out -> u_crossbar.lane_select/D

The context table read now feeds the recirculated pass's row add, the bank
arbitration and the lookahead admission in the same cycle, 31 to 35 levels
behind the 240 ps access, and the context tables sat 84 to 168 um above the
band.

Fix
---

The context tables moved to the bottom of the column, next to the band, and
the label space tables above them (``floor(stack)``).

================ ===================== =====================
Seed             Space lowest          Context lowest
================ ===================== =====================
1                -251.2 / -46,019.3    -33.0 / -33.0
2                -145.6 / -25,616.9    -48.8 / -125.1
3                -154.2 / -28,724.6    -55.6 / -159.7
================ ===================== =====================

Worst setup slack and total negative slack in ps. With the context tables
lowest the worst groups of the three draws are::

  -33.0  30    1 u_ingress.gen_lane.u_space.u_ram/rd_out -> u_ingress.prs_ready/D
  -48.8  25    1 u_recirc.gen_half.u_context.u_ram/rd_out -> u_ingress.prs_ready/D
  -55.6  22    1 gen_lane.u_return.out_code/QN -> u_ingress.prs_ready/D
  -10.4  27   52 u_egress.pool_left/QN -> u_egress.res_lse/D
   -7.1  23   31 u_recirc.gen_half.u_context.u_ram/rd_out -> u_admission.bank_count/D

One draw meets the 5% target (-44 ps) and two miss it by 5 and 12 ps, each on
the single end ``prs_ready``. Every other end is within 11 ps of the clock.
The rest is in the RTL: ``prs_ready`` is computed in ``lfib_admission`` from
this cycle's table reads and return codes (22 to 30 levels, from the west
column, the pin channels and the band into one flip-flop at the west pins),
and the egress picks the earliest deadline and muxes the result in one cycle
(``lfib_egress``, 23 to 29 levels).

Pictures
--------

``pictures/004-place.png`` and ``pictures/004-density.png`` show seed 1 with
the context tables lowest, drawn by ``make picture`` (``flow/picture.tcl``).

Not checked
-----------

Hold is with ideal clocks only. The trial global route of every draw left no
overflowing gcell edge. The band is shallower than the plan's, so the channel
mouth blockages of run 003 take 8 of its 26 um; they were not compared again
on this netlist.
