Trial synthesis and the bank count
==================================

The full RTL was synthesized at the slow corner with ``BANKS`` = 2 and with
``BANKS`` = 1 (``make synth`` and ``make synth BANKS=1`` at commit 909c4d6),
RVT and LVT cells, SLVT barred.

==========  ======  =========  ===================  ========================
``BANKS``   Cells   Registers  Area with macros     Synthesis estimate
==========  ======  =========  ===================  ========================
2           69,984  21,049     22,676 um2           misses 869 ps by 71 ps
1           50,505  17,903     19,868 um2           misses 869 ps by 69 ps
==========  ======  =========  ===================  ========================

Two banks come nearest the planned 80,000 cells and keep the grant rate of
one per cycle, so ``BANKS`` stays at 2. The standard-cell area is about
11,300 um2, against the 10,000 um2 that the plan first assumed, and the
floorplan derives the die from the synthesized area.

The timing misses of this trial were all in the heap levels (level 6 and 7 at
-171 ps in a run without wires on commit e69b95d). They are followed up in the
placement timing record.

Not run: the one-bank variant was not placed and is not verified at the top
level.
