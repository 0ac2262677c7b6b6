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

**State: not signed off.** On the RTL of the fifth freeze the sign-off
command passes on both outlines (base in run 033, narrow refit in run
034), and every own check of both layouts passes. `make signoff` still
fails, on the project's own bench checks, which stand in `signoff/pending`
(see "Open items"):

- one directed run of the worst-case waits misses the first-pass bound at
  2 and 3 lanes: when both new lanes send retry passes to other banks, the
  passes that admission counted on a bank do not ask, the bank grants
  nothing for a cycle, and a one-pass lookup takes 12 cycles (bound 11)
  (`lane_yield_both`, `make bench-waits`, runs 032 and 033);
- a second directed run forces label writes that hold a recirculated pass
  onto a busy bank, and one-pass lookups take 12 cycles and two-pass
  descriptors 21 (bounds 11 and 20) at every lane count; the RTL of the
  fourth freeze misses the same way (`forced_write`, `make bench-waits`,
  run 036);
- at `RECIRC_LANES` 1 the workload gives 1.412 descriptors per cycle, under
  the 1.5 asked (`make bench-lanes`, run 033).

At the value used (2 lanes) every seed of the workload, latency, collisions
and burst runs meets the bounds, and so do the other directed runs of the
worst-case waits.

**RTL freeze.** The RTL is frozen for the fifth time, at commit 6aed7df
(*Sanglier-LFIB specification*, "RTL freeze"). The fourth freeze ended
because a fresh pass whose lane sent its retry pass left its bank unused
(review rows F1 and F2); the arbiter now resolves which retry passes win
over every lane, and admission takes the banks that grant in its own cycle
from the requests. The change was reviewed twice before its RTL was taken
(rows G1 to G5 and H1 to H3). The base outline derived at 48% is unchanged:
a die of 231.66 x 190.62 um (44,159.0 um2) and a core of 229.50 x 188.46 um
(43,251.6 um2), runs 016, 022 and 024.

Targets and results
-------------------

Figures name the commit and the run that made them. Runs are recorded in
`runs/` (table `runs/runs.csv`, sign-off figures in `runs/signoff.csv`);
"CI" is `make ci` on a clean clone. Run 033 is one `make signoff` on a clean
clone of commit 47f8caf (the RTL of 6aed7df), which rebuilt both outlines,
recorded their figures and ran the bench steps. Its narrow refit failed the
sign-off command's port buffer check on two scan outputs, and run 034
rebuilt the narrow refit from the same base with the ECO of commit f1fdb97
and signed it off alone (`make signoff
SIGNOFF_OUTLINES=narrow:signoff/lfib_narrow.toml SIGNOFF_BENCH_STEPS=`).
That ECO gives the base a byte-identical result (run 033's record).

| Target | Specification | Base outline (run 033) | Narrow outline (run 034) |
|---|---|---|---|
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 27 passed, 7 not applicable (record written) | SIGNOFF PASS, 28 passed (frozen: ports, pin order and logic pass), 6 not applicable (record written) |
| Setup, SS 0.63 V 100 C, 5% OCV, `func` | 0 ps or better | +10.8 ps (TT +88.3, FF +129.4); `shift` +4.74 ns | +2.3 ps (TT +90.9, FF +132.1); `shift` +4.76 ns |
| Hold, FF and SS, both modes | 0 ps or better | +0.5 ps at FF, +3.9 ps at SS | +5.6 ps at FF, +12.6 ps at SS |
| Starting utilization | 48% base, 55% narrow | 47.99% (own check) | 54.85% (own check: the synthesized netlist over the narrow free area; the refit starts from the base's repaired logic, 65.75%) |
| Outline, die and core | a rectangle a little wider than tall | die 231.66 x 190.62 um, core 229.50 x 188.46 um | die 223.72 x 190.62 um, core 221.56 x 188.46 um (strip 7.94 um) |
| West and south pins | identical in both outlines | 293 west, 108 south | identical to the base's (own refit check, 0 faults over 588 pins; east pins in the same order) |
| Static IR drop | at most 3% per rail | VDD 1.32%, VSS 1.07% | VDD 1.38%, VSS 1.45% |
| Routing | M1 to M7, no violation | M2 to M7, 0 router violations, 0 DRC violations in judged rules, 0 opens | 0 router violations, 0 DRC violations in judged rules, 0 opens |
| SLVT share | at most 35% of cells | 15.1% (own check) | 18.3% (own check) |
| Clock skew, insertion and slew, `clk` | port skew within 5% of the period; clock-path slew 60 ps | port skew 22.2 ps at SS (limit 44.45); registers 345.0 to 388.5 ps at SS; slew 56.7 ps at SS, 48.2 ps at FF (own check); each bank clock 13.4 ps (SS) and 6.0 ps (FF) or more ahead of its launching registers | port skew 41.6 ps at SS; registers 334.8 to 411.6 ps at SS; slew 58.7 ps at SS, 50.0 ps at FF (own check); each bank clock 41.0 ps (SS) and 15.6 ps (FF) or more ahead of its launching registers |
| Scan | every chain shifts | 8 chains, 9,440 flip-flops, 0 wrong bits on the final netlist | 8 chains, 9,440 flip-flops, 0 wrong bits |
| Four-state reset run | no control output unknown after reset | passes on the RTL and the final netlist | passes on the final netlist |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, pin table | 12 views, own agreement check passes | 12 views, own check passes, west and south rows equal the base's |
| Power, workload at TT | none stated | 85.8 mW (macros 75.9 mW) | 85.5 mW |
| Cells at `RECIRC_LANES` 2 | about 50,000 | 36,663 after synthesis; 46,339 placed; 53,869 routed (8,091.5 um2) | 57,902 routed (8,250.2 um2), from the base's final netlist without its buffers |
| Throughput, workload | at least 1.5 descriptors per cycle | 1.593 (sign-off bench); 1.540 to 1.615 over seeds 1 to 10 (`make bench-seeds`, run 033) | same RTL |
| Latency, workload, latency, collisions and burst runs at 2 lanes | 11 cycles, 9 per further pass | 11 and 9 (9.00) on seeds 1 to 10 of workload, latency and collisions (`make bench-seeds`), and 18 cycles for two passes in the burst run on seeds 1 to 3 (run 033) | same RTL |
| Latency, directed worst-case waits | 11 cycles, 9 per further pass | `lane_yield` 11, `recirc_wait` 19 for two passes and `egress` within its bounds at 1, 2 and 3 lanes; **miss** at 2 and 3 lanes: `lane_yield_both` 12 cycles for one pass (`make bench-waits`, run 033); **miss** at every lane count: `forced_write` 12 cycles for one pass, 21 for two (run 036) | same RTL |
| Throughput and latency at `RECIRC_LANES` 1 | as above | **miss**: 1.412 per cycle; latency and collisions on seeds 1 to 10 and the burst on seeds 1 to 3 meet their bounds (`make bench-lanes`, run 033) | same RTL |
| Throughput and latency at `RECIRC_LANES` 3 | as above | 1.593 per cycle; latency and collisions on seeds 1 to 10 and the burst meet their bounds (`make bench-lanes`, run 033) | same RTL |
| Eight second passes on one bank in four cycles | none admitted (review row E4) | none in 480 attempts on seeds 1 to 3 (`make bench-burst`); the run fails on the RTL with a limit of 8 (`make bench-burst-limit-8`, run 033) | same RTL |
| Arbiter favors recirculation | per the requirements | 136 workload conflicts with a new pass in its cycle 2 granted to the recirculated pass, 0 to the new pass, 1 to neither (seed 1, run 032, same RTL at 2 lanes); the arbiter monitor fails a run with any granted to the new pass | same RTL |
| No bank left unused while a pass asks | review rows F1 and G1 | the arbiter monitor fails a run that leaves one, and none did; the arbiter alone passes 200,000 random request sets and fails on the two-step arbiter (`make bench-arbiter-alone`, `make bench-arbiter-alone-broken`, run 033) | same RTL |
| Coverage | 90% of lines and of branches | 99.75% and 99.67% (runs 033 and 035): one branch of the arbiter's same-cycle count for admission, a forced table access on a bank that a pass surely asks for, is not reached by the sign-off bench (the run `forced_write` of run 036 reaches it) | same RTL |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 28 of 30, 16 of 20 (run 033); the two new survivors are caught by the directed run `retry_alone` of commit 66e8343, with which the count is 28 of 30 and 18 of 20 (run 035); the four that remain are equivalent or answered, as `tb/README.rst` shows | 28 of 30, 16 of 20 (run 034); the same draw |

Open items
----------

- Latency miss found by a directed run (review row H1, runs 032 and 033).
  At 2 and 3 lanes, when both new lanes send their retry passes to other
  banks in one cycle, the fresh passes behind them do not ask, and the bank
  that admission counted them on grants nothing for that cycle; a one-pass
  lookup then takes 12 cycles. Admission does not account for that cycle.
  The arbiter change of the fifth freeze closed rows F1 and F2, where a bank
  was left unused while a pass asked for it. A trial in which admission
  charges that cycle, from the requests alone, meets every directed run of
  its bench at 1, 2 and 3 lanes with the workload at 1.542 to 1.582 and
  places the base at +25.5 ps; it is kept as a patch, not reviewed or
  signed off (run 037).
- Latency miss under forced label writes (review row F3, run 036). A label
  write that holds a recirculated retry pass takes its bank ahead of every
  pass; with one-bank traffic on that bank, a pass that had no cycle left
  loses one, although the bank count holds the write as a charge. The
  fourth freeze's RTL misses in the same cycles.
- `RECIRC_LANES` 1 gives 1.412 descriptors per cycle (run 033; 1.396 to
  1.454 over seeds 1 to 10 before the arbiter change, run 026). One lane
  reads one context per cycle, and admission learns that a pass recirculates
  only in the SEC-DED cycle of the pass before it, so the limits that keep
  its bursts within the bounds hold the workload under 1.5. It stays listed
  (`bench-lanes`); 2 lanes are used.
- The worst-case derivation does not bound the first-pass bank wait: the
  case of row H1 and a recirculated pass that becomes known after the
  decision and is due first (row G3, found by reasoning, not run) break its
  count. The recirculated-pass bank wait, the context queue wait, third
  passes and egress rest on the runs (*Sanglier-LFIB pipeline*, "Worst-case
  waits"). Three results with no cycle left at egress (row D5) are found by
  reasoning and not reached; with the new arbiter the egress run no longer
  reaches two.
- Traffic whose stacks share one label in entry 1 is held back by admission
  even when nothing recirculates: 1.209 to 1.235 descriptors per cycle with
  three quarters of the stacks on one bank (run 023), about one per cycle
  with all of them by reasoning (not run)
  (*Sanglier-LFIB integration notes*, "Throughput").
- Margins at sign-off are thin: hold +0.5 ps at FF on the base, setup +2.3 ps, port skew 41.6 ps against 44.45 and clock slew 58.7 ps against 60 at SS on the narrow outline
  (runs 033 and 034). The narrow refit's layout moves by up to 30 ps from
  small changes in the base's final netlist (run 027), so each base change
  needs a new narrow layout.
- The one sign-off of both outlines on the RTL of the fifth freeze is split
  over runs 033 and 034; the base of run 033 is the one that the flow of
  f1fdb97 gives, by its byte-identical ECO result. No `make signoff` has yet
  compared its figures with `runs/signoff.csv` after a record.
- Coverage of the sign-off bench misses one branch: the arbiter's
  same-cycle count for admission when a forced table access takes a bank
  that a pass surely asks for (runs 033 and 035). The directed run
  `forced_write` of `make bench-waits` reaches it (run 036); the sign-off
  bench already holds its limit of twelve runs.
- The RTL's assertions fire at time 0 under simulator seeds 2 and 3, before
  the core reset has reached them; the make targets use seed 7
  (*Sanglier-LFIB testbench*, "Known misses").
- The logic band is 16.2 um deep, not the plan's 40, because the synthesized
  cell area (5,732 um2 at the fourth freeze) is below the plan's estimate; at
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
ends with a line `N passed, M failed`; on a clean clone it took 8.3 minutes
(commit 7d61fe2, 7 passed, 0 failed).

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
take about two and a half hours with 8 threads, beside scratch runs on the
same machine (run 033);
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
