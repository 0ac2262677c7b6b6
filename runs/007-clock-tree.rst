007 Clock tree with a branch up each macro channel
==================================================

``make cts`` (``flow/cts.tcl``) builds the tree on the placement of run 005
(RTL of commit c10907d, flow of commit e693dd9, seed 1), with the SS and FF
libraries loaded together. The register tree is the tree builder's, from the
clock pin at the middle of the south edge. The twelve macro clock pins are
taken off the clock net before it is built and then hung on it by branches of
our own: one up the west channel for each small table, and one up each bank
channel for its pair of banks. The constraints are then read again with the
tree in place, so that the port budgets count from its mean arrival, and
setup and hold are repaired at both corners in ``func``.

Result
------

====================================== =========================
Figure                                 After the tree and repair
====================================== =========================
Setup, SS                              +15.0 ps, no failing end
Hold, SS and FF                        +10.3 ps, +10.0 ps
Register latency, SS                   279.8 to 313.9 ps, mean 297.8
Register latency, FF                   169.7 to 207.0 ps, mean 187.3
Farthest register from the mean        18.0 ps (SS), 19.7 ps (FF)
Tree buffers                           1,710, and 47 in the branches
Standard cells                         55,616 (8,410.4 um2), 48,270 placed
Run time, peak memory                  about 2 min, 1.6 GB on 8 threads
====================================== =========================

Every bank and small table clock pin arrives ahead of the earliest register
that launches into it, by 9.1 to 31.5 ps at SS and 1.7 to 9.2 ps at FF, and
ahead of the mean of those registers by 20 to 45 ps at SS and 14 to 21 ps at
FF (``cts_clock.txt``). Hold at FF on every macro input meets 63 ps with
11.5 to 64.3 ps to spare (``cts_macro_hold.txt``).

Branches
--------

Each branch has a buffer beside the tree net that feeds it, pads of
``BUFx2`` there as needed, a ``BUFx12f`` at most every 60 um up the channel,
and a ``BUFx12f`` beside each clock pin. The tap is the latest net of the
tree ahead of every clock gate that still brings the macro pins in no later
than their earliest launching register less 5 ps at both corners, found by
trying nets and measuring. Three points decided the form:

- With the branch wire hung straight on the tree net, the mean register
  latency rose by 27 ps and the spread from 26 to 52 ps on an earlier
  placement (46,489 synthesized cells), since the tree nets carried 60 to
  130 um of branch wire. The buffer at the tap keeps that off the tree: the
  mean now rises by 4 to 6 ps.
- Left to the legalizer in the full channels, branch buffers landed up to
  22 um from their places, and the top buffer of bank pair 6 and 7 drove
  54 fF of wire and pins with a 65 ps edge at FF. Each branch buffer is now
  put on the nearest free site and fixed there, and the other cells move
  round it.
- Setup repair moves the launching registers by a few ps, so after it each
  branch gives up pads or takes an earlier tap until it meets the targets
  again, now without the 5 ps margin.

The tree's cells are held (``dont_touch``) once it is built. Scan enable is a
timed input of every flip-flop in ``func``, so every register counts as a
port register for sign-off, which holds each to 44 ps (5% of the period) of
the mean arrival. With the tree free, one hold repair on the earlier
placement moved registers to 242 to 357 ps at SS, 73 ps from the mean; held,
they stay within 20 ps.

Clock gate enables
------------------

On the earlier placement, the first tree left the clock gates' enable paths
272 ps short before repair and 105 ps after::

  u_recirc.gen_half[0].head[0]/CLK     326.0 (clock network delay)
  u_recirc.gen_half[0].gen_entry[11].u_gate.gate/ENA   arrival 1035.8
  u_recirc.gen_half[0].gen_entry[11].u_gate.gate/CLK   111.6 + 889, setup 49.9
  slack -105.1

Each gate clocked 30 to 170 registers over the whole die, so the tree put it
three to five levels up with 150 to 210 ps below it. Such a gate now gets a
copy for each group of its registers (``tree(gate_span)``), placed among
them, if its enable has less than 150 ps of slack on ideal clocks
(``tree(gate_slack)``). Repair at normal effort still left these paths short,
so the stages after placement set high effort and price area at 20% for 1% of
period (``tools/route_settings.tcl``).

===================================== ============ ============ ======= ============
After the tree and repair             Setup        TNS          Ends    Route
===================================== ============ ============ ======= ============
Earlier placement, no copies, normal  -104.1 ps    -14,980 ps   794
Earlier placement, no copies, high    -45.3 ps     -329 ps      34
Earlier placement, copies, high       +9.3 ps      0            0
This placement, 803 copies, high      +2.9 ps      0            0       4,812 left
This placement, no copies, high       +15.0 ps     0            0       6 left
===================================== ============ ============ ======= ============

On the RTL of commit c10907d every enable has 171 ps or more on ideal clocks,
so no gate is copied. Copied regardless of slack, as the first version of the
script did, 803 copies spread their enables over the die, and detailed
routing could not close the west column (*Routing of the base outline*).

Hold repair may use the ``HB`` delay cells, which the platform bars elsewhere:
4,074 hold buffers against 5,623 without them on the earlier placement. It
mends misses only (``-hold_missed_only``): by default it also padded every
end that met hold narrowly.

Not checked
-----------

The tree was not tried on the RTL of commit 5922e30. ``make check-clock``
was not run on this tree.
