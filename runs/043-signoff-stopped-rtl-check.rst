043 Sign-off of commit 2c5a291, stopped on the RTL check
========================================================

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` on a clean clone of
commit 2c5a291, whose build folder held the layouts of run 042 (the make
target found every layout stage up to date and ran synthesis again, which
gave a byte-identical netlist). The sign-off command on the base outline
passed 21 checks before it was stopped: placement, size, grid, structure,
design, crossings, equiv, lvs, electrical, parasitics, slack, corners,
coverage, bench, macros, routing, gatesim, power, ir, drc and mutants. It
failed one:

::

   FAIL  rtl          5 of 6 items passed, 1942 s
           fail registers: 644 of 9461 registers' next states differ from the RTL: u_egress.older[0][10], ...
           note: 374 registers of the RTL have no partner: u_egress.ahead[5][17], ...
           note: 253 registers of the final netlist have no partner: u_egress.ahead[0][10], ...

The RTL check reads the RTL on its own and pairs its registers with the
final netlist's by name. The final netlist holds ``u_egress.ahead[j][i]``
and ``u_egress.older[j][i]`` for every pair j < i, 276 of each, as the RTL
declares them. The command's own reading mapped the unpacked 24 x 24 arrays
as memories, as its mutant notes show (``$memwr_v2`` in the logic of
``u_egress.older``), and named their flip-flops apart from synthesis, so the
pairs fell on the wrong flip-flops. The gate-level simulation of the
sign-off bench on the same netlist passed, and so did the command's
equivalence check. Commit 0d80a33 declares the three arrays packed, which
every reading maps as registers. The narrow outline, the own checks and the
bench steps of this run were not reached, because a sign-off of the new RTL
had to follow; the run was stopped at that point.

The mutant check of this run caught 28 of 30 over all modules (one set
aside) and 18 of 20 in control logic: the backpressure run of commit
5f232a3 catches the two survivors in the write order (28 and 95 of run
041), and the four that remain are those answered as equivalent in
*Sanglier-LFIB testbench*, "Mutants".
