025 The narrow refit's ECO: clock buffers, skew buffers and delay cells
=======================================================================

Run 024 signed off the base, but the narrow refit failed two checks of the
sign-off command. Setup missed by 8.5 ps on a parser input, where a delay
cell drove a 13 fF wire to two ingress registers. Port skew read 193.4 ps
against the bar of 44.45 ps, because the ECO had chained five clock buffers
ahead of 58 egress pool registers. This run found the cause of each in the
ECO and changed it, until both outlines closed in the flow's reports. The
fixes landed at commit 44bae9d, and run 027 is the sign-off of the result.

Every trial ran the ECO stage alone on run 024's routed databases (commit
86ba9b6, the fourth freeze), so that only the ECO differs. Quick sign-off
runs took the slack, clocks and electrical checks of the sign-off command
(``signoff run signoff/lfib_narrow.toml --only slack,clocks,electrical``) on
the final layout of the same trial.

Causes
------

The clock chain. After routing, four clock nets of the narrow refit had
edges up to 64.9 ps at SS against the clock path limit of 60 ps. The worst
was the root net behind the clock gate of egress pool 15, whose buffer in
the middle of the die drove branches 70 um up and 70 um down. The ECO took
that buffer from BUFx16f to BUFx24, and repair then legalized the larger
cell 20 um away from its clock gate, a one-size ICG. The gate's own net
then reached 102 ps. The split that followed put its new buffer at the
centre of the far half of the loads, which for loads on both sides of the
driver, or for one far load, is next to the driver or next to the load.
Each round split the same net again, and each new buffer stood by the last.

The setup miss. Hold repair had turned a BUFx2 on the input path into an
HB1xp67 delay cell, which kept the buffer's 13 fF wire. At SS its edge was
250 ps, and sign-off's extraction read 12 ps more delay on it than the
router's, so a path that the ECO read at +3.9 ps missed by 8.5 ps.

Two later findings came out of the trials. The skew buffers that the ECO
puts ahead of registers late on their data counted only within a round, so
one crossbar register gathered four over two rounds and arrived 65.7 ps
after the mean. Sign-off holds every register to the port skew bar, since
the scan enable reaches them all. Without those buffers the same register
missed setup by 25.4 ps, and its path held two delay cells with 106 ps at
SS, left by an earlier hold repair while the register had 49.6 ps of hold
in hand. Setup repair does not touch delay cells.

Trials
------

Narrow refit, flow figures after the ECO at SS (setup) and FF (hold), and
the register farthest from the mean clock arrival at SS:

=== ============================================ ======== ======= =========== ===========================================
No. ECO change                                   Setup    Hold    Farthest    Quick sign-off
=== ============================================ ======== ======= =========== ===========================================
024 as signed off in run 024                     +1.3 ps  +9.2 ps 190.9 ps    setup -8.5 ps, port skew 193.4 ps
1   split halfway to the worst load, once per    +1.4 ps  +10.1   78.5 ps     not run: the gate's net stayed at 102 ps
    net and never behind a split buffer
2   larger clock buffer placed at once and kept  +2.7 ps  +10.1   68.6 ps     setup -8.1 ps (prs_lse[72], a delay cell on
    only within 2 um of its place                                             12.9 fF), port skew 65.7 ps SS and 48.9 ps
                                                                              TT (crossbar register), one data edge of
                                                                              415 ps (electrical)
3   a buffer after a delay cell that drives over +1.3 ps  +10.1   66.2 ps     setup +14.2 ps, hold +6.7 ps, electrical
    8 fF on a path under 30 ps of setup                                       passes; clocks not finished
4   skew buffers counted over all rounds, and    -25.4 ps +10.1   not read    not run
    taken out over 40 ps from the mean
5   delay cells on failing paths taken to        +1.5 ps  +10.0   27.5 ps     sign-off in run 027
    buffers where hold keeps 5 ps over margin
=== ============================================ ======== ======= =========== ===========================================

Trial 5 is the change that landed. The base ran the same ECO in trial 5 and
ended at +0.2 ps of setup and +5.2 ps of hold at FF, with every register
within 28.6 ps of the mean (run 024's ECO: +1.0, +5.0 and 34.4 ps). Its
ECO released one delay cell and put five skew buffers where run 024 put
six. The clock fixes never act on the base, which has no clock net over
the limit after routing.

Still open
----------

In trial 5 the ECO of the narrow refit ran its full eight rounds, as rounds
4 to 8 each took up the wires of the same two nets without a change in
slack. The figures are not affected, but the rounds cost about a minute
each.
