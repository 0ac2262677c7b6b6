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

A recirculated pass reads its context entry in cycle 7 (from the
recirculation register, or from the head of its context half's queue),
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
one pass per cycle into the crossbar. The retry pass goes first; the fresh
pass goes only when the retry pass does not, and when it loses it moves into
the retry register if that register is free or leaving. A loser therefore
does not hold the pass behind it on another bank.

When both passes of a lane lose, the fresh pass stays. Its table entry is then
read again in the same cycle, because a macro output is valid only in the
cycle after its read and every table read must be used before any point that
can stall. The resolver tells the table owner one cycle ahead that its fresh
pass may stay (it has no data yet, or the retry register is taken); the table
owner then reads the fresh pass's entry instead of moving the next one in.

======================== ============ ==============================================
Structure                Depth        Purpose
======================== ============ ==============================================
Ingress buffer           2 per new    written straight from the pins; the second
                         lane         place takes a descriptor that arrives while
                                      the head waits for its lane
Fresh stage              1 per lane   pass with its space entry on the macro output
Retry register           1 per lane   pass that lost, with row and page registered
Recirculation register   1 per lane   next pass from the action unit
Recirculation queue      8 per half   passes waiting for their context half
Egress pool              24           one place per admitted descriptor
Output and skid          2 + 2        ``res_*`` registers and the place they refill
                                      from after a cycle with ``res_ready`` low
======================== ============ ==============================================

Bank arbitration
----------------

Each bank grants one pass per cycle, to the pass that is due first. A pass is
due at its admission stamp plus nine cycles for every pass before it, so a
second pass of a descriptor admitted at cycle 100 is due at 109 and competes
as an equal with a first pass admitted at 109. On equal due cycles a
recirculation lane goes before a new lane, a retry pass before a fresh one and
the lower lane first. Stamps are six bits wide and compared modulo 64, which
holds because every pass in the lanes is younger than 32 cycles.

A recirculated pass therefore goes before every new descriptor admitted more
than nine cycles after its own, which is the usual case, and a later
recirculated pass never overtakes an admitted new descriptor. The bank of a
pass is label bits [2:0], known from the stack entry itself, so arbitration
runs in parallel with the row addition.

A table access takes a bank only in a cycle where no pass asks for it (see
below), so it never delays a lookup.

Recirculation and the context table
-----------------------------------

The context table is two halves, split by the context number's low bit, each
with one port and a queue of eight passes in arrival order. In every cycle a
half's port serves, in this order: a recirculation lane whose fresh pass reads
its entry again, the queue head (or a pass straight from a recirculation
register when the queue is empty), and the table access. The pass behind the
head shares the head's read when it names the same context and another
recirculation lane is free, so a burst on one context drains at the lane rate.
A pass goes to the lowest free recirculation lane; a lane is free when its
fresh pass is sure to leave. When both halves have a pass and only one lane is
free, the older pass goes.

Table access
------------

The control plane presents one table access at a time on the table access
port and holds it until ``ta_done``. The core issues it in a cycle where its
target has no lookup to serve: its bank, the port of the two label space
copies (a write goes to both, a read comes from copy 0) or its context half.
``ta_done`` follows three cycles after the issue, with the read word
registered. When an access has waited two cycles, admission stops, so that
the lanes drain and leave it a free cycle within a few cycles. No access is
issued while the core is in reset.

A label or context write is posted from the moment ``ta_valid`` rises. Until
it is issued, a recirculated pass whose label index (or context number)
matches it does not ask for its bank (or context half). A fresh recirculated
pass compares only the bank, because its row is still being added, so it also
waits on a write to another row of its bank. The write is issued
in the first free cycle of its target, and the held pass reads in a later
cycle, so it sees the new entry. The RTL asserts that no recirculated read is
issued against a matching posted write. New passes are not compared, so a
descriptor in flight during a write may see the old or the new entry.

Egress
------

Every admitted descriptor owns one place of the egress pool from its transfer
until its result is transferred, so a finished pass is written straight into
its place in cycle 6 and a result never waits in a lane. Each place holds the
result and the number of cycles left before its deadline (admission plus 11
plus 9 per further pass, less the two cycles that egress needs), saturating
at 15 and counting down. In each cycle the two valid places with the fewest
cycles left, lower place first on a tie, move to the output registers; seven
cycles or more compare as seven, which keeps the comparators short without
changing the order of any result closer to its deadline. When
``res_ready`` was low and the output registers still hold results, the two
chosen results go to the skid register instead, and no result is chosen while
the skid register is full. ``res_ready`` only enables the output and skid
registers; it does not reach the selection.

Admission and credits
---------------------

``prs_ready`` is a flip-flop. It rises for the next cycle when both lane
buffers can take a descriptor whatever their heads do, when two free egress
places are already picked (the credits), and when the five admission counts
below are within their limits. A cycle where a descriptor was offered but not
sent returns its picked place one cycle later.

============================ ======= ================================================
Count                        Limit   What it holds
============================ ======= ================================================
Bank (one per bank)          2       first passes that wait for the bank, from the
                                     cycle after their transfer until their grant,
                                     and passes that may recirculate to the bank,
                                     from their SEC-DED cycle until their grant or
                                     until they are known to be final
Context charges              15      one charge for every later pass that a stack
                                     allows, from the cycle after the transfer
                                     until the pass reads its context or the pass
                                     before it is known to be final
Second-pass window           7       descriptors of the last four cycles whose
                                     stack allows a second pass
Third-pass window            5       descriptors of the last four cycles whose
                                     stack allows a third pass
Waiting context reads        3       passes known to recirculate that have not
                                     read their context yet
============================ ======= ================================================

A pass is known to be final when it holds an exception or when the op bits of
its raw read word are pop, swap, push or 7. These differ from the context op
in two bits or more, and a word with two flipped bits ends the descriptor
with an ECC exception, so the raw op is safe a cycle before SEC-DED. The
grants of the current cycle are taken off the bank counts only in the final
AND of the ready logic, which keeps the arbiter's late outputs off the
counters. A table access that has waited two cycles also holds ``prs_ready``
low.

Twenty-four places cover the credit loop: at 1.55 descriptors per cycle and a
mean of about ten cycles from transfer to result, about 16 places are in use,
and the rest absorbs the variation. With ``res_ready`` low for long, admission
stops once all places are taken, and STATUS reports up to 24 descriptors in
flight.

Worst-case waits
----------------

The bounds are 11 cycles for one pass and 9 more for each further pass, with
``res_ready`` high. Against the uncontended 8 and 6 cycles this leaves 3 cycles
of waiting for the first pass and 3 for every further pass, summed over the
descriptor. The waits come from the places below.

Table access
  Zero. An access takes only a cycle that no lookup wants.

First-pass bank wait
  At most 3 cycles while at most one of the known requests is a recirculated
  pass. Take a descriptor N transferred at edge t on bank b. The decision
  that raised ``prs_ready`` for cycle t saw at most 2 requests on b. First
  passes among them can go from cycle t on. Up to 3 older new passes are not
  yet counted in that decision: the two transferred one cycle earlier, which
  arbitrate from cycle t + 1, and the other lane's descriptor of N's own
  cycle, which arbitrates with N from t + 2. With one grant per cycle, N is
  granted by cycle t + 5, three cycles after its cycle 2. A known
  recirculated pass may reach b only in cycle t + 2, and two of them due no
  later than N push N to t + 6; this is the case that the collisions run
  finds below. A recirculated pass that becomes known after the decision and
  is due no later than t must belong to a descriptor admitted at t - 9 or
  earlier whose earlier waits reached 4 cycles. The ingress buffer adds
  nothing on top: a head waits only while the pass ahead of it in its lane
  waits for a bank, and that pass is one of the requests counted above. A
  fresh pass also yields its lane to an older retry pass of the same lane on
  another bank; this is not counted above, and it never met a full bank in
  the runs below.

Egress
  Zero for a result that arrives with no cycle left, as long as at most two
  such results reach egress in one cycle, because they go first. A result
  arrives with no cycle left only after waiting its full slack at a bank or a
  context half. No result waited in egress past its deadline in the runs
  below, and this term rests on those runs, not on a proof.

Context half
  A recirculated pass waits for the passes ahead of it in its half's queue.
  Admission sees a second pass from its descriptor's transfer, but sees that
  it is real only at the first pass's SEC-DED cycle, five cycles later. In
  between, the windows admit at most 7 candidates for a second pass and 5 for
  a third per four cycles, and the waiting limit stops admission once 3 real
  passes wait. A burst on one context shares reads and drains at the lane
  rate. The bound on this wait is
  the weak point of the derivation. It rests on the runs below, and a stream
  in which every descriptor makes two passes over different contexts of one
  half can still make a burst of up to 14 second passes in seven cycles, which
  waits past the bound by up to 2 cycles.

Recirculated-pass bank wait
  A recirculated pass is due nine cycles after the pass before it, so it
  yields only to new passes admitted before that cycle and to older
  recirculated passes. The bank limit bounds the first, the context half's
  rate the second.

Results by ``RECIRC_LANES``
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The directed runs below were made on the RTL with every label on one bank,
one label repeated, bursts of two-pass descriptors on one context and on
sixteen contexts of one half, bursts of three-pass descriptors on shared and
on distinct contexts of one half, the workload, and a mixed stream with every
exception, each with the parser offering two descriptors in every cycle and
``res_ready`` high. The table gives the largest latency of each kind against
its bound.

=================================== ======= ======= =======
Run (bound)                         1 lane  2 lanes 3 lanes
=================================== ======= ======= =======
Workload, descriptors per cycle     1.54    1.55    1.55
One pass, every run (11)            11      11      11
Two passes, one context (20)        20      18      18
Two passes, distinct contexts (20)  20      20-22   20-22
Three passes, shared contexts (29)  33      29      29
Three passes, distinct contexts of  27      28      28
one half (29)
=================================== ======= ======= =======

The range for two passes on distinct contexts covers four seeds; the other
rows did not change with the seed. With one recirculation lane the second and
third passes of every descriptor share one lane and the shared context reads
cannot help, so bursts of three-pass descriptors wait past their bound and
``RECIRC_LANES`` = 1 is not used. With two or three lanes every run meets its
bound except bursts of two-pass descriptors over different contexts of one
context half, which exceed it by up to 2 cycles on some seeds. Limits tight
enough to close that case (three waiting context reads lowered to two) cut the
workload below 1.5 descriptors per cycle, because three quarters of the
workload's stacks allow a second pass and half allow a third, so this case
stays open. ``RECIRC_LANES`` = 2 is used.

The project testbench passes all its runs at ``RECIRC_LANES`` = 2 with the
seeds of the sign-off configuration, with 1.53 to 1.57 descriptors per cycle
in the workload over five seeds, at most 11 cycles for one pass and 9 per
further pass. Its collisions run fails on 4 of 10 seeds, where one-bank
traffic meets table writes to the same bank: a descriptor takes 12 cycles for
one pass. There two recirculated passes, counted in the admission decision
but not yet at their bank, tie with the new descriptor's due cycle and arrive
inside its wait, which the first-pass derivation above does not allow for
(seeds 3 and 5). On seeds 6 and 7 a fresh recirculated pass withdraws its
request when only its bank matches a posted label write, so the write takes
that cycle and a two-pass descriptor reaches 21 cycles.

Both causes were closed in a trial: admission counted each bank's
recirculated passes still on their way by the cycles until they are due,
and the fresh pass compared the full row with the posted write before it
gave up its grant. Every collisions seed then passed at 11 and 9 cycles,
with 1.536 to 1.567 descriptors per cycle over ten workload seeds. The
trial cost 16% more synthesized cell area (7,484 against 6,427 um2) and
missed placement timing by 139 ps (TNS -5.7 ns), on paths from the return
mux into ``prs_ready`` and into the new admission counts, so it was not
taken into the frozen RTL. It would need the admission count a cycle
earlier, which changes the credit derivation, and the case stays open.

Resets
------

A core reset clears every valid bit, count, pointer and the egress free list,
and holds ``prs_ready`` and ``res_valid`` low; wide data registers are not
reset. ``prs_ready`` rises at the second edge after the synchronized reset
ends. The table access port is not served during a core reset; an access
issued before the reset and not done is issued again afterwards.
