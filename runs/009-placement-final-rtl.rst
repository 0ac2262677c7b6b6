009 Placement of the RTL of commit fd491ee
==========================================

After the admission, egress and resolver changes of commits 5c169d8 to
fd491ee, the base outline was placed again from a clean clone of fd491ee
(``make ci`` through global placement, then ``make place``, seed 1, 8
threads), to see whether the path into ``prs_ready`` that limited runs 004
and 005 was gone.

Result
------

=========================== ================= ==================
Figure                      Run 005 (seed 1)  This run (seed 1)
=========================== ================= ==================
RTL                         c10907d           fd491ee
Setup WNS, SS, ``func``     -43.1 ps          +32.4 ps
Setup TNS                   -108.8 ps         0
Hold WNS, ideal clocks      -8.1 ps           -8.0 ps
Trial route overflow        0                 2 markers
Standard cells, placed      48,270            50,293
Cell area                   7,708.0 um2       8,075.0 um2
SLVT share                  about 23%         8.5%
=========================== ================= ==================

The worst path still ends at ``u_ingress.prs_ready``, now from the
registered arrival counts (``u_ingress.arrive_count``) through an adder
chain, and meets with 32 ps to spare. Hold before the clock tree is left to
the tree stage, as in run 007.

Not checked
-----------

Only seed 1 was placed. The two overflow markers of the trial route were not
followed up, and no clock tree or routing was made on this placement. The
density picture is ``pictures/009-density.png``.
