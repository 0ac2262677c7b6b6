027 Sign-off of the new ECO, stopped at the narrow refit's layout
=================================================================

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` on a clean clone of
commit 36d0ef8, which holds the ECO of run 025 and the one-lane limit of
run 026. Synthesis at 2 lanes gave the same netlist as in run 024, byte for
byte, and the base outline came out as in trial 5 of run 025.

Base
----

The sign-off command gave SIGNOFF PASS (27 passed; lock, frozen, antenna,
rebuilt, levels, faults and record not applicable), with setup +4.5 ps at
SS and hold +3.8 ps at FF. Utilization (47.89%), Vt mix (12.8% SLVT), the
clock check (clk slew 53.9 ps at SS, worst bank margin 16.1 ps), scan,
the four-state run and the hand-off views passed.

Narrow refit
------------

The refit starts from the base's final netlist, which now differed from run
024's by one delay cell and one skew buffer, and its placement and routes
came out different. Its ECO ended at -18.0 ps over 59 ends, all of them
paths from ``scan_en`` to the scan enables of pclk registers under the
one-period bound between the clocks. 38 of those registers stand in a row
along the south edge and shared one branch of the scan enable, whose last
buffer drove 52 fF with a 66 ps delay. A clock net whose BUFx24 drove two
loads 66 and 85 um south also stayed over the slew limit, since the split
refused a net whose loads all lay past the halfway point.

The run was stopped before the narrow refit's sign-off, as its layout
already missed. The fix (commit 9476e38) gives the narrow refit's scan
enable branches at most 12 pins each and lets such a split repeat the
driver. On this run's routed narrow database the ECO then ended at +0.9 ps
of setup and +10.1 ps of hold at FF, with no slew or capacitance miss and
every register within 33.9 ps of the mean clock arrival at SS. Run 029 is
the sign-off of that commit.
