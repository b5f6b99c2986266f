CI memory with both blocks' layout checks
=========================================

CI on a clean checkout of commit 5c64eb1 failed after 1,154 s. The
derivative's routing check stopped 344 s in, when the router's checker of one
tile was killed:

.. code-block:: text

   ERROR routing      5 of 6 items passed, 344 s
           error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 55 STEP 2428 ;; ...
   SIGNOFF FAIL kedah_esh_b1 (not signed off): 0 passed; failed: routing; ...

Every other part of both blocks passed. Exit code -9 is the kernel's kill
when memory runs out. The machine has 48 GB and no swap. The CI run of commit
4c36e45 in the working session, with the same parts, had peaked at 43 GB in
20-second samples, so the margin was already small.

Cause
-----

Since the parts of both blocks share one job pool, the slack, routing and
frozen checks of both blocks ran side by side with both blocks' mutant runs.
Each was run alone on the working build's layouts of the derivative, with
used memory sampled every 5 s:

==============================================================  =========  ========
Part (``kedah_esh_b1``)                                         Peak (GB)  Time (s)
==============================================================  =========  ========
``signoff run --only placement,macros,grid,antenna,slack``      18.2       291
``signoff run --only routing``                                  9.6        369
``signoff run`` of ``kedah_esh_b1_r1``, ``--only frozen``       4.6        164
``signoff run -j 6 --only lock,design,bench,coverage,mutants``  4.0        564
==============================================================  =========  ========

Two slack checks of this size take most of the machine. The two-bank block's
checks were not measured alone.

Fix
---

The ``ci`` target now passes a lock (``flock`` on a file in ``build/``) to
the slack, routing and frozen checks of both blocks, so that only one of them
runs at a time. The function checks, layout stages and other parts still run
side by side. ``.ci/run`` installs ``util-linux`` for ``flock`` where it is
missing.

Result
------

A clean clone of commit cf6e3bd, run as CI runs it with an empty HOME,
passed every part of both blocks in 2,367 s (39.5 min), against 1,079 s for
commit 4c36e45 with the checks side by side. The peak was 21.8 GB in
20-second samples, with two single-thread measurement runs of another build
beside it. The six locked checks took their turns in this order:

========================================  ========
Check                                     Time (s)
========================================  ========
``kedah_esh_b1`` routing                  411
``kedah_esh_b1`` slack and layout         268
``kedah_esh`` slack and layout            391
``kedah_esh`` routing                     499
``kedah_esh_b1_r1`` frozen                151
``kedah_esh_r1`` frozen                   156
========================================  ========

A clean clone of commit 1729765, which adds only records and documents to
cf6e3bd, passed again with nothing else running, in 2,120 s (35.3 min) at a
peak of 20.2 GB.

CI now takes 35 to 40 minutes, over the 30 that it aims at. Two locks, one
for the slack checks and one for the routing checks, would let a slack check
run beside a routing check, for about 10 GB more at the peak. That was not
tried.
