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

*Final placement density of the base outline (run 022, scaled from the
layout flow's picture): the eight label banks in facing pairs along the north
edge, the small tables in the west column, the lanes in the logic band below
and the east column beside bank 7.*

**State: not signed off.** One `make signoff` on a clean clone (run 022)
rebuilds both outlines, and the sign-off command passes on each, the narrow
outline's frozen check of ports, pin order and logic included; every own
check on each layout passes, and every run and seed of the testbench meets
the latency bounds at the `RECIRC_LANES` value used (2). One own check fails
and stands in `signoff/pending`: at `RECIRC_LANES` 1 the workload gives 1.460
descriptors per cycle, under the 1.5 asked (see "Open items").

**RTL freeze.** The RTL is frozen for the third time, at commit 0ce3a95,
after the change to admission's count of second passes by bank that the
failing collisions seed and its review asked for (*Sanglier-LFIB
specification*, "RTL freeze"). The base outline derived from it at 48% is
the same as at the second freeze: a die of 231.66 x 190.62 um (44,159.0 um2)
and a core of 229.50 x 188.46 um (43,251.6 um2), runs 016 and 022.

Targets and results
-------------------

Figures name the commit and the run that made them. Runs are recorded in
`runs/` (table `runs/runs.csv`, sign-off figures in `runs/signoff.csv`);
"CI" is `make ci` on a clean clone. Run 022 is one `make signoff` on a clean
clone of commit 844486d, which rebuilt and signed off both outlines on the
frozen RTL of 0ce3a95 and recorded their figures. Bench figures at other
seeds and lane counts are from run 021 on the same RTL.

| Target | Specification | Base outline | Narrow outline |
|---|---|---|---|
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 27 passed, 7 not applicable (record written) (run 022) | SIGNOFF PASS, 28 passed (frozen: ports, pin order and logic), 6 not applicable (record written) (run 022) |
| Setup, SS 0.63 V 100 C, 5% OCV, `func` | 0 ps or better | +4.1 ps (TT +86.5, FF +130.1); `shift` +4.73 ns | +2.7 ps (TT +99.9, FF +146.6); `shift` +4.76 ns |
| Hold, FF and SS, both modes | 0 ps or better | +2.9 ps at FF, +11.3 ps at SS | +0.3 ps at FF, +6.0 ps at SS |
| Starting utilization | 48% base, 55% narrow | 47.85% (own check) | 54.68% (own check: the synthesized netlist over the narrow free area; the refit starts from the base's repaired logic, 64.22%) |
| Outline, die and core | a rectangle a little wider than tall | die 231.66 x 190.62 um, core 229.50 x 188.46 um | die 223.72 x 190.62 um, core 221.56 x 188.46 um (strip 7.94 um) |
| West and south pins | identical in both outlines | 293 west, 108 south | identical to the base's (own refit check, 0 faults over 588 pins; east pins in the same order) |
| Static IR drop | at most 3% per rail | VDD 1.32%, VSS 1.07% | VDD 1.38%, VSS 1.69% |
| Routing | M1 to M7, no violation | M2 to M7, 0 router violations, 0 DRC violations in judged rules, 0 opens | 0 router violations, 0 DRC violations in judged rules, 0 opens |
| SLVT share | at most 35% of cells | 7.1% (own check) | 14.1% (own check) |
| Clock skew, insertion and slew, `clk` | port skew within 5% of the period; clock-path slew 60 ps | port skew 27.4 ps at SS (limit 44.45); registers 356.8 to 412.1 ps at SS; slew 56.0 ps at SS, 48.6 ps at FF (own check); each bank clock 16.5 ps (FF) or more ahead of its launching registers | port skew 26.9 ps; slew 57.9 ps at SS, 47.7 ps at FF (own check); bank clocks 14.4 ps (FF) or more ahead |
| Scan | every chain shifts | 8 chains, 9,440 flip-flops, 0 wrong bits on the final netlist | 8 chains, 9,440 flip-flops, 0 wrong bits |
| Four-state reset run | no control output unknown after reset | passes on the RTL and the final netlist | passes on the final netlist |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, pin table | 12 views, own agreement check passes | 12 views, own check passes, west and south rows equal the base's |
| Power, workload at TT | none stated | 84.9 mW (macros 75.9 mW) | 84.9 mW |
| Cells at `RECIRC_LANES` 2 | about 50,000 | 36,601 after synthesis; 45,397 placed; 51,657 routed (7,860.3 um2) | 54,670 routed (8,016.4 um2), from the base's final netlist without its buffers |
| Throughput, workload | at least 1.5 descriptors per cycle | 1.617 (sign-off bench); 1.580 to 1.621 over seeds 1 to 10 (`make bench-seeds`, run 022) | same RTL |
| Latency, every run and seed at 2 lanes | 11 cycles, 9 per further pass | 11 and 9 (9.00) on every run and on seeds 1 to 10 of workload, latency and collisions (`make bench-seeds`, run 022), and on collisions seeds 11 to 20 (run 021) | same RTL |
| Throughput and latency at `RECIRC_LANES` 1 | as above | **miss**: 1.460 per cycle; latency and collisions meet 11 and 9.00 (`make bench-lanes`, run 022) | same RTL |
| Throughput and latency at `RECIRC_LANES` 3 | as above | 1.617 per cycle, every bound met (`make bench-lanes`, run 022) | same RTL |
| Arbiter favors recirculation | per the requirements | 148 workload conflicts with a new pass in its cycle 2 granted to the recirculated pass, 0 to the new pass (seed 1, run 022) | same RTL |
| Coverage | 90% of lines and of branches | 100% and 100% (run 022) | same RTL |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 28 of 30, 18 of 20 (run 022); the four survivors are equivalent, as `tb/README.rst` shows | 28 of 30, 18 of 20 (run 022) |

Open items
----------

- `RECIRC_LANES` 1 meets the latency bounds but gives 1.460 descriptors per
  cycle: the context limits of one lane (one context read per cycle) stop
  admission in 441 of the workload's 2000 cycles, and relaxing the windows to
  their 2-lane values gives 1.514 but breaks a latency bound (run 021). It
  stays listed (`bench-lanes`); 2 lanes are used.
- The worst-case derivation proves the first-pass bank wait and the context
  write term; the recirculated-pass bank wait, the context queue wait, third
  passes and egress rest on the runs (*Sanglier-LFIB pipeline*, "Worst-case
  waits"). Two cases found by reasoning are listed there and not reached by
  any run: eight second passes of four cycles on one bank whose first passes
  all wait 3 cycles (review row E4; the burst run, `make bench-burst`, got no
  first-pass wait over 1 cycle in a four-cycle burst and a worst latency of
  19, run 021), and three results
  with no cycle left meeting at egress (row D5).
- A limit of 7 on the second passes by bank, which keeps the burst of row E4
  within its deadlines, meets every bench bound at 2 and 3 lanes (workload
  1.548 to 1.597) but has not closed timing (run 023). Its base layout missed
  by 27.1 ps because global placement took admission and the ingress
  registers to the far corner of the east column, over 200 um from the
  parser pins. A region for admission, `scan_en` branches for the clock
  gates and pclk registers, and useful skew at `prs_ready` closed the base at
  +0.9 ps in the flow's report, but the narrow outline ended at -37.2 ps,
  its ECO having worsened the routed slack by 20 ps. The limit stays at 8 and
  nothing in the committed flow holds admission in the west.
- Traffic whose stacks share one label in entry 1 is held back by admission
  even when nothing recirculates: 1.335 to 1.369 descriptors per cycle with
  three quarters of the stacks on one bank, 8 in 7 cycles with all of them
  (*Sanglier-LFIB integration notes*, "Throughput").
- Setup margin at sign-off is thin: +4.1 ps on the base and +2.7 ps on
  the narrow outline; hold is +2.9 and +0.3 ps at FF.
- The logic band is 16.2 um deep, not the plan's 40, because the synthesized
  cell area (5,727 um2 at this freeze) is below the plan's estimate; at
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
ends with a line `N passed, M failed`; on a clean clone it took 8.0 minutes
(commit 25b0cff, 7 passed, 0 failed).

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
`RECIRC_LANES` 1 and 3, and ten seeds of the contention runs (`make
bench-seeds`). It passes only on SIGNOFF PASS for both outlines with every
own check passing. Both outlines took 62 minutes with 8 threads (run
022);
`SIGNOFF_OUTLINES=base:signoff/lfib.toml` runs the base alone.

Other targets: `make place` (synthesis to placed design), `make cts`,
`make route` and `make final` (routed database, DEF, netlist, GDS and
picture), `make OUTLINE=narrow final` (the refit outline from the base's
final netlist and pins), `make views OUTLINE=base` or `narrow` (the hand-off views
in `build/views/OUTLINE/`: GDS, netlist, SPEF per corner, SDC per mode,
abstract LEF, Liberty at SS, TT and FF for `func`, pin table) and `make
check-views`, `make own-checks`, `make bench-lanes`, `make bench-burst` (the
second-pass burst probe), `make bench-second-count-broken` and the other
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
