Setup at the placement checkpoint
=================================

The placement checkpoint must close setup at the slow corner with a 70 ps
guard band. The first placement of the full netlist missed the period itself.

.. code-block:: text

   wns_ps -70.7   tns_ps -202326   hold_wns_ps 23.2
   worst path: g_bank1.u_bank1.u_heap.g_shared.u_ram_shared.u_macro/rclk
               -> g_level[6] ... g_node_register[2].entry_q[25]/D, 872.2 ps arrival

Of the failing endpoints, 3,712 were the level 6 node registers of the two
banks. The path starts at the read data of the shared 128x64 macro (240 ps
with the 10% derate of its typical-only view), runs through the forwarding
mux, the three-way wrap compare and the select, and then fans out to the 29
bits of all 64 nodes. The broadcast alone took about 70 ps of buffers. The
SRAM levels 7 to 9 followed at about -58 ps, then the root decision at -47 ps.

Fixes, in order:

1. Level 6 registers its decision and writes the node one cycle later, as the
   SRAM levels do, and forwards that pending write into the level 5 read
   (commit 3750aff). The broadcast left the SRAM path.
2. The SRAM levels register their forwarding hits one cycle early, for both
   values of pair bit 0 (4bee8d2).
3. The bank's idle check lost a second 32-bit compare (205fded).
4. Setup repair at placement may use SLVT cells, under the 35% cap that
   ``scripts/check_vt.py`` checks on the placed DEF (b42f9c3).

==========================================  ==========  ========  =======
Run                                         WNS (ps)    TNS (ps)  SLVT
==========================================  ==========  ========  =======
First placement, SLVT barred                -70.7       -202,326  0%
Same netlist, SLVT freed in repair          +42.7       0         15.2%
After fixes 1 to 3, SLVT barred             +22.3       0         0%
After fixes 1 to 4 (``make place``)         +108.3      0         18.0%
==========================================  ==========  ========  =======

Hold at the slow corner is +23 ps. Fast-corner hold, the clock tree and real
routes were not part of these runs. The placed slack moved by 15 ps or more
between runs whose changes lay elsewhere, so a few tens of picoseconds of
the margin are not yet a firm figure.
