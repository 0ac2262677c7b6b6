014 Narrow outline planned for its own widths, to sign-off
=========================================================

The narrow outline was laid out again from the frozen netlist of run 012
(commit daf4e92), on the base's final database of that commit, with 6
threads. The refit strip is 8.59 um, (13,402.2 / 8) / 194.67 um on the site
grid, which leaves a core of 220.91 x 194.67 um, 54.79% of the free area
and an east column of 7.43 um. (Run 013 gave 7.53 um as the strip; that was
the narrow core's own eighth, not the base's.)

Run 013 left two faults. With M5 straps every 2.7 um the router left 3,287
violations, most of them on M5 and M6 over the context tables and in the
west channel. With M5 every 5.4 um the route closed, but the static drop in
pin channel 3 and in the east column reached 5.02%. We read those markers
and drop maps before changing anything:

- 2,900 of the 3,235 markers of the uncapped run lay west of x = 40 um,
  between y = 40 and 160 um, which is over the context tables and in the
  west channel. The router's own estimate named the west channel's edge
  against bank 0 as the worst spot (136% of its tracks at (23.9, 148.2) um).
  There the west channel held 79.5% of cells, against 73.2% in the base.
- The drop of the 5.4 um grid was worst where rails are short: the 5 um rows
  of pin channel 3 and the east column, which then had one strap of each net
  or none. Over the small tables M5 only feeds the tables' own supply pins.

So the straps were planned by region, and the cells kept out of the west
channel's tracks. Each plan below was judged at global route and by the own
drop estimate at placement before detailed routing.

================================== ============= ========= ============= =============== ============
Plan (all with no east column cap) Global route  Router    Final timing  Drop at         Sign-off
                                   (own warning) markers   SS / FF hold  placement (own)
================================== ============= ========= ============= =============== ============
A: M5 5.4 um over the small tables none          0         +0.7 / +5.2;  1.89% VDD,
                                                           one slew miss 2.56% VSS
B: A and the west channel capped   19% of die    0         +0.5 / +5.0   2.14% VDD,
at 60%                             over, 133% at                         2.86% VSS
                                   (212.0, 73.0)
C: B with M6 straps 2.1 um higher                                        2.77% VDD,
                                                                         1.96% VSS
D: B and a VSS strap on M6 1 um    19%, 133% at  0         -2.0 / +4.7   2.01% VDD,      PASS but
below the north edge               (212.0, 75.2)                         1.85% VSS       record; drop
                                                                                         2.57%
E: D with the 5.4 um straps over   19%, 136% at  0         -16.0 / +5.1; 1.96% VDD,      not run
the context tables only            (212.0, 74.1)           four slew     1.91% VSS
                                                           misses
================================== ============= ========= ============= =============== ============

Plan A closed the route, but after the ECO's five rounds one slew miss was
left (391 ps against 320 ps at ``load_slew41249``): a net of two buffers
20 um apart in the west channel was rerouted with 40.6 fF of wire, because
the channel had no room for it. The cap of plan B takes the west channel
from 79.5% of cells (run 013) to 49.2% (plan D), and its ECO closed every
slew. The router's
estimate then moved to the east edge of bank 7, where run 011 met the same
crowding, but detailed routing closed there too.

In plans A and B the worst drop lay at the top of the east column, on VSS.
At the common M6 pitch the last VSS strap lies 10.6 um below the north edge,
and the column below it holds the egress pool at 76.5%. Moving every M6
strap up (plan C) mended VSS but moved the fault to VDD along the band's
south edge, so plan D keeps the pitch and adds one VSS strap 1 um below the
north edge, which halves that distance for the net that needs it.

Plan D was taken to sign-off (``signoff run signoff/lfib_narrow.toml``). Its
flow timing ended 2.0 ps short at SS on six ends from
``u_egress.ahead[3][14]`` to ``u_egress.res_lse``, but sign-off's extraction
read +9.5 ps::

  SIGNOFF FAIL lfib_narrow (not signed off): 28 passed; failed: record;
  not applicable: lock, antenna, rebuilt, levels, faults

``record`` fails only because ``runs/signoff.csv`` had no row of the narrow
configuration yet. The drop at sign-off was 2.57% (18.0 mV on VDD), higher
than the own estimate and not in the east column: it lay on the supply pins
of the two label space tables, at (5, 175) and (5, 132) um. A table 8.36 um
wide gets only one VDD strap at 5.4 um, and its M4 pins carry the table's
1.5 mW to it. The label space tables lie above the crossing, so plan E keeps
the common 2.7 um over them and the sparse straps over the context tables
alone.

Plan E placed otherwise, and its egress paths across the east column
(``u_egress.ahead[3][18]`` and ``u_egress.pool_valid[3]`` to
``u_egress.res_lse``) came out of routing 66 ps short, and 16 ps short on 14
ends after the ECO's five rounds, with four slew misses. Those paths don't
pass the small tables, so the grid change did not cause that, but we had no
cause to mend in plan E's placement either, and a new seed is no fix. Plan D
is the committed narrow floorplan (commit cc3ca0a), with sign-off's 2.57%
against the 3% limit. The label space tables draw the specification's
1.5 mW whatever the netlist, so that figure should not move when the RTL
changes.

The frozen check
----------------

The narrow configuration's ``[frozen]`` table starts from the base's final
DEF and keeps the ports and the pin order, which passed with 0 changes. It
does not keep ``logic``: that item failed with 10,426 changes between the
base's and the narrow outline's final layouts, each a register "whose logic
differs from" its clock gate's output on. The same item failed with 7,480
changes between the base's final layout and its own placement, where the
logic is the same by construction (the equivalence check proves the final
netlist equal to the RTL). The check reads another clock tree and other
repair behind a clock gate as changed logic, so it can't hold the refit's
logic, and listing every register under ``except`` would hold nothing. The
refit's logic is held instead by ``equiv`` against the base's synthesized
netlist, which passed 6 of 6 items.

The narrow build stitches its own scan chains. The base's order on the
narrow placement would need 721 mm of scan wire against 370 mm for the
narrow outline's own, and the scan check shifts every chain of the narrow
netlist.

Own checks on plan D's final layout
-----------------------------------

============================ ====== ============================================
Check                        Result Figures
============================ ====== ============================================
Utilization (floorplan)      pass   54.80% of the free area (11,727.8 um2)
Vt mix (final DEF)           pass   SLVT 5,784 of 58,020 cells (10.0%)
Refit pins (final DEFs)      pass   0 faults over 588 signal pins
Clock (SS and FF, both       pass   registers 319.2 to 379.5 ps at SS (skew
modes)                              60.3 ps); worst bank margin 49.9 ps at SS,
                                    19.7 ps at FF
Scan shift (final netlist)   pass   8 chains, 10,422 flip-flops, 0 wrong bits
Four-state reset run (final  pass   no control output unknown after reset
netlist)
============================ ====== ============================================

Pictures of plan D's final layout: ``pictures/014-route.png``,
``pictures/014-density.png`` and ``pictures/014-congestion.png``.

Not checked
-----------

The base outline was rebuilt to its final DEF with the new settings and came
out byte for byte the same, so its sign-off of run 012 stands; it was not
signed off again. ``make signoff`` was not run from a clean checkout with
both outlines.
