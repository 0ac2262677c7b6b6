042 Layouts of the seventh freeze and the ECO's last fixes
==========================================================

``make final THREADS=8``, then ``make final OUTLINE=narrow THREADS=8``, on
the RTL of the seventh freeze (commit 36ebc2b for egress; the one-lane count
of commit 69240f6 leaves the 2-lane netlist byte-identical). Synthesis gives
39,034 cells and 6,054.1 um2, against 36,959 and 5,777.1 at the sixth
freeze, so the base outline derived at 48% grows to a core of 229.50 x
191.43 um (47.83%) and a die of 231.66 x 193.59 um (44,847.1 um2). The
narrow refit's die is 223.40 x 193.59 um, a strip of 8.26 um.

First layout
------------

With the ECO of commit 3626ada the base ended at -25.2 ps (48 failing
ends) and the narrow refit at -20.7 ps (6 ends).

- In the base, the registers' clock arrivals spread to 75.4 ps from the
  mean, against the port skew bar of 44.45 ps. ``u_crossbar.table_select[2]``
  arrived 107 ps after the mean behind two skew buffers. The ECO judges a
  skew buffer against the bar on the estimated wire when it adds it, and
  only the buffers of the round; the second one here came in the last
  round, and the routed wire of the buffer, placed away from the register,
  drove 7.5 fF. The failing paths ran from the resolvers into the crossbar
  and the retry registers, with their launching registers late.
- In the narrow refit, ``scan_en`` reached the scan enables of pclk
  registers 20.7 ps late: repair had taken six of the scan enable branch
  buffers down to ``BUFx2`` with the slowest threshold voltage, and one
  drove a 17.8 fF branch. Run 039's narrow refit had four such buffers too.

Fixes
-----

Each round of the ECO (commit 2c5a291) now first takes the last skew
buffer off any register whose extracted clock arrival is past the bar, and
the last round adds none. The scan enable branch buffers are held at their
size. Repair does not resize flip-flops, because the platform's list of
cells that repair may not use names the scan flip-flops, so a flip-flop that
starts or ends a path still failing after repair goes to its super-low-Vt
twin, in the same footprint, where the path gains and hold keeps the ECO's
margin. After the last round the same swap takes the paths within 3 ps of
failing on the routed wires, which needs no new wires.

=========================================== ========================== ==========================
Layout, setup at SS in the layout flow      Base                       Narrow
=========================================== ========================== ==========================
ECO of commit 3626ada                       -25.2 ps, 48 ends          -20.7 ps, 6 ends
Skew back-out and held branch buffers       -3.7 ps, 8 ends            stopped at -18.9 ps in
                                                                       round 3
The same with 12 rounds                     -3.7 ps, 10 ends           not run
Pads at macros late on their inputs         -9.8 ps, 21 ends           not run
Swaps in each round                         0.0 ps                     +0.4 ps
Swaps within 3 ps in each round             -11.4 ps in round 7,       not run
                                            stopped
Swaps in each round, and within 3 ps after  +1.1 ps, hold +5.3 ps at   +4.2 ps, hold +10.1 ps at
the last                                    FF                         FF
=========================================== ========================== ==========================

More rounds did not move the base, whose last failing paths ran from late
leaves of the tree into the context copies, whose clock arrives early by
design. A pad at such a macro's clock pin was never kept in that run and
only moved the result, so it was not taken, and neither were swaps within 3
ps in every round, which perturbed each round's routing more.

The layouts taken are the last row. The base has 58,900 cells (8,640.4
um2, 15.4% SLVT), registers 361.8 to 422.8 ps at SS, 37.3 ps at most from
the mean, and 147 flip-flops swapped. The narrow refit has 61,332 cells
(8,685.7 um2, 21.2% SLVT), registers 299.2 to 363.5 ps at SS, 37.5 ps at
most from the mean. Both route with 0 violations. The sign-off command's
timing group on the base passed its slack, corners, parasitics and
electrical checks (stopped before its clock checks, since the whole
sign-off followed). The pictures are ``runs/pictures/042-route.png`` and
``runs/pictures/042-narrow-route.png``.

The ECO's new extraction block repeats the shape of the final report's in
``flow/finish.tcl``, as the project's duplicate check notes; it was left as
it is, since the layouts above were made with it.
