Sanglier-LFIB
=============

Sanglier-LFIB is the MPLS label lookup engine of one packet pipe of a carrier
edge router: two descriptors a cycle come in from the header parser, each top
label is looked up in a 16K-entry label table held in eight SRAM banks, and
two results a cycle leave for the next-hop block with the pop, swap or push to
apply, up to two new labels and a next-hop index. A label can name a context,
in which case the descriptor recirculates for a further lookup in that
context's label space. The block is one flat ASAP7 level, `lfib`, with twelve
SRAM macros, closed at 889 ps (1.125 GHz) and then refitted into a narrower
outline.

![Final placement density of the base outline](doc/images/lfib_base_place.png)

*Final placement density of the base outline (run 024, scaled from the
layout flow's picture): the eight label banks in facing pairs along the north
edge, the small tables in the west column, the lanes in the logic band below
and the east column beside bank 7.*

**State: not signed off.** On the RTL of the eighth freeze (commit
fd4c956) and the layout flow of commit 522b69c, `make signoff` without its
bench steps (run 052) gives base SIGNOFF PASS, 29 passed, and narrow refit
SIGNOFF PASS, 30 passed, with every own check of both layouts passing.
The base layout is byte-identical to that of run 045 (final DEF `dae7b7c2...`). The narrow refit was laid out
again by its ECO, which now holds its clock drivers to a slew aim of 54 ps
and takes out hold buffers that no longer serve a failing path (commit
522b69c): with the sign-off command's parasitics its worst clock pin reads
59.5 ps at SS against the constraints' clock path limit of 60 ps, where run
046's layout read 65.2 ps (run 052). The project's own bench checks fail on
the items that stand in `signoff/pending` (see "Open items"); the RTL and
bench are unchanged since runs 048, 050 and 051, whose bench results stand,
and the bench steps were not run again in run 052:

- a directed run of the worst-case waits misses the first-pass bound at 1,
  2 and 3 lanes: a new lane's pass surely loses to the other new lane's
  retry pass, the pass behind it waits, a second pass counted on its bank
  is still in its context read, the bank grants nothing for a cycle, and a
  one-pass lookup takes 12 cycles (bound 11) (`lane_yield_other`, review
  row J1);
- a second directed run forces label writes that hold a recirculated pass
  onto a busy bank, and one-pass lookups take 12 cycles and two-pass
  descriptors 21 (bounds 11 and 20) at 1, 2 and 3 lanes (`forced_write`,
  review row F3);
- at one recirculation lane the recirculation lane runs miss the latency
  bounds: after pops whose possible second passes are all found not made,
  the lane load lets two descriptors per cycle through for about seven
  cycles, and when those all recirculate two passes take 21 or 22 cycles
  and three up to 31 (bounds 20 and 29) in `lane_switch`,
  `lane_switch_random`, `lane_rounds`, `recirc_bursts` and `lane_mixes`
  (`make bench-recirc`, run 050). Three other forms of one-lane admission
  met these runs only at limits that gave the workload 1.448 descriptors
  per cycle or less (run 050), and eighteen settings of further forms each
  missed some run by one or two cycles, most where context writes take the
  lane's cycles, with the workload at 1.276 to 1.504 (run 052), so none was
  taken; 2 and 3 lanes pass;
- the workload in which one label is shared by entry 1 of every one-pass
  stack of two entries or more gives 1.203, 1.221 and 1.221 descriptors per
  cycle at 1, 2 and 3 lanes, under 1.5 and, at one lane, under the 1.421
  listed for the workload before the count of lane passes, because the
  count of second passes by bank holds the passes that those stacks allow
  and never make on one bank (`shared_entry1`, `make bench-lanes`, run
  048). A trial that raised the
  count's limit beside a token bucket on each bank's rate reached 1.452 at
  one lane, but its review found that a single new pass on the bank then
  breaks the two-pass bound, and the trial misses that bound at one lane in
  the collisions and heavy recirculation runs, so it was not taken (review
  rows L1 and L2, run 049).

The sign-off command does not judge the constraints' clock path slew limit:
its slew items hold pins to Liberty's limit alone, so the project's clock
check reads the command's parasitics of each final layout (commit 039214c).
The router's extraction reads clock pins up to 5.8 ps faster than those
parasitics, since the command's extraction lumps more of a net's
capacitance toward its far pins; the narrow refit's ECO therefore aims 10%
under the limit (run 052). A test in CI, `make bench-table-wait`, fails on
an admission decision that goes on while a table access waits (run 051).

At every lane count from 1 to 3 the workload meets 1.5 descriptors per cycle
and every seed of the workload, latency, collisions, burst, stall and heavy
recirculation runs meets the bounds, and so do the other directed runs of
the worst-case waits (run 048). The recirculation lane runs meet the bounds
at 2 and 3 lanes and miss them at one lane (run 050); the one-lane
admission forms tried in run 052 (a count of the passes that may still take
the lane, a pace on possible second passes, a stop around context writes, a
count of the cycles that the lane loses) each missed some of them by one or
two cycles, none met all 49 one-lane runs tried with the workload at 1.421
or more, and none was taken.

**One recirculation lane.** With one lane, admission now holds the passes
that may take the lane in a token bucket on the lane's rate, the lane load
(commit fd4c956, *Sanglier-LFIB pipeline*, "Admission and credits"): a
possible pass raises it, a pass found not made lowers it, and the lane's
own pass lowers it by one in every cycle. The count of lane passes that it
replaces held one lane's workload at 0.673 descriptors per cycle; the
workload now gives 1.506 to 1.540 at one lane on seeds 1 to 4, and the
workload after 4,000 cycles of descriptors that end in pass 1 gives 1.521
(`final_flood`), where the RTL before gave 0.675 (run 048). Synthesis at
`RECIRC_LANES` 2 gives a netlist byte-identical to that of runs 045 and 046
(run 048), so the layouts stand.

**RTL freeze.** The RTL is frozen for the eighth time, at commit fd4c956
(*Sanglier-LFIB specification*, "RTL freeze"); the seventh ended on the
one-lane throughput above. The sixth freeze ended on
four faults seen at the ports, each now a run of `make bench-stalls` or
`make bench-heavy` that fails on the sixth freeze (run 041):

- descriptors transferred just after a `res_ready` stall took 12 and 13
  cycles for one pass, because nothing in `prs_ready` counted the results
  that wait in egress; admission now stops while `res_ready` was low at the
  last edge or more than 8 results wait (`stall_latency`);
- a 100-cycle stall let 28 descriptors in, because a place went back to the
  free list before its result was transferred; the output and skid
  registers now keep the place of each result until its transfer
  (`stall_status`);
- under sustained backpressure one result waited for thousands of cycles,
  because results that are due tied and went to the lower place; ties now
  go by the order in which results were written (`stall_order`, and the
  sign-off bench's `backpressure` run);
- with one recirculation lane two passes took 21 cycles under heavy
  recirculation (`heavy_recirc`); the lane load now bounds the lane's
  arrivals.

The egress change adds about 1,900 cells, so the base outline derived at
48% is now a die of 231.66 x 193.59 um (44,847.1 um2) and a core of 229.50 x
191.43 um (43,933.2 um2), and the narrow strip is 8.26 um. The layout ECO
now takes skew buffers that routed wires move past the port skew bar off
again, holds the scan enable branch buffers at their size, and swaps the
flip-flops of the last failing paths to their super-low-Vt twins (runs 042
and 044).

Targets and results
-------------------

Figures name the commit and the run that made them. Runs are recorded in
`runs/` (table `runs/runs.csv`, sign-off figures in `runs/signoff.csv`);
"CI" is `make ci` on a clean clone. Run 052 is `make signoff` of commit
522b69c (the RTL of the eighth freeze) without its bench steps, on the main
build folder: the base was brought up to date to a final DEF byte-identical
to run 045's and the narrow refit was laid out again from its routed stage.
Bench figures come from runs 044, 048, 050 and 051 on the same RTL and
bench. Figures marked run 044 come from that run on the same 2-lane logic.

| Target | Specification | Base outline (runs 044, 045, 048, 052) | Narrow outline (run 052; 044 where marked) |
|---|---|---|---|
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 29 passed (record compared), 5 not applicable (run 052) | SIGNOFF PASS, 30 passed (frozen: ports, pin order and logic pass; record compared, then written again with the new figures), 4 not applicable (run 052) |
| Setup, SS 0.63 V 100 C, 5% OCV, `func` | 0 ps or better | +3.5 ps (TT +72.5, FF +107.3); `shift` +4.76 ns | +2.5 ps, `res_ready` into egress's output clock gate enable (TT +73.4, FF +112.6); `shift` +4.75 ns |
| Hold, FF and SS, both modes | 0 ps or better | +2.2 ps at FF, +7.2 ps at SS | +7.1 ps at FF, +16.6 ps at SS |
| Starting utilization | 48% base, 55% narrow | 47.79% (own check) | 54.61% (own check: the synthesized netlist over the narrow free area) |
| Outline, die and core | a rectangle a little wider than tall | die 231.66 x 193.59 um (44,847.1 um2), core 229.50 x 191.43 um (43,933.2 um2) | die 223.40 x 193.59 um, core 221.24 x 191.43 um (strip 8.26 um) |
| West and south pins | identical in both outlines | 293 west, 108 south | identical to the base's (own refit check, 0 faults over 588 pins; east pins in the same order) |
| Static IR drop | at most 3% per rail | VDD 1.19%, VSS 1.10% | VDD 1.23%, VSS 1.06% |
| Routing | M1 to M7, no violation | M2 to M7, 0 router violations, 0 DRC violations in judged rules, 0 opens | 0 router violations, 0 DRC violations in judged rules, 0 opens |
| SLVT share | at most 35% of cells | 13.8% (own check) | 16.5% (own check, run 052) |
| Clock skew, insertion and slew, `clk` | port skew within 5% of the period; clock-path slew 60 ps | port skew 30.4 ps at SS (limit 44.45); registers 353.3 to 414.5 ps at SS, slew 59.2 ps at SS and 50.9 ps at FF, each bank clock 10.1 ps (SS) and 9.9 ps (FF) or more ahead of its launching registers (own check with the sign-off command's parasitics, run 052) | port skew 38.4 ps at SS; registers 327.9 to 403.7 ps at SS, slew 59.5 ps at SS and 56.0 ps at FF (65.2 ps at SS on run 046's layout), each bank clock 23.8 ps (SS) and 11.6 ps (FF) or more ahead of its launching registers (own check with the sign-off command's parasitics, run 052) |
| Scan | every chain shifts | 8 chains, 9,714 flip-flops, 0 wrong bits on the final netlist | 8 chains, 9,714 flip-flops, 0 wrong bits |
| Four-state reset run | no control output unknown after reset | passes on the RTL and the final netlist | passes on the final netlist |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, pin table | 12 views, own agreement check passes | 12 views, own check passes, west and south rows equal the base's |
| Power, workload at TT | none stated | 86.8 mW (macros 75.9 mW) | 86.4 mW (run 052) |
| Cells at `RECIRC_LANES` 2 | about 50,000 | 38,875 after synthesis; 50,160 placed; 57,264 routed (8,485.8 um2) | 60,522 routed (8,624.6 um2, run 052), from the base's final netlist without its buffers |
| Throughput, workload | at least 1.5 descriptors per cycle | 1.574 (sign-off bench); 1.560 to 1.582 over seeds 1 to 10 (`make bench-seeds`, runs 044 and 048) | same RTL |
| Latency, workload, latency, collisions and burst runs at 2 lanes | 11 cycles, 9 per further pass | 11 and 9 (9.00) on seeds 1 to 10 of workload, latency and collisions (`make bench-seeds`), and 18 cycles for two passes in the burst run on seeds 1 to 3 (runs 044 and 048) | same RTL |
| Table accesses among lookups | access phase at most 9 `pclk` cycles, as the crossing document derives | 6 `pclk` cycles at most among one-pass lookups at the full rate, on seeds 1 to 3 at 2 lanes (`make bench-table-wait`, run 051); the run fails on a copy of the RTL whose admission goes on while an access waits (`make bench-table-wait-broken`) | same RTL |
| Latency after `res_ready` stalls, places and order under backpressure | 11 cycles, 9 per further pass, from transfer to result with `res_ready` at 1; at most 24 in flight; no result held back without limit | 0 results over their bound after stalls of 1 to 8 edges and 150 random stalls (one pass 10 cycles at most), at most 20 in flight and STATUS equal after 100 cycles of stall, and at most 14 results passing a waiting one (bound 28), at 1, 2 and 3 lanes on seeds 1 to 3 (`make bench-stalls`, run 048); all three runs fail on the sixth freeze (run 041) | same RTL |
| Latency, heavy recirculation | 11 cycles, 9 per further pass | one pass at most 11 cycles at 1, 2 and 3 lanes, two passes at most 20, 18 and 19 (bound 20) and three at most 29, 26 and 26 (bound 29), on seeds 1 to 10 (`make bench-heavy`, run 048): one lane meets both bounds with no cycle to spare | same RTL |
| Latency, directed worst-case waits | 11 cycles, 9 per further pass | `lane_yield`, `lane_yield_both` and `lane_yield_held` 11, `recirc_wait` 17 for two passes and `egress` within its bounds at 1, 2 and 3 lanes; **miss** at every lane count: `lane_yield_other` 12 cycles for one pass (review row J1) and `forced_write` 12 cycles for one pass or 21 for two (row F3) (`make bench-waits`, run 048) | same RTL |
| Throughput and latency at `RECIRC_LANES` 1 | as above | 1.538 per cycle on seed 1 (1.506 to 1.540 on seeds 1 to 4; 0.673 on the seventh freeze), 1.521 after a flood of descriptors that end in pass 1 (0.675 on the seventh freeze); **miss**: 1.203 with one label shared by entry 1 of the one-pass stacks; latency and collisions on seeds 1 to 10 and the burst on seeds 1 to 3 meet their bounds (`make bench-lanes`, run 048); **miss**: the recirculation lane runs take 21 to 22 cycles for two passes and up to 31 for three (`make bench-recirc`, run 050) | same RTL |
| Throughput and latency at `RECIRC_LANES` 3 | as above | 1.574 per cycle, 1.578 after the flood; **miss**: 1.221 with the shared entry-1 label (1.221 at 2 lanes too); latency and collisions on seeds 1 to 10 and the burst meet their bounds (`make bench-lanes`, run 048) | same RTL |
| Eight second passes on one bank in four cycles | none admitted (review row E4) | none in 480 attempts on seeds 1 to 3 (`make bench-burst`); the run fails on the RTL with a limit of 8 in 120 of 160 attempts (`make bench-burst-limit-8`, run 048) | same RTL |
| Arbiter favors recirculation | per the requirements | 128 workload conflicts with a new pass in its cycle 2 granted to the recirculated pass, 0 to the new pass, 3 to neither (seed 1 at 2 lanes, run 044); the arbiter monitor fails a run with any granted to the new pass | same RTL |
| No bank left unused while a pass asks | review rows F1 and G1 | the arbiter monitor fails a run that leaves one, and none did in the 30 runs of `make bench-seeds`; the arbiter alone passes its cases and random request sets with 0 errors and fails on the two-step arbiter (`make bench-arbiter-alone`, `make bench-arbiter-alone-broken`, run 044) | same RTL |
| Coverage | 90% of lines and of branches | 99.53% and 99.38% (runs 044 and 048): the sign-off bench reaches neither the charge for a fresh pass that stays behind its retry pass (`lfib_admission.sv`, 351) nor the forced-bank branch of the arbiter's same-cycle count (`lfib_arbiter.sv`, 158) | same RTL |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 28 of 30 and 18 of 20 (run 048; 1 set aside in run 044); the four survivors are equivalent, as `tb/README.rst` shows | 28 of 30 and 18 of 20 (run 048) |

Known issues
------------

Beyond the bench misses that `signoff/pending` lists and "Open items"
describes, among them one recirculation lane's latency misses, no fault is
known that breaks the kit's rules or the project's own limits while the
sign-off command passes. The narrow refit's clock pin that stood
here over the clock path slew limit (65.2 ps with the command's parasitics,
run 051) reads 59.5 ps on the layout of run 052.

Open items
----------

- Thin margins: the narrow refit meets setup by 2.5 ps at SS (`res_ready`
  into egress's output clock gate enable) and its clock slew reads 59.5 ps
  of 60 with the sign-off command's parasitics; the base meets hold by
  2.2 ps at FF and its clock slew reads 59.2 ps of 60 (runs 045, 051 and
  052). The layout flow's own extraction reads the narrow refit 2.5 ps short
  on four ends that sign-off reads as met, and reads clock pins up to 5.8 ps
  faster than the sign-off command's extraction, which the narrow refit's
  ECO covers with an aim of 54 ps and the base's does not (run 052).
- Latency miss found by the design review of the sixth freeze's admission
  change (review row J1, runs 038 and 044). A new lane's pass that surely
  loses to the other new lane's retry pass is sent again in the next cycle,
  and the pass behind it does not ask; with a second pass counted on that
  bank still in its context read, the bank grants nothing for a cycle and a
  one-pass lookup takes 12 cycles at 1, 2 and 3 lanes (`lane_yield_other`).
  Admission charges such a cycle only for a sure loss to a recirculated
  pass or a forced bank. A charge for this loss too met the run but made
  `collisions` miss at one lane and no longer reach its case of second
  passes due first at two (run 038).
- A trial for `lane_yield_other` (run 047, patch not applied) charges the
  lost cycle behind a sure loss to the other new lane unless the pass on its
  way to that bank is due after the next cycle: the run meets 10 cycles at
  1, 2 and 3 lanes and the 2-lane workload stays at 1.556 to 1.595, but its
  synthesis gives 41,013 cells and -139.2 ps before repair, it is not
  reviewed or laid out, and `forced_write` still misses.
- Latency miss under forced label writes (review row F3, runs 036 and 044).
  A label write that holds a recirculated retry pass takes its bank ahead of
  every pass; with one-bank traffic on that bank, a pass that had no cycle
  left loses one, because the write can be posted after the decision that
  admitted it. This holds at 1, 2 and 3 lanes (run 048). A trial that
  issues the write in the bank slot of the recirculated pass that reads it
  meets the run, but its narrow refit laid out 25.5 ps short and its review
  found a write that can land in the wrong row (row K1); it is kept as a
  patch (run 038).
- With one lane the queue wait is not derived and is not met. The lane load
  bounds the lane's arrivals only where no pass is found not made, and
  third passes raise it without a transfer; the heavy recirculation run
  meets its bounds at one lane with no cycle to spare (20 of 20 for two
  passes, 29 of 29 for three, run 048), and the recirculation lane runs
  miss them (run 050). Its limit of 6 comes
  from trials: 8 let two passes take 21 cycles, and the trials of the count
  of lane passes that it replaces are in run 048. Run 052 tried a count of
  the passes that may still take the lane beside a pace on possible second
  passes, a stop around context writes and a count of the lane's lost
  cycles: the context writes of `lane_mixes` and `collisions` cost the lane
  cycles that no form counted well enough, and every form missed one or
  more of 49 one-lane runs by one or two cycles. The forms stand as a
  simulation patch for commit df1f260,
  `runs/052-narrow-clock-slew-and-one-lane-trials/one_lane_trials.patch`,
  outside the build and CI.
- The stop of admission after a stall rests on runs: a low `res_ready` at
  the edge just before a transfer is not seen, and the limit of 8 results
  held in egress comes from the workload, which holds at most 9 with
  `res_ready` high (*Sanglier-LFIB pipeline*, "Admission and credits").
  `stall_status` checks the place rule only together with that stop, which
  holds 19 or 20 in flight.
- The worst-case derivation does not bound the first-pass bank wait: the
  case of row J1, idle cycles that admission does not charge (rows J2 and
  J5) and a recirculated pass that becomes known after the decision and is
  due first (row G3, found by reasoning, not run) break its count. No run
  needs admission's charge for a fresh pass that stays behind its retry
  pass (run 038). The recirculated-pass bank wait, the context queue wait, third
  passes and egress rest on the runs (*Sanglier-LFIB pipeline*, "Worst-case
  waits"). Three results with no cycle left at egress (row D5) are found by
  reasoning and not reached.
- Traffic whose stacks share one label in entry 1 is held back by admission
  even when nothing recirculates: with one label in entry 1 of every
  one-pass stack of two entries or more the workload gives 1.203, 1.221 and
  1.221 descriptors per cycle at 1, 2 and 3 lanes (`shared_entry1`, run 048;
  listed in `bench-lanes`). The count of second passes by bank holds every
  second pass that a stack allows on the bank of its entry 1 until the first
  pass is read, and its limit of 7 is set by the burst of eight second
  passes on one bank, which a limit of 8 lets through (*Sanglier-LFIB
  integration notes*, "Throughput"). The count also keeps new passes off a
  bank whose coming second passes fill its grants up to their deadlines. A
  trial of a token bucket on each bank's rate (run 049) gave 1.452 at one
  lane and 1.481 at two, alone or beside the count at a limit of 11, and its
  base layout met setup by 11.6 ps; its reviews found that alone it lets a
  one-pass lookup onto a bank with eleven second passes on their way, and
  beside the count a lookup onto one with nine, and in both cases a second
  pass takes 21 cycles (review rows L1 and L2, by reasoning), and the
  bench on the trial with the count at 11 misses the bound of 9 cycles per
  further pass at one lane in `collisions` on 9 of 10 seeds and in
  `heavy_recirc` on 2. Every limit of
  the count that reaches 1.421 at one lane admits with 6 or more unread
  second passes on the bank, and the earlier trial that gave passes found
  not made their room back (1.495 at one lane, run 048) breaks the bucket's
  own bound (row L5). No rule is known that meets both the bound and
  1.421.
- Each RTL change moves both layouts by 10 to 30 ps, and the ECO's last
  rounds by up to 10 ps between trials (run 042), against the thin margins
  above (base setup +3.5 ps, run 045).
- Coverage of the sign-off bench misses two branches (run 044): the
  arbiter's same-cycle count for admission when a forced table access takes
  a bank that a pass surely asks for, which the directed run `forced_write`
  of `make bench-waits` reaches (run 036), and admission's charge for a
  fresh pass that stays behind a retry pass that surely loses, which no run
  is seen to need (run 038). The sign-off bench already holds its limit of
  twelve runs.
- `make signoff` of commit 522b69c (run 052) ran without its bench steps,
  which take hours as one target; the RTL and bench have not changed since
  their runs (048, 050 and 051). It ran on the main build folder, whose
  stages were up to date or redone from the routed stage on; neither
  outline has been laid out from an empty build in one whole `make signoff`
  since commit b7da033.
- The RTL's assertions fire at time 0 under simulator seeds 2 and 3, before
  the core reset has reached them; the make targets use seed 7
  (*Sanglier-LFIB testbench*, "Known misses").
- The logic band is 16.2 um deep, not the plan's 40, because the synthesized
  cell area (5,732 um2 at the fourth freeze, 6,046 at the seventh) is below
  the plan's estimate; at placement it holds 68.2% of its area in cells in
  the base (run 016) and 85.2% in the narrow refit (run 019), which starts
  from the base's repaired logic (review row R9; both routed clean).
- The layout ECO's new extraction before its last swaps repeats the shape of
  the final report's extraction, as the project's duplicate check notes.
- The sign-off command's `lock` check is not applicable in a clone without
  the locked limits beside it; the outline is not yet a goal in the limits.
- Paths through the macros are timed on their typical-only views, so those
  figures are estimates; the Liberty views mark them.

Building and testing
--------------------

The test command, which CI runs on every landing:

    make ci

It runs the sign-off command's lock, design, testbench, coverage and mutant
checks, the layout flow through global placement with its floorplan and
scan checks, the equivalence check of the placed netlist against the RTL, the
sign-off command's early constraint and tap check on the placed design, and
the project's own checks of utilization and Vt mix with their bad cases, and
the table access run of the testbench on the RTL and on its broken copy. It
ends with a line `N passed, M failed`; on a clean clone of commit 522b69c,
run as `.ci/run` with an empty `HOME` and `THREADS=4` beside a sign-off run
on the same machine, it gave 9 passed, 0 failed in 24.2 minutes (run 052).

Sign-off, outside CI:

    make signoff

It rebuilds the base outline from synthesis to GDS and then the narrow
outline from the base's final netlist and pins, runs the sign-off command in
full on each, comparing its main figures with `runs/signoff.csv` (with
`SIGNOFF_RECORD=--record` it writes them there instead), and then the project's own
checks on each final layout: utilization, Vt mix, clock skew, insertion and
slew (on the sign-off command's parasitics of the layout), scan shift on the final netlist, the four-state reset run on the final
netlist, the hand-off views and their agreement with the final DEF, and for
the narrow outline the refit's pin rules against the base. It ends with the
four-state reset run on the RTL, the workload and contention runs at
`RECIRC_LANES` 1 and 3, with the shared entry-1 label and after a flood
of descriptors that end in pass 1 (`make bench-lanes`), ten seeds of the contention
runs (`make bench-seeds`), the burst run with its failing case (`make
bench-burst`, `make bench-burst-limit-8`), the directed runs of the
worst-case waits at 1, 2 and 3 lanes (`make bench-waits`), the stall runs
and the heavy recirculation run at 1, 2 and 3 lanes (`make bench-stalls`,
`make bench-heavy`), the recirculation lane runs at 1, 2 and 3 lanes (`make
bench-recirc`, added after run 048), the table access run with its failing
case (`make bench-table-wait`, `make bench-table-wait-broken`, added after
run 048) and the arbiter alone with its failing case (`make
bench-arbiter-alone`, `make bench-arbiter-alone-broken`). It passes only on SIGNOFF PASS for both
outlines with every own check passing. Both outlines and the bench steps
took 2 hours 28 minutes with 8 threads, beside scratch runs on the same
machine (run 039);
`SIGNOFF_OUTLINES=base:signoff/lfib.toml` runs the base alone.

Other targets: `make place` (synthesis to placed design), `make cts`,
`make route` and `make final` (routed database, DEF, netlist, GDS and
picture), `make OUTLINE=narrow final` (the refit outline from the base's
final netlist and pins), `make views OUTLINE=base` or `narrow` (the hand-off views
in `build/views/OUTLINE/`: GDS, netlist, SPEF per corner, SDC per mode,
abstract LEF, Liberty at SS, TT and FF for `func`, pin table) and `make
check-views`, `make own-checks`, `make bench-lanes`, `make bench-waits`, `make bench-burst` (the
burst of review row E4, which admission must keep out), `make
bench-burst-limit-8`, `make bench-second-count-broken` and the other
`bench-*-broken` targets (the bench checks seen to fail on planted faults),
`make bench-xstate` (the
four-state reset simulation), `make ir-drop`. `build/` may be a link to a
folder on a larger disk.

Tools needed: the `signoff` command (the project's sign-off), the team's
synthesis, place-and-route, simulation and equivalence tools (versions and
which tool runs each step are in `tools/README.rst`), OpenROAD for pictures,
KLayout for the GDS merge, Verilator, GNU make and Python 3.

Repository
----------

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | Reference model of the function |
| `tb/` | Self-checking testbench |
| `constraints/` | SDC by mode and interface |
| `flow/` | Layout scripts, one file per stage |
| `tools/` | Tool-specific commands, scripts and versions |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configurations, limits and the pending list |
| `doc/` | Specification, interface, pipeline, crossing, floorplan, integration notes, review table |
| `runs/` | Table of runs and a record of each run that decided something |
| `tests/cases/` | Inputs the project wrote for its own checks |
