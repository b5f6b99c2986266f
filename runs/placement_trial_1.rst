First placement and routing trial
=================================

The netlist of the full design (two banks, about 70,000 cells and 21,000
registers from synthesis) went through floorplan, power grid, scan swap,
global placement, scan stitching, placement repair and a routing trial
(``make place route-trial``). The trial asked two questions of the plan: can the
router reach every pin of the two tunnel-state macros that lie a quarter turn
from their LEF, and do those macros join the power grid.

Placement
---------

The outline came out at 284.04 x 142.02 um for a utilization of 61.9% at the
floorplan, with flops counted at the size of their scan twins. After repair the
rows hold 64.3%. The figures below are from the run with 8 um channels. Setup at the slow corner, with the SDC's derates and
uncertainty and ideal clocks, has positive slack everywhere, but repair did not
reach the 70 ps guard band of this checkpoint.

.. code-block:: text

   floorplan: die 284.040 x 142.020 um, core 39423.7 um2, cells 13038.2 um2, macros 11350.2 um2, utilization 61.9%
   scan stitch: chain 0 has 1302 registers on clk
   scan stitch: chain 16 has 207 registers on ring_clk
   wns_ps 27.22
   tns_ps 0.0
   hold_wns_ps 24.85

The worst paths start at the read data of a bank's level 7 macro (240 ps with
the 10% derate of its typical-only view) and end at the level 6 node registers,
through about twenty gates. Wire adds little to them, so the remaining 43 ps to
the guard band is a matter of logic depth and of SLVT cells, which stay barred
until clock tree repair.

Routing trial
-------------

Global routing of the placed design ends without overflow, at 14.8% of the
routing resources. Every signal pin of both turned macros lies in a route
guide of its net (92 of 92 each), the wiring trace finds no opens, and
check_power_grid finds every shape and supply pin of VDD and VSS joined.

Detailed routing left violations in two places. In the first run they sat along
every pin edge of the heap macros, where the router had dropped V4 vias onto
the 24 nm pins and their M4 enclosure reached into the macro's obstruction.
We now place upright macros with their pins midway between M5 tracks, which
makes the router enter along M4. That cleared the heap row. A run with 8 um
channels showed that the wider channels were not needed, so they stay at 5 um,
and each bank's levels 8 to 10 stay within about 74 um.

The turned macros keep one violation at each of their 184 signal pins. Their
pin edge faces north or south, so M4 cannot enter along its own direction, and
every access is a V4 via whose enclosure overhangs the pin into the M4
obstruction, next to the ends of the macro's own M4 supply stripes. Moving the
macros off the M5 track grid leaves those pins with no access at all
(DRT-0073). A run-time copy of the LEF whose M4 obstruction and supply stripes
stop 0.2 um short of the pin edge removed all of them. That copy belongs to the
technology setup and is not part of this flow yet.

=============================================  ===========  ========  ======
Run                                            Violations   Heap row  Turned
=============================================  ===========  ========  ======
Pins on M5 tracks, 5 um channels               5,473        5,076     397
Upright pins between M5 tracks, 8 um channels  422          25        397
Same, with the trimmed 2048x39 LEF copy        3            3         0
Upright pins between M5 tracks, 5 um channels  411          14        397
=============================================  ===========  ========  ======

On the same netlist the 5 um channels also gave better setup slack after
placement (45 ps against 27 ps with 8 um), because the heap macros sit closer to
the level logic. The first run used an earlier netlist.

Each detailed route stopped early, once the count fell too slowly (6 to 18
rounds), so the figures are those of unfinished routes.

Not checked
-----------

The clock tree, hold repair and the fast corner were not run. The early
sign-off check was not run on this placement. The stand-alone pin access step
still fails on the turned macros with the kit's LEF, and the routing trial only
records that.
