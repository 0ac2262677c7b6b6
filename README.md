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

**State: not signed off.** The sign-off command passes on both outlines
(base in run 029, narrow refit in run 030), and every own check of both
layouts passes. `make signoff` still fails, on the project's own bench
checks, which stand in `signoff/pending` (see "Open items"):

- two directed runs of the worst-case waits miss the latency bounds at
  every `RECIRC_LANES` value: a fresh pass that gives its lane to its
  lane's retry pass leaves its bank unused, and a one-pass lookup then
  takes 12 cycles (bound 11); two second passes behind six new passes due
  first take 21 cycles (bound 20) (`make bench-waits`, run 028);
- at `RECIRC_LANES` 1 the workload gives 1.399 descriptors per cycle, under
  the 1.5 asked (`make bench-lanes`, run 026).

At the value used (2 lanes) every seed of the workload, latency, collisions
and burst runs meets the bounds.

**RTL freeze.** The RTL is frozen for the fourth time, at commit 985d1f4
(*Sanglier-LFIB specification*, "RTL freeze"). One later change, at commit
3bff4cd, set the one-lane limit of waiting context reads to 2 after the
collisions run missed at one lane on three seeds; synthesis at 2 and 3
lanes gives byte-identical netlists before and after it (run 026). The base
outline derived at 48% is unchanged: a die of 231.66 x 190.62 um
(44,159.0 um2) and a core of 229.50 x 188.46 um (43,251.6 um2), runs 016,
022 and 024.

Targets and results
-------------------

Figures name the commit and the run that made them. Runs are recorded in
`runs/` (table `runs/runs.csv`, sign-off figures in `runs/signoff.csv`);
"CI" is `make ci` on a clean clone. Run 029 is one `make signoff` on a clean
clone of commit 9476e38, which rebuilt both outlines, recorded their
figures and ran the bench steps. Its narrow refit failed the own clock
check, and run 030 rebuilt the narrow refit from the same base with the ECO
of commit d904329 and signed it off alone (`make signoff
SIGNOFF_OUTLINES=narrow:signoff/lfib_narrow.toml SIGNOFF_BENCH_STEPS=`). That
ECO gives the base a byte-identical result (run 029's record).

| Target | Specification | Base outline (run 029) | Narrow outline (run 030) |
|---|---|---|---|
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 27 passed, 7 not applicable (record written) | SIGNOFF PASS, 28 passed (frozen: ports, pin order and logic pass), 6 not applicable (record written) |
| Setup, SS 0.63 V 100 C, 5% OCV, `func` | 0 ps or better | +4.5 ps (TT +90.6, FF +128.4); `shift` +4.75 ns | +3.2 ps (TT +89.8, FF +129.3); `shift` +4.77 ns |
| Hold, FF and SS, both modes | 0 ps or better | +3.8 ps at FF, +5.1 ps at SS | +6.6 ps at FF, +13.6 ps at SS |
| Starting utilization | 48% base, 55% narrow | 47.89% (own check) | 54.73% (own check: the synthesized netlist over the narrow free area; the refit starts from the base's repaired logic, 65.49%) |
| Outline, die and core | a rectangle a little wider than tall | die 231.66 x 190.62 um, core 229.50 x 188.46 um | die 223.72 x 190.62 um, core 221.56 x 188.46 um (strip 7.94 um) |
| West and south pins | identical in both outlines | 293 west, 108 south | identical to the base's (own refit check, 0 faults over 588 pins; east pins in the same order) |
| Static IR drop | at most 3% per rail | VDD 1.31%, VSS 1.07% | VDD 1.37%, VSS 1.31% |
| Routing | M1 to M7, no violation | M2 to M7, 0 router violations, 0 DRC violations in judged rules, 0 opens | 0 router violations, 0 DRC violations in judged rules, 0 opens |
| SLVT share | at most 35% of cells | 12.8% (own check) | 14.4% (own check) |
| Clock skew, insertion and slew, `clk` | port skew within 5% of the period; clock-path slew 60 ps | port skew 27.8 ps at SS (limit 44.45); registers 365.5 to 417.6 ps at SS; slew 53.9 ps at SS, 46.5 ps at FF (own check); each bank clock 16.1 ps (SS) and 10.1 ps (FF) or more ahead of its launching registers | port skew 33.0 ps at SS; registers 342.0 to 407.7 ps at SS; slew 59.6 ps at SS, 50.3 ps at FF (own check); each bank clock 31.0 ps (SS) and 15.9 ps (FF) or more ahead of its launching registers |
| Scan | every chain shifts | 8 chains, 9,440 flip-flops, 0 wrong bits on the final netlist | 8 chains, 9,440 flip-flops, 0 wrong bits |
| Four-state reset run | no control output unknown after reset | passes on the RTL and the final netlist | passes on the final netlist |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, pin table | 12 views, own agreement check passes | 12 views, own check passes, west and south rows equal the base's |
| Power, workload at TT | none stated | 85.9 mW (macros 75.9 mW) | 85.5 mW |
| Cells at `RECIRC_LANES` 2 | about 50,000 | 36,518 after synthesis; 46,109 placed; 53,348 routed (8,116.4 um2) | 56,432 routed (8,162.7 um2), from the base's final netlist without its buffers |
| Throughput, workload | at least 1.5 descriptors per cycle | 1.585 (sign-off bench); 1.548 to 1.597 over seeds 1 to 10 (`make bench-seeds`, run 029) | same RTL |
| Latency, workload, latency, collisions and burst runs at 2 lanes | 11 cycles, 9 per further pass | 11 and 9 (9.00) on seeds 1 to 10 of workload, latency and collisions (`make bench-seeds`), and 18 cycles for two passes in the burst run on seeds 1 to 3 (run 029) | same RTL |
| Latency, directed worst-case waits | 11 cycles, 9 per further pass | **miss** at 1, 2 and 3 lanes: `lane_yield` 12 cycles for one pass, `recirc_wait` 21 for two; `egress` within its bounds (`make bench-waits`, runs 028 and 029) | same RTL |
| Throughput and latency at `RECIRC_LANES` 1 | as above | **miss**: 1.399 per cycle (1.396 to 1.454 over seeds 1 to 10, run 026); latency and collisions on seeds 1 to 10 and the burst on seeds 1 to 3 meet their bounds (`make bench-lanes`, run 029) | same RTL |
| Throughput and latency at `RECIRC_LANES` 3 | as above | 1.585 per cycle; latency and collisions on seeds 1 to 10 and the burst meet their bounds (`make bench-lanes`, run 029) | same RTL |
| Eight second passes on one bank in four cycles | none admitted (review row E4) | none in 480 attempts on seeds 1 to 3 (`make bench-burst`, run 029); the run fails on the RTL with a limit of 8 (`make bench-burst-limit-8`, clean clone of 55b3a48) | same RTL |
| Arbiter favors recirculation | per the requirements | 127 workload conflicts with a new pass in its cycle 2 granted to the recirculated pass, 0 to the new pass, 1 to neither (seed 1, run 024, same RTL at 2 lanes) | same RTL |
| Coverage | 90% of lines and of branches | 100% and 100% (run 029) | same RTL |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 28 of 30, 18 of 20 (run 029); the four survivors are equivalent, as `tb/README.rst` shows | 28 of 30, 18 of 20 (run 030) |

Open items
----------

- Latency misses found by directed runs (review rows F1 and F2, run 028).
  The arbiter works out each bank's grant from the requests alone, so when
  the pass first on a bank is a fresh pass that gives its lane to the lane's
  older retry pass on another bank, the bank goes unused for a cycle, and
  admission, which counted the passes on that bank, lets a one-pass lookup
  through that takes 12 cycles. Two second passes whose first passes were
  granted with no cycle left then take 21 cycles behind new passes due
  first. A trial arbiter that leaves such a fresh pass out of its bank's
  order met both runs and every other bench run at 2 and 3 lanes, placed
  the base at +20.5 ps and closed both outlines in the flow's reports, but
  it brought one new miss at one lane (collisions seed 2, 21 cycles), and it
  has not been signed off (run 031). It is not in the RTL.
- `RECIRC_LANES` 1 gives 1.396 to 1.454 descriptors per cycle (run 026). One
  lane reads one context per cycle, and admission learns that a pass
  recirculates only in the SEC-DED cycle of the pass before it, so the
  limits that keep its bursts within the bounds hold the workload under
  1.5. It stays listed (`bench-lanes`); 2 lanes are used.
- The worst-case derivation no longer bounds the first-pass bank wait (the
  lane yield above); the recirculated-pass bank wait, the context queue
  wait, third passes and egress rest on the runs (*Sanglier-LFIB pipeline*,
  "Worst-case waits"). Three results with no cycle left at egress (row D5)
  are found by reasoning and not reached: the egress run reaches two.
- Traffic whose stacks share one label in entry 1 is held back by admission
  even when nothing recirculates: 1.209 to 1.235 descriptors per cycle with
  three quarters of the stacks on one bank (run 023), about one per cycle
  with all of them by reasoning (not run)
  (*Sanglier-LFIB integration notes*, "Throughput").
- Margins at sign-off are thin: setup +4.5 ps and hold +3.8 ps on the base,
  setup +3.2 ps, hold +6.6 ps and clock slew 59.6 ps against 60 at SS on the narrow outline (runs 029 and 030). The narrow refit's
  layout moves by up to 30 ps from small changes in the base's final
  netlist (run 027), so each base change needs a new narrow layout.
- The one sign-off of both outlines with the current flow is split over
  runs 029 and 030; the base of run 029 is the one that the flow of
  d904329 gives, by its byte-identical ECO result. No `make signoff` has yet
  compared its figures with `runs/signoff.csv` after a record.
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
ends with a line `N passed, M failed`; on a clean clone it took 9.5 minutes
(commit 076adf5, 7 passed, 0 failed).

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
bench-burst`, `make bench-burst-limit-8`) and the directed runs of the
worst-case waits at 1, 2 and 3 lanes (`make bench-waits`). It passes only on SIGNOFF PASS for both outlines with every
own check passing. Both outlines and the bench steps took 126 minutes with
8 threads, beside scratch layouts and bench runs on the same machine (run
029);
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
