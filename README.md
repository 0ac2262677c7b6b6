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

*Final placement density of the base outline (run 016, commit fd1bfda): the
eight label banks in facing pairs along the north edge, the small tables in
the west column, the lanes in the logic band below and the east column beside
bank 7.*

**State: not signed off.** One `make signoff` on a clean clone (runs 019 and
020) rebuilds both outlines, and the sign-off command passes on each, the
narrow outline's frozen check of ports, pin order and logic and the record
check against `runs/signoff.csv` included; every own check on each layout
passes. Two of the project's own checks fail on latency
bounds and stand in `signoff/pending`: one seed of ten of the collisions run
takes 21 cycles for two passes (bound 20), and `RECIRC_LANES` 1 and 3 miss as
well (see "Open items").

**RTL freeze.** The RTL is frozen again at commit fd1bfda, after the change to
bank arbitration, admission and the context table that the first freeze's
failing latency checks asked for (*Sanglier-LFIB specification*, "RTL
freeze"). The base outline derived from it at 48% is a die of 231.66 x
190.62 um (44,159.0 um2) and a core of 229.50 x 188.46 um (43,251.6 um2),
run 016.

Targets and results
-------------------

Figures name the commit and the run that made them. Runs are recorded in
`runs/` (table `runs/runs.csv`, sign-off figures in `runs/signoff.csv`);
"CI" is `make ci` on a clean clone. Run 019 is one `make signoff` on a clean
clone of commit 3330e09, which rebuilt and signed off both outlines on the
frozen RTL of fd1bfda and recorded their figures; the base's figures equal
those of run 016. Run 020 repeated it on commit 429c85c, comparing with the
recorded figures, and gave the same layouts.

| Target | Specification | Base outline | Narrow outline |
|---|---|---|---|
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 28 passed (record included), 6 not applicable (run 020) | SIGNOFF PASS, 29 passed (frozen: ports, pin order and logic; record), 5 not applicable (run 020) |
| Setup, SS 0.63 V 100 C, 5% OCV, `func` | 0 ps or better | +6.3 ps (TT +89.8, FF +129.0); `shift` +4.72 ns | +5.8 ps (TT +83.9, FF +122.0); `shift` +4.76 ns |
| Hold, FF and SS, both modes | 0 ps or better | +2.0 ps at FF, +10.8 ps at SS | +1.2 ps at FF, +9.1 ps at SS |
| Starting utilization | 48% base, 55% narrow | 47.96% (own check) | 54.81% (own check: the synthesized netlist over the narrow free area; the refit starts from the base's repaired logic, 64.93%) |
| Outline, die and core | a rectangle a little wider than tall | die 231.66 x 190.62 um, core 229.50 x 188.46 um | die 223.72 x 190.62 um, core 221.56 x 188.46 um (strip 7.94 um) |
| West and south pins | identical in both outlines | 293 west, 108 south | identical to the base's (own refit check, 0 faults over 588 pins; east pins in the same order) |
| Static IR drop | at most 3% per rail | VDD 1.31%, VSS 1.07% | VDD 1.37%, VSS 1.57% |
| Routing | M1 to M7, no violation | M2 to M7, 0 router violations, 0 DRC violations in judged rules, 0 opens | 0 router violations, 0 DRC violations in judged rules, 0 opens |
| SLVT share | at most 35% of cells | 11.0% (own check) | 18.7% (own check) |
| Clock skew, insertion and slew, `clk` | port skew within 5% of the period; clock-path slew 60 ps | port skew 35.2 ps (limit 44.45); registers 343.5 to 403.4 ps at SS; slew 58.5 ps at SS, 44.4 ps at FF (own check); each bank clock 20.8 ps (FF) or more ahead of its launching registers | port skew 34.4 ps; slew 59.2 ps at SS, 48.6 ps at FF (own check); bank clocks 18.9 ps (FF) or more ahead |
| Scan | every chain shifts | 8 chains, 9,456 flip-flops, 0 wrong bits on the final netlist | 8 chains, 9,456 flip-flops, 0 wrong bits |
| Four-state reset run | no control output unknown after reset | passes on the RTL and the final netlist | passes on the final netlist |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, pin table | 12 views, own agreement check passes | 12 views, own check passes, west and south rows equal the base's |
| Power, workload at TT | none stated | 85.1 mW (macros 75.9 mW) | 85.1 mW |
| Cells at `RECIRC_LANES` 2 | about 50,000 | 36,634 after synthesis; 46,048 placed; 52,596 routed (7,902.3 um2) | 57,418 routed (8,198.2 um2), from the base's final netlist without its 10,870 buffers |
| Throughput, workload | at least 1.5 descriptors per cycle | 1.59 (run 019); 1.581 to 1.597 over seeds 1 to 10 (`make bench-seeds`, run 019) | same RTL |
| Latency, every run and seed at 2 lanes | 11 cycles, 9 per further pass | **miss**: 11 and 9 everywhere but collisions seed 3, 21 cycles for two passes (`make bench-seeds`, run 019) | same RTL |
| Throughput and latency at `RECIRC_LANES` 1 | as above | **miss**: 1.463 per cycle, collisions 11.00 per further pass | same RTL |
| Throughput and latency at `RECIRC_LANES` 3 | as above | **miss**: 1.590 per cycle, collisions 10.00 per further pass | same RTL |
| Arbiter favors recirculation | per the requirements | 128 workload conflicts with a new pass in its cycle 2 granted to the recirculated pass, 0 to the new pass | same RTL |
| Coverage | 90% of lines and of branches | 100% and 100% (run 019) | same RTL |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 28 of 30, 18 of 20 (run 019); the four survivors are equivalent, as `tb/README.rst` shows | 28 of 30, 18 of 20 (run 019) |

Open items
----------

- One collisions seed of ten misses a latency bound by one cycle: in the
  mixed sweep of its context write case a burst of second passes on one bank
  takes 21 cycles for two passes (bound 20). Admission holds second passes by
  bank to 7 over any four cycles; 6 closes this case but takes the workload
  to 1.496 to 1.530 descriptors per cycle, under the 1.5 asked. This was the
  third well-founded attempt at the latency bounds (*Sanglier-LFIB pipeline*,
  "Worst-case waits"), so the miss stays listed (`bench-seeds`). A trace of
  the miss shows 15 passes that reach the bank after an idle cycle and must
  all be granted within the next 14 cycles, so no grant order meets every
  bound; only admission can.
- `RECIRC_LANES` 1 misses both throughput (1.463) and the recirculation bound
  (11.00), and 3 misses the same collisions burst (10.00), so 2 is used
  (`bench-lanes`).
- The worst-case derivation proves the first-pass bank wait and the context
  write term; the recirculated-pass bank wait, the context queue wait, third
  passes and egress rest on the runs (*Sanglier-LFIB pipeline*, "Worst-case
  waits").
- Setup margin at sign-off is thin: +6.3 ps on the base and +5.8 ps on the
  narrow outline; hold is +2.0 and +1.2 ps at FF.
- The logic band is 16.2 um deep, not the plan's 40, because the synthesized
  cell area (5,744 um2) is below the plan's estimate; at placement it holds
  68.2% of its area in cells in the base and 85.2% in the narrow refit, which
  starts from the base's repaired logic (review row R9; both routed clean).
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
ends with a line `N passed, M failed`; on a clean clone it took 7.2 minutes
(commit f11de95, 7 passed, 0 failed).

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
own check passing. Both outlines took 61 minutes with 8 threads (runs 019
and 020);
`SIGNOFF_OUTLINES=base:signoff/lfib.toml` runs the base alone.

Other targets: `make place` (synthesis to placed design), `make cts`,
`make route` and `make final` (routed database, DEF, netlist, GDS and
picture), `make OUTLINE=narrow final` (the refit outline from the base's
final netlist and pins), `make views OUTLINE=base` or `narrow` (the hand-off views
in `build/views/OUTLINE/`: GDS, netlist, SPEF per corner, SDC per mode,
abstract LEF, Liberty at SS, TT and FF for `func`, pin table) and `make
check-views`, `make own-checks`, `make bench-lanes`, `make bench-xstate` (the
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
