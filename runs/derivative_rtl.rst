Block ID and idle-check interval at one bank
============================================

This record gives the reasons for the two RTL changes of commit 2a0b2ba,
which the one-bank derivative ``kedah_esh_b1`` needs, and shows that they
leave the two-bank netlist as it was.

Block ID
--------

The ``ID`` register read 0x4B450001 at either bank count, while the register
map differs: at one bank, bank 1's counters and profiles answer with an
error and odd tunnels use bank 0's profiles. Software that takes the
two-bank map from the ID would write tunnel 5's profile to bank 1 profile 3
(0x0143), get an error, and leave tunnel 5 on bank 0's profile 3, which holds
cost 0 after the sweep, so the tunnel would not be shaped at all. The ID now
depends on ``BANKS``: 0x4B450001 at two banks as before, 0x4B450101 at one.
The interface specification (Register map) gives both values.

Idle-check interval
-------------------

A forced idle check came every 2^20 cycles at either bank count. At two
banks a pass over a bank's 2,048 indexes takes 2^31 cycles. At one bank the
bank has 4,096 indexes, so a pass takes exactly 2^32 cycles, which is the
time in which an idle ``next`` falls from 2^30 to 2^31 ticks behind at one
tick every four cycles. A tunnel left exactly 2^30 behind is then checked
again only at 2^31 behind, where the wrapping compare turns, and a backlog
event would keep the stale ``next`` as its base, so its lateness would no
longer be capped at its burst. The interval is now 2^(31 - b) cycles for b
index bits: 2^20 at two banks, 2^19 at one. The interface specification
(Time and eligibility) states the rule.

Two-bank netlist
----------------

Both changes are constants that keep their old values at two banks.
Synthesis of commit 2a0b2ba (``make synth``, 4 threads) gave a netlist whose
SHA-256 is ddef053c...e3e0, the same bytes as the netlist of the release 1.1
rebuild of commit b027e41. ``make equivalence`` then proved the new RTL
equal to that netlist in 20 s, with ``scan_en`` held at 0 as in every
equivalence run of the project (log excerpt in tools/).

At one bank, ``make synth BLOCK=kedah_esh_b1`` gave 52,728 cells (17,906
registers, 20,100.5 um2 with macros), against 52,663 cells before the changes
(runs record "Testbench at one bank"), and an estimated miss of 58 ps at
869 ps.

Configuration index at one bank
-------------------------------

The first testbench runs at one bank found a fault that two banks cannot
show. The bank's configuration request index was 11 bits wide, a width fixed
for two banks, while the one bank has 12 index bits. A ring access to tunnel
ID 2,048 or above therefore reached tunnel ID - 2,048. The config run's
address pairs (0 against 2^k, and 4093 against 4093 with bit k inverted)
failed at one bank:

.. code-block:: text

   register 1000 reads 00000028, expected 0000003f

The index port and its register now take the bank's index width (commit
f8a4c5e). At two banks the width is 11 as before, and synthesis again gave
the netlist of release 1.1, byte for byte (ddef053c...e3e0), which
``make equivalence`` proved equal to the changed RTL. At one bank synthesis
gives 51,091 cells (17,908 registers, 19,976.8 um2 with macros) and an
estimated miss of 63 ps. The derivative's outline stays as frozen from its
first netlist, so its starting utilization is now a little under 62%.
