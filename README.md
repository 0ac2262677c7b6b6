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

![Placed layout of the base outline](doc/images/lfib_base_place.png)

*Base outline after placement (run 009, seed 1, commit fd491ee): the eight
label banks in facing pairs along the north edge, the small tables in the west
column, the lanes in the logic band below.*

**State: not signed off.** See "Targets and results" and "Open items".

Targets and results
-------------------

Figures name the commit and the run that made them. Runs are recorded in
`runs/` (table `runs/runs.csv`); "CI" is `make ci` on a clean clone.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Throughput, workload | at least 1.5 descriptors per cycle | 1.559 | fd491ee, CI bench `workload` |
| First-pass latency, all eleven runs | at most 11 cycles | 11 | fd491ee, CI bench |
| Recirculation latency, all eleven runs | at most 9 cycles per further pass | 9.00 | fd491ee, CI bench |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 28 of 30 (93%), 14 of 20 (70%) | fd491ee, CI mutants |
| Throughput and latency at `RECIRC_LANES` 1 | as above | 1.612 per cycle; first pass 11; recirculation 10.50 in `latency` and 10.00 in `collisions` (misses, so 1 lane is not used) | ae82e65, `make bench-lanes` |
| Throughput and latency at `RECIRC_LANES` 3 | as above | 1.609 per cycle; first pass 11; recirculation 9.00 | ae82e65, `make bench-lanes` |
| Cells at `RECIRC_LANES` 2 | about 50,000 | 40,260 after synthesis (6,427 um2); 50,293 placed (run 009); 55,900 after the clock tree and hold repair on the RTL of c10907d (run 007) | fd491ee CI; runs 009 and 007 |
| Setup at placement, SS, `func` | no worse than -44 ps (trial netlist target) | +32.4 ps, TNS 0 (seed 1) | fd491ee, run 009 |
| Setup and hold after the clock tree | 0 ps | +2.9 ps setup SS; +11.4 / +10.0 ps hold SS / FF | run 007 |
| Starting utilization, base | 48% | 47.87% | 572135c, CI `check-utilization` |
| Starting utilization, narrow | 55% | 54.81% | d7516e1, run 006 |
| SLVT share | at most 35% of cells | 8.0% after synthesis, 23% placed | fd491ee CI; run 005 |
| Static IR drop | at most 3% per rail | 0.92% VDD, 1.14% VSS (placed base, estimate) | e693dd9, run 005 |
| Routed timing, flow's own extraction | 0 ps setup and hold, SS and FF | +1.1 ps setup SS, +5.9 / +4.6 ps hold SS / FF after three ECO rounds (RTL of c10907d) | 4b9214c, run 008 |
| Router violations | none | 9 after the ECO; sign-off counts 6 rule markers | 4b9214c, runs 008 and 010 |
| Sign-off (`signoff run` in full, development build of the RTL of c10907d) | SIGNOFF PASS | SIGNOFF FAIL: slack passes (+10.2 ps setup, +1.2 ps hold); routing, lvs, electrical, rtl, structure, crossings and gatesim fail | 4b9214c, run 010 |

Open items
----------

- The one full `signoff run` (run 010) was made on a development build of
  the older RTL (c10907d), not on a `make` build of the current commit. It
  failed routing and lvs (three M4 spacing and two short markers at a small
  table's bottom-corner pins, one M6 short left by the ECO at bank 7),
  electrical (two scan-input slews of 572 and 448 ps against 320, six input
  ports without a buffer), and rtl, structure, crossings and gatesim (an older
  synthesis; 87 crossings have no `[[crossing]]` entry; 66 unread inputs).
  `make signoff`, `signoff/pending` and the outline in the limits are not in
  place yet.
- Routed layout (run 008) is on the RTL of commit c10907d. The RTL has
  changed since (admission, egress and resolver timing), so the routed
  figures must be made again. Eight router violations are left at macro
  edges: the M4 obstructions of the banks that stand back to back are 28 nm
  apart, and one small table's bottom pins are reachable only along the table
  below it. Both are floorplan fixes.
- Placement of the final RTL (run 009, +32.4 ps) was made at seed 1 only.
  The narrow outline was last placed on the older RTL, where it missed the
  -44 ps target at every seed (run 006).
- The latency bounds are not guaranteed for every traffic pattern. The
  `collisions` run fails on seeds 3, 5, 6 and 7 of 10 (a one-pass descriptor
  takes 12 cycles when two recirculated passes and table writes meet one
  bank); the committed runs use seeds 1 and 2, which pass. Bursts of
  recirculating descriptors over different contexts of one context table
  half reach 21 to 22 cycles for two passes (bound 20) on some seeds, and
  three-pass streams exceed 29 by up to 3 cycles. Admission limits that close
  these cases cut the workload below 1.5 descriptors per cycle, whose margin
  is already thin (1.53 to 1.57 over five seeds). See *Sanglier-LFIB
  pipeline*, "Results by RECIRC_LANES".
- The bank arbiter serves the pass that is due first (admission stamp plus 9
  cycles per earlier pass) rather than the plan's fixed order of table
  access, recirculation, then new requests, and a table access takes only a
  cycle that no lookup wants. This departs from the plan and has not been
  through a design review.
- `RECIRC_LANES` = 1 misses the recirculation bound in the `latency` and
  `collisions` runs (see the table), so it is not used; 2 is the default and
  3 also meets every bench bound. At 1 and 3 lanes only the workload,
  latency and collisions runs are made (`make bench-lanes`).
- Coverage is not yet in CI; the RTL is not frozen.
- The static drop figures are on the placed design with default activity,
  before the clock tree and hold buffers.

Building and testing
--------------------

The test command, which CI runs on every landing:

    make ci

It runs the sign-off command's lock, design and testbench checks (with
mutants), the layout flow through global placement with its floorplan and
scan checks, the equivalence check of the placed netlist against the RTL, the
sign-off command's early constraint and tap check on the placed design, and
the project's own checks of utilization and Vt mix with their bad cases. It
ends with a line `N passed, M failed`; on a clean clone it took 7.6 minutes
(commit fd491ee, 7 passed, 0 failed).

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
