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

**State: not signed off.** On the RTL of the sixth freeze the sign-off
command passes on both outlines in one `make signoff` (run 039), and every
own check of both layouts passes. `make signoff` still fails, on the
project's own bench checks, which stand in `signoff/pending` (see "Open
items"):

- a directed run of the worst-case waits misses the first-pass bound at 1,
  2 and 3 lanes: a new lane's pass surely loses to the other new lane's
  retry pass, the pass behind it waits, a second pass counted on its bank
  is still in its context read, the bank grants nothing for a cycle, and a
  one-pass lookup takes 12 cycles (bound 11) (`lane_yield_other`, review
  row J1, runs 038 and 039);
- a second directed run forces label writes that hold a recirculated pass
  onto a busy bank, and one-pass lookups take 12 cycles and two-pass
  descriptors 21 (bounds 11 and 20) at every lane count (`forced_write`,
  review row F3, runs 036 and 039);
- at `RECIRC_LANES` 1 the workload gives 1.421 descriptors per
  cycle, under the 1.5 asked (`make bench-lanes`, run 039).

At the value used (2 lanes) every seed of the workload, latency, collisions
and burst runs meets the bounds, and so do the other directed runs of the
worst-case waits, `lane_yield_both` among them, which missed on the RTL of
the fifth freeze (review row H1).

**RTL freeze.** The RTL is frozen for the sixth time, at commit 0ecfae6
(*Sanglier-LFIB specification*, "RTL freeze"). The fifth freeze ended
because `lane_yield_both` missed by one cycle (row H1): where a new lane's
pass surely loses, the pass behind it sits out the next cycle, and a bank
could then grant nothing. Admission now charges that cycle when the loss is
to a recirculated pass or a forced bank. The change was reviewed as a trial
before its RTL was taken (rows J1 to J5), and the fix of row J3 went in. A
charge for a sure loss to the other new lane (row J1) and label writes
issued in the slot of the recirculated pass that reads them (row F3) were
tried and not taken (run 038). The base outline derived at 48% is now a die
of 231.66 x 190.89 um (44,221.6 um2) and a core of 229.50 x 188.73 um
(43,313.5 um2), run 039.

Targets and results
-------------------

Figures name the commit and the run that made them. Runs are recorded in
`runs/` (table `runs/runs.csv`, sign-off figures in `runs/signoff.csv`);
"CI" is `make ci` on a clean clone. Run 039 is one `make signoff` on a clean
clone of commit 3321bae (the RTL of 0ecfae6, the sixth freeze), which
rebuilt both outlines, recorded their figures with `--record` and ran the
bench steps. Run 040 repeats the sign-off command's function checks on
commit 7bcc775, whose bench adds a case for a mutant survivor.

| Target | Specification | Base outline (run 039) | Narrow outline (run 039) |
|---|---|---|---|
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 27 passed, 7 not applicable (record written) | SIGNOFF PASS, 28 passed (frozen: ports, pin order and logic pass), 6 not applicable (record written) |
| Setup, SS 0.63 V 100 C, 5% OCV, `func` | 0 ps or better | +0.2 ps (TT +83.2, FF +129.3); `shift` +4.74 ns | +8.9 ps (TT +90.4, FF +127.1); `shift` +4.76 ns |
| Hold, FF and SS, both modes | 0 ps or better | +2.6 ps at FF, +7.5 ps at SS | +6.5 ps at FF, +12.4 ps at SS |
| Starting utilization | 48% base, 55% narrow | 48.01% (own check) | 54.83% (own check: the synthesized netlist over the narrow free area; the refit starts from the base's repaired logic, 65.65%) |
| Outline, die and core | a rectangle a little wider than tall | die 231.66 x 190.89 um (44,221.6 um2), core 229.50 x 188.73 um (43,313.5 um2) | die 223.72 x 190.89 um, core 221.56 x 188.73 um (strip 7.94 um) |
| West and south pins | identical in both outlines | 293 west, 108 south | identical to the base's (own refit check, 0 faults over 588 pins; east pins in the same order) |
| Static IR drop | at most 3% per rail | VDD 1.32%, VSS 1.08% | VDD 1.39%, VSS 1.09% |
| Routing | M1 to M7, no violation | M2 to M7, 0 router violations, 0 DRC violations in judged rules, 0 opens | 0 router violations, 0 DRC violations in judged rules, 0 opens |
| SLVT share | at most 35% of cells | 12.1% (own check) | 21.5% (own check) |
| Clock skew, insertion and slew, `clk` | port skew within 5% of the period; clock-path slew 60 ps | port skew 24.4 ps at SS (limit 44.45); registers 370.0 to 416.0 ps at SS; slew 59.3 ps at SS, 49.6 ps at FF (own check); each bank clock 17.6 ps (SS) and 8.7 ps (FF) or more ahead of its launching registers | port skew 43.9 ps at SS; registers 339.9 to 417.5 ps at SS; slew 59.8 ps at SS, 53.8 ps at FF (own check); each bank clock 13.5 ps (SS) and 4.7 ps (FF) or more ahead of its launching registers |
| Scan | every chain shifts | 8 chains, 9,440 flip-flops, 0 wrong bits on the final netlist | 8 chains, 9,440 flip-flops, 0 wrong bits |
| Four-state reset run | no control output unknown after reset | passes on the RTL and the final netlist | passes on the final netlist |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, pin table | 12 views, own agreement check passes | 12 views, own check passes, west and south rows equal the base's |
| Power, workload at TT | none stated | 86.0 mW (macros 75.9 mW) | 85.8 mW |
| Cells at `RECIRC_LANES` 2 | about 50,000 | 36,959 after synthesis; 48,162 placed; 54,454 routed (8,171.2 um2) | 58,628 routed (8,447.4 um2), from the base's final netlist without its buffers |
| Throughput, workload | at least 1.5 descriptors per cycle | 1.574 (sign-off bench); 1.542 to 1.582 over seeds 1 to 10 (`make bench-seeds`, run 039) | same RTL |
| Latency, workload, latency, collisions and burst runs at 2 lanes | 11 cycles, 9 per further pass | 11 and 9 (9.00) on seeds 1 to 10 of workload, latency and collisions (`make bench-seeds`), and 18 cycles for two passes in the burst run on seeds 1 to 3 (run 039) | same RTL |
| Latency, directed worst-case waits | 11 cycles, 9 per further pass | `lane_yield`, `lane_yield_both` and `lane_yield_held` 11, `recirc_wait` 17 for two passes and `egress` within its bounds at 1, 2 and 3 lanes; **miss** at every lane count: `lane_yield_other` 12 cycles for one pass (review row J1) and `forced_write` 12 cycles for one pass, 21 for two (row F3) (`make bench-waits`, run 039) | same RTL |
| Throughput and latency at `RECIRC_LANES` 1 | as above | **miss**: 1.421 per cycle; latency and collisions on seeds 1 to 10 and the burst on seeds 1 to 3 meet their bounds (`make bench-lanes`, run 039) | same RTL |
| Throughput and latency at `RECIRC_LANES` 3 | as above | 1.574 per cycle; latency and collisions on seeds 1 to 10 and the burst meet their bounds (`make bench-lanes`, run 039) | same RTL |
| Eight second passes on one bank in four cycles | none admitted (review row E4) | none in 480 attempts on seeds 1 to 3 (`make bench-burst`); the run fails on the RTL with a limit of 8 (`make bench-burst-limit-8`, run 039) | same RTL |
| Arbiter favors recirculation | per the requirements | 128 workload conflicts with a new pass in its cycle 2 granted to the recirculated pass, 0 to the new pass, 3 to neither (seed 1 at 2 lanes, run 039); the arbiter monitor fails a run with any granted to the new pass | same RTL |
| No bank left unused while a pass asks | review rows F1 and G1 | the arbiter monitor fails a run that leaves one, and none did in the 30 runs of `make bench-seeds`; the arbiter alone passes 200,000 random request sets and fails on the two-step arbiter (`make bench-arbiter-alone`, `make bench-arbiter-alone-broken`, run 039) | same RTL |
| Coverage | 90% of lines and of branches | 99.52% and 99.36% (run 039): the sign-off bench reaches neither the charge for a fresh pass that stays behind its retry pass (`lfib_admission.sv`, 346 to 347) nor the forced-bank branch of the arbiter's same-cycle count (`lfib_arbiter.sv`, 158 to 159) | same RTL |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 27 of 30 (1 set aside) and 18 of 20 (run 039); with the case of commit 7bcc775, 28 of 30 (1 set aside) and 18 of 20 (run 040); the other survivors are equivalent, as `tb/README.rst` shows | 27 of 30 (1 set aside) and 18 of 20 (run 039); the same draw |

Open items
----------

- Latency miss found by the design review of the sixth freeze's admission
  change (review row J1, runs 038 and 039). A new lane's pass that surely
  loses to the other new lane's retry pass is sent again in the next cycle,
  and the pass behind it does not ask; with a second pass counted on that
  bank still in its context read, the bank grants nothing for a cycle and a
  one-pass lookup takes 12 cycles at 1, 2 and 3 lanes (`lane_yield_other`).
  Admission charges such a cycle only for a sure loss to a recirculated
  pass or a forced bank. A charge for this loss too met the run but made
  `collisions` miss at one lane and no longer reach its case of second
  passes due first at two (run 038).
- Latency miss under forced label writes (review row F3, runs 036 and 039).
  A label write that holds a recirculated retry pass takes its bank ahead of
  every pass; with one-bank traffic on that bank, a pass that had no cycle
  left loses one, because the write can be posted after the decision that
  admitted it. A trial that issues the write in the bank slot of the
  recirculated pass that reads it meets the run, but its narrow refit laid
  out 25.5 ps short and its review found a write that can land in the wrong
  row (row K1); it is kept as a patch (run 038).
- `RECIRC_LANES` 1 gives 1.421 descriptors per cycle (run 039; 1.412 at
  the fifth freeze, run 033, and 1.396 to 1.454 over seeds 1 to 10 before
  the arbiter change, run 026). One lane
  reads one context per cycle, and admission learns that a pass recirculates
  only in the SEC-DED cycle of the pass before it, so the limits that keep
  its bursts within the bounds hold the workload under 1.5. It stays listed
  (`bench-lanes`); 2 lanes are used.
- The worst-case derivation does not bound the first-pass bank wait: the
  case of row J1, idle cycles that admission does not charge (rows J2 and
  J5) and a recirculated pass that becomes known after the decision and is
  due first (row G3, found by reasoning, not run) break its count. No run
  needs admission's charge for a fresh pass that stays behind its retry
  pass (run 038). The recirculated-pass bank wait, the context queue wait, third
  passes and egress rest on the runs (*Sanglier-LFIB pipeline*, "Worst-case
  waits"). Three results with no cycle left at egress (row D5) are found by
  reasoning and not reached; with the new arbiter the egress run no longer
  reaches two.
- Traffic whose stacks share one label in entry 1 is held back by admission
  even when nothing recirculates: 1.209 to 1.235 descriptors per cycle with
  three quarters of the stacks on one bank (run 023), about one per cycle
  with all of them by reasoning (not run)
  (*Sanglier-LFIB integration notes*, "Throughput").
- Margins at sign-off are thin (run 039): setup +0.2 ps and clock slew
  59.3 ps against 60 at SS on the base; port skew 43.9 ps against 44.45 and
  clock slew 59.8 ps against 60 at SS on the narrow outline. The narrow
  refit's layout moves by up to 30 ps from small changes in the base's final
  netlist (runs 027 and 038), so each base change needs a new narrow
  layout.
- Coverage of the sign-off bench misses two branches (run 039): the
  arbiter's same-cycle count for admission when a forced table access takes
  a bank that a pass surely asks for, which the directed run `forced_write`
  of `make bench-waits` reaches (run 036), and admission's charge for a
  fresh pass that stays behind a retry pass that surely loses, which no run
  is seen to need (run 038). The sign-off bench already holds its limit of
  twelve runs.
- The RTL's assertions fire at time 0 under simulator seeds 2 and 3, before
  the core reset has reached them; the make targets use seed 7
  (*Sanglier-LFIB testbench*, "Known misses").
- The logic band is 16.2 um deep, not the plan's 40, because the synthesized
  cell area (5,732 um2 at the fourth freeze, 5,777 at the sixth) is below
  the plan's estimate; at
  placement it holds 68.2% of its area in cells in the base (run 016) and 85.2% in the narrow
  refit (run 019), which starts from the base's repaired logic (review row
  R9; both routed clean).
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
the project's own checks of utilization and Vt mix with their bad cases. It
ends with a line `N passed, M failed`; on a clean clone it took 8.5 minutes
(commit 35a0068, 7 passed, 0 failed).

Sign-off, outside CI:

    make signoff

It rebuilds the base outline from synthesis to GDS and then the narrow
outline from the base's final netlist and pins, runs the sign-off command in
full on each, comparing its main figures with `runs/signoff.csv` (with
`SIGNOFF_RECORD=--record` it writes them there instead), and then the project's own
checks on each final layout: utilization, Vt mix, clock skew, insertion and
slew, scan shift on the final netlist, the four-state reset run on the final
netlist, the hand-off views and their agreement with the final DEF, and for
the narrow outline the refit's pin rules against the base. It ends with the
four-state reset run on the RTL, the workload and contention runs at
`RECIRC_LANES` 1 and 3 (`make bench-lanes`), ten seeds of the contention
runs (`make bench-seeds`), the burst run with its failing case (`make
bench-burst`, `make bench-burst-limit-8`), the directed runs of the
worst-case waits at 1, 2 and 3 lanes (`make bench-waits`) and the arbiter
alone with its failing case (`make bench-arbiter-alone`, `make
bench-arbiter-alone-broken`). It passes only on SIGNOFF PASS for both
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
