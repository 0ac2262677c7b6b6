Design review
=============

The plan was reviewed before design work started, by reading the
requirements and the plan and working concrete cases through it. A second
reading of the plan added two cases (S1 and S2). Each row gives the failing
case, its severity, the fix, and the test or run that covers it. A row stays
open until that test or run has passed on the design as it stands.

The change to bank arbitration, admission and the context table after the
first RTL freeze was reviewed the same way before its RTL was written, from
the requirements and the changed sections of *Sanglier-LFIB pipeline* and
*Sanglier-LFIB interface*. Rows A1 and A2 are the findings that started the
change, rows C1 to C5 are the faults that its review showed, and rows C6 to
C8 are the faults that a second review found in the context write rule that
the RTL took in place of the fix of C4.

The change to the count of second passes by bank after the second freeze
was reviewed in the same way, first in an earlier form (a limit of 6 and a
stop of admission during context writes) and then as taken. Rows D1 to D5
are the faults of the first review and rows E1 to E5 those of the second.

Rows F1 to F3 come from directed runs of the worst-case waits that no run
had reached (``make bench-waits``, tests named in *Sanglier-LFIB testbench*).
Row F3 came from a run written to reach the one branch of the arbiter that
coverage missed.

The change to bank arbitration and admission that answers row F1 was
reviewed in the same way before its RTL was taken, first as a two-step
arbiter (rows G1 to G5) and then as the exact arbiter with admission's
same-cycle count taken from the requests (rows H1 to H3). The charge in
admission that answers row H1 was reviewed as a trial before the sixth
freeze (rows J1 to J5), and the label write in the slot of the pass that
reads it, tried for row F3 and not taken, in the same way (rows K1 to
K4).

The second-pass load, a token bucket on each bank's rate tried after the
eighth freeze for traffic whose one-pass stacks share one label in entry 1,
was reviewed in the same way, alone (rows L1, L3 and L4) and beside the
count of second passes by bank with a limit of 11 (row L2). Row L5 comes from
the trial's own search of the load's states. The trial was not taken (run
049).

Rows M1 and M2 come from the recirculation lane runs, which one lane's
lane load fails, and from the forms of one-lane admission tried against
them (run 050).

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 28 18 7

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - R1
     - The bank-side registers added a stage that the pipeline table did not
       count, so one pass took 9 to 10 cycles and left 1 to 2 for waits.
     - high
     - Arbitration in cycle 2 on label bits [2:0]; the crossbar drives the
       macro pins from the registered grant in cycle 3; the result flops
       load straight from the action stage when egress is empty. One pass
       is 8 cycles, each recirculation 6 more.
     - Bench runs ``latency`` and ``collisions`` (exact 8, 14 and 20
       cycles uncontended); the latency figures of every run with
       ``res_ready`` high.
     - closed (bench at ae82e65)
   * - R2
     - Three or more requests on one bank (a table write, two
       recirculations and a new lane) made the last wait 3 to 5 cycles;
       in-order lanes inherited the losses ahead; with every label on one
       bank latency grew without bound.
     - high
     - Per bank: table access, then recirculation, then new requests,
       oldest first in each class. A losing request leaves the lane for a
       retry register. Admission knows each waiting request's bank and
       lowers ``prs_ready`` before a backlog can break a bound. Egress is
       earliest deadline first. The worst case is derived per
       ``RECIRC_LANES`` value in the specification.
     - Bench runs ``latency`` (every label on one bank, one label back to
       back, context bursts) and ``collisions`` with seeds 1 and 2 (table
       writes on busy banks); the workload and latency runs at
       ``RECIRC_LANES`` 1 and 3 (``make bench-lanes``).
     - open: after the changes to arbitration and admission (rows A1 to
       E5) every workload, latency and collisions run meets its bounds at 1,
       2 and 3 lanes on seeds 1 to 10 (runs 024 and 026), but the directed
       runs of rows F1 and F2 miss at every lane count; one lane misses its
       throughput (row C5)
   * - R3
     - A recirculated descriptor read context 37 one cycle after an APB
       write to entry 37 was posted, and used the old label space.
     - high
     - The recirculation path compares its context number with a posted
       context table write and holds on a match; the write is served
       first.
     - Bench run ``collisions`` (recirculation to context 6 in each cycle
       around a write to it); an assertion in the RTL that no recirculated
       read is issued against a matching posted write.
     - closed (bench at ae82e65)
   * - R4
     - A new request lost arbitration while the next descriptor's label
       space entry was only on the macro output, so the held descriptor
       used another interface's space.
     - high
     - Every table read's data is registered in the cycle after its read,
       before any point that can stall.
     - Bench run ``collisions``: a lost arbitration with a different
       ``iface`` directly behind, and a lost recirculation with a different
       context behind.
     - closed (bench at ae82e65)
   * - R5
     - A core reset in mid-APB-read cleared the acknowledge and response
       after the APB side had caught the acknowledge, so the read returned
       0 with no error; a write reported as an error was executed later.
     - high
     - The core side of the crossing is reset from ``presetn``
       synchronized into ``clk``. While the core is in reset it answers
       each request with an error bit in the held response.
     - Bench run ``core_reset``: a core reset in each ``clk`` cycle of a
       read and a write crossing, each followed by an access in the first
       cycle after the reset ends.
     - closed (bench at ae82e65)
   * - R6
     - Base 2000, limit 1000, label 500 passed the range check and the
       index wrapped into another space; label counts 5 to 7 and a context
       entry on the bottom label were unhandled.
     - medium
     - Exception on a row carry past 2047, on a label count of 0 or above
       4, and when no label is left for the next pass.
     - Bench run ``exceptions``: one directed case each.
     - closed (bench at ae82e65)
   * - R7
     - With ``scan_en`` held at 1, gated registers went untimed in shift
       and got no hold repair; a register behind a closed gate kept its
       random start value through a synchronous reset.
     - medium
     - The flow's constraints leave ``scan_en`` free; only the sign-off
       ``shift`` mode sets it. The clock gate wrapper ORs the synchronized
       reset into the enable.
     - Sign-off in ``shift`` at FF; bench run ``both_resets`` from a
       random start; the four-state reset simulation (``make
       bench-xstate``).
     - closed on run 012 (+2.1 ps of hold in ``shift`` at FF, +4.75 ns of
       setup) and again on run 016 (+2.0 ps and +4.72 ns); the bench and
       four-state runs pass
   * - R8
     - The outline left out macro halos, so 48% came out near 63%; the
       refit strip was taken as 8 um where the free area gives about 10.
     - high
     - Core = macros + halos + cells / 0.48; the strip is derived from the
       free area; the east logic column is about 16 um.
     - The utilization script on both outlines: 48% and 55%, each within
       one point.
     - closed: 47.87% and 54.81%
   * - R9
     - The first logic band (about 28 um deep) held the lanes at 84%
       density in the base and 110% in the narrow outline.
     - high
     - A band about 40 um deep; each pair's crossbar slice, return muxes
       and SEC-DED at the foot of its channel; densities stated for both
       outlines.
     - Placement density and congestion maps of both outlines, committed
       with the run records.
     - closed on runs 016 and 017 for density, with the band shallower than
       planned: it is 16.2 um of core deep, not 40, because the synthesized
       cell area (5,744 um2) is below the plan's 8,000 and the core is
       derived at 48%; at placement the band holds 68.2% of its area in
       cells in the base and 74.2% in the narrow outline (84% and 110% in
       the finding), the channels 59.8 to 69.6% and 49.4 to 73.2%, the east
       column 39.2% and 77.6%. Density and congestion pictures of both
       routed outlines are in ``runs/pictures`` (016 and 017). The refit
       of run 018 starts from the base's repaired logic, and its band holds
       85.2% at placement, its channels 45.3 to 74.0% and its east column
       65.8% (run 019, commit 3330e09); it routed with no violation and met
       setup by 5.8 ps and hold by 1.2 ps at sign-off (pictures 018)
   * - R10
     - Hold at every fakeram pin needs 63 ps at FF, and a bank clock
       offset built at SS shrinks at FF: about -14 ps before OCV.
     - medium
     - 63 ps budgeted; the crossbar delay counts; the bank clock branch
       arrives no later than the launching registers; hold buffers in the
       channels, counted in the cell budget.
     - FF hold report on every bank pin after the clock tree.
     - closed on run 007: 10.8 to 55.3 ps to spare at FF
   * - R11
     - 293 parser pins did not fit 25 um of west edge on M4 alone.
     - medium
     - West pins on M4 and M6 beside the 40 um band, above it on M6 if
       needed, with the wire counted in the 284 ps budget.
     - The floorplan check script: pin sides, layers and the refit's pin
       rules.
     - closed: refit check on 588 pins (run 006)
   * - S1
     - Every first label names context 0, two descriptors a cycle. All
       second passes need one context table half, which serves one read a
       cycle, so with admission watching only bank backlog the last of 14
       to 24 admitted descriptors took 21 to 26 cycles against 20.
     - high
     - Admission charges every further pass that a stack allows, on the
       context table and on that pass's bank, until the final action is
       known.
     - Bench run ``latency`` (every first label names context 0), at
       ``RECIRC_LANES`` 1, 2 and 3; the throughput figure at each value.
     - closed at 2 lanes: with the context table whole in each copy, bursts
       on one context and on distinct contexts of one low bit meet 20
       cycles on latency seeds 1 to 10 (bench of 7ed8407 on fd1bfda); 1
       lane misses (``bench-lanes``)
   * - S2
     - For the stack A, B, C, a swap of A to X in one pass and a context
       entry for A followed by a swap of B to X gave the same result
       (swap, one label X), so the receiver could not tell whether to
       remove one entry or two.
     - medium
     - The result's op field gives the number of stack entries removed,
       which is the number of passes; the push count tells pop, swap and
       push apart.
     - Bench run ``exceptions`` with both stacks; the reference model
       checks ``res_op``.
     - closed (bench at ae82e65)
   * - A1
     - A recirculated pass arbitrating in its cycle 8 at cycle t (stamped
       t - 8, due t + 1) met a new pass in its cycle 2 (stamped t - 2, due
       t - 2) on one bank, and the earliest-due arbiter granted the new
       pass. In the usual conflict the arbiter favored new passes, where
       the requirements ask for one that favors recirculation.
     - medium
     - A recirculated pass goes before a new pass in its first arbitration
       cycle (cycle 2, all of its slack left); otherwise the earliest due
       pass goes first, recirculation first on ties.
     - Bench: a directed case of this conflict in run ``latency``; a
       monitor in the workload that counts same-cycle conflicts on one
       bank by the class granted.
     - closed: in the workload the monitor counts 128 such conflicts
       granted to the recirculated pass and 0 to the new pass (3 and 175
       before the change); the directed case passes on every bank
   * - A2
     - Latency misses of the first frozen RTL: ``collisions`` seeds 3 and 5
       took 12 cycles for one pass (two recirculated passes still on their
       way to the bank left it idle and then went ahead); seeds 6 and 7
       took 21 for two (a bank-only match with a posted write gave the
       cycle to the write); two-pass bursts on distinct contexts of one
       context half took 21 to 22; one recirculation lane gave 10.00 per
       further pass.
     - high
     - Admission counts passes on their way to each bank; a fresh
       recirculated pass withdraws only on a full-row match; the context
       table is held whole in each macro, so both ports serve any context.
     - ``make bench-seeds`` (workload, latency and collisions, seeds 1 to
       10) and ``make bench-lanes``.
     - closed at 2 and 3 lanes with the count of rows D1 to E5: workload,
       latency and collisions meet 11 and 9 on seeds 1 to 10 (and
       collisions on seeds 11 to 20) with 1.580 to 1.621 descriptors per
       cycle (run 021); one lane misses its throughput (row C5)
   * - C1
     - A recirculated pass withdrawn at cycle T on a full-row match with a
       posted label write stayed off its bank while new passes took it
       from T + 1 to T + 4; the write went at T + 5, the pass at T + 6, and
       the descriptor took 21 cycles for two passes.
     - high
     - A posted label write that holds a recirculated pass takes its bank
       in the next cycle ahead of every pass, and admission charges that
       bank from the posting until the write is issued.
     - Bench run ``collisions`` (label writes to the entry of a waiting
       recirculated pass on a busy bank), all seeds.
     - closed: no collisions seed of 1 to 10 misses in this case (bench of
       7ed8407 on fd1bfda); on 0ce3a95 every seed meets its bounds (run 021)
   * - C2
     - The context write became a read-modify-write of a row (the macro has
       no write mask). With port 0 busy in every cycle it waited for the
       stream to drain, and a pass held by it finished at 24 cycles for two
       passes.
     - high
     - A posted context write takes port 0 for its read in the next cycle
       and both ports for its write in the cycle after, ahead of the queue;
       the two cycles are counted in the context wait; the admission stop
       applies to each half of the access.
     - Bench run ``collisions`` (context writes during a recirculation
       stream), all seeds.
     - closed: no collisions seed of 1 to 10 misses in this case (bench of
       7ed8407 on fd1bfda); on 0ce3a95 every seed meets its bounds (run 021)
   * - C3
     - Admission counts taken a cycle earlier left two more new passes out
       of the decision, and a descriptor took 12 cycles for one pass.
     - medium
     - The bank bits of the descriptors in the ingress buffer and of the
       last transfers, all register outputs, join the bank counts in the
       final AND of the ready logic.
     - Bench run ``latency`` (every label on one bank), all seeds.
     - closed: latency seeds 1 to 10 meet 11 cycles (bench of 7ed8407 on
       fd1bfda)
   * - C4
     - A pass holding a context word read before a context write was posted
       (fresh stage or retry register of a recirculation lane) would have
       looked up with the old entry while the write was posted.
     - medium
     - A posted context write is compared with the context numbers held in
       the recirculation lanes; a matching pass returns to the head of the
       queue and reads its context again after the write.
     - Bench run ``collisions`` (a context write posted while a pass of
       that context waits in a lane); the RTL's assertion that no
       recirculated read is issued against a matching posted write.
     - closed, with the fix of C6 to C8: no collisions seed misses in this
       case, and no RTL assertion fires in the Verilator runs, which now
       build with assertions
   * - C5
     - With one recirculation lane the second context port has no lane to
       fill, so limits set for two reads per cycle would admit bursts that
       one lane cannot serve in time.
     - low
     - The context limits follow min(2, ``RECIRC_LANES``) reads per cycle.
     - ``make bench-lanes`` at 1 and 3 lanes.
     - open: with one lane and a limit of 2 waiting reads, every latency,
       collisions and burst run meets its bounds on seeds 1 to 10 (with 3,
       collisions seeds 3, 7 and 8 missed), but the workload gives 1.396 to
       1.454 descriptors per cycle, so one lane is not used
       (``bench-lanes``, signoff/pending, run 026)
   * - C6
     - A retry pass of a recirculation lane that held the old word of a
       context being written was resolved again one cycle later and left
       its bank idle in the posting cycle, so a new descriptor admitted
       around it took 12 cycles for one pass.
     - high
     - A matching retry pass is resolved on the posted word by its own row
       adder, from registers, and asks for its bank in the posting cycle.
     - Bench run ``collisions``: a context write at 28 clk offsets of
       one-bank traffic, each one-pass result within 11 cycles.
     - closed: no collisions seed of 1 to 10 misses in this case (bench of
       7ed8407 on fd1bfda); on 0ce3a95 every seed meets its bounds (run 021)
   * - C7
     - A fresh recirculated pass that stayed in its lane while a context
       write held both ports got no read and would have looked up with
       another context's word.
     - high
     - Each recirculation lane keeps its pass's context word in a register,
       loaded from the posted-word mux; a pass that stays uses it, and
       second reads in recirculation lanes are gone.
     - Bench run ``collisions``: passes on a neighbouring context of the
       same row and on another row return their own entries during the
       write.
     - closed, with the limit that the memory model returns the old row
       during a write, so a fault on the same row's neighbour would not
       show in simulation (testbench notes)
   * - C8
     - The posted window of a context write was not defined, so a pass
       that read its entry in the posting cycle could use the old word
       while the write was posted, and "done" could mean 3 cycles.
     - medium
     - The window is the read cycle and the write cycle, both copies
       written at the close of the second; in the first, reads are
       compared with the table access address itself, and every lane
       register is compared in both.
     - Bench run ``collisions``: a pass granted once the write is posted
       must show the new page.
     - closed: no collisions seed of 1 to 10 misses in this case (bench of
       7ed8407 on fd1bfda); on 0ce3a95 every seed meets its bounds (run 021)
   * - D1
     - The count of second passes by bank did not see the transfers of the
       decision's own cycle, so with a limit of 6 (and of 7 before) eight
       descriptors of four cycles, each with entry 1 on bank 0, passed,
       and eight second passes can then meet on bank 0 with deadlines over
       four cycles.
     - high
     - Every possible second pass is counted on its bank from the cycle
       after its transfer until its first pass is read, where the bank
       count takes it over; the decision leaves room for two transfers in
       its own cycle while ``prs_ready`` is high; the limit is 8, and the
       RTL asserts that no bank holds more.
     - ``make bench-seeds`` (seeds 1 to 10 of workload, latency and
       collisions); ``make bench-second-count-broken``, where the
       assertion fires on a copy that leaves no room for the decision's
       own cycle.
     - closed: the count is exact, and with the limit of 7 that row E4
       asked for every seed meets its bounds (runs 023 and 024)
   * - D2
     - The windows of second and third passes and the context charges miss
       the decision's own cycle too: at 2 lanes ten three-pass descriptors
       passed in five cycles against a third-pass limit of 6, and the
       context charges reached 20 against 18.
     - medium
     - *Sanglier-LFIB pipeline* states what these limits hold (up to 8
       descriptors in a window over four cycles, the context charges up to
       their limit plus 8), and the context queue term rests on runs.
     - ``make bench-seeds`` and ``make bench-lanes``.
     - open: the context queue term is not proved
   * - D3
     - Traffic whose stacks all carry one label in entry 1 puts every
       possible second pass on one bank, and admission held it at about
       1.33 descriptors per cycle, under 1.5.
     - low
     - None in the design, since the specification's workload spreads its
       labels over the banks; the figure is stated in *Sanglier-LFIB
       pipeline* and the integration notes.
     - The workload run on a copy of the bench with label 0 in every entry
       below the one looked up (run 021).
     - closed as stated: with the count taken, the workload with label 0
       below the looked-up entry gives 1.335 to 1.369 descriptors per
       cycle, against 1.581 to 1.597 with the old window (runs 019 and
       021), and 1.209 to 1.235 with the limit of 7 (run 023)
   * - D4
     - The plan's results described the RTL before the change, and the
       change reopens both signed-off outlines.
     - medium
     - Results measured again at 1, 2 and 3 lanes on the changed RTL; both
       outlines rebuilt and signed off from one ``make signoff``.
     - ``make bench-seeds``, ``make bench-lanes``, ``make signoff``.
     - closed: results of run 021 in *Sanglier-LFIB pipeline*; both
       outlines rebuilt and signed off from one ``make signoff`` (run 022)
   * - D5
     - Egress can meet three results with no cycle left in one cycle: two
       descriptors of cycle t whose first passes each wait 3 cycles and a
       two-pass descriptor of t - 9 that waited its 6 cycles all write
       egress at t + 9, and one leaves a cycle late.
     - low
     - None yet: the egress term is stated as open with this case.
     - Bench run ``egress`` (``make bench-waits``), which reaches two such
       results in one cycle through the lane yield of row F1 but not the
       third.
     - open: at most two grants with no cycle left in one cycle and no
       egress window over two results a cycle on seeds 1 to 3 at 1, 2 and
       3 lanes
   * - E1
     - The exceptions run sends 200 pairs whose lane-0 stacks allow a second
       pass with label 0 in entry 1, one per cycle, and expects admission at
       full rate. The new count holds five of them on bank 0 and stops
       admission: 233 cycles for 200 pairs.
     - high
     - The case's lane-0 stacks carry entry 1 on rotating banks, as its own
       comment intends; the held-back rate of one-label traffic is stated
       in *Sanglier-LFIB pipeline*.
     - Bench run ``exceptions``.
     - closed: the run passes (run 021)
   * - E2
     - The plan gave 1.35 descriptors per cycle for traffic whose stacks
       carry one label in entry 1, which is about the old window's figure
       (1.33 in the first review's model of admission); the new count lets
       8 through in 7 cycles (1.14) when every stack counts on one bank.
     - medium
     - Both figures stated, with the measured one for the workload with
       label 0 below the looked-up entry.
     - The workload run with label 0 in the lower entries (run 021).
     - closed
   * - E3
     - The plan's results still described the frozen RTL of fd1bfda.
     - medium
     - Results measured again on the changed RTL and stated with their
       run.
     - ``make bench-seeds``, ``make bench-lanes`` (run 021).
     - closed
   * - E4
     - The burst of row D1 cannot reach one bank in one cycle, since at most
       two new passes are granted per cycle. A burst that can: two
       descriptors in each of x to x + 3, entry 1 on bank b, first passes
       on other banks each waiting 3 cycles; the second passes reach bank b
       two per cycle from x + 11 to x + 14 with deadlines from x + 14 to
       x + 17, and the eighth grant falls at x + 18.
     - medium
     - The limit of the count of second passes by bank is 7, so at most
       seven such descriptors are admitted before the first of them is
       read, and the seventh grant falls at x + 17 at the latest. Its first
       layouts missed setup because global placement took admission to the
       far corner of the east column; the flow now holds admission at the
       west end of the band (run 023).
     - Bench run ``burst`` (``make bench-burst``), which fails if an attempt
       transfers all eight descriptors in four cycles, and ``make
       bench-burst-limit-8``, where it fails on the RTL with a limit of 8.
     - closed: no attempt on seeds 1 to 3 transferred all eight and the
       worst two-pass latency was 18 cycles (runs 023, 024 and 029); both
       outlines pass the sign-off command with the limit of 7 (runs 029 and
       030)
   * - E5
     - The assertion checked the count after the reads of its cycle, so a
       cycle where the count reached 9 and one pass was read went unseen.
     - low
     - The assertion checks the count before the reads.
     - ``make bench-second-count-broken``.
     - closed
   * - F1
     - A fresh pass first on its bank gives its lane to the lane's older
       retry pass on another bank, and the arbiter, which works out each
       bank's grant from the requests alone, leaves the bank unused that
       cycle. With both lanes sending one-pass lookups on that bank for
       three beats, which admission allows, the last lookup takes 12
       cycles.
     - high
     - A fresh pass asks for its bank only while its lane's retry pass has
       not won, and the arbiter resolves which retry passes win over every
       lane (rows G1 and G4).
     - Bench run ``lane_yield`` (``make bench-waits``); the arbiter
       monitor fails a run in which a bank is left unused while a pass
       still asks for it.
     - closed: 11 cycles, no bank left unused, at 1, 2 and 3 lanes (run
       032)
   * - F2
     - Two second passes whose first passes were granted with no cycle
       left (through row F1) reach a bank behind six new passes that are
       due before them, which admission let through because their first
       passes were not yet read; the second of them takes 21 cycles for two
       passes.
     - high
     - The fix of row F1. Two first passes of one beat can no longer both
       be granted with no cycle left.
     - Bench run ``recirc_wait`` (``make bench-waits``).
     - closed: 19 cycles at 1, 2 and 3 lanes (run 032)
   * - F3
     - A label write posted while a recirculated retry pass matches it is
       forced onto its bank ahead of every pass. With one-bank traffic on
       that bank and writes to the entries that its second and third
       passes read, one-pass lookups take 12 cycles and two-pass
       descriptors 21, one over their bounds, although the write is held as
       a charge in the bank count from its posting.
     - high
     - None in the RTL. Admission cannot see a write coming early enough
       to charge it, because the crossing gives about two cycles of notice
       and a decision covers about five. A trial never forces the write: a
       matching recirculated pass asks for its bank as any other, and when
       it wins, the write is issued in its slot and the pass takes the
       written word. It meets the run at every lane count, but its narrow
       refit laid out 25.5 ps short of setup, and its review (rows K1 to
       K4) had not ended when the RTL was frozen (run 038).
     - Bench run ``forced_write`` (``make bench-waits``).
     - open: 12 cycles for one pass or 21 for two on seeds 2 and 3 at one
       lane and on seeds 1 to 3 at 2 and 3 lanes (runs 036 and 039)
   * - G1
     - The two-step arbiter takes a fresh pass out of its bank's order only
       when its retry pass wins against every request. A retry pass that
       wins only because another lane's fresh pass left its bank still
       takes its lane, and its own fresh pass, first on a third bank, is
       not sent: that bank stays unused. It needs only passes that were
       never delayed, at every lane count, and gives 12 cycles by hand
       trace.
     - high
     - The retry passes that win are the least fixed point over the lanes,
       found in as many steps as there are lanes.
     - ``make bench-arbiter-alone`` (the two cases of the chain, and
       random requests checked for a bank left unused), which fails on the
       two-step arbiter (``make bench-arbiter-alone-broken``).
     - closed (run 032)
   * - G2
     - The two-step arbiter brought a new miss at one lane: collisions seed
       2 takes 21 cycles for two passes.
     - high
     - Measured again on the exact arbiter, which resolves the chain that
       the two-step arbiter left.
     - ``make bench-lanes``.
     - closed: collisions meets 11 and 9 on seeds 1 to 10 at one lane
       (run 032)
   * - G3
     - The first-pass derivation said that a recirculated pass due by N's
       transfer needs earlier waits of 4 cycles or more, which only the
       lane yield gives. A second pass with 3 cycles of wait on its first
       pass and 1 for the single recirculation lane, or 2 for a context
       write, is within its bounds and due in time to go before N.
     - medium
     - The derivation lists the case as one that breaks the count.
     - None: no directed run builds it.
     - open
   * - G4
     - A table access that is not forced is refused a bank whose only
       request is a fresh pass that left the order, and waits a cycle.
     - low
     - The table access is refused only by passes that still ask.
     - ``make bench-arbiter-alone``, case 3.
     - closed (run 032)
   * - G5
     - The plan said that the remaining case needs three lanes and rests on
       runs, while it needs two, is reachable with undelayed passes, and no
       run reached it.
     - low
     - Plan rewritten with the exact arbiter.
     - Reading of *Sanglier-LFIB pipeline*, *Bank arbitration*.
     - closed
   * - H1
     - Both new lanes send one-pass lookups at t - 3 that lose their first
       cycle to second passes; at t both retry passes win, the passes of
       t - 2 first on bank b do not ask, and b grants nothing with no pass
       asking. Admission counted those two passes, so the lookup of t takes
       12 cycles.
     - high
     - Sixth freeze: admission charges the cycle after its decision to the
       bank of a pass that a new lane loads behind a pass that surely
       loses to a recirculated pass or a forced bank, from the requests and
       the arbiter's order matrix (trial in run 037, reviewed as rows J1 to
       J5).
     - Bench runs ``lane_yield_both`` and ``lane_yield_held`` (``make
       bench-waits``); ``make bench-held-broken``.
     - closed: 11 cycles at 1, 2 and 3 lanes (run 038); 12 cycles in 8 of
       24 attempts at 2 and 3 lanes before (runs 032 and 033)
   * - H2
     - The plan said that a bank that surely grants always grants a pass,
       while a fresh recirculated pass may withdraw its grant for a posted
       label write.
     - low
     - The plan says that the write then takes the bank, and that its
       charge stands for the pass that stays.
     - Reading of *Sanglier-LFIB pipeline*, *Admission and credits*.
     - closed
   * - H3
     - The table access now waits for the arbiter's full result, which
       drives the label issue.
     - low
     - None needed if timing is met: the label issue already depended on
       the fresh grants through a withdrawn grant.
     - The routed timing of both outlines.
     - closed: setup +10.8 ps on the base and +2.3 ps on the narrow refit
       at sign-off (runs 033 and 034)
   * - J1
     - A new lane's pass that surely loses to the other new lane's retry
       pass is not charged, but the pass that the other lane sends next can
       be on another bank. The pass behind the loser, counted on bank b,
       sits out the next cycle, and a second pass counted on b is still in
       its context read, so b grants nothing and a one-pass lookup takes 12
       cycles on every bank at 1, 2 and 3 lanes.
     - high
     - None in the RTL. A charge for a sure loss to the other new lane,
       unless that lane's next pass is on the same bank, met the run at 1,
       2 and 3 lanes, but ``collisions`` then took 21 and 22 cycles for two
       passes on seeds 1, 3, 4 and 8 at one lane and no longer reached its
       case of second passes due first at two lanes, so it was not taken
       (run 038). That case needs such a sure loss in new lane 1, which the
       charge turns into a cycle with ``prs_ready`` low, and no timing of
       its traffic built it with the charge.
     - Bench run ``lane_yield_other`` (``make bench-waits``).
     - open: 12 cycles on every bank at 1, 2 and 3 lanes (runs 038 and
       039)
   * - J2
     - A fresh recirculated pass counts as sure to ask only when its lane's
       retry pass does not ask, so a new pass that loses to it while that
       retry pass surely loses is not charged. The case found by hand needs
       a grant withdrawn for a posted label write.
     - high
     - None. Counting such a fresh pass as sure to ask would add a level
       of logic in front of ``prs_ready``. The trial of row F3, which
       withdraws no grant, would remove the case found.
     - None: no other form of the case was found, and no run builds one.
     - open: by reasoning only
   * - J3
     - A posted label write and an idle cycle on the same bank were both
       taken off the room, although the write takes the idle cycle itself,
       so admission stopped where the schedule meets 11 cycles.
     - low
     - Sixth freeze: the bank is charged once for both.
     - Workload figures of ``make bench-seeds``; no directed run builds
       the case.
     - open: no run shows the case
   * - J4
     - The stated reasons did not hold as written: a loss to the other new
       lane can need a charge (row J1), the argument left out a pass that
       sits out behind a retry pass that lost without a sure loss (row J2),
       and *Sanglier-LFIB pipeline* still said that only the banks that
       grant reach ``prs_ready``'s logic besides registers.
     - text
     - The RTL comment, *Sanglier-LFIB pipeline*, "Admission and credits"
       and "Worst-case waits", say what is charged, what is not, and which
       inputs reach ``prs_ready``.
     - Reading of the changed sections.
     - closed
   * - J5
     - The idle cycle of row H1 also falls in the window of the
       descriptors transferred one cycle earlier, whose decision made no
       charge for it. A miss would need a second pass due by then that is
       still on its way; no way to admit it together with the passes of
       the case was found.
     - high
     - None.
     - None.
     - open: not decided
   * - K1
     - In the trial of row F3, a recirculated retry pass that already holds
       an exception still marks its lane as reading the written entry. It
       takes only its lane, but the write is issued in a cycle where the
       bank belongs to another pass, and the bank then writes the row that
       the other pass reads: the written entry keeps its old word and
       another entry is overwritten. Seen on seeds 1 and 3 at 2 lanes and
       seed 1 at 1 and 3 lanes in a directed run of the review.
     - high
     - In the trial: only a pass that takes a bank marks its lane. Not in
       the RTL, because the trial was not taken.
     - The review's run of a faulting recirculated pass against a posted
       write to its row; an assertion that no bank is written and read in
       one cycle.
     - open: the change was not taken (run 038)
   * - K2
     - The trial ties the arbiter's forced input low, so the arbiter's
       forced terms and the branch that run 036 was written to reach are
       dead in the block.
     - low
     - Remove the input and its terms if the change is taken.
     - Coverage of the sign-off bench.
     - open: the change was not taken
   * - K3
     - With the trial a posted label write takes no cycle that a pass
       wanted, so its charge in the bank count is no longer needed, and
       its comment in the RTL would be wrong.
     - low
     - Drop the charge or call it conservative if the change is taken.
     - Workload figures; the review saw no change in descriptors accepted.
     - open: the change was not taken
   * - K4
     - Text of the trial's patch: *Sanglier-LFIB pipeline* and the headers
       of the crossbar, arbiter and table access modules still describe
       the forced write and the withdrawn grant.
     - text
     - Rewrite them with the change.
     - Reading of the changed sections.
     - open: the change was not taken
   * - L1
     - The load alone lets a possible second pass go after a cycle of the
       bank's rate, before its first pass is read, so the decision counts
       it nowhere. Transfers of 1, 1, 1, 1, 1, 2, 2 and 2 descriptors in
       cycles x to x + 7 with entry 1 on bank b, whose first passes wait 3,
       3, 2 and 1 cycles, bring eleven second passes due from x + 14 to
       x + 21. The decision at x + 8, made with ``prs_ready`` low, admits a
       one-pass lookup on b at x + 9, and the last second pass takes 21
       cycles for two passes.
     - high
     - Keep the count of second passes by bank beside the load (row L2).
     - Worked by hand and on the review's model of one bank; no run builds
       it.
     - open: the change was not taken (run 049)
   * - L2
     - With the count beside the load at a limit of 11, transfers of 1, 1,
       1, 2, 2 and 2 descriptors in x to x + 5 on bank b, whose first
       passes wait 3, 3, 2, 1, 1, 0, 0, 0 and 0 cycles, leave 9 unread
       second passes at the decision of x + 8, within the limit of 9 while
       ``prs_ready`` is low. A one-pass lookup on b at x + 9 makes ten
       passes for the nine grants from x + 11 to x + 19, and a second pass
       takes 21 cycles. The count at 7 refuses the transfers of x + 5.
     - high
     - None that keeps the gain: every limit of the count that gives the
       shared entry-1 workload 1.421 descriptors per cycle or more at one
       lane (10 or 11) admits with 6 or more unread second passes on one
       bank. The count stays at 7.
     - Worked on the review's model of one bank. The bench on the trial
       (commit 91ddb26) misses at one lane: ``collisions`` takes 10 or 11
       cycles per further pass on 9 of 10 seeds and ``heavy_recirc`` 10 on
       seeds 4 and 10, runs that pass on the eighth freeze.
     - open: the change was not taken (run 049)
   * - L3
     - The trial's exhaustive search (at most n + 3 second passes on a bank
       in any n cycles) checks only the load's rate, so it passed both
       rules that miss (rows L1 and L2).
     - medium
     - A model of the bank's whole demand: the count, the load, the bank
       count, the passes on their way and new passes on the bank.
     - None.
     - open: the change was not taken
   * - L4
     - The bench's monitor of second passes by bank also counted the
       transfers of the scrambled state before the first reset.
     - low
     - Start the monitor with the other checks, after the first reset.
     - A reset run printing the monitor's largest excess.
     - open: the change was not taken
   * - L5
     - Room given back for a pass found not made lets a switch from
       traffic that ends in pass 1 to traffic that recirculates reach at
       least n + 7 second passes on a bank in n cycles. A refund is exact
       only while the bucket has not emptied since the pass's transfer.
     - medium
     - No refund. A floor at the count of unread second passes keeps n + 3
       but is as strict as the count.
     - Search of the bucket with refunds at 4 and 8 cycles after the
       transfer (run 049).
     - open: the change was not taken
   * - M1
     - One lane's lane load falls in every cycle and again for each pass
       found not made, so after pops whose possible second passes are all
       found not made it sits at zero and admits two descriptors per cycle
       for about seven cycles. When they all recirculate the single lane
       takes one of their second passes per cycle, and the 14th of 16 takes
       21 cycles. Third passes join the load only at the dispatch of their
       second pass.
     - high
     - A one-lane rule that keeps the recirculation lane runs within their
       bounds and the workload at 1.5.
     - ``lane_switch`` and the other recirculation lane runs at one lane
       (``make bench-recirc``, run 050).
     - open: no rule tried meets both (row M2)
   * - M2
     - Windows of possible passes with exact refunds, a count of the passes
       that may still take the lane, and that count beside a pace on
       possible second passes each meet the recirculation lane and heavy
       runs only at limits that give the workload 1.448 descriptors per
       cycle or less at one lane. Admission learns of a second pass about
       seven cycles after the decision that admitted it, and at 1.5 the
       workload brings as many possible second passes in that time as a
       burst of real ones that the lane can absorb.
     - high
     - None found with what admission sees. The trial forms are kept as a
       patch.
     - Simulation copies with the limits from plusargs, at one lane (run
       050).
     - open
