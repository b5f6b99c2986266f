View check on the spare-cell layout
===================================

The release 1.3 layout of ``kedah_esh``, the first with spare cells, failed
the view check of ``make views`` on 10 points, all of them early
clock-to-output arcs. In every case the view was earlier than the block,
by 3.0 to 5.7 ps against the 3 ps tolerance. The views were right. The
block's side of the check took the wrong path.

Cause
-----

The port budgets count from a register's clock pin (``-reference_pin``), so
the timer credits an output path with the clock tree that its launching
register shares with that pin. The timing dump of the check took the path of
worst hold slack through each port. After the credit, that is not always the
path of earliest arrival, and the view's early arc is the earliest arrival at
the port. In the block's own session at the slow corner the reference pin was
``g_bank1.u_bank1.stage[4][13]``, and the four paths to ``bl1_ready``
(falling, 0 ps input transition) were:

==========================================  ========  =======  ======  ==========
Launching register                          Clock at  Arrival  Credit  Hold slack
                                            register  (ps)     (ps)    (ps)
                                            (ps)
==========================================  ========  =======  ======  ==========
``u_bank0.init_done``                       238.6     437.0    18.5    173.5
``g_bank1.u_bank1.u_backlog_in.in_ready``   236.4     431.8    25.9    175.8
``g_bank1.u_bank1.init_done``               236.5     441.0    25.9    184.9
``u_reset_sync.rst``                        237.7     463.6    25.9    207.6
==========================================  ========  =======  ======  ==========

Bank 0's register shares less of the tree with the reference pin, so its path
has the worst slack although it arrives 5.2 ps later. ``report_arrival`` gives
431.83 ps at the port, and the view gives 431.6 ps. At the fast corner
``gnt_id[2]`` and ``gnt_id[4]`` showed the same, with paths from
``u_root_merge.entries[2]`` and ``entries[40]`` (11.2 ps of credit) in front of
``entries[38]`` and ``entries[16]`` (15.0 ps), which arrive 3.4 and 2.7 ps
earlier. The layout with spare cells has a new clock tree and a new
reference register, and so new credits. Releases 1.1 and 1.2 passed the check
within 1.6 ps, so the choice of path did not show there.

Fix
---

``flow/port_timing.tcl`` turns common-path credit off (``sta_crpr_enabled``
0), so that a port's worst path is its earliest or latest arrival. Arrivals do
not depend on the credit, and the input paths of these constraints carry none,
so only the choice of path changes. ``scripts/check_views.py`` now refuses a
dump with credit on any path as unreadable (exit 2). It refused the dumps made
before the fix at ``bl0_ready`` with 18.48 ps, and ``make
views-check-selftest`` now needs a small dump with credit refused in the
same way, which it is.

Result
------

``make views`` ran in a build folder of its own on copies of the working
build's final layouts, with the layout files given to make as old (``-o``) so
that no layout stage ran, at ``-j3`` with ``PNR_THREADS=1``. The run before the fix
gave the same views and the same 10 points as the working build's, byte for
byte. After the fix the views are unchanged, and only early clock-to-output
figures of the block moved (2 points at the slow corner, 14 at the fast
corner, in each mode).

=========  ======================  =========  ============  ===========  ============
View       Point                   View (ps)  Block before  Block after  Port arrival
                                              (ps)          (ps)         (ps)
=========  ======================  =========  ============  ===========  ============
func slow  ``bl1_ready`` fall, 0   431.6      437.0         431.8        431.83
func slow  ``bl1_ready`` fall, 30  439.6      445.3         440.1        440.14
func fast  ``gnt_id[2]`` fall, 0   243.9      247.4         244.0        243.98
func fast  ``gnt_id[2]`` fall, 30  249.0      252.7         249.3        249.28
func fast  ``gnt_id[4]`` rise, 30  256.7      259.7         257.0        256.98
=========  ======================  =========  ============  ===========  ============

The shift views show the same five points with the same figures. In the
functional mode at all three corners every clock-to-output figure of the
block (344 at each corner) now equals the port's earliest or latest arrival
from ``report_arrival`` to within 0.05 ps, the rounding of the dump.

================  ======================  ================  ==================
Block             Check                   Before            After
================  ======================  ================  ==================
``kedah_esh``     clock to output, early  -5.7 ps, 10 over  -0.9 ps, none over
``kedah_esh``     every other check       -1.0 to +0.7 ps   unchanged
``kedah_esh``     result                  FAIL              PASS
``kedah_esh_b1``  every check             -2.0 to +1.1 ps   unchanged
``kedah_esh_b1``  result                  PASS              PASS
================  ======================  ================  ==================

The derivative (``kedah_esh_b1``) passed before the fix, and ``make views
BLOCK=kedah_esh_b1`` after it gives the same figure at every point. Its worst
points are setup of ``ring_in_valid`` at -2.0 ps and early clock to output at
-0.9 ps. The abstract matches the DEF in both blocks, and both hand-off
constraints of each block are read with no fault.

Not run
-------

No layout stage, sign-off or ``make views-port-paths`` ran. The shift-mode
dumps were not compared with ``report_arrival``. The derivative's run before
the fix is that of the working build, not repeated here.
