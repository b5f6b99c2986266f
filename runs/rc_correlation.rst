Global-route capacitance against extraction
===========================================

Exit criterion E2 asks that 90% of the nets over 20 um have a global-route
capacitance within 10% of extraction, and that the worst 1,000 setup endpoints
move less than 25 ps between the global-route checkpoint and sign-off. On the
layout of commit 015fa02 (the last whole sign-off run) the first part gave 54%
and the second was not measured. This record holds the diagnosis, the fitted
RC table that followed, the new endpoint check and the figures before and
after.

Both sides compare wire capacitance alone. The global-route SPEF and the
extracted SPEF carry no pin capacitance, and each extracted total includes the
coupling to the neighbours, which the unit C of the table stands for. Nets
whose pins changed after global route (hold buffers of the ECO) are no longer
the net that was estimated, so ``make rc-correlation`` now leaves them out and
counts them (41 before, 33 after).

Diagnosis
---------

We took the 015fa02 layout apart net by net: the global-route estimate, the
extraction that sign-off made of the final layout, the length of every net on
each layer in the global routes and in the detailed routes, and the estimate
run again on the global-route database with other unit C values. The
estimate's own length on each layer was read by giving one layer 1 fF/um and
the others nothing (``flow/rc_layer_lengths.tcl``).

*Bias.* The table's C came from the rules at minimum and one-track spacing,
which is too high on the upper layers of this block (M6 0.180, M7 0.202 fF/um)
and too low on M2. The median error was +5.4%. A least-squares fit on the
detailed route's lengths, which the earlier correlation printed, gave M5 and
M7 far too low (0.11 fF/um each), because the detailed router puts about
40% more of the long nets' wire on M5 than global routing does. The fit must
use the lengths that the estimate itself gives each layer.

*Spread.* The spread comes from the neighbours, not from the unit C. The
coupling share of the extracted total ranges from 26% to 66% of the net
(10th and 90th percentile), and the error follows it:

=====================  =====  ============  ============
Coupling share         Nets   Median error  Within 10%
=====================  =====  ============  ============
under 0.3              1,066  +8.8%         54%
0.3 to 0.4             1,377  +7.1%         60%
0.4 to 0.5             1,892  +0.3%         76%
0.5 to 0.6             1,895  -4.7%         69%
0.6 and over           1,387  -8.6%         48%
=====================  =====  ============  ============

(the 7,617 nets over 20 um of the 015fa02 global-route database, estimated
again with the fitted table below, 63% within 10% in all). The global router
sees the use of each gcell, not the wires next to a net. Its own
crowding model already uses that and is kept: with it off, 46% of the nets
of the new layout are within 10% against 62% with it. On the 015fa02 database,
where the default gave 54%, a forecast from the extraction rules gave 55% and
routes through gcell centres 38%, so neither was taken. The worst cases are
long nets with few neighbours, such as net8503, which runs 77 um on M6 along
the edge of bank 0's turned tunnel-state macro. The stage estimated it
at 18.1 fF against 10.3 fF extracted, and a session on the same database gave
17.2 fF with the crowding model and 12.4 fF without it.

*Length.* The estimate's wire length is within 10% of the detailed route's on
69% of the nets (median +2.8%, 10th -9.2%, 90th +15.4%), so detours and pin
access add to the spread as well.

*Clock nets* are 963 of the 7,617 nets over 20 um. They extract 15% lower per
um than signal nets (0.136 against 0.160 fF/um) because fewer wires run beside
them, and stay about 10% high after the fit, which makes the estimated tree
about 20 to 40 ps slower at global route than at sign-off. A per-layer table
cannot give them their own value.

Fix
---

``flow/layer_rc.tsv`` now holds the unit C of M2 to M7 fitted to this block's
extraction on the estimate's own layer lengths, with Tukey weights on the
relative error so that nets off by their neighbours do not pull the fit.
Resistance stays at the rules' value, which is also what extraction uses.

=====  ==========  ==========
Layer  Rules C     Fitted C
=====  ==========  ==========
M2     0.135       0.158
M3     0.141       0.127
M4     0.166       0.163
M5     0.167       0.146
M6     0.180       0.162
M7     0.202       0.160
=====  ==========  ==========

The global-route stage also writes the slack of its worst 1,000 setup
endpoints at the slow corner, and ``make endpoint-movement`` times the routed
layout with sign-off's slow-corner SPEF in a session of its own and compares
the same endpoints. Its self-test rejects a small case with one move of
25.5 ps and one missing endpoint.

Run
---

The clock tree database of the 015fa02 layout went through global route to
final with the fitted table (commit 3bf452e, ``make LAYOUT_DIR=SCRATCH
TECH_DIR=SCRATCH/tech PNR_THREADS=4 -o SCRATCH/cts.odb final``), then ``make rc-correlation``,
``signoff run --only parasitics`` on that layout and ``make endpoint-movement``
with its SPEF. The "before" endpoints were written by the same commands on the
015fa02 global-route database, which predates the report.

.. code-block:: text

   nets over 20 um: 7560, and 33 left out whose pins changed after global route
   estimate/extracted - 1: median -0.002, 10th -0.132, 90th +0.170
   within 10%: 61.6% (need 90%)
   endpoints: 1000 worst at global route, 0 missing at sign-off
   move (sign-off - global route), ps: mean +5.3, least -8.2, most +35.5
   moves of 25 ps or more: 8
       +35.5     77.2 ->   112.7  u_bank0.u_tunnel_state.g_macro[0].u_ram.u_macro/addr_in[9]
       +29.4     83.9 ->   113.3  g_bank1.u_bank1.u_backlog_in.event_data[9]$_DFFE_PP_/D

=====================================  ================  ================
Figure                                 Before (015fa02)  After (3bf452e)
=====================================  ================  ================
Nets over 20 um compared               7,563             7,560
Median error                           +5.4%             -0.2%
10th and 90th percentile error         -9.0%, +27.1%     -13.2%, +17.0%
Nets within 10%                        54.0%             61.6%
Endpoints that move 25 ps or more      57                8
Largest move                           +74.7 ps          +35.5 ps
Mean move                              +7.9 ps           +5.3 ps
Global-route checkpoint WNS            +46.2 ps          +36.0 ps
Worst setup with sign-off's SPEF       +50.7 ps          +34.4 ps
=====================================  ================  ================

Before the fix the largest moves were output ports and macro enables
(``fb1_ready`` +74.7 ps): the estimate made the launch clock 43 ps and the
data path 34 ps slower than sign-off. After it, the eight moves over 25 ps are
the address pins of bank 0's turned tunnel-state macro and bank 1's backlog
registers. The two that we traced lie behind long nets that the estimate still
puts 30 to 75% high (net8503 above, and the 52 um input net of ``bl1_valid``).
All eight are towards more slack at sign-off. A refit on the new layout moves
no layer by more than 6% and leaves 61.6% within 10%, so the table has
settled.

The checkpoint is less pessimistic now, so global-route repair does less, and
the worst setup slack with sign-off's parasitics drops from +50.7 to +34.4 ps
(our own timing of the func mode at the slow corner, not a sign-off run).

Open and not run
----------------

Both parts of E2 still fail. The 90% cannot be reached with a unit C per
layer, because the spread is set by each net's neighbours, which global
routing does not know. The best figure is 61.6%.

Detailed routing of this run left three violations at a pin of a level 10
heap macro of bank 1 (M4 spacing to the macro's VSS and end-of-line spacing),
and the ECO's three cleanup rounds did not clear them, so the ECO and final
stages stopped. Fill and final were run from the saved ECO database for the
measurements above. The 015fa02 run routed clean, so the lead's rerun with the
fitted table must be watched for the same fault.

No whole sign-off was run on this layout, and hold, the fast corner, the shift
mode and DRC were not looked at.

Every stage reads the constraints before it has any wire estimate, so the
register that the port budgets count from is chosen on ideal wires. Reading
them again after the estimate moved port slacks at global route by up to 9 ps
on the 015fa02 database (``fb1_ready`` -5.5 ps, ``gnt_valid`` +8.6 ps). That is
small beside the moves above and was not changed.

Endpoint movement after the power grid change
---------------------------------------------

On the layout of commit 276ed2d (wider M5 straps) with the SPEF of its
sign-off run, 12 of the worst 1,000 endpoints move 25 ps or more, all towards
more slack at sign-off (mean +7.1 ps, largest +31.9 ps). Nine of them are
address pins of bank 1's turned tunnel-state macro.

The timers and the netlist are not the cause. OpenROAD's timer on the saved
global-route DEF with the stage's own SPEF gives the stage's slacks to +0.8 ps
on average (at most 9 ps), and no cell on the traced paths changed after
global route (415 pins compared). We traced the worst path of six movers in
both timings. Cell delays carry most of each move, with a small share from the
clock tree and the wires, as in these two:

==============================  ======  =======  =======  =======
Endpoint                        Move    Clock    Cells    Wires
==============================  ======  =======  =======  =======
bank 1 state macro addr_in[9]   +30.8   +4.9     +23.8    +2.2
bank 1 shared heap raddr_in[0]  +31.9   +4.3     +18.1    +9.8
==============================  ======  =======  =======  =======

The cells are slower at global route because their loads are estimated high.
The nets on these paths are long wires with few neighbours, such as the 86 um
net into addr_in[9] along the macro's south edge (estimate 13.1 fF, extracted
10.5 fF, 22% of it coupling). Its length on each layer matches the detailed
route within 6 um, so the unit C is what differs. Over the nets above 20 um
the median extracted C runs from 0.107 fF/um where coupling is under a fifth
of the total to 0.199 fF/um where it is over 60%. The estimate is 4.5% low on
the median, but 7% high on the 917 nets whose coupling is under 30% and 9% low
on the 4,003 whose coupling is over half. The clock nets are estimated 6%
high, so the capture clock arrives about 8 ps earlier at sign-off on average,
and on these paths the launch clock gains 4 to 5 ps more than the capture
clock.

Resistance behaves differently. The extracted R of a net is its detailed-route
length times the rules' unit R plus its vias times the via R, within 2%, and
the vias give about half of it. The global routes have the right wire length
but 18% less via resistance than the detailed routes on nets above 1 fF, and
6% more on nets under 1 fF, so the estimate's R is 11% low above 2 fF and 3%
high under 1 fF.

We ran the one correction that this supports through the flow. The via R of V1
to V7 was raised by 1.22, the ratio of detailed-route to global-route via
resistance on nets above 1 fF, and the clock tree database of 276ed2d went
through global route to final (``make LAYOUT_DIR=SCRATCH TECH_DIR=SCRATCH/tech
PNR_THREADS=4 -o SCRATCH/cts.odb final``), then ``signoff run --only
parasitics`` on that layout and ``make endpoint-movement`` with its SPEF. A
control run with the table as it stands routed exactly the 276ed2d layout
(every net the same) and gave the same 12 moves against the sign-off SPEF of
276ed2d.

=============================================  ==========  ==============
Figure                                         As is       Via R x1.22
=============================================  ==========  ==============
Estimate R over extracted, nets above 2 fF     0.889       0.977
Estimate R over extracted, nets under 1 fF     1.033       1.192
Global-route checkpoint WNS                    +41.6 ps    +43.4 ps
Router violations, detailed route and ECO      45, 0       6, 0
Final WNS (flow)                               +38.6 ps    +38.3 ps
Worst setup with sign-off's SPEF               +49.1 ps    +43.8 ps
Mean move                                      +7.1 ps     +8.1 ps
Largest move                                   +31.9 ps    +31.8 ps
Endpoints that move 25 ps or more              12          16
=============================================  ==========  ==============

It fails because it corrects the wrong side. The moves come from loads that
the estimate puts 17 to 51% high on nets with few neighbours, and any
correction of the table that extraction supports raises the estimate. The via
fit did so and added four moves. A refit of the unit C on this layout raises
five of the six layers (M2 from 0.158 to 0.182 fF/um) for the same reason and
was not run. An estimate that foretells extraction from the rules, on the same
clock tree database, gave 62.4% of the nets within 10% against 59.7%, but put
the lone nets 12% high and left the movers' nets within 6% of where they were.
With the rules, the layout tool's crowding factors (0.67 and 1.24, the lone
and crowded unit C of the extraction over their mean) changed no net's
estimate. The flow and the table are therefore unchanged, and the endpoint
part of E2 stays open. No other sign-off check ran on the trial layout, and
its hold, fast corner and DRC were not looked at.

Crowding estimate at the global-route checkpoint
------------------------------------------------

The record above finds the spread in each net's neighbours. We first measured
how much of the error each cause carries, then gave the global-route estimate a
unit C that follows the track use along each net's route, and ran it from the
clock tree database of 099ee60 to sign-off's extraction.

*Parts of the error.* ``make rc-decompose`` (``scripts/rc_decompose.py``) splits
the ratio of estimate to extraction of every net over 20 um into factors: the
crowding model, the router's estimate over its own wire (its length on each
layer times the table's unit C), wire length (global over detailed route),
layer assignment (mean table C of the global route's layers over the detailed
route's), vias (a C per via fitted to the extraction, 4 aF) and the neighbours
(what is left, table C on the detailed route's layers and vias over extracted
C). On the 099ee60 layout, as signed off:

=======================  ======  =======  =======  =====  ============  ===========
Part (log of the ratio)  Median  10th     90th     SD     Dominant in   Alone would
                                                          nets outside  bring in
=======================  ======  =======  =======  =====  ============  ===========
Estimate over its wire   0.000   -0.004   +0.003   0.008  0.1%          2.3%
Wire length              +0.045  -0.084   +0.174   0.106  15.6%         21.5%
Layer assignment         +0.005  -0.030   +0.033   0.030  2.5%          11.4%
Vias                     -0.026  -0.060   -0.009   0.021  2.0%          23.2%
Neighbours               -0.057  -0.248   +0.146   0.162  79.8%         62.7%
Total                    -0.040  -0.173   +0.111   0.118
=======================  ======  =======  =======  =====  ============  ===========

(7,374 nets, 2,881 of them outside 10%. "Dominant" is the part with the
largest share of the error in its direction, "alone would bring in" the share
of those nets that come within 10% when that part is taken out.) The neighbours
carry most of the error, and the wire length is second. Length and neighbours
partly cancel, since global routes detour where the die is crowded, which is
also where a wire has most neighbours. Clock nets (593 of the 7,374) are 6%
high in total, with the neighbours part at +0.115 on the median.

*The router's own crowding factors.* With the extraction rules loaded, values
marked as fitted and ``-crowding`` set before or after the rules, for all
corners or the slow one, the global-route SPEF was byte for byte the same as
with the rules alone (crowding factors 0.67 and 1.24, and 0.3 and 3.0). Even
doubled unit C values left it unchanged, so with the rules in force the router
takes neither the table nor the factors. We therefore built our own.

*Model.* After global routing, the gcell grid holds the capacity and use of
every gcell on each layer (use includes blockages), and each net's guides give
its gcells on each layer. ``flow/crowding_estimate.tcl`` writes both, and
``scripts/rc_crowding.py`` scales the router's estimate of each net by

.. code-block:: text

   sum over layers of  w * (ground C + crowding C * u) / table C

where w is the net's share of guide gcells on the layer and u the mean track
use of those gcells. The model applies to signal nets whose route spans 20 um
or more, the nets it was fitted on. Applied to every net, it put the nets under
5 um about 5% above their extraction, against 1% for the router, and on the
saved global-route database of 099ee60 it gave 9 endpoint moves of 25 ps or
more against 1. Clock nets take one factor instead (0.943, the extracted over
the estimated C of the tree), since fewer wires run beside them than the gcell
use suggests. The scaled SPEF is read back for both scenes. The fit (``make
rc-crowding-fit``) uses Tukey weights as the table fit does, and drops a
crowding term that comes out negative, which happened on M2. It brought the
fitted nets within 10% from 60.9% to 70.0%, and 69.3% of the signal nets when
fitted on half and tried on the other half.

=====  ========  ===========  =======
Layer  Ground C  Crowding C   Table C
=====  ========  ===========  =======
M2     0.1773    0            0.1582
M3     0.1117    0.0619       0.1266
M4     0.1497    0.0293       0.1634
M5     0.0910    0.2068       0.1460
M6     0.1168    0.0979       0.1618
M7     0.1602    0.0496       0.1597
=====  ========  ===========  =======

(fF/um, track use from 0 to 1). A refit on the layout that the model then
built moves single terms a long way (M5 ground C from 0.091 to 0.129, M7
crowding C from 0.050 to 0.012) but keeps the share within 10% at 71%, so the
layers trade against each other and the sum has settled.

*Clock tree.* To see what drives the endpoint moves apart from the layout, we
timed the final layout of 099ee60 in one session, first with sign-off's SPEF
and then with the router's estimate on the same netlist and constraints
(``read_spef`` after ``estimate_parasitics -global_routing``). The 1,000 worst
endpoints of the estimate moved as follows:

==============================  =========  ==========  ========  =======  =============
Estimate                        Mean move  Data        Capture   Largest  All endpoints,
                                           arrival     clock     move     mean and SD
==============================  =========  ==========  ========  =======  =============
Router's estimate               +3.0       -10.9       -7.9      +21.0    -1.8, 6.2
Clock factor alone              +2.4       -3.6        -1.2      +20.7    -2.2, 6.2
Model with clock factor         +4.2       -5.6        -1.4      +23.8    -0.8, 5.6
==============================  =========  ==========  ========  =======  =============

(ps, sign-off minus estimate). The tree is estimated about 8 ps slow, and the
clock factor takes that out. Over all endpoints the model brings the estimate
closer to sign-off, but it makes the worst endpoints about 2 ps more
pessimistic. On the input ports the tree counts twice, because the port budgets
count from a reference register's clock arrival: for ``bl0_valid`` into bank
0's backlog registers (+25.2 ps on the saved global-route database of 099ee60)
the reference register arrived 19.5 ps later at global route than at sign-off,
where another register is chosen, and the data path was 11.6 ps slower. A
spacing rule for the upper tree levels was not tried, because the factor
already centres the tree.

*Run.* The clock tree database of 099ee60 went through global route to final
with the model in the global-route stage (commit 96fd85d, ``make
LAYOUT_DIR=SCRATCH PNR_THREADS=6 -o SCRATCH/cts.odb final``), then ``signoff
run --only parasitics`` on that layout, ``make rc-correlation`` and ``make
endpoint-movement`` with its SPEF. A second run of the stage at 96fd85d gave
the same SPEF and endpoints byte for byte. Fill and final were run from the
saved ECO database, because the ECO stage stopped on router violations (below).

=====================================  ================  ================
Figure                                 Before (099ee60)  After (96fd85d)
=====================================  ================  ================
Nets over 20 um compared               7,374             7,349
Median error                           -3.9%             -0.7%
10th and 90th percentile error         -15.9%, +11.8%    -12.0%, +13.1%
Nets within 10%                        60.9%             71.5%
Endpoints that move 25 ps or more      2                 1
Largest move                           +25.3 ps          -34.8 ps
Largest move towards more slack        +25.3 ps          +24.4 ps
Mean move                              +3.6 ps           +3.1 ps
Global-route checkpoint WNS            +50.5 ps          +38.2 ps
Router violations, detailed route/ECO  18, 0             54, 3
Final WNS (flow)                       +40.7 ps          +36.9 ps
Global-route stage run time            14 s              52 s
=====================================  ================  ================

With the model, 71.5% of the nets are within 10% (20 to 40 um 63.4% against
56.6%, 40 to 80 um 79.7% against 66.3%, 80 to 160 um 85.2% against 63.5%), and
clock nets 86.3% against 69.8%. After the model the neighbours still dominate
61% of the nets outside 10% and the wire length 32%. The length part alone
leaves more than a third of the nets outside 10%, so 90% needs the detailed
route's length foretold as well, which we did not try.

The one move over 25 ps is towards less slack: the ECO stage put a hold buffer
(``hold18883``, 33 ps) on the D pin of a bank 1 level 7 heap register after the
checkpoint. The largest move towards more slack drops from +25.3 to +24.4 ps.
The checkpoint is 12 ps more pessimistic than before, but holds its 25 ps
guard band.

Crowding estimate, failed and not run
-------------------------------------

The model does not land in the flow. Detailed routing of the trial layout left
3 violations after the ECO's cleanup rounds, at the wdata_in[61] pin (M4, on
the west edge) of a level 9 heap macro of bank 0: the router's access via there
needs an M4 patch towards the macro's M4 obstruction, which starts 0.1 um
inside the edge. The 3bf452e trial stopped on the same kind of fault at a level
10 heap macro. A run with the guide occupancy of the nets alone as track use
(no blockages) hit the same macro and left a short to VDD. The stage change was
therefore taken out again (commit 638c5cd), and ``make rc-crowding-fit`` and
``make rc-decompose`` stay. With the heap macros' M4 obstruction moved to 0.2
um from the edge in a scratch copy of the technology setup, the whole flow with
the model (commit 96fd85d, from the floorplan) routed with 0 violations after
detailed route and ECO, final WNS +38.1 ps and checkpoint WNS +36.1 ps, 70.8%
of the nets within 10%, but 22 endpoints moved 25 ps or more (largest +39.5
ps). Most of them are level 3 heap registers of bank 0. The one we traced
(+27.2 ps) lies behind the net of a level 2 register's fanout buffer (36 fF),
whose estimate puts 25 ps of wire delay to one sink against 12 ps at sign-off
with the same C, so its resistance, which the model does not touch, carries
half of the move. The endpoint part thus changes by single nets from layout to
layout, and neither run shows that the model improves it.

Repaired nets are estimated by the router without the model during repair.
The whole stage is estimated again with the model before its reports. Both
parts of E2 still fail, the best figures being 71.5% within 10% and one move
of 25 ps or more (from the ECO's hold buffer). The figures that sign-off
records stay those of the 099ee60 layout. No whole sign-off was run on the
trial layouts, and their hold, fast corner, DRC and LVS were not looked at.
The per-layer lengths of the decomposition come from the saved global-route
database, whose estimate differs from the stage's own by 0.8% (SD).
