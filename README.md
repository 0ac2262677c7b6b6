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

**State: not signed off.** One `make signoff` on a clean clone (run 024)
rebuilds both outlines on the RTL of the fourth freeze. The sign-off command
passes on the base, and every own check on the base layout passes. The
narrow refit fails two checks of the sign-off command: setup, by 8.5 ps on
two parser inputs, and port skew, where its ECO chained five buffers on one
gated egress clock; its frozen check of ports, pin order and logic passes. Every run and seed of the testbench meets the
latency bounds at the `RECIRC_LANES` value used (2). At `RECIRC_LANES` 1
the workload gives 1.482 descriptors per cycle, under the 1.5 asked. Both
misses stand in `signoff/pending` (see "Open items").

**RTL freeze.** The RTL is frozen for the fourth time, at commit 985d1f4,
after admission's count of second passes by bank took a limit of 7, which
keeps the burst of review row E4 out (*Sanglier-LFIB specification*, "RTL
freeze"). The base outline derived from it at 48% is the same as at the
second and third freezes: a die of 231.66 x 190.62 um (44,159.0 um2) and a
core of 229.50 x 188.46 um (43,251.6 um2), runs 016, 022 and 024.

Targets and results
-------------------

Figures name the commit and the run that made them. Runs are recorded in
`runs/` (table `runs/runs.csv`, sign-off figures in `runs/signoff.csv`);
"CI" is `make ci` on a clean clone. Run 024 is one `make signoff` on a clean
clone of commit 86ba9b6, which rebuilt both outlines on the frozen RTL of
985d1f4, recorded their figures and ran the bench steps at other seeds and
lane counts.

| Target | Specification | Base outline | Narrow outline |
|---|---|---|---|
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 27 passed, 7 not applicable (record written) (run 024) | **SIGNOFF FAIL**, 26 passed, failed slack and clocks (frozen: ports, pin order and logic pass), 6 not applicable (record written) (run 024) |
| Setup, SS 0.63 V 100 C, 5% OCV, `func` | 0 ps or better | +6.5 ps (TT +92.0, FF +127.7); `shift` +4.75 ns | **-8.5 ps** on two parser inputs (TT +88.4, FF +134.1); `shift` +4.76 ns |
| Hold, FF and SS, both modes | 0 ps or better | +3.7 ps at FF, +7.0 ps at SS | +2.1 ps at FF, +11.9 ps at SS |
| Starting utilization | 48% base, 55% narrow | 47.89% (own check) | 54.73% (own check: the synthesized netlist over the narrow free area; the refit starts from the base's repaired logic, 65.49%) |
| Outline, die and core | a rectangle a little wider than tall | die 231.66 x 190.62 um, core 229.50 x 188.46 um | die 223.72 x 190.62 um, core 221.56 x 188.46 um (strip 7.94 um) |
| West and south pins | identical in both outlines | 293 west, 108 south | identical to the base's (own refit check, 0 faults over 588 pins; east pins in the same order) |
| Static IR drop | at most 3% per rail | VDD 1.31%, VSS 1.07% | VDD 1.37%, VSS 1.13% |
| Routing | M1 to M7, no violation | M2 to M7, 0 router violations, 0 DRC violations in judged rules, 0 opens | 0 router violations, 0 DRC violations in judged rules, 0 opens |
| SLVT share | at most 35% of cells | 12.8% (own check) | 14.7% (own check) |
| Clock skew, insertion and slew, `clk` | port skew within 5% of the period; clock-path slew 60 ps | port skew 33.5 ps at SS (limit 44.45), at `prs_ready`, whose clock the ECO delays; registers 365.4 to 424.5 ps at SS; slew 53.8 ps at SS, 46.5 ps at FF (own check); each bank clock 10.1 ps (FF) or more ahead of its launching registers | **miss**: port skew 193.4 ps at SS, where the ECO chained five buffers on one gated egress clock; own check fails on clock slew, 102.6 ps at SS at that clock gate (limit 60); bank clocks 11.2 ps (FF) or more ahead |
| Scan | every chain shifts | 8 chains, 9,440 flip-flops, 0 wrong bits on the final netlist | 8 chains, 9,440 flip-flops, 0 wrong bits |
| Four-state reset run | no control output unknown after reset | passes on the RTL and the final netlist | passes on the final netlist |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, pin table | 12 views, own agreement check passes | 12 views, own check passes, west and south rows equal the base's |
| Power, workload at TT | none stated | 85.9 mW (macros 75.9 mW) | 85.6 mW |
| Cells at `RECIRC_LANES` 2 | about 50,000 | 36,518 after synthesis; 46,109 placed; 53,351 routed (8,116.5 um2) | 57,211 routed (8,255.3 um2), from the base's final netlist without its buffers |
| Throughput, workload | at least 1.5 descriptors per cycle | 1.585 (sign-off bench); 1.548 to 1.597 over seeds 1 to 10 (`make bench-seeds`, run 024) | same RTL |
| Latency, every run and seed at 2 lanes | 11 cycles, 9 per further pass | 11 and 9 (9.00) on every run and on seeds 1 to 10 of workload, latency and collisions (`make bench-seeds`, run 024) | same RTL |
| Throughput and latency at `RECIRC_LANES` 1 | as above | **miss**: 1.482 per cycle; latency and collisions meet 11 and 9.00 (`make bench-lanes`, run 024) | same RTL |
| Throughput and latency at `RECIRC_LANES` 3 | as above | 1.585 per cycle, every bound met (`make bench-lanes`, run 024) | same RTL |
| Eight second passes on one bank in four cycles | none admitted (review row E4) | none in 480 attempts on seeds 1 to 3 (`make bench-burst`, run 024); the run fails on the RTL with a limit of 8 (`make bench-burst-limit-8`) | same RTL |
| Arbiter favors recirculation | per the requirements | 127 workload conflicts with a new pass in its cycle 2 granted to the recirculated pass, 0 to the new pass, 1 to neither (seed 1, run 024) | same RTL |
| Coverage | 90% of lines and of branches | 100% and 100% (run 024) | same RTL |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 28 of 30, 18 of 20 (run 024); the four survivors are equivalent, as `tb/README.rst` shows | 28 of 30, 18 of 20 (run 024) |

Open items
----------

- `RECIRC_LANES` 1 meets the latency bounds but gives 1.482 descriptors per
  cycle (run 023): the context limits of one lane (one context read per
  cycle) hold admission back, and relaxing the windows to their 2-lane values
  gave 1.514 but broke a latency bound (run 021, limit of 8). It stays listed
  (`bench-lanes`); 2 lanes are used.
- The worst-case derivation proves the first-pass bank wait and the context
  write term; the recirculated-pass bank wait, the context queue wait, third
  passes and egress rest on the runs (*Sanglier-LFIB pipeline*, "Worst-case
  waits"). The burst of review row E4 can no longer be admitted (limit of 7,
  checked by the burst run), but a case found by reasoning and not reached by
  any run stays listed: three results with no cycle left meeting at egress
  (row D5).
- Traffic whose stacks share one label in entry 1 is held back by admission
  even when nothing recirculates: 1.209 to 1.235 descriptors per cycle with
  three quarters of the stacks on one bank (run 023), about one per cycle
  with all of them by reasoning (not run)
  (*Sanglier-LFIB integration notes*, "Throughput").
- The narrow refit misses setup at SS by 8.5 ps on two parser inputs
  (`prs_lse[75]` into both ingress entries of lane 0), where a weak hold cell
  drives a 13 fF wire; its ECO read +3.9 ps on that path (run 024). It
  stands in `signoff/pending`, with the port skew miss below, so that a
  rerun should print SIGNOFF OPEN for the narrow outline rather than PASS;
  run 024 ran before the rows were added and printed SIGNOFF FAIL, and no
  rerun was made. An ECO that kept 10 ps of setup in hand ended at
  -13.2 ps, its rounds rerouting 400 to 900 nets each (run 023). The narrow
  outline of the limit of 8 was signed off in run 022.
- The narrow refit's ECO mends clock slew by splitting a net's far loads
  behind a new buffer, and in five successive rounds it split the same gated
  egress clock net again, chaining five buffers: 58 egress pool registers
  arrive up to 193 ps after the mean clock arrival at SS, against the port
  skew bar of 44.45 ps (run 024). It stands in `signoff/pending`. The step
  needs a bound on the buffers that it chains, and the narrow outline then
  needs a new layout and sign-off.
- Margins at sign-off are thin: setup +6.5 ps on the base, hold +3.7 ps on
  the base and +2.1 ps on the narrow outline at FF (run 024).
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
ends with a line `N passed, M failed`; on a clean clone it took 7.9 minutes
(commit 02ff7c9, 7 passed, 0 failed).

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
`RECIRC_LANES` 1 and 3, ten seeds of the contention runs (`make
bench-seeds`), and the burst run with its failing case (`make bench-burst`,
`make bench-burst-limit-8`). It passes only on SIGNOFF PASS for both outlines with every
own check passing. Both outlines took 78 minutes with 8 threads, beside
scratch layouts on the same machine (run 024);
`SIGNOFF_OUTLINES=base:signoff/lfib.toml` runs the base alone.

Other targets: `make place` (synthesis to placed design), `make cts`,
`make route` and `make final` (routed database, DEF, netlist, GDS and
picture), `make OUTLINE=narrow final` (the refit outline from the base's
final netlist and pins), `make views OUTLINE=base` or `narrow` (the hand-off views
in `build/views/OUTLINE/`: GDS, netlist, SPEF per corner, SDC per mode,
abstract LEF, Liberty at SS, TT and FF for `func`, pin table) and `make
check-views`, `make own-checks`, `make bench-lanes`, `make bench-burst` (the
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
