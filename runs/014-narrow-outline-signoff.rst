014 Narrow outline planned for its own widths, to sign-off
==========================================================

The narrow outline was laid out again from the frozen netlist of run 012
(commit daf4e92), on the base's final database of that commit, with 6
threads. The refit strip is 8.59 um, (13,402.2 / 8) / 194.67 um on the site
grid, which leaves a core of 220.91 x 194.67 um, 54.79% of the free area
and an east column of 7.43 um. (Run 013 gave 7.53 um as the strip, which
was the narrow core's own eighth, not the base's.)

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

On the changed RTL
------------------

The arbitration and admission change (commit 7e98df4) and the clock path
slew limit (commit 2e6762f) came in while this run went on. The netlist
shrank to 5,743.5 um\ :sup:`2` of cells, so the base core became
229.50 x 188.46 um with a band of 20.86 um, the strip 7.94 um, and the
narrow core 221.56 x 188.46 um with an east column of 8.07 um. Plans D and
E were laid out again on that netlist, with the narrow outline's new feed
points:

==================================== ========== ======== ============= =========================
Plan                                 Global     Router   Final timing  Sign-off drop (``--only
                                     route      markers  SS / FF hold  ir``)
==================================== ========== ======== ============= =========================
D: M5 5.4 um over all small tables   no warning 0        +1.2 / +5.1   **3.39%** VDD at
                                                                       ``u_ingress.gen_lane[1]``
                                                                       ``.u_space.u_ram``
E: M5 5.4 um over the context tables no warning 0        +0.5 / +5.1   1.41% VDD, 2.27% VSS
only
==================================== ========== ======== ============= =========================

So plan D's drop on the label space tables, 2.57% before, rose past the
limit, and plan E is the committed grid (commit fca2c79). Its worst drop
lies at the band's west end under the small column, at (1.3, 17.3) um,
among the parser pins' input and hold buffers. At the new core height the
last M6 strap of VDD, not VSS, lies 9.8 um below the north edge, so the edge
strap's net is now found from the core height, and the grid stage fails if
either net's last strap lies more than half a pitch below the edge (commit
0fe9888).

``make signoff`` on a clean clone of fca2c79
--------------------------------------------

That commit also holds the context write change (commit 0784a69). The base
signed off but for one check::

  SIGNOFF FAIL lfib (not signed off): 26 passed; failed: ir
  error drop/VSS: power.sources: ['M7', 2.08, 192.78] lies on no wire of VSS

The base's feed points were still those of the 194.67 um core, so a VSS row
lay above the shorter core; they were written again from ``make ir-drop``
(commit 0ae9d90). The own clock check failed on the base too, at 65.7 ps
against the clock path slew limit of 60 ps at
``clkbuf_leaf_14__10025_/A`` (SS), which belongs with the tree's own work.

The narrow outline failed ``lvs`` and ``parasitics`` with 2,223 open nets,
and ``slack`` from the same cause::

  fail opens: 2223 of 53975 nets open: _12890_ (rebuffer2812/A on M1 at
  143.280 66.726 um does not reach _40108_/A), ...

In the ECO's fifth round, setup repair kept no change but still dropped the
wires of those nets (``GRT-1347``), and the round counted only nets whose
pins had changed or moved, so it routed nothing and stopped. The ECO now
also counts a net that has lost its wire (commit d89a0b0). With that, the
same routed database came out of the ECO with no open net and hold met
(+5.1 ps at FF), but setup 18.9 ps short at SS on parser ports::

  prs_valid[0] -> u_ingress.gen_lane[0].write_pointer$_DFFE_PP_  -17.6 ps

The capture register stood at (190.0, 156.6) um, in pin channel 3, against
(67.7, 7.8) um in the base: the new admission registers
(``u_ingress.arrive_bank``, ``write_pointer``) take the parser inputs
through logic and also feed the bank side, and in the narrow outline the
placer drew them up the channels. Eight inverters of repeaters carry the
input there, and the register's clock arrives 56 ps before the tree's mean,
from which the port budget counts. No floorplan setting moves a register
that the logic pulls two ways; the parser inputs are meant to land in
flip-flops at the pins.

On the RTL of commit fd1bfda
----------------------------

The narrow outline was laid out once more at commit d89a0b0, with the
admission change of fd1bfda and the ECO's fix. It placed at +10.7 ps
(``u_ingress.arrive_count[2]`` to ``u_ingress.prs_ready``), with the own drop
at 2.54% on VDD in the east column and 2.80% on VSS at the band's west end.
Routing left 0 violations and -40.4 ps on the egress paths, which the ECO's
five rounds took to +0.1 ps at SS, with hold 0.6 ps short at FF on three
parser ports into ``u_ingress.gen_lane[1].gen_entry[0].stored``. Sign-off's
own extraction passed where the flow's missed::

  PASS  lvs          7 of 7 items passed
  PASS  routing      5 of 5 items passed
  PASS  electrical   13 of 13 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  slack        36 of 36 items passed

with +0.97 ps of setup at SS and +1.5 ps of hold at FF, and 0 router
violations. The drop check (``--only ir``) passed as well, at 1.77% on VSS
(12.4 mV at the band's west end, (1.3, 17.3) um) and 1.37% on VDD.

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

The base outline was rebuilt to its final DEF with the new settings on the
frozen netlist and came out byte for byte the same as in run 012. No ``make
signoff`` of both outlines has passed from a clean checkout: the one on
fca2c79 stopped on the base's stale feed points and the narrow outline's
open nets, both mended since, and on the base's clock slew, which is the
tree's own work. The RTL then changed again. On fd1bfda the narrow outline
ran only the sign-off checks named above, not the whole command, so its
bench, mutants, DRC and record wait for the next ``make signoff``. The
timing margins on that RTL, about 1 ps each way, are too thin to expect from
another placement.
