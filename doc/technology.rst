Technology setup
================

The block uses the ASAP7 kit as installed, never a copy kept in the
repository. ``flow/tech_setup.py`` (``make tech``) reads the platform folder
and writes everything the flow needs into ``build/tech``: run-time copies of
the LEF and Liberty, the production cell lists, the routing layers and the
unit wire RC for the stages before extraction. ``make baseline`` gathers these
with the stage margins and the correlation figures of the layout, as the
starting point of the next blocks.

The setup only tightens what the kit allows. Every cell list starts from the
kit's own Liberty and the platform's own bars. The script adds bars and picks
cells, and it never names a cell that the kit lacks. It stops with an error if
a cell it names is missing from the Liberty or the LEF, or if a clock tree or
tie cell it picks is also barred. The HB delay cells are the one case where a
bar is lifted, and only inside hold repair. A newer kit can therefore only take
cells away from the flow, and the flow never depends on a cell that sign-off
does not know. The one kit file that is changed, a macro abstract, is described
below. The unit RC table is not a kit file at all. It steers only
the estimates of placement, clock tree and global routing, while sign-off and
the hand-off views extract with the kit's rules as they are.

Libraries
---------

The flow reads the RVT, LVT and SLVT libraries of the five cell groups (AO,
OA, SIMPLE, INVBUF, SEQ) at three corners, and the four macros. Synthesis and
the layout read the slow corner (SS, 0.63 V, 100 C) with the macros last,
since the first file sets the units (ps, fF, kohm). The macros have a typical
view only, so the same file stands in every corner folder and the constraints
give those cells a 10% derate instead of the 5% of the rest.

Macro abstracts
---------------

The macros' LEF views are copied as they are, but one. The tunnel-state macro
(``fakeram7_2048x39``) lies a quarter turn, so its pins, 24 nm squares of M4 on
the long edge, face north or south. M4 runs east to west, so the router can
reach them only by a V4 via from M5, and the M4 enclosure of that via is wider
than the pin. The kit's abstract covers M4 right up to the pin edge and starts
its supply stripes 48 nm from it, so every such via touched the obstruction
(one router violation at each of the 184 pins). The run-time copy keeps M4
clear for 0.2 um along the pin edge, by starting the M4 obstruction and the
stripes there. This is the pin access clearance that a production memory
abstract is expected to give, and it has to be confirmed with the memory
provider. The sign-off configuration names this copy as the macro's LEF.

The upright macros (both heap macros and the profile macro) keep the kit's
abstract. Their pins are 24 nm stubs of M4 on the west or east edge, with the
macro's own M4 starting 48 nm (supply stripes) and 100 nm (obstruction)
inside. A via to M5 dropped just inside the edge needs an 84 nm patch of M4
(the layer's minimum area), which reaches that M4 and breaks the 25 nm
end-of-line spacing. The global-route stage therefore blocks M5 over the strip
between each pin edge and the obstruction, so that the router enters these
pins along M4 and puts its vias in the channel (runs record "Heap macro pin
access"). No clearance is asked of these memories.

Cell lists
----------

================  ===============================================  =============================================
List              Cells                                            Reason
================  ===============================================  =============================================
Don't use         the platform's bars (``*x1p*``, ``*xp*``,        The platform bars weak cells that crowd
                  ``SDF*``, ``ICG*``)                              the pins, and leaves scan flops and clock
                                                                   gates to the steps that place them.
Don't use         ``DFFHQx4``                                      It has no scan twin. Every register must map
                                                                   to ``DFFHQN``, which ``SDFH`` replaces.
Don't use         ``DFFLQ*``, ``DFFASRHQN*``, ``DHL*``, ``DLL*``   Every register is rising edge, none has an
                                                                   asynchronous set or reset, and the design
                                                                   has no latches.
SLVT              every ``*_ASAP7_75t_SL`` cell                    Free only in timing repair (see below).
Clock tree        ``BUFx4``, ``BUFx8``, ``BUFx12`` (LVT),          LVT keeps the insertion delay, and with it
                  root ``BUFx12``, inverters ``CKINVDCx5p33``,     the derated part of the skew, short.
                  ``x8``, ``x10``
Hold              ``BUFx2``, ``HB1xp67`` to ``HB4xp67`` (RVT)      The delay cells fall under ``*xp*``, so hold
                                                                   repair frees them for its own step.
Tie               ``TIEHIx1``, ``TIELOx1`` (RVT)
Filler            ``FILLERxp5``, ``FILLER``, ``DECAPx1`` to
                  ``DECAPx10`` in each threshold
Tap               ``TAPCELL`` (RVT)
================  ===============================================  =============================================

The instantiated ``ICGx1`` clock gates and the ``SDFH`` scan flops are placed
by the RTL and by the scan swap, so the bars on their names only keep
synthesis and repair from adding more.

The don't-use list is the platform's ``DONT_USE_CELLS``, read from its
``config.mk``, followed by our own bars. The SLVT list is every cell of the
slow Liberty whose name ends in ``_SL``. Filler, decap and tap names are built
from the base names and checked against the cell LEF. The clock tree, hold and
tie cells are named in the script and checked against the slow Liberty.

SLVT share
----------

The gateway's leakage budget allows SLVT on at most 35% of the instances.
Synthesis, the floorplan and global placement bar every SLVT cell, so the
netlist starts with none. Setup repair at placement, after the clock tree and
after global routing runs first with SLVT still barred, and a second pass with
SLVT free takes only the paths that LVT cells leave short.
``scripts/check_vt.py`` counts the shares in a netlist or DEF after each such
step and fails above 35%. Fill, decap and tap cells are left out of
the count, which makes the share a little stricter. The check fails on
``tests/cases/check_vt_over_cap.v``, whose logic is 60% SLVT.

Routing layers
--------------

Signals route on M2 to M7 and reach M1 only for pin access. The clock routes
on M4 to M7. M8 and M9 carry the power mesh only, so no signal layer setting
names them.

Global routing capacity
-----------------------

The global router works on square gcells of 0.57 um. It counts the tracks of
each layer in a gcell (15 on M2, 16 on M3, 12 on M4 and M5, 9 on M6 and M7)
and takes off those that the rails, straps, pins and macro obstructions cover.
The M5 straps stand in pairs 0.504 um wide every 2.7 um, which with their
spacing cover 12 of every 56 M5 tracks. The router books a pair in the one or
two gcell columns that it crosses, 9 to 10 tracks in the first and 2 to 3 in
the next, which is also what the detailed router loses there. The flow sets
no layer adjustment.

We compared these counts with what the detailed router uses. On the routed
layout of release 1.0 (commit 099ee60) we took the wire that the detailed
router drew on each layer, gcell by gcell, in tracks, against the tracks that
the global router leaves for wiring. Only gcells that keep at least three
quarters of their tracks are counted, so that macros and straps do not enter
the fill.

=====  =================  ====================  ============================
Layer  Tracks left after  Detailed route fill,  Global over detailed route
       blockages, whole   99.9th percentile     length, nets over 20 um
       die
=====  =================  ====================  ============================
M2     49%                0.60                  1.02
M3     61%                0.74                  1.16
M4     66%                0.91                  1.08
M5     79%                0.83                  0.65
M6     82%                1.00                  0.89
M7     97%                0.67                  1.22
=====  =================  ====================  ============================

Where M4 and M6 are busy, the detailed router fills them to the global
router's count, and M5 to 0.83 of it. It leaves about 40% of M2 and 25% of M3 free even in the
busiest gcells, because the ways into the cell pins take them. M7 is never
busy, so its fill says nothing about its capacity. Cutting M2, M3 and M4 by
these shares (adjustments 0.40, 0.26 and 0.09) leaves the global routes as
they were: M5 carries 0.66 of the detailed route's length instead of 0.65, and
7 gcell edges end over the reduced capacity. Cuts of M3 and M7 by 0.6 and 0.7
bring the M5 total to 0.87, but each net's layers stay as far from the
detailed route as before, because the detailed router picks its own layers.
Only 24% of its M5 wire lies inside the net's own M5 guides, with or without
timing. The flow therefore keeps the router's counts. Note that the router
reports an overflow of a reduced capacity only as information, so any layer
adjustment would need its own check of the congestion report (runs record
"Global-route capacitance against extraction").

Unit RC before extraction
-------------------------

Placement, the clock tree and global routing estimate wires from a unit R and
C for each layer, kept as a table in ``flow/layer_rc.tsv`` and turned into
``set_layer_rc`` commands. Signal wires are estimated as the mean of M2 to M5
and clock wires as M5, where the clock trunks run.

The starting values come from the kit's extraction rules, so that estimates
and sign-off extraction share one source. R is the rules' value at minimum
width. C is the mean of two neighbourhoods on the layer's own pitch, over the
layer below and under the layer above: both neighbours at minimum spacing, and
both one track away. For M4 that gives 0.224 and 0.107 fF/um, so 0.166 fF/um.
Via resistances come from the platform's RC script, because the rules hold
none. Sign-off sets the same values on the cut layers before it extracts, and
so does the extraction of the hand-off views. ``tech_setup.py --rules-table`` prints the derived values, and
``build/tech/rc_against_rules.tsv`` lists the table beside them, so that a
correlated value shows how far it has moved from the rules.

================  ====================  =====================  =====================
Layer             R (kohm/um)           C from rules (fF/um)   C in table (fF/um)
================  ====================  =====================  =====================
M1                0.0313                0.153                  0.153
M2                0.0297                0.135                  0.158
M3                0.0313                0.141                  0.127
M4                0.0180                0.166                  0.163
M5                0.0190                0.167                  0.146
M6                0.0119                0.180                  0.162
M7                0.0125                0.202                  0.160
M8                0.0084                0.165                  0.165
M9                0.0089                0.165                  0.165
================  ====================  =====================  =====================

The rules' values were the starting point. Once the block routed, the C of the
signal layers M2 to M7 was fitted to extraction of this block's own nets, and
those rows now hold the fitted value. The fit uses the length that the
global-route estimate itself gives each layer, because the detailed router
picks its own layers (half as much again of the long nets' wire lands on M5),
and it weighs the nets near the 10% band, so that nets far off through their
neighbours do not pull it. Those lengths carry the global router's own scaling
of C with the track use of the gcells along each wire, from 0.77 where the
gcells are under a fifth full to 1.26 where they are over 60% full. The route
length itself is within 10% of the detailed route's on 95% of the nets over
20 um. ``make rc-correlation`` repeats the comparison and the fit on a
routed layout. With the fitted table, 62% of the nets over 20 um are within
10% of extraction. The rest of the spread follows how many wires run beside
each net, which global routing does not know (runs record "Global-route
capacitance against extraction").

At global route the stage scales the router's estimate of every signal net
whose route spans 20 um or more by a crowding model (``flow/rc_crowding.tsv``):
each layer's unit C is split into a part to ground and a part that grows with
the share of tracks in use in the gcells along the net's guides, and the layers
are weighted by the net's guide gcells. Clock nets take one factor (0.943).
The model was fitted to the extraction of the release 1.0 layout against the
router's own estimate (``make rc-crowding-fit``), so it corrects what is left
after the router's scaling, and a change of the table needs a new fit.

Stage margins
-------------

Each repair stage closes setup with a margin that covers what the later
stages are still expected to take, as derived in the design specification
(section "Stage guard bands"). The values live in ``flow/settings.tcl`` and
``flow/route_settings.tcl``, and ``make baseline`` reads them from there.

=====================  ==========  =========  ==============================================
Stage                  Setup (ps)  Hold (ps)  Covers
=====================  ==========  =========  ==============================================
placement              70          none       clock tree, routing detours, coupling and the
                                              estimate's error
clock tree             45          0          routing detours, coupling and the estimate's
                                              error
global route           25          5          the move from the estimate to extraction
post-route repair      0           2          nothing, since it times the extracted layout;
                                              only ends that miss the hold margin are
                                              repaired there
=====================  ==========  =========  ==============================================

Sign-off adds no margin of its own. The 25 ps after global route is the move
that E2 allows the worst 1,000 endpoints between that stage and sign-off, so
the last margin holds only while that part of E2 does.

Leakage recovery
----------------

After its repair, the clock tree stage and the global route stage each give
back the setup slack that the paths do not need, in two steps
(``flow/recovery.tcl``). First the repair's own power recovery downsizes
cells within their threshold. Then cells are swapped to the next higher
threshold of the same footprint (``_SL`` to ``_L``, ``_L`` to ``_R``), the
leakiest first, in rounds until no swap is left. A change is kept only if the
cell keeps a setup slack of at least the stage's recovery margin, and if its
hold slack at the fast corner stays at the stage's hold margin. A change is
also taken back where a timing end nearby is newly under the margin, since a
slower side input or a lighter clock pin moves paths that do not pass the
changed cell. Clock tree cells, clock gates, hold cells and the buffers of
hold repair, spare cells, revision tie cells and every dont_touch cell keep
their masters.

The recovery margin is the stage's guard band plus the setup slack that the
paths of release 1.3 lost from that checkpoint to the next one, so that a
recovered path still meets the next guard band. From global route to the
final layout both blocks gained slack, so that stage keeps its guard band
alone. The values live in ``flow/route_settings.tcl``.

============  ==========  ===========================  ===========================
Stage         Guard (ps)  Loss to next checkpoint      Recovery margin
                          (two banks, one bank, ps)    (two banks, one bank, ps)
============  ==========  ===========================  ===========================
clock tree    45          21.0, 32.4                   66, 78
global route  25          gain, gain                   25, 25
============  ==========  ===========================  ===========================

Each stage writes its figures to ``reports/cts.recovery.rpt`` and
``reports/global_route.recovery.rpt``: the margins, the standard-cell leakage
at the slow corner before the recovery, after the downsizing and after the
swaps (``leakage_*_uw``), the number of downsized and swapped cells
(``downsized``, ``slvt_to_lvt``, ``lvt_to_rvt``), the worst setup and hold
slack after it and its run time. No stage after global route changes a
master for power. The clock tree stage lists the master of every clock tree
cell and clock gate in ``reports/cts.clock_masters.rpt`` after its repair, and
``make check-clock-masters`` fails if the final DEF lacks one of them, has
another master for one, or has a clock tree cell that the list does not
name. Its self-test gives one clock buffer of the final DEF another size and
must see that rejected, as well as a missing list.

The layouts of the power recovery (runs record "Power recovery", built from
commit fd6a2df) gave the figures below. Leakage is that of the standard
cells at the slow corner, as the stage estimates it, in uW.

==================================================  ====================  ====================
Figure                                              Two banks             One bank
==================================================  ====================  ====================
Setup slack after placement (ps)                    +86.7                 +89.7
Setup slack after clock tree (ps)                   +61.9                 +65.2
Setup slack after global route (ps)                 +25.2                 +25.2
Setup slack of the final layout (ps)                +9.7                  +10.1
Hold slack at clock tree, global route, final (ps)  +2.4, +6.9, +6.8      +2.2, +5.1, +5.5
Clock tree leakage: before, downsized, swapped      909.6, 897.2, 587.3   867.3, 862.5, 647.7
Clock tree downsizes, SLVT to LVT, LVT to RVT       1492, 4639, 7885      565, 2920, 4907
Global route leakage: before, downsized, swapped    589.5, 582.8, 477.7   648.6, 640.1, 460.2
Global route downsizes, SLVT to LVT, LVT to RVT     1060, 1824, 3615      962, 1948, 3167
SLVT share of the final layout                      4.4%                  5.6%
Run time of placement, clock tree, global route     23, 59, 125 s         17, 49, 80 s
==================================================  ====================  ====================

Release 1.3 took 10, 18 and 47 s (7, 18 and 36 s) for the same stages. Note
that the final slack is much smaller than in release 1.3 (+43.1 and +39.8
ps). The recovery leaves thousands of endpoints near the global-route guard
band (3,402 under 40 ps at two banks in a trial on the release 1.3 netlist,
where release 1.3 had 2), and the worst move of so many ends from the
estimate to extraction sets the final slack. Sign-off reads +26.8 ps on both
blocks.

Correlation with extraction (E2)
--------------------------------

Exit criterion E2 asks that 90% of the nets over 20 um have a global-route
capacitance within 10% of extraction, and that none of the worst 1,000 setup
endpoints of the global-route stage moves 25 ps or more by sign-off.
``make rc-correlation`` compares the global-route SPEF with an extraction of
the routed layout by the kit's rules. ``make endpoint-movement`` times the
saved global-route checkpoint with its own SPEF and the routed layout with the
slow-corner SPEF of the last sign-off run, both in the sign-off timer, and
compares the same endpoints. It times the checkpoint again rather than taking
the stage's own list, because the layout tool's timer counts an output budget
from the reference register's early clock arrival and sign-off's from its late
one, which put every output 38 ps apart. The stage's list is printed beside
it. The diagnosis, the fits and the runs that were tried are in the runs
record "Global-route capacitance against extraction".

The figures below come from the release 1.1 rebuild (commit b027e41):
``make rc-correlation`` and ``make endpoint-movement`` ran in its ``make
signoff``, the latter with the SPEF of that run's whole sign-off, and ``make
baseline`` printed both again from their outputs.

===============================================  ============  ============
Figure                                           Release 1.0   Release 1.1
===============================================  ============  ============
Nets over 20 um compared                         7,374         7,438
Median error, estimate over extraction           -3.9%         +0.2%
10th and 90th percentile error                   -15.9%,       -11.5%,
                                                 +11.8%        +14.5%
Nets within 10% (90% asked)                      60.9%         70.2%
Nets within 10%, 20 to 40 um                     56.6%         62.9%
Nets within 10%, 40 to 80 um                     66.3%         76.7%
Nets within 10%, 80 to 160 um                    63.5%         85.7%
Endpoints moving 25 ps or more (none allowed)    2             60
Largest move                                     +25.3 ps      +34.4 ps
Mean move, worst 1,000 endpoints                 +3.6 ps       +10.4 ps
===============================================  ============  ============

Both parts fail in both releases, and both stand in ``signoff/pending``. The
crowding model brings the capacitance part 9 points nearer. What is left
follows the wires beside each net, which the gcell use of global routing
describes only on average. The global routes' own length is within 10% of
the detailed routes' on 95% of the nets, so foretelling the detailed route's
length and layers would not help. The endpoint part is worse on the 1.1
layout. Over all endpoints the mean move is +0.8 ps, but repair holds every
path at the checkpoint's guard band by the estimate, so the worst 1,000 gather
the paths that the estimate puts slow (56 of the 60 moves are bank 0's
root-level registers), and these gain at sign-off. The count follows the
layout: the same stage left 2 moves on a trial from the 1.0 clock tree. This
was the fifth attempt at E2, and no further one follows.

Production baseline
-------------------

``make baseline`` writes the following into ``build/baseline``
(``BASELINE_DIR``), with an ``index.txt`` that says what each file is. It
fails if the technology setup, the stage margins or the outputs of
``make rc-correlation`` and ``make endpoint-movement`` are missing, or if those
outputs are older than the layout in ``LAYOUT_DIR``. A failing correlation is
recorded with its verdict, not taken as an error.

==========================  =============================================================
File                        Contents
==========================  =============================================================
``tech/``                   the generated cell lists, ``cells.tcl`` with the SLVT cap,
                            ``layers.tcl``, ``rc.tcl``, ``rc_against_rules.tsv`` and the
                            trimmed tunnel-state macro abstract
``layer_rc.tsv``            the unit RC table as it enters the technology setup
``rc_crowding.tsv``         the crowding split of the unit C, fitted to this block's
                            extraction, by which the global-route stage scales its
                            estimate (runs record "Global-route capacitance against
                            extraction")
``stage_margins.tsv``       the margins above, with the settings they come from
``correlation/``            the printed figures of both E2 checks, the fitted unit C, and
                            the layout they belong to
==========================  =============================================================

The kit's own LEF and Liberty copies are not gathered, since ``make tech``
writes them again from the installed kit.

