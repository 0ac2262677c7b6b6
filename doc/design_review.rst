Design review
=============

The plan was reviewed before design work started, by reading the
requirements and the plan and working concrete cases through it. A second
reading of the plan added two cases (S1 and S2). Each row gives the failing
case, its severity, the fix, and the test or run that covers it. A row stays
open until that test or run has passed on the design as it stands.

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
     - open: the committed seeds pass at ``RECIRC_LANES`` 2 and 3, but
       ``collisions`` fails on seeds 3, 5, 6 and 7 of 10 (12 cycles, ``make
       bench-seeds``); a trial fix met every seed but missed placement
       timing by 139 ps and was not taken (*Sanglier-LFIB pipeline*); the
       arbiter serves the earliest due pass instead of the fixed class
       order; 1 lane misses and is not used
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
     - closed on run 012: sign-off slack in ``shift`` at SS, TT and FF
       passes; the bench and four-state runs pass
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
     - open: the band is 27 um deep, not 40, because the synthesized cell
       area (6,427 um2) is below the plan's 8,000, so the core at 48% is
       lower; the east column above the band is held to 50% in global
       placement (run 011). Density and estimated congestion maps of the
       routed base are in ``runs/pictures`` (run 012); none yet for the
       narrow outline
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
     - open: the context-0 burst meets its bounds at ``RECIRC_LANES`` 2 and
       3, but bursts over different contexts of one half reach 21 to 22
       cycles for two passes on some seeds (*Sanglier-LFIB pipeline*)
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
