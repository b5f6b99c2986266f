Grant rate in the sustained workload
====================================

The workload run of the top-level testbench keeps 320 tunnels backlogged with
the scheduler always ready, and must give one grant per cycle in every
1,000-cycle window (``signoff run signoff/kedah_esh.toml --only bench``).

The first runs gave 995 grants per 1,000 cycles. A probe on bank 0 over
10,000 frames sorted every frame without a replace-top by cause:

.. code-block:: text

   replace 9957   blocked by feedback of the root tunnel 12   remove 5   insert 5
   no allowance 19   forced frame 1

Two causes were ours. A forced frame of the bounded wait cost two frames,
because the candidate shown before the next frame still saw the old force, and
idle checks were forced every 2^14 cycles. The candidate now sees the force of
the frame that follows, and the forced period is 2^20 cycles, which still
checks every idle tunnel long before its time can wrap (commit 426455e). With
tunnels of distinct charges the run then gave 1,000.

The rest comes from the traffic of the run itself. Its tunnels take eight
charges only, so groups of about 20 tunnels per bank move in lockstep with
equal keys. The heap does not return equal keys in arrival order, so a
tunnel granted a few frames earlier can be back at the root before its
feedback, and the bank spends a remove-top and later a re-insert on it.

==============================================  =======================
Run                                             Grants per 1,000
==============================================  =======================
Eight charges in lockstep, as in the testbench  996, worst window 965
Distinct charge per tunnel (scratch copy)       1,000
Lockstep, equal keys by index (df9a038)         1,000 in every window
==============================================  =======================

The testbench keeps its traffic. The fix went into the heap instead: every
compare orders equal keys by tunnel index (commit df9a038), so the tunnels of
one charge take their turns in a fixed order. The same run then gave 1,000
grants in every 1,000-cycle window, all twelve runs passed, and the bank unit
testbench's full-rate case rose from 1,736 to 2,000 grants in 2,000 frames. A deeper output FIFO (8 entries in a trial) did not
change the rate at 90% random ready (79.4% against 79.8% of ready cycles), so
the FIFO stays at four entries.
