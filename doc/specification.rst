Sanglier-LFIB specification
===========================

Sanglier-LFIB is the MPLS label lookup engine of one packet pipe of the
carrier edge router. It takes two descriptors per cycle from the header
parser, looks up each top label in a 16K-entry label table held in eight
SRAM banks, applies the entry's action (pop, swap, push or a further lookup in
a context's label space) and hands two results per cycle to the next-hop
block. The chip carries eight of these engines. The block is one flat level,
``lfib``, closed in ASAP7 at 889 ps (1.125 GHz) at SS, 0.63 V, 100 C, and then
refitted into a narrower outline with the same RTL, function and constraints.

What the ports do, the entry formats, the exception causes, the register map
and the reset behaviour are given in *Sanglier-LFIB interface*. The pipeline,
its arbitration and admission, and the derivation of the worst-case waits are
given in *Sanglier-LFIB pipeline*. The APB crossing, the register block and
the reset lengths are given in *Sanglier-LFIB APB crossing and resets*. The
outline, macro placement, pins and power grid are derived in *Sanglier-LFIB
floorplan and power grid*. This document gives the targets, the memories, the
clocking, the timing budget and the verification and sign-off plan.

Targets
-------

=================================== ===============================================
Item                                Target
=================================== ===============================================
Core clock ``clk``                  889 ps at SS 0.63 V 100 C, 5% OCV; hold also at
                                    FF; uncertainty 27 ps setup, 8 ps hold
APB clock ``pclk``                  10 ns, asynchronous to ``clk``
Modes                               ``func``; ``shift`` (scan shift, both clocks at
                                    10 ns)
Parser ports (west)                 input and output delay 578 ps
Result ports (east)                 input and output delay 400 ps
APB ports (south)                   5 ns each way
Vt mix                              SLVT at most 35% of cells, LVT unrestricted
Outline                             a rectangle a little wider than tall, 48%
                                    starting utilization; narrow outline 55%
Routing                             signals on M1 to M7
Static IR drop                      3% per rail, label banks at 4 mW each, the
                                    smaller macros at 1.5 mW each
Latency (``res_ready`` high)        11 cycles for one pass, 9 more per further pass
Throughput                          1.5 descriptors per cycle with labels even over
                                    the banks and a quarter of descriptors on a
                                    second pass
=================================== ===============================================

The limits that sign-off compares stand in the sign-off limits file of the
level. The outline joins them once the RTL is frozen.

RTL freeze
~~~~~~~~~~

The RTL is frozen for the eighth time, at its state of commit fd4c956. The
first freeze, at commit fd491ee, ended because the project's own latency
checks failed and the bank arbiter gave the usual conflict to the new pass;
the change that followed (bank arbitration, admission and the context
table) was reviewed before its RTL was written. The second, at commit
fd1bfda, ended because one collisions seed still missed its bound, and its
review showed that the count of second passes by bank missed passes; the
count was replaced. The third, at commit 0ce3a95, ended because its review
found a burst that the count's limit of 8 still let through (row E4); the
limit became 7, which its review had named as the fix and whose layout the
flow then had to be made to close (runs 023 and 024). The fourth, at commit
985d1f4 (with the one-lane limit of waiting context reads set to 2 at commit
3bff4cd, which left the netlists at 2 and 3 lanes byte-identical), ended
because two directed runs of the worst-case waits missed their bounds (rows
F1 and F2): a fresh pass whose lane sent its retry pass left its bank
unused. The arbiter then came to resolve which retry passes win over every
lane, and admission to take the banks that grant in its own cycle from the
requests; its reviews gave rows G1 to G5 and H1 to H3. The fifth, at commit
6aed7df, ended because a directed run still missed by one cycle (row H1).
Admission then came to charge a cycle in which every pass counted on a bank
may sit out behind a pass that surely loses to a recirculated pass or a
forced bank; the change was reviewed as a trial (rows J1 to J5), and the
fix of row J3 went in. The sixth, at commit 0ecfae6, ended because four
faults were seen at the ports: descriptors transferred just after a
``res_ready`` stall took 12 and 13 cycles for one pass, a long stall let 28
descriptors in, a result could wait without bound under sustained
backpressure, and with one recirculation lane two passes took 21 cycles
under heavy recirculation (run 041). Egress now holds each place until its
result is transferred and orders results that are due by the order in
which they were written, admission stops after a stall, and with one lane
it counted every pass that might still take the lane. The pair and write
orders of egress are packed arrays, because the sign-off command's reading
of the RTL mapped them as memories, named their flip-flops apart from
synthesis and failed its RTL check on the first layouts (run 043). The
seventh, at commit 0d80a33, ended because that count held one lane's
workload at 0.673 descriptors per cycle (run 041). With one lane admission
now holds the passes that may take the lane in a token bucket on the lane's
rate, the lane load, and the 2-lane netlist is byte-identical to the
seventh freeze's (run 048). The
reasons and review
findings of the earlier changes stand in *Sanglier-LFIB design review*. A
later RTL change needs a reason from a report, a review finding or a failing
test, and its commit names that reason. The base outline that the frozen
netlist gives at 48% is 2.70 um taller than at the sixth freeze, because
synthesis gives more cell area, 6,045.9 um2 against 5,777.1 (run 044):

============ ==================== ==============
Outline      Width x height       Area
============ ==================== ==============
Die          231.66 x 193.59 um   44,847.1 um2
Core         229.50 x 191.43 um   43,933.2 um2
============ ==================== ==============

The core sits 1.08 um inside the die on every side. Every seed of the
workload, latency, collisions, burst, stall and heavy recirculation runs
meets the latency bounds at 1, 2 and 3 lanes, and so does every directed run
of the worst-case waits but two (runs 044 and 048). At one lane the
recirculation lane runs miss them, 21 or 22 cycles for two passes and up to
31 for three, after traffic whose possible second passes are all found not
made (run 050). Where label writes that hold a
recirculated pass are forced onto a busy bank, lookups take one cycle over
their bounds at 1, 2 and 3 lanes (row F3), and where a pass surely loses to the
other new lane, the bank of the pass behind it can stay unused for a cycle,
and a one-pass lookup takes 12 cycles at every lane count (row J1). The
derivation of the bounds is still not a proof: a late recirculated pass,
idle cycles that admission does not charge and a case at egress are found by
reasoning but reached by no run, and the stop after a stall does not see a
low ``res_ready`` at the edge just before a transfer (*Sanglier-LFIB
pipeline*, "Worst-case waits" and "Admission and credits"). Where one label
is shared by entry 1 of the one-pass stacks, the count of second passes by
bank holds the workload at about 1.2 descriptors per cycle at every lane
count, and a higher limit would let a single new lookup on the shared bank
break the two-pass bound (rows L1 and L2, run 049). These are listed as
pending.

``RECIRC_LANES`` is 2. Synthesis of the frozen RTL gives 38,875 cells at 2
lanes (run 044; 36,959 at the sixth freeze, and 28,333 and 41,967 at 1 and
3 lanes at the fourth, run 026). With one lane, admission's lane load lets
the workload through at 1.538 descriptors per cycle and the latency runs
meet their bounds, though the lane's queue wait is not derived (run 048) and
the recirculation lane runs miss them (run 050),
and a third lane meets every bound but adds no context reads to
the two ports (*Sanglier-LFIB pipeline*, "Results by RECIRC_LANES"), so 2 is
used. With scan, placement repair, the clock tree and port buffers, which
the planned figure of about 50,000 includes, 2 lanes place at 50,160 cells
and route at 57,264 (run 044).

Memories
--------

Every macro sits behind a wrapper module, so that the RTL names only the
wrapper.

============== ==================== ===== ====================================== =====================
Table          Macro                Count Use                                    Wrapper
============== ==================== ===== ====================================== =====================
Label table    ``fakeram7_2048x39`` 8     16K entries of 32 data bits and 7      ``lfib_label_bank``
                                          check bits; bank = index bits [2:0]
Label space    ``fakeram7_256x32``  2     256 entries by ``iface``; one copy     ``lfib_space_ram``
                                          for each new-descriptor lane
Context table  ``fakeram_256x64``   2     512 entries of 32 bits, two to a row;  ``lfib_context_ram``
                                          each copy holds the whole table and is
                                          one port of it; a write goes to both
============== ==================== ===== ====================================== =====================

The macro area by the LEF outlines is 8 x 20.33 x 166.6 + 2 x 8.36 x 42 +
2 x 16.72 x 42 = 29,202 um\ :sup:`2`. The label banks are 166.6 um tall with
every pin on one long edge: read data in the lower 68 um, write data from 70
to 138 um, address, enables and clock from 140 to 165 um.

The kit's macro views are typical only, so the constraints derate them by
10% and every figure that rests on them is an estimate. A bank read takes
218 ps from the clock, 240 ps with the derate; setup and hold at every macro
input are 50 ps, 55 ps with the derate.

Each label entry is stored with a (39,32) SEC-DED code of the Hsiao kind. The
check bit ``j`` of a word is the parity of the data bits whose column holds
bit ``j``. The column of data bit ``i`` is the ``i``-th 7-bit value with three
bits set, in increasing order, and the column of check bit ``j`` has only bit
``j`` set. A syndrome equal to a column names the bit in error. A nonzero
syndrome that matches no column is uncorrectable.

Clocks and resets
-----------------

``clk`` and ``pclk`` are asynchronous to each other. APB transfers cross into
the ``clk`` domain and back by a request and acknowledge handshake through
two-flop synchronizers, with address and data held stable while the request
is up. No other signal crosses. The constraints bound each crossing with
``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``; no clock
groups are used.

Both resets are synchronous, because the kit's scan flip-flops have no
asynchronous reset. Each raw reset passes a two-flop synchronizer first.
A core reset alone clears the lanes and queues and holds ``prs_ready`` and
``res_valid`` low. The core side of the APB crossing is reset from ``presetn``
synchronized into ``clk``, so that a core reset cannot lose an access that the
APB side has already seen acknowledged.

Clock gates are ``ICGx1`` cells behind the wrapper ``lfib_clock_gate``. The
wrapper drives the gate's test enable from ``scan_en`` and ORs the
synchronized reset into the enable, so that a register behind a closed gate
still resets.

Timing budget
-------------

================================ ===================================================
Path                             Budget
================================ ===================================================
``prs_*`` input to capture flop  889 - 578 - 27 = 284 ps, less OCV and setup; the
                                 pins land directly in flip-flops
``prs_ready`` flop to pin        284 ps likewise
``res_*`` both ways              889 - 400 - 27 = 462 ps; ``res_ready`` enables the
                                 output and skid registers, returns the places of
                                 the results it transfers to the free list and is
                                 registered for admission, and reaches no wide
                                 select
Crossbar (cycle 3)               registered grant and row, the crossbar mux and
                                 about 250 um of wire up the channel, plus 55 ps of
                                 macro setup, in about 530 ps after uncertainty
                                 and derates
Bank read (cycle 4)              240 ps of access, the wire down to the logic band
                                 and the return mux, in about 500 ps
Bank inputs, hold                55 + 8 = 63 ps at FF on every macro input pin;
                                 the crossbar's own delay counts, the bank clock
                                 branch arrives no later than the registers that
                                 launch into it, and hold buffers in the channels
                                 make up the rest
APB ports                        5 ns of the 10 ns period each way
Crossings                        one ``clk`` period of delay, ignoring clock
                                 latency
================================ ===================================================

Port budgets count from the mean clock arrival at the registers, so the
constraints take their reference from the built clock tree.

Verification
------------

The reference model (the package ``lfib_model``) computes each descriptor's
result from the table images and the rules of *Sanglier-LFIB interface*. The
self-checking testbench ``lfib_tb`` programs every table entry that it looks
up through APB, because the SRAMs start random, drives the parser and result
interfaces, and compares every result with the model by slot tag. Its runs
and what each covers are listed in the testbench section of the README.

Every run that holds ``res_ready`` high prints ``FIGURE first_pass_latency``
(the largest latency of a one-pass descriptor) and ``FIGURE recirc_latency``
(the largest (latency - 11) / (passes - 1) over multi-pass descriptors). The
workload run drives both parser lanes in every cycle with labels even over the
banks and a quarter of descriptors taking a second pass, and prints
``FIGURE desc_per_cycle`` over its measured window. The project's own scripts
repeat the workload at ``RECIRC_LANES`` 1 and 3.

Sign-off
--------

The level is signed off by the installed ``signoff`` command in both modes,
at SS and FF and at TT for power, for each outline. The design is flat, so the
command's timing is the flat timing of the block. The project's own short
scripts cover what the command does not measure: utilization over the free
area, the Vt mix, skew and insertion delay, a scan shift simulation through
every chain, a four-state reset simulation, and the pin and outline rules of
the refit.
