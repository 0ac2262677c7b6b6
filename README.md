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

![Placement density of the base outline](doc/images/lfib_base_place.png)

*Placement density of the base outline (run 012, commit daf4e92): the eight
label banks in facing pairs along the north edge, the small tables in the west
column, the lanes in the logic band below and the east column beside bank 7.*

**State: not signed off.** The sign-off command passes on the base outline
(`make signoff`, run 012: SIGNOFF PASS), but two of the project's own checks
fail on latency bounds (see "Open items" and `signoff/pending`), and the
narrow outline does not route yet (run 013).

**RTL freeze.** The RTL is frozen at its state of commit fd491ee (unchanged
through daf4e92). A later RTL change needs a reason from a report, a review
finding or a failing test. The base outline is a die of 231.66 x 196.83 um
(45,597.6 um2) and a core of 229.50 x 194.67 um (44,676.8 um2), run 012.

Targets and results
-------------------

Figures name the commit and the run that made them. Runs are recorded in
`runs/` (table `runs/runs.csv`, sign-off figures in `runs/signoff.csv`);
"CI" is `make ci` on a clean clone.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Sign-off command, base outline | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed, 6 not applicable (lock in a clone, no frozen table, no antenna rules, no rebuilt view, no hardened level, no fault list) | daf4e92, run 012 |
| Setup, SS 0.63 V 100 C, 5% OCV, `func` | 0 ps or better | +7.0 ps (TT +83.3, FF +120.2); `shift` +4.75 ns | daf4e92, run 012 |
| Hold, FF and SS, both modes | 0 ps or better | +2.1 ps at FF, +4.9 ps at SS | daf4e92, run 012 |
| Throughput, workload | at least 1.5 descriptors per cycle | 1.559 (seeds 1 to 10: 1.533 to 1.567) | daf4e92, run 012 and `make bench-seeds` |
| First-pass latency, bench list | at most 11 cycles | 11 | daf4e92, run 012 |
| Recirculation latency, bench list | at most 9 cycles per further pass | 9.00 | daf4e92, run 012 |
| Latency, `collisions` seeds 1 to 10 | 11 and 9 | **miss**: 12 cycles for one pass on seeds 3, 5, 6 and 7; 21 for two passes on seed 6 | daf4e92, run 012 (`make bench-seeds`) |
| Throughput and latency at `RECIRC_LANES` 1 | as above | **miss**: 1.560 per cycle, but `collisions` 10.00 per further pass, so 1 lane is not used | daf4e92, run 012 (`make bench-lanes`) |
| Throughput and latency at `RECIRC_LANES` 3 | as above | 1.559 per cycle; first pass 11; recirculation 9.00 | daf4e92, run 012 (`make bench-lanes`) |
| Coverage | 90% of lines and of branches | 99.86% of lines, 98.89% of branches | daf4e92, run 012; 8fa5866 CI |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 28 of 30, 14 of 20 | daf4e92, run 012 and CI |
| Cells at `RECIRC_LANES` 2 | about 50,000 | 40,260 after synthesis (6,427 um2); 50,363 placed; 57,334 routed (8,724.8 um2) | daf4e92, run 012 |
| Starting utilization, base | 48% | 47.97% | daf4e92, run 012 (own check) |
| Starting utilization, narrow | 55% | 54.79% (floorplan of the frozen netlist; not routed) | 8fa5866, run 013 |
| SLVT share | at most 35% of cells | 9.6% of routed cells | daf4e92, run 012 (own check) |
| Clock skew and insertion, `clk` | port skew within 5% of the period | port skew 32.9 ps (limit 44.45); registers 302.9 to 369.1 ps at SS (skew 66.3 ps); each bank clock 51.5 ps (SS) and 18.6 ps (FF) or more ahead of its launching registers | daf4e92, run 012 |
| Static IR drop | at most 3% per rail | 1.21% (8.5 mV) | daf4e92, run 012 |
| Routing | M1 to M7, no overflow, no violation | M2 to M7, no global route overflow, 0 router violations, 0 DRC violations in judged rules | daf4e92, run 012 |
| Scan | every chain shifts | 8 chains, 10,422 flip-flops, 0 wrong bits on the final netlist | daf4e92, run 012 (own check) |
| Four-state reset run | no control output unknown after reset | passes | daf4e92, run 012 (own check) |
| Power, workload at TT | none stated | 84.1 mW (macros 75.9 mW) | daf4e92, run 012 |

Open items
----------

- The latency bounds are not met for every traffic pattern (own checks
  `bench-seeds` and `bench-lanes`, listed in `signoff/pending`). The
  `collisions` run fails on seeds 3, 5, 6 and 7 of 10: a one-pass
  descriptor takes 12 cycles when two recirculated passes, not yet at their
  bank, and table writes meet one bank; on seeds 6 and 7 a recirculated pass
  also gives up its bank to a posted write to another row. A trial fix met
  every seed with the throughput kept, but cost 16% more cell area and
  missed placement timing by 139 ps, so it is not in the frozen RTL. Bursts
  of two-pass descriptors over different contexts of one context table half
  reach 21 to 22 cycles (bound 20) on some seeds. See *Sanglier-LFIB
  pipeline*, "Results by RECIRC_LANES".
- `RECIRC_LANES` = 1 misses the recirculation bound in `collisions`
  (10.00 against 9), so it is not used; 2 is the default and 3 also meets
  every bench bound.
- The bank arbiter serves the pass that is due first rather than the plan's
  fixed order of table access, recirculation, then new requests, and a table
  access takes only a cycle that no lookup wants. This departs from the plan
  and has not been through a design review.
- The narrow outline is not routed. On the frozen netlist it places at
  +37.6 to +52.8 ps, but with the committed grid detailed routing leaves
  3,287 to 13,118 violations over context table 0, and the grids that route
  clean exceed the 3% drop in the east column (run 013). It has no sign-off
  configuration yet.
- The logic band is 27 um deep, not the plan's 40, because the synthesized
  cell area is below the plan's estimate (review row R9).
- The clock check measures no clock slew, because the constraints set no
  clock-path slew limit; the sign-off command's `clocks` check read 35.9 ps
  at worst.
- The sign-off command's `lock` check is not applicable in a clone without
  the locked limits beside it; the outline is not yet a goal in the limits.
- Paths through the macros are timed on their typical-only views, so those
  figures are estimates.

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
(commit 8fa5866, 7 passed, 0 failed).

Sign-off, outside CI:

    make signoff

It rebuilds the level from synthesis to GDS, runs the sign-off command in
full with `--record` (writing `runs/signoff.csv`), then the project's own
checks on the final layout: utilization, Vt mix, clock skew and insertion,
scan shift on the final netlist, the four-state reset run, the workload and
contention runs at `RECIRC_LANES` 1 and 3, and ten seeds of the contention
runs (`make bench-seeds`). It passes only on SIGNOFF PASS with every own
check passing; on a clean clone of daf4e92 it took 35 minutes with 8
threads (run 012).

Other targets: `make place` (synthesis to placed design), `make cts`,
`make route` and `make final` (routed database, DEF, netlist, GDS and
picture), `make OUTLINE=narrow place` (the refit outline from the base's
netlist), `make own-checks`, `make bench-lanes`, `make bench-xstate` (the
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
| `doc/` | Specification, interface, pipeline, crossing, review table |
| `runs/` | Table of runs and a record of each run that decided something |
| `tests/cases/` | Inputs the project wrote for its own checks |
