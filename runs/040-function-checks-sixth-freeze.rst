040 Function checks with the case that answers the sixth freeze's survivor
===========================================================================

``signoff run signoff/lfib.toml -j 4 --only design,bench,mutants,coverage``
on a clean clone of commit 7bcc775, whose ``retry_alone`` adds a stack fault
that a new lane loads behind a pass that surely loses. The RTL is that of
commit 0ecfae6, the sixth freeze, so the mutant draw is that of run 039 and
of CI on commit 7a117a0.

Design, bench, coverage and mutants passed. The bench's 12 runs passed, the
workload at 1.574 descriptors per cycle. Coverage is 99.52% of lines and
99.36% of branches, as in run 039. The mutant check caught 28 of 30 over all
modules, with one set aside by the command (a clock gate's scan enable stuck
at 0, which function mode holds at 0), and 18 of 20 in control logic. Run
039 caught 27 and 18: the survivor in admission's new charge, the label
count test of lane 0's buffer head read from the other place, is now
caught. The four that remain (the second-pass window's count input, the
APB acknowledge in ``start``, bit 3 of the cycles left at egress, and lane
2's SEC-DED clock gate held open) are answered as equivalent in
*Sanglier-LFIB testbench*, "Mutants".

Before it, the new case was run on the mutated design that the sign-off
command built for CI on commit 7a117a0, without the arbiter monitor: it
failed on every bank with the survivor selected, on a beat transferred a
cycle late, and passed with none selected and with each of the four
equivalent survivors selected.
