034 Sign-off of the narrow refit with output port buffers
=========================================================

Run 033's narrow refit failed the sign-off command's port buffer check on
``scan_out[4]`` and ``scan_out[7]``. Commit f1fdb97 makes each ECO round put
a BUFx3 in front of an output port whose driver is not a buffer or an
inverter. On a copy of run 033's routed narrow database the ECO put back
those two and no other, and ended at +0.8 ps of setup and +10.1 ps of hold
at FF in the flow's report with 0 router violations. On a copy of run 033's
routed base it put back none, and wrote a database and SPEF byte-identical to
run 033's, so run 033's base is the base of this flow.

``make signoff SIGNOFF_OUTLINES=narrow:signoff/lfib_narrow.toml
SIGNOFF_BENCH_STEPS= SIGNOFF_RECORD=--record`` then ran in a clean clone of
f1fdb97 with run 033's base folder copied in. It laid the narrow refit out
again from its floorplan, ran the sign-off command and every own check. The
first attempt was ended by a termination signal during its sign-off run,
in the same period as run 033's; the same command was run again, with the
layout already up to date.

The sign-off command gave SIGNOFF PASS with 28 checks passed (frozen: ports,
pin order and logic unchanged), lock, antenna, rebuilt, levels, faults and
record not applicable. Setup is +2.3 ps at SS (TT +90.9 ps, FF +132.1 ps,
``shift`` +4.76 ns), hold +5.6 ps at FF and +12.6 ps at SS, port skew
41.6 ps at SS against 44.45 ps, static drop 1.38% on VDD and 1.45% on VSS,
85.5 mW, 57,902 routed cells (8,250.2 um2), and 0 router or DRC violations
in judged rules.

Every own check passed: utilization 54.85%, SLVT 18.3%, the clock check
(clk slew 58.7 ps at SS and 50.0 ps at FF against 60, every bank clock
41.0 ps at SS and 15.6 ps at FF or more ahead of its launching registers),
scan through all 8 chains on the final netlist, the four-state run, the
hand-off views with their bad cases and the refit's pin rules (0 faults
over 588 pins).

Port skew (41.6 ps of 44.45) and clock slew (58.7 ps of 60) are this
layout's thinnest margins. ``runs/signoff.csv`` holds run 033's base figures
and this run's narrow figures.
