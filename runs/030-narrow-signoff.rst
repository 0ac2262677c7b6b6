030 Sign-off of the narrow refit with the macro clock branch fix
================================================================

Run 029 passed the sign-off command on both outlines, but the narrow
refit's own clock check found banks 4 and 5 clocked after a register that
launches into them. Commit d904329 makes the ECO take repair buffers out of
a late macro's clock branch. Its ECO on run 029's routed base gives a
byte-identical SPEF, so the base of run 029 is the base that this flow
builds, and only the narrow refit was rebuilt and signed off here.

In a clone of d904329 holding run 029's build, the narrow refit was laid
out again from the ECO on (``make OUTLINE=narrow final THREADS=6``), and
then ``make signoff THREADS=8 SIGNOFF_OUTLINES=narrow:signoff/lfib_narrow.toml
SIGNOFF_BENCH_STEPS= SIGNOFF_RECORD=--record`` ran the sign-off command and
the own checks on it. The bench steps were left out, since the RTL is that
of run 029. The sign-off and own checks took 29 minutes.

Results
-------

The ECO took three buffers out of the clock branch of banks 4 and 5 in its
first round and ended at +0.8 ps of setup and +10.1 ps of hold at FF in the
flow's report, with no slew or capacitance miss.

The sign-off command gave SIGNOFF PASS, 28 checks passed, with lock,
antenna, rebuilt, levels, faults and record not applicable. Setup is
+3.2 ps at SS (TT +89.8 ps, FF +129.3 ps, ``shift`` +4.77 ns), hold +6.6 ps
at FF and +13.6 ps at SS, port skew 33.0 ps at SS against 44.45 ps, static
drop 1.37% on VDD and 1.31% on VSS, 85.5 mW, and 0 router or DRC violations
in judged rules. The frozen check of ports, pin order and logic passed.

Every own check passed: utilization 54.73%, SLVT 14.4%, the clock check
(banks 31.0 ps at SS and 15.9 ps at FF or more ahead of their launching
registers, clk slew 59.6 ps at SS and 50.3 ps at FF against 60), scan
through all 8 chains on the final netlist, the four-state run, the
hand-off views and the refit's pin rules (0 faults over 588 pins).

The clock slew of 59.6 ps at SS is 0.4 ps under the limit, so it is the
thinnest margin of this layout. ``runs/signoff.csv`` holds the base's
figures of run 029 and the narrow refit's of this run.
