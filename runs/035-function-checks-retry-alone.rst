035 Function checks with the run that answers the new mutant survivors
======================================================================

``signoff run signoff/lfib.toml -j 4 --only design,bench,mutants,coverage``
on a clean clone of commit 66e8343, which adds the directed run
``retry_alone`` to the sign-off bench (12 runs). The RTL is that of commit
6aed7df, so the mutant draw is that of runs 032 to 034.

Design, bench, coverage and mutants passed. The bench's 12 runs passed, the
workload at 1.593 descriptors per cycle. Coverage is 99.75% of lines and
99.67% of branches, missing the same branch of the arbiter as run 033. The
mutant check caught 28 of 30 over all modules and 18 of 20 in control logic;
the two survivors in the arbiter's changed logic of run 033 (admission's
same-cycle count of new lane 1's retry pass on bank 4, and one bank
comparison of the order) are caught, and the four that remain are those
answered in *Sanglier-LFIB testbench*, "Mutants".

Before it, ``retry_alone`` was run on the mutated design that the sign-off
command built for run 032: it failed with each of the two survivors
selected, on a beat transferred late and on a new pass that took 10 cycles
against 9, and passed with none selected.
