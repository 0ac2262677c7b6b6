010 Sign-off of the first routed base
=====================================

The sign-off command ran on three builds of the routed base (*Routing of the
base outline*), each from the placement of run 005 and the synthesized
netlist that it was placed from, with a copy of ``signoff/lfib.toml`` that
points its files at the build. The slack, electrical and clock checks came
first; the whole run came once these were nearly clean.

================================ =============== =============== ===============
Check                            803 gate copies No copies,      Three ECO
                                                 one ECO round   rounds
================================ =============== =============== ===============
Setup, worst                     -51.6 ps        +9.5 ps         +10.2 ps
Hold, worst                      -13.7 ps        -3.6 ps         +1.2 ps
Setup ends missed                251             0               0
Hold ends missed (FF)            44              10              0
Slew, pins over 320 ps (SS)      206             7               2
Port skew, SS                    66.4 ps (15)    passes          passes
Routing rules, shorts            not run         5, 1            6, 2
================================ =============== =============== ===============

Port skew counts every register, since ``scan_en`` is timed into each one in
``func``; the limit is 44.45 ps (5% of the period).

Whole run
---------

The whole run on the third build (``-j 4``, 35 minutes, 8.8 GB for the
command itself) passed 21 checks, among them ``slack``, ``clocks``,
``equiv``, ``parasitics``, ``drc``, ``power`` (83.0 mW) and ``ir``, and ended::

  SIGNOFF FAIL lfib_dev (not signed off): 21 passed; failed: gatesim, rtl, structure, crossings,
  routing, lvs, electrical, record

================ ======= ===================================================================
Check            Result  Failing items and cause
================ ======= ===================================================================
electrical       FAIL    Two scan-in pins of the egress pool at 572 and 448 ps, behind repair
                         buffers whose wires detour through the east column; six ports
                         (``apb_penable``, ``apb_psel``, ``presetn``, ``prs_valid[0]``,
                         ``res_ready`` and one more) meet logic without a buffer, as they
                         already do in the placement
routing, lvs     FAIL    Three M4 spacing and two M4 short markers where a small table's
                         bottom corner pin meets the table below (one net to VSS); one M6
                         short between two nets that the ECO routed at the east edge of
                         bank 7
rtl              FAIL    The final netlist is equal to its synthesized netlist (``equiv``),
                         but the RTL has moved on since that synthesis
structure        FAIL    66 unread inputs, and an ``[[allow]]`` entry that matches nothing,
                         on the RTL of commit c10907d
crossings        FAIL    87 crossings with no ``[[crossing]]`` entry in the configuration
gatesim          FAIL    ``test=collisions,seed=2`` fails the 11-cycle bound in the
                         synthesized netlist and the final one alike
record           ERROR   The copy of the configuration has no row in ``runs/signoff.csv``
================ ======= ===================================================================

DRC ran on 92 of the die's 460 windows, with 92,263 markers in the 17 rules
that stock blocks break set aside, so the GDS merge of ``flow/gds.py`` holds
the cells, wires and vias as the deck reads them. An earlier whole run, on the
route after one ECO round, stopped in five checks at the netlist reader,
since a branch buffer and its net shared a name; the nets are now named apart.

Not checked
-----------

The whole run used the synthesized netlist of the placement, not that of
the present RTL, so ``rtl``, ``structure``, ``crossings``, ``gatesim`` and
the function checks judge an older design. The narrow outline was not run.
