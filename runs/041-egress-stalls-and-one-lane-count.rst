041 Results held by stalls, the egress order and one lane under heavy recirculation
===================================================================================

Four faults of the RTL of the sixth freeze were found at the ports, and each
is now a run of the project testbench that fails on that RTL and passes on
the seventh freeze (commits 36ebc2b and 69240f6).

- A descriptor transferred just after a ``res_ready`` stall took up to 13
  cycles for one pass. Admission counted the egress places, the lane buffers
  and its own counts, but not the results that a stall leaves waiting in
  egress, which then leave two per cycle ahead of the newer ones.
- A 100-cycle stall let 28 descriptors in, and STATUS read 28. A place went
  back to the free list one cycle after its result moved to the output or
  skid registers, so the four results held there owned no place.
- Under sustained backpressure one result waited for thousands of cycles.
  The count of cycles left stops at 0, equal counts went to the lower
  place, and the free list hands out the lowest places first, so the low
  places kept refilling with newer results that were due as well.
- With ``RECIRC_LANES`` 1, two-pass descriptors took 21 cycles under heavy
  recirculation. The one lane's queue drains one pass per cycle while up to
  three join it, and admission bounded neither the passes that may still
  need the lane nor the third passes that come back from it.

Fixes
-----

Egress keeps the place of each result in the output and skid registers and
returns it at the edge that transfers the result. A registered write-order
bit for each pair of places breaks ties between equal counts, so a result
that is due is passed only by results written before it. Admission stops
while ``res_ready`` was low at the last edge or while egress holds more than
8 results, both from registers (*Sanglier-LFIB pipeline*, "Egress" and
"Admission and credits"). A limit of 8 or 12 without the ``res_ready`` term
still gave 12 cycles after a stall of 4 edges, because the count is three
edges old, and a limit of 6 alone met the stall run at 2 lanes but cost up
to 0.031 descriptors per cycle on the workload.

With one lane, admission counts every pass that may still take the lane
and stops above 5, less the transfers that it cannot see yet. A pass then
finds at most three ahead of it in the queue. Limits of 8 and 10 gave 1.105
and 1.276 descriptors per cycle, but queue waits of 5 and 6 cycles, beyond
one pass's slack, and 10 reached 20 cycles for two passes, so neither was
taken. At 2 and 3 lanes synthesis gives byte-identical netlists before and
after this count.

Runs
----

``make bench-stalls`` (seeds 1 to 3) and ``make bench-heavy`` (seeds 1 to 10),
each at ``RECIRC_LANES`` 1, 2 and 3.

================================================ ======================== ====================
Figure                                           Sixth freeze             Seventh freeze
================================================ ======================== ====================
``stall_latency``, results over their bound      15, 13, 10 (1 lane);     0 at every lane
                                                 16, 11, 13 (2 lanes);    count
                                                 16, 11, 12 (3 lanes)
``stall_latency``, one pass                      up to 13 cycles          10 cycles at most
``stall_status``, descriptors in flight, STATUS  28, 28                   19 to 20
``stall_order``, most results passing one        1,628 to 2,550           10 to 14
``heavy_recirc`` at 1 lane, worst 1, 2, 3 passes 11, 21, 29 (seeds 4, 8,  10, 17, 24
                                                 9 and 10 miss)
``heavy_recirc`` at 2 and 3 lanes                within the bounds        at most 11, 19, 26
Workload at 1 lane, descriptors per cycle        1.421                    0.673 (0.663 to
                                                                          0.679 over seeds 1
                                                                          to 10)
Workload at 2 lanes, seeds 1 to 10               1.542 to 1.582           1.560 to 1.582
================================================ ======================== ====================

``stall_status`` passes on the new RTL mostly because admission now stops
within three cycles of a stall, and holds 19 or 20. The place rule is
therefore not checked alone by this run. At one lane ``forced_write`` now
meets its bounds, but only because the lower admission rate forces 1 or 2
writes per seed onto a bank that a pass asks for, against 4 to 7 before;
the term stays open. Every other step of ``make bench-waits``,
``bench-seeds``, ``bench-burst``, ``bench-lanes``, ``bench-verilator`` and
``bench-xstate`` gives the results that it gave before, the listed misses
included.

Synthesis at 2 lanes gives 39,034 cells and 6,054.1 um2, against 36,959 and
5,777.1, mostly the 276 write-order bits and their selects. The count of
lane passes adds 197 cells at one lane (28,407 to 28,604, measured without
the egress change).

Function checks
---------------

``signoff run signoff/lfib.toml -j 4 --only design,bench,mutants,coverage``
on a clone of commit 69240f6 passed design, bench (12 runs, workload 1.574),
coverage (99.53% of lines, 99.38% of branches, with the same two branches
missed as in run 039) and mutants: 26 of 30 caught over all modules with one
set aside, and 17 of 20 in control logic. The survivors are the two answered
before as equivalent (9, 29), two in the new write order (28, 95), a bit of
the cycles left at egress (98) and a clock gate held open (100).
