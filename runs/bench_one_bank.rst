Testbench of the one-bank derivative
====================================

The top-level testbench and its reference model now serve both blocks. The
define ``ESH_BANKS`` tells them the bank count: without it, or at 2, the bench
instantiates ``kedah_esh`` as before, and at 1 it instantiates
``kedah_esh_b1``. The sign-off description of the derivative sets it in the
bench's ``defines``, and ``make sim BLOCK=kedah_esh_b1`` passes it to the
simulator.

At one bank every tunnel uses ``bl0`` and ``fb0``, the model keeps one heap
of all 4,094 tunnels and checks the grant order against it at every grant,
and odd IDs are legal events. The ``ID`` register is expected as 0x4B450101,
and the config run sends a read or a write to each of bank 1's counter and
profile addresses (0x0018 to 0x001F, 0x0140 to 0x017F) and expects the error
response. The workload run must see 500 grants in every 1,000 cycles.

The overload run of two banks takes over 2^18 ticks, which one bank can't
afford in simulation time, so one bank runs its own case. The bank is
overloaded with the scheduler always ready for 2^19 + 52 cycles, longer than
the forced idle-check interval, with nothing else in flight. Every frame
without a grant is recorded at the grant port, and at least one must fall in
every 2^19 + 26 cycles, which is the interval plus the read wait of 9 frames
and the way to the port. No 1,000 cycles may lose more than one grant. Four
tunnels stay idle across this window and return after more than
2^17 + 2,500 ticks, starting from ``time32 - burst``.

.. code-block:: text

   overload: 524340 cycles at the full rate, 1 frames without a grant, longest interval 506472 cycles, fewest grants in 1,000 cycles 499
   overload: no grant in the frame at cycle 524323
   overload: tunnel 10 returns after 135573 ticks idle

The stall run stops the scheduler at one bank only until the model has seen
the timer hold for 256 ticks, then 512 ticks more. The resets_min run resets
the core at every fourth cycle of a ring request at one bank, from a random
first cycle, where the two-bank run takes every cycle. Two cases were added
for both blocks: the core reset run marks tunnels in both halves of the state
SRAMs before the reset and reads them back cleared after the sweep, and the
config run writes a tunnel's profile number at each of the 32 places of the
grant table.

Results
-------

``signoff run --only lock,design,bench,coverage,mutants -j 6`` on each
block's configuration, at commit f8a4c5e with this bench:

==========================  ===================  ==========================
Check                       ``kedah_esh``        ``kedah_esh_b1``
==========================  ===================  ==========================
runs                        12 of 12             12 of 12
run time                    39.8 s               67 s (over the 40 s aim)
grants per 1,000 cycles     1,000                500
coverage                    passes               passes
mutants, all, control       30 of 30, 19 of 20   28 of 30, 20 of 20
==========================  ===================  ==========================

On the RTL before that commit the config run of the derivative failed:

.. code-block:: text

   BENCH FAIL: register 1000 reads 00000028, expected 0000003f
   BENCH FAIL: register 1ffd reads 00000027, expected 0000003e

The bank took the configuration index on an 11-bit port (``cfg_req_index``
and ``cfg_index`` in ``esh_bank``), which dropped ID bit 11 at one bank.
Every ring access to the tunnels 2048 to 4093 therefore reached the tunnel
2048 below it. The run writes pairs of tunnels that differ in one ID bit and
reads both back, so tunnel 0 showed the value written to 2048. An earlier
form of the case wrote and read back the same spread of IDs, which can't see
such aliasing. Commit f8a4c5e gives both the bank's index width (runs record
"Block ID and idle-check interval at one bank"). The two-bank survivor is
the known one of bank 0's ``outstanding_q`` (README, open items).

Before the grant-table case the derivative's mutant check had left three
control survivors in the profile patch of the grant table (an entry place
never patched, and entry 29's valid flag inverted). The case catches all
three. Two survivors remain at one bank:

=============================================  ===========================================
Survivor                                       Why no test catches it
=============================================  ===========================================
carry into bit 30 of ``time32 + 2^18``         needs ``time32[29:18]`` all ones, about
(``time_high_up``)                             2^30 ticks or 2^32 cycles
bit 1 of the wait count inverted in            serves a waiting read two frames early at
``force_next``                                 the cost of the same one frame; with no
                                               other bank the early allowance is seen by
                                               no port
=============================================  ===========================================

Run time
--------

The derivative's runs take about 67 s, against the 40 s that the sign-off
command aims at. Its RTL simulates at about 18,000 cycles per second, a third
of the two-bank rate, because the occupancy flops of levels 8 and 9 have a
clock gate per node (768 more gated clocks). The idle-check window alone is
2^19 cycles, about 30 s, and the timer hold needs 2^15 ticks without a grant,
about 7 s.

Not checked
-----------

* At one bank, a feedback held back for more than 2^17 ticks and ``time32``
  past 2^18. The first would stop all feedback of the bank for 2^19 cycles,
  and the second needs over 2^20 cycles. The two-bank run covers both.
* The forced idle check of two banks every 2^20 cycles. The two-bank overload
  run has the scheduler ready in one cycle of eight, so its free read slots
  take the check unseen.
* The rate with ``gnt_ready`` high every second cycle at one bank is printed
  (500 grants per 1,000 cycles) but not checked, because the specification
  gives none.
* Gate-level simulation of the derivative, whose netlist does not exist yet.
