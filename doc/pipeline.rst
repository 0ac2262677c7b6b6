Sanglier-LFIB pipeline
======================

The core looks up each descriptor in one to three passes through a set of
lookup lanes. Lanes 0 and 1 take new descriptors from the parser, and
``RECIRC_LANES`` further lanes take the passes that come back from the action
units. Every lane owns a context resolver, a slot in the crossbar, a return
mux, a SEC-DED stage and an action unit. The eight label banks are shared, and
a bank arbiter gives each bank to one pass per cycle. Admission limits keep
the waits within the latency bounds of *Sanglier-LFIB interface*.

Stages of a pass
----------------

Cycles count from the parser handshake edge, which closes cycle 0. Each unit
registers its work at the closing edge of its cycle.

===== ===================== ====================================================
Cycle Unit                  Work
===== ===================== ====================================================
0     ingress               ``prs_*`` written into the lane's buffer; the
                            descriptor is stamped with the cycle count
1     ingress               the lane's label space copy reads ``iface``; the
                            buffer head moves to the resolver's fresh stage
2     resolver, arbiter     space word on the macro output: TTL and range checks,
                            row = base + label [13:3]; arbitration on label
                            [2:0]; the winner goes to the crossbar registers,
                            a loser to the retry register
3     crossbar              each bank takes row and enable straight from the
                            registered grant and samples them at the closing edge
4     return mux            read word through the lane's 8-to-1 mux by the
                            delayed select, registered as it leaves the mux
5     SEC-DED               syndrome, correction, error flags
6     action                result written into the descriptor's egress place,
                            or the next pass into the lane's recirculation
                            register
7     egress                the two results with the fewest cycles left move to
                            the ``res_*`` registers
8     egress                result handshake
===== ===================== ====================================================

A recirculated pass reads its context entry in cycle 7 (from the recirculation
register, or from the context queue), on either copy of the context table,
arbitrates in cycle 8 with the context word on the macro output, and then
follows cycles 3 to 6 in a recirculation lane. Uncontended, one pass takes 8
cycles and every further pass 6 more, so a descriptor has 3 cycles of slack
for its first pass and 3 more for each further pass, counted over the whole
descriptor.

A pass carries its slot tag, its egress place, its stamp, its pass number,
the label count, the stack entry it looks up and the entries left for later
passes. Entry 3 of a stack is never looked up, because a descriptor makes at
most three passes.

Exceptions are found where their data is first known. The label count is
checked in cycle 1 of pass 1, context validity, TTL and range in the resolver,
and ECC, entry op, the pass limit and the missing next entry in the action
unit. A pass with a label count or TTL exception takes only its lane slot. One
that fails the range check or finds its context invalid still takes its bank
slot and reads nothing, so that bank requests depend on registers only and
arbitration runs beside the table read. The order within a pass is the order
of *Sanglier-LFIB interface*, with an invalid context checked first in the
pass that it opens.

Lanes, retry and re-reads
-------------------------

A resolver has two registers: the fresh stage, which holds a pass while its
space entry is on the macro output, and the retry register, which holds a pass
that lost arbitration together with its row and page. A lane sends at most
one pass per cycle into the crossbar. The retry pass goes first, and the
fresh pass asks for its bank only while the retry pass has not won. When the
fresh pass loses it moves into the retry register if that register is free
or leaving. A loser therefore does not hold the pass behind it on another
bank.

When both passes of a lane lose, the fresh pass stays. A macro output is
valid only in the cycle after its read, so a new lane reads its label space
entry again in the same cycle. The resolver tells the table owner one cycle
ahead that its fresh pass may stay (it has no data yet, or the retry register
is taken); the table owner then reads the fresh pass's entry instead of
moving the next one in. A recirculation lane reads nothing again. Its fresh
stage keeps the context word in a 32-bit register, written in every cycle
with the word that the stage uses, and takes the word from that register
from the pass's second cycle on.

======================== ============ ==============================================
Structure                Depth        Purpose
======================== ============ ==============================================
Ingress buffer           2 per new    written straight from the pins; the second
                         lane         place takes a descriptor that arrives while
                                      the head waits for its lane
Fresh stage              1 per lane   pass with its space entry on the macro output
Context word register    1 per lane   in a recirculation lane, the context word
                                      of the fresh pass while it stays
Retry register           1 per lane   pass that lost, with row and page registered
Recirculation register   1 per lane   next pass from the action unit
Recirculation queue      8            passes waiting for a context read, in
                                      arrival order
Egress pool              24           one place per admitted descriptor
Output and skid          2 + 2        ``res_*`` registers and the place they refill
                                      from after a cycle with ``res_ready`` low
======================== ============ ==============================================

Bank arbitration
----------------

Each bank grants one pass per cycle. A pass is due at its admission stamp
plus nine cycles for every pass before it, so a second pass of a descriptor
admitted at cycle 100 is due at 109. The order on a bank is:

1. A forced table access (see *Table access*).
2. A recirculated pass (retry or fresh) before a new pass that is in its
   first arbitration cycle, which is cycle 2 of a fresh new pass, exactly
   two cycles after its stamp.
3. In every other case the pass that is due first. On equal due cycles a
   recirculation lane goes before a new lane, a retry pass before a fresh
   one and the lower lane first.

In the usual conflict a recirculated pass in its cycle 8 meets a new pass in
its cycle 2. The recirculated pass is due one cycle later and the new pass
is due at its stamp, so by due order alone the new pass would win. The
first-cycle rule gives the bank to the recirculated pass while the new pass
still has all three of its cycles of slack. A new pass that has already lost
once, or that first arbitrates later because it was held in the ingress
buffer, is served in due order, which keeps its bound. The rules form one
order, because a new pass in its first cycle is due after every new pass
that is not in its first cycle.

Stamps are six bits wide and compared modulo 64, which holds because every
pass in the lanes is younger than 32 cycles. The bank of a pass is label
bits [2:0], known from the stack entry itself, so arbitration runs in
parallel with the row addition.

A bank goes to the first pass by this order among the passes that still ask
for it, and a fresh pass stops asking when its lane's retry pass wins. Which
retry passes win therefore depends on the other lanes: a retry pass that has
only another lane's fresh pass ahead of it wins when that lane's retry pass
wins. The arbiter resolves these chains in as many steps as there are lanes,
because a chain passes through each lane at most once. Retry passes on a
loop of such lanes all lose, so that their fresh passes keep their banks, and
a fresh pass ahead of its own lane's retry pass on one bank keeps the bank.
No bank is then left unused while a pass that its lane can send asks for it.
A table access that is not forced takes a bank only in a cycle where no pass
still asks for it.

Recirculation and the context table
-----------------------------------

A context entry is one 32-bit word in the layout of a label space entry, and
a limit of 0 marks a context that is not in use. Each of the two
``fakeram_256x64`` macros holds all 512 entries, two to a row. The row is
context [8:1], and context [0] selects bits [31:0] or [63:32]. Each copy is
one port of the context table, so either port serves any context, as the
label space table is held twice for the two new lanes.

Passes that recirculate wait in one queue of eight places, in arrival order.
In each cycle each port serves one read, in this order:

1. The table access (port 0 in the first cycle of a context access, both
   ports in the second cycle of a context write).
2. The waiting passes in order, each into the lowest free recirculation
   lane: the queue, then passes straight from the recirculation
   registers. The oldest goes to port 0 when it is free and the next to
   port 1.

A recirculation lane takes a pass when its fresh stage is empty or its
retry register is, because its fresh pass then leaves in that cycle.

A pass that names the same context as the pass ahead of it shares that
pass's read and needs no port, so a burst on one context drains at the lane
rate. With two or three lanes the queue drains at two reads per cycle for
any mix of contexts. With one lane it drains at one pass per cycle.

A context write is posted for two cycles, the cycle of its row read (W1)
and the cycle that writes the merged row (W2). Both copies hold the new
entry from the closing edge of W2, so a read issued from the cycle after W2
returns it. In every cycle of the window the written context number is
compared on all nine bits with the following.

* Each waiting pass. A match does not read, and the pass waits until the
  cycle after W2. In W1 the comparison uses the table access address
  itself, so a read in the posting cycle is held as well.
* Each recirculation lane's fresh stage. A match takes the posted word in
  place of the macro output or the context word register, asks for its bank
  with it in the same cycle, and leaves the posted word in the register.
* Each recirculation lane's retry register. A match is resolved again on
  the posted word (base, limit and page, with its own row adder, which
  starts from registers) and asks for its bank with it in the same cycle. A
  pass that fails the range check or finds its context invalid on the
  posted word takes its bank slot and reads nothing.

No pass arbitrates on the old entry while the write is posted, and no pass
in a lane is held off its bank by the write.

Table access
------------

The control plane presents one table access at a time on the table access
port and holds it until ``ta_done``, which follows three cycles after the
issue with any read word registered. No access is issued while the core is
in reset.

=============== ===================================================================
Table           Issue
=============== ===================================================================
Label           in a cycle where no pass asks for its bank, or at once ahead of
                every pass when a posted write holds a recirculated pass
Label space     in a cycle where neither new lane reads its copy; a write goes to
                both copies and a read comes from copy 0
Context         at once: port 0 reads the row in the first cycle, and a write
                stores the merged row into both copies in the second cycle
=============== ===================================================================

A context write is a read-modify-write of the row, because the macro has no
write mask. It takes port 0 for one cycle and both ports for the next, ahead
of every recirculated pass, and is posted in both cycles (see
*Recirculation and the context table*). A read of a context entry returns
the word from copy 0. When a label or label space access has waited two
cycles, admission stops so that the lanes drain and leave it a free cycle.

A label write is posted from the moment ``ta_valid`` rises until it is
issued. A retry pass in a recirculation lane compares its registered index
with the write and does not ask for its bank on a match. The write then
takes that bank in the same cycle, ahead of every pass, and the held pass
asks again in the next cycle. A fresh recirculated pass asks for its bank
before its row is added, so it compares the space base of its context word
with the write's row less the label's row bits. Only a full match
withdraws its grant late in the cycle, and the write takes the bank that
the pass leaves. Either way the write costs its bank one cycle, and the
held pass reads in a later cycle, so it sees the new entry. The RTL asserts
that no recirculated read is issued against a matching posted write. New
passes are not compared, so a descriptor in flight during a write may see
the old or the new entry.

Egress
------

Every admitted descriptor owns one place of the egress pool from its transfer
until its result is transferred, so a finished pass is written straight into
its place in cycle 6 and a result never waits in a lane. Each place holds the
result and the number of cycles left before its deadline (admission plus 11
plus 9 per further pass, less the two cycles that egress needs), saturating
at 15 and counting down. In each cycle the two valid places with the fewest
cycles left move to the output registers; seven cycles or more compare as
seven, which keeps the comparators short without changing the order of any
result closer to its deadline. When ``res_ready`` was low and the output
registers still hold results, the two chosen results go to the skid register
instead, and no result is chosen while the skid register is full.
``res_ready`` enables the output and skid registers, returns the places of
the results it transfers, and is registered for admission; it does not reach
the selection.

The output and skid registers keep the place of each result they hold, and
the place returns to the free list at the edge that transfers its result. A
place that came back as soon as its result left the pool would let four
more descriptors in during a long stall, 28 in all, while the four results
in the output and skid registers owned no place.

Equal counts go to the result that was written into the pool first. Each
pair of places has a registered order bit, set when either place is
written, and two places written in one cycle count the lower one as older.
The order bit selects between "fewer or equal" and "fewer" in the registered
comparison of the two counts, so the choice still starts from flip-flops.
The write order matters under backpressure. The counts stop at 0, so every
result that has waited past its deadline compares equal, and with ties to
the lower place the free list, which hands out the lowest free places first,
kept refilling low places with newer due results while a result in a high
place waited for thousands of cycles. With the write order, a result whose
count has reached 0 is passed only by results that were written before it
and still hold their places, at most 23, whatever the traffic. The run
``stall_order`` (``make bench-stalls``) checks this under sustained
backpressure.

Admission and credits
---------------------

``prs_ready`` is a flip-flop. It rises for the next cycle when both lane
buffers can take a descriptor whatever their heads do, when two free egress
places are already picked (the credits), when egress is not held back by
``res_ready`` (below), and when the admission counts below are within their
limits. A cycle where a descriptor was offered but not sent returns its
picked place one cycle later.

With one lane the lane load (below) stands for the lane's single context
read per cycle, and the context and window limits are those of two lanes.
The bank limits are the same for every lane count.

======================= ====== ======= ===================================================
Count                   Limit  Limit   What it holds
                        1 lane 2 or 3
======================= ====== ======= ===================================================
Bank (one per bank)     2      2       first passes that wait for the bank, from the
                                       cycle after their transfer until their grant;
                                       passes that may recirculate to the bank, from
                                       their SEC-DED cycle until their grant or until
                                       they are known to be final; one charge for a
                                       posted label write to the bank until its issue;
                                       one for a cycle in which every counted pass may
                                       sit out (below)
On the way (one per     1      1       passes that may recirculate to the bank, from
bank)                                  their SEC-DED cycle until the cycle after they
                                       enter a recirculation lane, or until they are
                                       known to be final
Context charges         18     18      one charge for every later pass that a stack
                                       allows, from the cycle after the transfer
                                       until the pass reads its context or the pass
                                       before it is known to be final
Second-pass window      8      8       descriptors of the last four cycles whose
                                       stack allows a second pass
Second passes by bank   7      7       second passes that a stack allows, counted by
(one per bank)                         the bank of stack entry 1 (label bits [2:0]),
                                       from the cycle after the transfer until the
                                       first pass is read and the bank count takes
                                       them over or they are known to be final
Third-pass window       6      6       descriptors of the last four cycles whose
                                       stack allows a third pass
Waiting context reads   3      4       passes known to recirculate that have not
                                       read their context yet
Lane load               6      none    every pass that may take the single
                                       recirculation lane, less one for each cycle
                                       of the lane's rate (below)
======================= ====== ======= ===================================================

A limit of 8 in the second-pass window never stops admission, because at
most eight descriptors arrive in four cycles.

With one lane the queue drains one pass per cycle, while up to three passes
join it in a cycle, two from the new lanes' action units and one from the
recirculation lane's. Admission learns that a pass recirculates only in the
SEC-DED cycle of the pass before it, about five cycles after the transfer,
and three quarters of the workload's stacks allow a second pass that only a
quarter make. One lane therefore holds a token bucket on the lane's rate,
the lane load. A possible second pass raises it in the cycle after the
transfer, and a possible third pass in the cycle after its second pass reads
its context. A pass found not to be made lowers it when that is known, at
the read of the pass before it or one cycle later, and the pass that the lane
takes lowers it by one in every cycle while it is above zero. A pass known to
recirculate stays in it as a pass that may take the lane. Like the count of
second passes by bank, the load stops admission above the limit less 4 while
``prs_ready`` is high and less 2 while it is low. Without passes found not
made, the transfers of any n cycles therefore add at most n + 6 possible
passes, fewer while third passes fill the load, so an all-recirculating burst into an idle lane
builds a queue of a few passes, while traffic that makes few later passes
keeps the load near zero.

The load bounds the lane's arrivals only where every possible pass is made,
and it does not bound each pass's wait. It falls in every cycle, while the
passes it counts are still in their first pass, and a pass found not made
gives its room back again, so after traffic whose possible passes are all
found not made the load sits at zero and admission takes two descriptors
per cycle for about seven cycles. When those all recirculate, their second
passes reach the lane at two per cycle and the lane takes one. Third passes
raise the load only at the dispatch of their second pass. At one lane the
recirculation lane runs therefore take 21 or 22 cycles for two passes and
up to 31 for three (``make bench-recirc``, run 050). Windows of possible
passes with exact refunds, a count of the passes that may still take the
lane, and that count beside a pace on possible second passes met those runs
only at limits that gave the workload 1.448 descriptors per cycle or less,
because admission learns of a second pass about seven cycles after the
decision that admitted it, and in that time the workload brings about as
many possible second passes as a burst of real ones that the lane can
absorb (run 050). The queue wait, the
recirculated-pass bank wait and the context write term therefore rest on
runs: the heavy recirculation, latency, collisions, burst and stall runs at
1, 2 and 3 lanes (see *Results by* ``RECIRC_LANES``). A limit of 6 met the
heavy recirculation run on every seed, and 8 did not: two passes took 21
cycles (run 048). The load holds a pass that is not made only until the read
of the pass before it, and one lane's workload gives 1.506 to 1.540
descriptors per cycle on seeds 1 to 4 (run 048).

The counts see a grant from the cycle after it. A grant in the decision's
own cycle is taken off its bank's count at once only where the bank grants a
pass whatever the order: the bank is not forced, and a retry pass, or a
fresh pass whose lane has no retry pass asking, wants it. Such a bank always
grants, because its first pass that still asks wins. Where that pass is a
fresh recirculated pass that withdraws its grant late for a posted label
write, the write takes the bank, and the write's charge, which the decision
still holds, stands for the pass that stays. The counts therefore
never fall below the passes that are left, and the grants, which end the
longest paths of the arbiter, stay off the path to ``prs_ready``.

A bank can also grant nothing in the cycle after the decision although it
holds counted passes, when each of them sits out that cycle. A new lane
sends one pass per cycle, so a pass that loses in the decision's cycle is
sent again in the next, and the pass that the lane loads behind it from the
ingress buffer does not ask. The decision therefore charges that cycle to
the bank of the loaded pass when the lane's pass surely loses, that is,
when the bank is forced or a pass that asks in any case is ahead of it on
its bank. A fresh pass that stays behind a retry pass that surely loses to
a recirculated pass or a forced bank charges its own bank in the same way.
No charge is made where a pass that surely asks wants the bank in the next
cycle, or while ``prs_ready`` is low, since a decision made then admits
nothing in its own cycle and a pass left in the buffer holds ``prs_ready``
low. A sure loss to the other new lane is not charged either, although the
pass that the other lane sends next may be on another bank (review row J1).
A charge for it met that case but stopped traffic that the bounds allow:
the collisions run then missed at one lane and no longer reached one of its
directed cases at two (run 038). A posted label write on the bank would take the idle
cycle itself, so the bank is charged once for both. The charge comes from
the requests, the rows of the arbiter's order matrix and the banks of the
buffer heads, not from the grants.

A decision sees the transfers up to the cycle before its own, because a
descriptor's stack is registered on its way in, and the transfers of its own
cycle are not in it. The windows and the context charges therefore bound
only what the decision has seen. Four cycles can bring up to 8 descriptors
to each window, and the context charges can reach their limit plus 8. The
context queue term below rests on runs for that reason.

The count of second passes by bank is exact instead, because every possible
second pass is held either there or, once its first pass is read, in the
bank count. While ``prs_ready`` is high it stops admission above 3, leaving
room for two descriptors in the decision's own cycle and two in the next.
While ``prs_ready`` is low it stops above 5. No bank therefore ever holds
more than 7 second passes whose first pass is unread, which the RTL asserts.
A possible second pass stays in this count for about five cycles, from the
cycle after its transfer to the read of its first pass. In the workload,
whose labels are even over the banks in every stack entry, a bank holds
about one such pass, and the count stops admission in few cycles. Traffic
whose stacks carry one label in entry 1 is held back, even when no pass
recirculates: with every stack counted on one bank the count lets 7
descriptors through in about 7 cycles (by reasoning, not run), and the workload with label 0 in
every entry below the one looked up, which counts about three quarters of
its stacks on bank 0, gives 1.209 to 1.235 descriptors per cycle on seeds 1
to 5 (run 023; 1.335 to 1.369 with the limit of 8, and 1.581 to 1.597 with
the old window). With one label in entry 1 of every one-pass stack of two
entries or more it gives 1.203 at one lane (run 048). A higher limit with a
token bucket on each bank's rate beside the count reaches 1.442 at one
lane with a limit of 10 and 1.452 with 11, but then a single new pass on the bank can break the
bound of its second passes (see *Worst-case waits*, review rows L1 and L2,
run 049), so the limit stays at 7.

A pass is known to be final when it holds an exception or when the op bits of
its raw read word are pop, swap, push or 7. These differ from the context op
in two bits or more, and a word with two flipped bits ends the descriptor
with an ECC exception, so the raw op is safe a cycle before SEC-DED.

The inputs of the ready logic are register outputs, the banks that grant
in the current cycle, and the charge for an idle cycle above. The last two
come from the requests, the forced bank and the arbiter's order matrix,
which start from the resolver and table access registers, and from the
ingress buffer heads. They only select among comparisons already made on
the counts. No path runs from a macro output, the return mux or the grants
into ``prs_ready``. The raw op bits come from the
register at the return mux output. A label or label space access that has
waited two cycles also holds ``prs_ready`` low.

Twenty-four places cover the credit loop: at 1.6 descriptors per cycle and a
mean of about ten cycles from transfer to result, about 16 places are in use,
and the rest absorbs the variation.

The latency bound covers every descriptor transferred while ``res_ready`` is
high, up to its result, even one transferred just after a stall, because
``prs_ready`` is the block's own control. A stall leaves results waiting in
egress, and they leave two per cycle ahead of the results that follow, so
admission must stop until egress has caught up. Take a descriptor
transferred at edge t. Its decision is made in the cycle that ends at
edge t - 1 and sees registers written at edge t - 2. Two registered terms
stop admission.

* ``res_ready`` was low at edge t - 2. Every low edge delays each waiting
  result by one cycle, and the results behind them too.
* Egress holds more than 8 results (valid pool places, skid and output
  registers) after edge t - 3, the count registered at edge t - 2. With
  ``res_ready`` high egress holds the two output registers, the results
  written in the last cycle and a few that wait behind results due first.
  In the workload that is at most 9, and more than 8 in at most 5 of about
  2400 cycles with traffic (seeds 1 to 3, 2 lanes), so the limit stops
  admission only while results of a stall still wait.

A low ``res_ready`` at edge t - 1 is not seen. It delays the descriptor's
result by one cycle at most, which its 3 cycles of slack cover unless it
also waits its full slack at its bank, so this term rests on runs. Without
the first term, a limit of 8 or 12 let a one-pass descriptor transferred
just after a stall of 4 edges take 12 cycles, because the count is three
edges old. A limit of 6 alone met ``stall_latency`` at 2 lanes but cost up
to 0.031 descriptors per cycle in the workload. The run ``stall_latency``
(``make bench-stalls``) covers stalls of 1 to 8 edges in pop traffic on
every bank and random stalls in traffic with 30% second passes.

With ``res_ready`` low for long, admission therefore stops within three
cycles, and STATUS reports the descriptors that were in flight by then,
never more than 24, since each owns its place until its result is
transferred.

Worst-case waits
----------------

The bounds are 11 cycles for one pass and 9 more for each further pass, with
``res_ready`` high. Against the uncontended 8 and 6 cycles this leaves 3 cycles
of waiting for the first pass and 3 for every further pass, summed over the
descriptor. The terms below give each wait with its bound. Where a term rests
on runs and not on a proof, it says so.

Table access
  Zero for a new pass outside the first-pass bank term. A label or label
  space access takes only a cycle that no lookup wants, except a label write
  that holds a recirculated pass, which takes its bank for one cycle ahead of
  every pass. That cycle is held as a charge in the bank count from the
  write's posting, so it is part of the first-pass term. The run
  ``forced_write`` (``make bench-waits``), which forces such writes onto a
  bank that other passes ask for, misses by one cycle, 12 cycles for one
  pass and 21 for two, at every lane count, and the same on the RTL of the
  fourth freeze, so the charge does not cover this wait; the term is open
  (review row F3). The write can be posted after the decision that admitted
  a descriptor on that bank, because the crossing gives about two cycles of
  notice and a decision covers about five, so no charge in admission covers
  it. A trial that never forces the write, but issues it in the bank slot of
  the recirculated pass that reads its entry, which then takes the written
  word, meets the run at every lane count, and its narrow refit laid out
  25.5 ps short of setup (run 038). A context access takes the context ports
  for one or two cycles, counted in the context term.

First-pass bank wait
  Not bounded: the run ``lane_yield_other`` below misses the bound by one
  cycle at every ``RECIRC_LANES`` value. The count holds admission's part
  of the wait. Take a
  descriptor N transferred at edge t on bank b, so that its cycle 2 is
  t + 2 and it must be granted by t + 5. The decision that raised
  ``prs_ready`` for cycle t counted at most 2 passes or charges on b after
  that cycle's grants, and at most 1 of them was a recirculated pass still
  on its way. Three older new passes are not counted in that decision: the
  two transferred at t - 1, which arbitrate from t + 1, and the other lane's
  descriptor of N's own cycle, which arbitrates with N from t + 2 and may go
  first. A recirculated pass that becomes known after the decision reaches a
  lane three cycles later, at t + 3 or after N's first cycle, and goes before
  N in due order only when it is due by t. So, outside the cases below, at
  most 5 passes or charges go before N, and N is granted by t + 5 as long as
  the bank grants one of them in every cycle from t on. The first-cycle
  yield is inside this count, because a recirculated pass at the bank in
  cycle t + 2 was known at the decision. The arbiter leaves no bank unused
  while a pass that its lane can send asks for it (see *Bank arbitration*),
  a withdrawn grant leaves no idle cycle, because the write takes it, and a
  context write holds no pass in a lane off its bank.

  The bank still grants nothing in a cycle where every pass counted on it
  sits out. A new lane's pass that loses is sent again in the next cycle,
  and the pass behind it does not ask. Admission charges that cycle where
  the loss is sure to a recirculated pass or a forced bank (see *Admission
  and credits*). In ``lane_yield_both`` both new lanes send one-pass
  lookups at t - 3 on banks c and d, each loses its first cycle at t - 1 to
  a second pass, and at t both retry passes win while the passes of t - 2,
  first on b, do not ask. Without the charge a one-pass lookup took 12
  cycles (runs 032 and 033), and with it the run meets 11 at 1, 2 and 3
  lanes, as does ``lane_yield_held``, in which the passes of t - 2 wait in
  the ingress buffers instead (run 038). In ``lane_yield_other`` a pass
  loses to the other new lane's retry pass, which is not charged, the pass
  behind it on b waits, and a second pass counted on b is still in its
  context read. A one-pass lookup then takes 12 cycles on every bank at 1,
  2 and 3 lanes (review row J1, run 038).

  The count is therefore not a proof, for these reasons and the one above.

  * A recirculated pass due by t can become known after the decision: a
    second pass whose first pass waited 3 cycles and which then waited 1
    cycle for the single recirculation lane, or 2 for a context write, is
    due by t and within its own bounds, and goes before N as a sixth pass
    (review row G3). No run has been seen to build this case.
  * The charge covers only sure losses to a recirculated pass or a forced
    bank in the decision's cycle. A pass that sits out behind a retry pass
    that lost without a sure loss, a counted recirculated pass not yet in a
    lane, a yield inside a recirculation lane, and idle cycles later than
    the decision's next cycle are not charged. The case found by hand for the first needs a grant withdrawn
    for a posted label write (review row J2).
  * The idle cycle also falls in the window of the descriptors of t - 1,
    whose decision made no charge for it. No case that reaches a miss this
    way was found (review row J5).
  * A label write forced onto the bank takes a cycle that the decision did
    not charge when it is posted after the decision (see *Table access*
    above, review row F3).

  Before the exact arbiter, a bank was also left unused while a pass asked
  for it: the pass first on it was a fresh pass whose lane sent its retry
  pass, and the arbiter worked out each bank's grant from the requests
  alone. The run ``lane_yield`` builds that case on every bank and meets 11
  cycles.

Recirculated-pass bank wait
  Not proved. A recirculated pass goes before every new pass in its first
  cycle and every pass due after it. It yields to older recirculated
  passes, to new passes admitted before it is due that have lost their
  first cycle, and for one cycle to a label write to its own entry. The bank
  limit holds each of those new passes within 3 cycles of its own cycle 2.
  Admission learns that a later pass is real only in the SEC-DED cycle of
  the pass before it, but the bank of a second pass is in the stack from the
  transfer. Without a limit, eight descriptors of four cycles whose first
  passes go to different banks bring eight second passes, due within four
  cycles, to one bank, and the last waits past its bound. Every possible
  second pass is therefore counted on its bank from the cycle after its
  transfer, first by the count of second passes by bank and, once its first
  pass is read, by the bank count, which stops admission above 2.

  The first count used to be a window of the last four cycles' descriptors,
  which dropped a second pass before its first pass was read. One-bank
  traffic then brought 12 second passes to one bank in seven cycles, and
  one seed of ten of the collisions run took 21 cycles for two passes.

  A limit of 8 would still allow a burst that breaks the bound. Take two
  descriptors in each of the cycles x to x + 3, all with entry 1 on bank b,
  whose first passes on other banks each wait 3 cycles, so that their
  first grants fall at x + 5 to x + 8. Their second passes reach bank b two
  per cycle from x + 11 to x + 14, with grant deadlines from x + 14 to
  x + 17. Bank b grants one per cycle from x + 11, so the eighth grant
  would fall at x + 18, one cycle late. The limit is therefore 7, which
  admits at most seven such descriptors before the first of them is read,
  and the seventh grant falls at x + 17 at the latest. The burst run
  (``make bench-burst``) offers the burst after traffic led onto the first
  passes' banks, in 160 attempts on each of seeds 1 to 3, and checks that no
  attempt transfers all eight in four cycles; with a limit of 8 most did
  (run 021). A limit of 6 takes the workload to 1.435 to 1.469 descriptors
  per cycle, under the 1.5 asked.

  The count also keeps new passes off a bank whose coming second passes
  already fill its grants up to their deadlines, because it stops admission
  while more than 3 of them are unread with ``prs_ready`` high and more than
  5 with it low. A token bucket that holds each bank to n + 3 second passes
  in any n cycles keeps the second passes alone within their bound, but
  beside the count at a limit of 11 it lets one more pass in. Take
  transfers of 1, 1, 1, 2, 2 and 2 descriptors in cycles x to x + 5, all
  with entry 1 on bank b, whose first passes wait 3, 3, 2, 1, 1, 0, 0, 0
  and 0 cycles. The decision of x + 8 is made with ``prs_ready`` low and 9
  second passes unread, so a one-pass lookup on b is transferred at x + 9.
  Ten passes then need the nine grants from x + 11 to x + 19, and a second
  pass takes 21 cycles (review row L2, by reasoning, run 049). The count at
  7 stops admission at the decision of x + 4.
  The other waits of this term (older recirculated passes, new passes that
  lost their first cycle, label writes) are not bounded together with this
  count, and new passes that are due first break the bound. Take a pair of
  two-pass descriptors from t - 8 whose first passes are granted at t - 3
  with no cycle left, and whose second passes both go to bank d. Both lanes send one-pass
  lookups on d at t - 2, t - 1 and t. The decision for cycle t counts the two
  passes of t - 2 on d and not the second passes, whose first passes are
  read at t, and the count of second passes by bank holds 2 of them. The six
  new passes are granted on d from t to t + 5, all due by t. The second
  passes, due at t + 1, ask for d from t + 3 and are granted at t + 6 and
  t + 7, so the second of them takes 21 cycles. The recirculated wait run
  (``make bench-waits``) built this case at every ``RECIRC_LANES`` value
  through the lane yield of the arbiter of commit 985d1f4 (run 028). With
  the arbiter that resolves the retry passes over every lane, the pair's
  first passes are granted earlier and the run meets 19 cycles, but first
  passes granted with no cycle left by other waits would give the same
  case.
  Third passes are not counted by bank, and their wait rests on the runs as
  well.

  The limit of 7 first laid out 27.1 ps short of setup, on paths that the
  count does not touch, because global placement had taken admission and
  the ingress registers to the far corner of the east column. The flow now
  holds them in a region at the west end of the band and repairs on global
  routes before detailed routing (run 023).

  A recirculation lane's fresh pass can give its lane to its retry pass in
  the same way. The arbiter then gives its bank to the next pass that asks,
  but where no other pass asks, the bank grants nothing in that cycle, as
  in the first-pass term. No run builds that case, and these waits are not
  bounded together either.

Context queue wait
  Not proved. With two or three lanes the ports serve two reads per cycle
  for any mix of contexts, and the waiting limit of 4 stops admission while
  4 known passes wait, so the queue ahead of a pass drains in about two
  cycles when lanes are free. With one lane one pass leaves per cycle, and
  the lane load and the waiting limit of 3 do not keep the queue within the
  bounds: the heavy recirculation, latency and collisions runs meet both
  bounds at one lane (``make bench-heavy``, ``make bench-lanes``), but the
  recirculation lane runs miss them by up to two cycles (``make
  bench-recirc``, run 050; see *Admission and credits*).

Context write
  A pass waiting for its context read loses at most 2 cycles, W1 on port 0
  and W2 on both ports, whatever its context. A pass in a fresh stage or a
  retry register loses nothing, because it takes the posted word in every
  cycle of the write, and a fresh pass that stays keeps its word in its
  register, so it needs no port. The collisions run, whose context writes
  hit contexts in use on a busy bank, meets both bounds on every seed at 2
  lanes, but this term is not proved.

Egress
  Zero for a result that arrives with no cycle left, as long as at most two
  such results reach egress in one cycle, because they go first. A result
  arrives with no cycle left only after waiting its full slack. Three such
  results can meet, because four action units write egress. For example, two
  descriptors transferred at t whose first passes each wait 3 cycles, on
  banks 1 and 2, and a two-pass descriptor from t - 9 that waited its 6
  cycles all write egress at t + 9 with no cycle left, and one of the three
  leaves a cycle late. The egress run (``make bench-waits``) reached the
  first part through the lane yield of the arbiter of commit 985d1f4: it
  sends the pair of t to banks A and C behind the beats of the lane yield
  case, and both passes were granted at t + 5 with no cycle left in about
  half of its attempts (run 028). With the arbiter that resolves the retry
  passes over every lane, that yield leaves no bank unused and the run no
  longer reaches the first part. A recirculated pass granted 5 cycles after
  its due cycle in the same cycle was never reached. The term stays open,
  and the case is listed.

Results by ``RECIRC_LANES``
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below come from the project testbench on the RTL of commit
fd4c956, the eighth freeze (run 048). At 2 lanes they cover
seeds 1 to 10 of the workload, latency and collisions runs (``make
bench-seeds``). At 1 and 3 lanes the workload, the workload with one label
shared by entry 1 of the one-pass stacks and the workload after a flood of
descriptors that end in pass 1 come from seed 1, and the latency and
collisions runs from seeds 1 to 10 (``make bench-lanes``); the two
workload variants at 2 lanes come from seed 1 as well. The
directed runs of the worst-case waits come from seeds 1 to 3 at each lane
count (``make bench-waits``), and the heavy recirculation run from seeds 1
to 10 at each lane count (``make bench-heavy``). The latency run holds the
directed cases: every label on one bank, one label back to back, bursts of
two- and three-pass descriptors on one context and on distinct contexts, and
a recirculated pass in its cycle 8 meeting a new pass in its cycle 2 on
every bank. The collisions run adds four-way collisions with label and
context table writes, context writes at 28 clk offsets of one-bank traffic
in three mixes of descriptors, and second passes that are due before a new
pass's retry pass on their bank.

======================================== =============== =============== ===============
Run (bound)                              1 lane          2 lanes         3 lanes
======================================== =============== =============== ===============
Workload, descriptors per cycle (1.5)    1.538           1.560 to 1.582  1.574
Shared entry-1 label, per cycle (1.5)    1.203           1.221           1.221
After a flood ending in pass 1 (1.5)     1.521           1.578           1.578
Workload, one pass (11)                  10              10 to 11        11
Workload, per further pass (9)           7.00            7.00 to 8.00    7.00
Latency, one pass (11)                   11              11              11
Latency, per further pass (9)            8.50 to 9.00    8.50 to 9.00    8.50 to 9.00
Collisions, one pass (11)                11              11              11
Collisions, per further pass (9)         9.00            9.00            9.00
Lane yield, one pass (11)                11              11              11
Both-lane yield, one pass (11)           11              11              11
Held-lane yield, one pass (11)           11              11              11
Yield to the other new lane, one pass    12              12              12
(11)
Egress, no-slack grants per cycle (2)    1               1               1
Forced label writes, one pass (11)       12              11 to 12        11 to 12
Forced label writes, per further (9)     9.00 to 10.00   9.00 to 10.00   9.00 to 10.00
Recirculated wait, per further pass (9)  6.00            6.00            6.00
Heavy recirculation, one pass (11)       9 to 11         10 to 11        10 to 11
Heavy recirculation, per further (9)     8.00 to 9.00    6.50 to 7.50    6.50 to 8.00
Seeds within the latency bounds          10 of 10        10 of 10        10 of 10
Recirculation lane runs, two passes (20) 21 to 22        18 to 19        18 to 19
Recirculation lane runs, three (29)      29 to 31        27 to 29        26 to 28
======================================== =============== =============== ===============

At 1, 2 and 3 lanes the workload, latency and collisions runs meet their
bounds with more than 1.5 descriptors per cycle. The both-lane yield run
does not build its case at one lane, because one recirculation lane does
not send two second passes in their first cycle at once. The run of a yield
to the other new lane misses at every lane count (row J1), and so does the
forced label write run (row F3). The workload with one shared label in
entry 1 misses 1.5 at every lane count, because the count of second passes
by bank holds the second passes that those stacks allow on one bank until
their first passes are read, and a limit that lifts it to 1.421 at one lane
lets a single new pass on that bank break the bound of its second passes
(review rows L1 and L2). The row of seeds counts the workload, latency
and collisions runs. The recirculation lane runs (``make bench-recirc``,
run 050, on the same RTL) pass at 2 and 3 lanes and miss at one lane (see
*Admission and credits*). One lane reads one context per cycle and meets the
heavy recirculation run with no cycle to spare, 20 cycles for two passes
and 29 for three (see *Admission and credits*).
``RECIRC_LANES`` = 2 is used.

Resets
------

A core reset clears every valid bit, count, pointer and the egress free list,
and holds ``prs_ready`` and ``res_valid`` low; wide data registers are not
reset. ``prs_ready`` rises at the second edge after the synchronized reset
ends, the fourth ``clk`` edge after ``rst_n`` rises (the fifth when the
synchronizer's first stage misses), where ``res_ready`` is 1. The table access port is not served
during a core reset; an access issued before the reset and not done is issued
again afterwards.
