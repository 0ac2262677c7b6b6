020 Sign-off compared with the recorded figures
===============================================

``make signoff THREADS=8`` on a clean clone of commit 429c85c, which holds the
figures that run 019 wrote to ``runs/signoff.csv`` and in which ``make
signoff`` compares with them instead of writing them (commit c47ee56). It took
61 minutes and rebuilt both outlines; the final DEFs equal run 019's byte for
byte.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lfib: 28 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults
   PASS  frozen       3 of 3 items passed, 278 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lfib_narrow: 29 passed; not applicable: lock, antenna,
   rebuilt, levels, faults
   own checks and command: 2 failed

The ``record`` check now judges each run: every main figure of both outlines
lies within 2% of the recorded one (slack within 2% of the period). Every own
check on both layouts passed, with the figures of run 019. The two failing
steps are the latency benches listed in ``signoff/pending``, as in run 019:
``bench-lanes`` (``RECIRC_LANES`` 1 and 3) and ``bench-seeds`` (collisions
seed 3, 21 cycles for two passes). The ``lock`` check was not applicable in
the clone, which has no locked limits beside it.

``make ci`` on a clean clone of commit f11de95 (``.ci/run`` with an empty
``HOME``) passed 7 of 7 steps in 7.2 minutes.
