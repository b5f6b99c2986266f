KEDAH-ESH integration notes
===========================

KEDAH-ESH is one hard block per egress pipe, so the gateway places four of
them. Each sits between the queue manager and the egress scheduler of its
pipe and joins the chip's configuration ring. Port behaviour, the register map
and reset behaviour are given in the interface specification. These notes
cover what the chip around the block must provide and what it can rely on.

The figures of both blocks come from the working build of the release 1.5
commits, called the release 1.5 build below, which was not rebuilt from a
clean clone. They come from its ``make signoff SIGNOFF_FLAGS=--record`` on the
final layout, ``make views``, ``make clock-latency`` and ``make
supply-drop``, each run once for ``kedah_esh`` and once with
``BLOCK=kedah_esh_b1``, unless the text names another run. The
release 1.4 rebuild that some figures name was a clean clone of commit b4c376c
with an empty ``build/``. The one-bank derivative ``kedah_esh_b1`` has a
section of its own at the end.

Outline and pins
----------------

The outline was frozen at RTL freeze and does not follow the cell area any
more. The floorplan takes the die and the core from the layout settings.

=================  ====================================================
Item               Value
=================  ====================================================
die                285.12 x 142.56 um (40,646 um2), origin at (0, 0)
core               (1.08, 1.08) to (284.04, 141.48) um
signal layers      M1 to M7
supply layers      M8 and M9, with the M9 straps as the supply pins
=================  ====================================================

The south edge abuts the queue manager and the egress scheduler and carries
every wide port, in the pin order of those blocks. Ring, tick, clock and reset
pins are on the north edge, towards the configuration fabric and the clock
spine. Scan inputs and ``scan_en`` are on the west edge and scan outputs on
the east edge. Each edge's pins are centred on it, on a whole number of
tracks. The table below was generated from the final DEF by
``python3 scripts/pin_table.py build/layout/final.def``. Positions are the pin
centres along the edge, from the west end for the south and north edges and
from the south end for the west and east edges. Bits run from low to high.

=====  ======================  =====  ==========  =========  =======
Edge   Pins                    Layer  Pitch (um)  From (um)  To (um)
=====  ======================  =====  ==========  =========  =======
south  ``bl0_valid``           M5     0.432       113.868    113.868
south  ``bl0_data[0:27]``      M5     0.432       114.300    125.964
south  ``bl0_ready``           M5     0.432       126.396    126.396
south  ``bl1_valid``           M5     0.432       126.828    126.828
south  ``bl1_data[0:27]``      M5     0.432       127.260    138.924
south  ``bl1_ready``           M5     0.432       139.356    139.356
south  ``fb0_valid``           M5     0.432       139.788    139.788
south  ``fb0_data[0:27]``      M5     0.432       140.220    151.884
south  ``fb0_ready``           M5     0.432       152.316    152.316
south  ``fb1_valid``           M5     0.432       152.748    152.748
south  ``fb1_data[0:27]``      M5     0.432       153.180    164.844
south  ``fb1_ready``           M5     0.432       165.276    165.276
south  ``gnt_valid``           M5     0.432       165.708    165.708
south  ``gnt_id[0:11]``        M5     0.432       166.140    170.892
south  ``gnt_ready``           M5     0.432       171.324    171.324
north  ``ring_in_valid``       M5     0.864       133.068    133.068
north  ``ring_in_data[0:7]``   M5     0.864       133.932    139.980
north  ``ring_out_valid``      M5     0.864       140.844    140.844
north  ``ring_out_data[0:7]``  M5     0.864       141.708    147.756
north  ``tick``                M5     0.864       148.620    148.620
north  ``clk``                 M5     0.864       149.484    149.484
north  ``ring_clk``            M5     0.864       150.348    150.348
north  ``rst_n``               M5     0.864       151.212    151.212
north  ``ring_rst_n``          M5     0.864       152.076    152.076
west   ``scan_en``             M4     0.864       63.948     63.948
west   ``scan_in[0:16]``       M4     0.864       64.812     78.636
east   ``scan_out[0:16]``      M4     0.864       64.380     78.204
=====  ======================  =====  ==========  =========  =======

Signal pins are 24 x 288 nm on M5 (south and north) and 288 x 24 nm on M4
(west and east), at the die edge. The supply pins are the M9 straps, 2 um
wide over the full height of the core, with VDD and VSS alternating every
3 um.

Port budgets
------------

A budget is the delay spent outside the block, measured from the mean clock
arrival at the port registers. It applies to both directions of an interface,
and the neighbours must drive and capture within it at the abutting edge, with
no repeater stage between them.

==================  ======================================  =========  ========
Interface           Ports                                   Clock      Budget
==================  ======================================  =========  ========
backlog             ``bl0_*``, ``bl1_*``                    ``clk``    390 ps
feedback            ``fb0_*``, ``fb1_*``                    ``clk``    350 ps
grants              ``gnt_*``                               ``clk``    430 ps
configuration ring  ``ring_in_*``, ``ring_out_*``           ring_clk   1.6 ns
scan, shift mode    ``scan_in``, ``scan_out``, ``scan_en``  both       4 ns
==================  ======================================  =========  ========

The hand-off timing views give each port's arcs against the clock at the
block's pin, so the clock insertion delay of the section below is part of
them. With the chip's tree balanced to the mean insertion delay (310.1 ps for
``clk`` and 134.7 ps for ``ring_clk`` at the slow corner), an input budget
leaves the view a setup arc of at most the period less the budget and that
delay, and an output budget a clock-to-output arc of at most the delay plus
the period less the budget. The table sets the worst arcs of the views
against those bounds (ps). Hold is read at the fast corner, where the
neighbour's launch clock arrives with the mean delay of 177.7 ps (``clk``) or
77.7 ps (``ring_clk``), so a hold arc under that needs no delay outside the
block.

==================  ===========  =========  =========  ===============  =========  ===========
Interface           Setup, slow  Bound      Hold,      Clock to output  Bound      Clock to
                                            fast       late, slow                  output
                                                                                   early, fast
==================  ===========  =========  =========  ===============  =========  ===========
backlog             83.1         168.9      130.4      695.0            789.1      260.5
feedback            127.6        208.9      139.6      721.6            829.1      276.8
grants              -6.8         128.9      126.0      659.2            749.1      237.4
configuration ring  121.7        2,265.3    46.6       603.0            2,534.7    163.1
==================  ===========  =========  =========  ===============  =========  ===========

(worst arcs of ``kedah_esh_slow.lib`` and ``kedah_esh_fast.lib`` over each
interface's ports, at input transitions of 0 and 30 ps and the output loads of
the constraints, from ``make views`` and ``make clock-latency`` in the release
1.5 build, printed by ``python3 scripts/view_port_arcs.py
build/views/kedah_esh_slow.lib build/views/kedah_esh_fast.lib --sdc
build/views/kedah_esh_func.sdc --latency
build/integration/clock_func_slow.tsv``.) These are the functional views. They
carry the block's 5% early and late derates, so the chip must not derate the
block's arcs again. The asynchronous inputs (``tick``, ``rst_n``,
``ring_rst_n``) have no arc, because the constraints bound them by
``set_max_delay`` alone.

Scan shift has views of its own at the slow and fast corners
(``kedah_esh_shift_slow.lib`` and ``kedah_esh_shift_fast.lib``), written in
the same way from the shift constraints, where both clocks run at 100 MHz and
``scan_en`` has its 4 ns budget against each clock. A Liberty arc does not
depend on the period, so every port arc of the shift views equals that of the
functional view at the same corner to 0.01 ps, and so do the pulse-width
limits and the clock tree path at the clock pins. The shift views add the
setup and hold arcs of ``scan_en`` against ``clk`` and against ``ring_clk``,
which the functional views lack because ``scan_en`` is held at 0 there. At
the slow corner its largest setup arc is 469.6 ps (against ``ring_clk``),
where the budget leaves 5,865.3 ps. The chip can therefore time shift with
either set for every other port, and needs the shift views for ``scan_en``.

Checking the views
------------------

The view check (``make views``) compares every arc of the five views with the
routed block's own timing of the same port in the same mode and at the same
corner, each in a session of its own, and the abstract with the final DEF.
The figures below come from ``make views`` in the release 1.5 build.

=====  =======  ===============  ======  ===========================
Mode   Corner   Arcs             Points  Worst difference, view less
                                         block (ps)
=====  =======  ===============  ======  ===========================
func   slow     setup, hold      1,144   -1.0, +0.8
func   slow     clock to output  344     -0.7, +1.0
func   typical  setup, hold      1,144   -1.1, +0.3
func   typical  clock to output  344     -0.6, +0.5
func   fast     setup, hold      1,144   -1.1, +0.9
func   fast     clock to output  344     -0.4, +0.5
shift  slow     setup, hold      1,160   -1.0, +0.9
shift  slow     clock to output  344     -0.7, +1.0
shift  fast     setup, hold      1,160   -1.1, +0.9
shift  fast     clock to output  344     -0.4, +0.5
=====  =======  ===============  ======  ===========================

No point is over the check's 3 ps tolerance and none is unpaired. The
largest, -1.1 ps at the setup arc of ``fb0_data[17]``, lies at the 30 ps
input transition, where the view's tables are interpolated. The shift views
have 16 points more, the setup and hold arcs of ``scan_en`` against each
clock. The abstract matches the DEF in outline (285.12 x 142.56 um), in all
192 signal pins (count, edge, order, shape and layer) and in the 47 VDD and
47 VSS straps on M9. It blocks M1 to M8 over the outline, M8 included because
the block's own M8 straps lie there, and leaves M9 free but for the supply
straps.

The block's side of each point is the timer's worst path through the port,
timed with common-path credit turned off. The output budgets count from a
register's clock pin, so with the credit the worst path to an output also
depends on how much of the tree its launching register shares with that pin.
On the release 1.3 layout with spare cells, the early path picked that way
arrived up to 5.2 ps after the port's earliest arrival (``bl1_ready`` falling
at the slow corner), which the view's early arc holds, and the check failed
on 10 points. Without the credit every clock-to-output figure of the block
is the port's earliest or latest arrival, and the check refuses a timing dump
whose paths carry any credit (runs record "View check on the spare-cell
layout").

Mode constraints
----------------

The hand-off constraints (``kedah_esh_func.sdc`` and ``kedah_esh_shift.sdc``)
are the block's own with the port budgets written out, so that any timer can
read them. The block's constraints take each budget from a helper of the
sign-off installation (``at_mean_arrival``). Once the clock tree is built, it
sets the clocks propagated and names, as the ``-reference_pin`` of the port
delays, the register clock pin nearest the mean clock arrival. The hand-off
files say both outright: ``set_propagated_clock [all_clocks]``, and one
register clock pin of the views' netlist for each clock.

``make views`` measures the rising clock arrival at every register in one
session per mode and corner (slow, fast and typical), on the views' netlist
and parasitics, with the block's constraints read as sign-off reads them.
``flow/handoff_sdc.py`` then picks the register whose largest distance from the
mean over the three corners is smallest, which is how the helper picks it when
a session holds several corners. At each corner on its own the helper's pick
must lie as near the mean as the best register measured, or the script stops.
A comment above the pins in each file gives the layout (the hash of its final
DEF), the parasitics and every corner's mean.

=====  ============  =========  =================================  ==========
Mode   Clock         Registers  Mean arrival, slow / fast /        Pin's
                                typical (ps)                       largest
                                                                   distance
                                                                   (ps)
=====  ============  =========  =================================  ==========
func   ``clk``       20,936     306.70 / 176.55 / 223.51           0.03
func   ``ring_clk``  259        131.87 / 76.59 / 96.44             0.02
shift  ``clk``       20,936     306.70 / 176.55 / 223.51           0.03
shift  ``ring_clk``  259        131.87 / 76.59 / 96.44             0.02
=====  ============  =========  =================================  ==========

The pins are ``out_carried[16]`` of heap level 7 in bank 0 (``clk``) and
``take_wdata[17]`` of the ring node (``ring_clk``), in both modes. The
register counts include the spare flops. In shift mode ``scan_en`` is timed
against both clocks rather than held at a constant, so the timer reaches the
registers behind the clock gates there too, and both modes give the same
means and pins. The means agree to 0.01 ps with those of the sign-off run (see
`Clocks`_).

We give a pin rather than numbers because the chip's timer then finds the
start of each budget itself. A number holds at one corner only, so it would
need a file per corner, and it counts from the block's clock pin, so it is
off by the insertion delay of the chip's tree in any run whose clock starts at
the chip's source. The pin follows the corner, the parasitics and the chip's
tree in front of the block. It needs the block's netlist in the run, which any
run that reads these constraints has, since they name the block's ports and
cells. A chip run on the Liberty views alone does not read them, and its arcs
already count from the block's clock pin. Note that OpenSTA can't replace or
remove an input delay that has a reference pin (it crashes later), so a chip
script must not set the delays of these ports again.

With one pin for all corners, a port path's slack can differ from sign-off's
at a corner where sign-off, which times one corner a session, picks another
register. ``make views-port-paths`` measures that. For each mode and for the
slow and fast corners, it times the views' netlist and parasitics twice, each
time in a session of its own with one corner loaded: once with the block's
constraints read with the helper, as the flow reads them, and once with the
hand-off file alone. It compares the worst setup and hold slack from every
input and to every output, and fails if a port has a path in one session and
none in the other, or if a report can't be read. In the release 1.4 rebuild it
gave:

================  =====  ======  =====  ===================  ===================================
Block             Mode   Corner  Ports  Worst slacks equal   Largest port difference (ps)
================  =====  ======  =====  ===================  ===================================
``kedah_esh``     func   slow    189    setup and hold       -4.25 (``fb1_data[17]`` setup)
``kedah_esh``     func   fast    189    hold                 +0.32 (``ring_in_data[1]`` setup)
``kedah_esh``     shift  slow    161    setup and hold       -1.11 (``bl1_data[27]`` setup)
``kedah_esh``     shift  fast    161    setup and hold       -0.91 (``bl1_data[22]`` hold)
``kedah_esh_b1``  func   slow    129    setup and hold       -0.15 (``ring_out_data[5]`` hold)
``kedah_esh_b1``  func   fast    129    hold                 -0.89 (``bl0_data[6]`` hold)
``kedah_esh_b1``  shift  slow    106    setup and hold       +0.74 (``bl0_data[1]`` setup)
``kedah_esh_b1``  shift  fast    106    setup and hold       -0.10 (``ring_out_data[6]`` hold)
================  =====  ======  =====  ===================  ===================================

At the fast corner in the functional mode the worst setup path is itself a
port path, so the worst setup slack moves with it (244.22 against 244.28 ps,
and 243.22 against 242.36 ps). Each session's difference is close to one
offset for all ports of a clock, inputs one way and outputs the other, since
the two reference pins see the same mean arrival but a different spread of
early and late arrivals. The largest offset is that of ``clk`` at two banks in
the functional mode at the slow corner, where the hand-off file gives the
inputs on ``clk`` about 4.25 ps less slack and the outputs as much more.
Release 1.3's layouts gave up to 1.13 ps (two banks) and 1.26 ps (one bank),
and release 1.2's up to 2.2 ps and 3.3 ps at the slow corner. Its self-test
(``make views-port-paths-selftest``) must reject a hand-off copy without the
setup budget of ``gnt_ready`` and a cut-short report, and did on the layouts
of commit a74712a. Neither the release 1.5 build nor CI runs it. The typical
corner is not compared.

The view check reads each hand-off file alone in OpenSTA (``sta -no_init``),
with the views' netlist and parasitics and the slow cell libraries, and no file
of the sign-off installation. A missing file, a line that names the helper or
sources another file, any warning or error while the file is read or the
block is timed, and the helper's procedures present after reading each fail
it. Both files were read cleanly:

=======================  ========  ======  ===================  ==================
File                     Commands  Faults  Worst setup slack,   Worst hold slack,
                                           slow (ps)            slow (ps)
=======================  ========  ======  ===================  ==================
``kedah_esh_func.sdc``   53        0       22.74                16.55
``kedah_esh_shift.sdc``  58        0       641.01               16.55
=======================  ========  ======  ===================  ==================

The functional setup slack is the worst setup slack of the sign-off run
(22.7 ps). Its worst hold slack (5.8 ps) lies at the fast corner, which this
session does not time. The self-test (``make views-check-selftest``) reads the
constraints of a small block of its own. A copy that still sources the helper
is rejected with three faults (the two lines that name it and its procedures
in the session), and a copy whose ``set_load`` names a port that the block
lacks is rejected with the timer's ``port 'z_out' not found``. The same
constraints without either fault must pass. All three cases gave the expected
result in CI on a clean clone of commit 4c36e45 (runs record "Rehearsal metal
ECO r1"). The self-test runs in CI and not in the release 1.5 build.

The six sessions that measure the arrivals took about 80 s each at commit
b65ec38, where ``make views`` took 5 min 48 s from an empty folder at ``-j4``
with ``PNR_THREADS=1`` (on a machine shared with other runs), against about
70 s before. In the release 1.3 rebuild, where the sessions ran one after
another beside the derivative's sign-off, they took 100 to 110 s each and
``make views`` took 15 min 37 s.

Clocks
------

==============  =========================================================
Signal          To provide
==============  =========================================================
``clk``         1.15 GHz core clock of the pipe, shared with the queue
                manager and egress scheduler ports
``ring_clk``    250 MHz configuration fabric clock, asynchronous to ``clk``
``tick``        shaping time base as a toggle, at most one change per four
                ``clk`` cycles, from any clock domain
``scan_en``     0 in the functional mode, 1 in scan shift
==============  =========================================================

Each clock has its own tree inside the block, rooted at its pin. The chip
balances its own tree against the insertion delays below. A latency counts
from the block's clock pin and includes the delay of the modelled driver (a
``BUFx4`` of the constraints), which the last column gives as the arrival at
the input of the tree's root. The constraints derate early and late delays by
5% each way, so each sink's latency is taken midway between its early and late
arrival. Skew is the spread between the earliest and the latest sink. The
figures come from ``make clock-latency``, one session per corner on the final
DEF with the router's extracted parasitics (``final.spef``), in the functional
mode.

==========  ======  ==========  ======  =====  =====  =====  ====  ======
Clock       Corner  Sinks       Count   Min    Max    Mean   Skew  Driver
==========  ======  ==========  ======  =====  =====  =====  ====  ======
``clk``     slow    registers   20,936  297.8  323.7  310.1  25.9  22.6
``clk``     slow    macros      36      296.4  319.9  306.5  23.5  22.6
``clk``     fast    registers   20,936  169.3  188.4  177.7  19.1  12.3
``clk``     fast    macros      36      169.8  185.5  177.0  15.6  12.3
ring_clk    slow    registers   259     133.6  136.2  134.7  2.7   24.9
ring_clk    fast    registers   259     76.2   79.1   77.7   2.9   13.5
==========  ======  ==========  ======  =====  =====  =====  ====  ======

(ps. The sinks are the clock pins of the registers and of the macros. Clock
gates pass the clock on and are not counted.) Over all 20,972 sinks of
``clk`` the skew is 27.3 ps at the slow corner and 19.1 ps at the fast one.
The registers include the 69 spare flops. The mean register latency lies
above the mean clock arrival of the whole sign-off run, which uses parasitics
of its own extraction, by 3.4 and 1.2 ps for ``clk`` (306.7 and 176.5 ps at
the slow and fast corners in sign-off) and by 2.8 and 1.1 ps for ``ring_clk``
(131.9 and 76.6 ps).

In scan shift both clocks run at 100 MHz through the same trees, and every
clock gate passes the clock. ``make clock-latency`` does not measure the shift
mode. The shift-mode sessions of ``make views`` reach all 21,195 register
clock pins of the two clocks (the macros not counted), with the same mean
arrivals as the functional ones (see `Mode constraints`_).

Resets
------

``rst_n`` and ``ring_rst_n`` are asserted low and asynchronous at the pins.
Each is synchronized in its own domain and acts as a synchronous reset three
clock edges after the pin changes, so the chip can assert and release either
at any time, alone or together, with the other clock running or stopped. At
power-up both must be asserted, and ``rst_n`` must see ``clk`` edges while it
is low. ``ring_rst_n`` must also be low for at least 8 ``ring_clk`` cycles,
with both clocks running, before the core's SRAM sweep ends. The ring node
can come up with its request level high and random address and data, and it
withdraws such a request only on ``ring_clk`` edges in its reset, once the
core shows that it has seen the request, which the core does while in reset
or sweeping. After the sweep the core performs any request that it sees.

==============  ===========================  ===========================================
Reset           Minimum length               Alone, it
==============  ===========================  ===========================================
``rst_n``       8 ``clk`` cycles             clears the heaps, grant tables, grant FIFO,
                                             timer and counters, then sweeps the SRAMs
                                             for 2,048 cycles with every port not ready,
                                             and leaves the ring node forwarding
``ring_rst_n``  8 ``ring_clk`` cycles        clears the ring node and
                                             ``RING_BUSY_DROPS``, drops packets while
                                             asserted, and leaves grants and feedback
                                             running
==============  ===========================  ===========================================

After ``rst_n`` rises, each port's ready is first high 2,048 to 2,060 cycles
later, counted in ``clk`` edges from the first edge after the rise, so the
queue manager needs no timer of its own. A ring request in flight when a core
reset begins is either answered during the reset, with a write that it made
swept, or served after the sweep, where a write may take effect twice with the
same result as once. A request whose response was not sent when a ring reset
began gets no response, and may be performed, also after the reset, or not at
all. The ring master must therefore not wait for that response, and can read
the register back. The next request is taken and answered with its own result
once the core is done with the earlier one, so with ``clk`` stopped its
response waits until ``clk`` runs. Feedback for grants made before a core
reset is dropped and counted as unmatched. The interface specification gives
the full behaviour in its section "Resets".

Power
-----

The block has one supply, VDD with VSS, and every standard cell and macro
draws from it. The figures below come from the sign-off run of the release
1.5 build for ``kedah_esh`` (``make signoff SIGNOFF_FLAGS=--record``) and for
``kedah_esh_b1`` (the same with ``BLOCK=kedah_esh_b1``), each at the workload
of its sign-off run. The leakage comes from the slow-corner run
``make slow-power``, which is part of ``make signoff``. The runs record "Power
recovery" describes how release 1.4 lowered the standard-cell power.

===================================================  ===============  ================
Figure                                               ``kedah_esh``    ``kedah_esh_b1``
===================================================  ===============  ================
Standard cells on VDD, typical corner (0.70 V)       23.7 mW          15.9 mW
Of that, clock tree and clock gates                  6.6 mW           5.8 mW
Standard-cell leakage, slow corner (0.63 V, 100 C)   0.65 mW          0.52 mW
Macros, the specification's estimate                 31.0 mW          29.0 mW
Macros, placeholder Liberty (not a real figure)      114.3 mW         104.6 mW
Whole block as sign-off reports it, typical          169.0 mW         149.5 mW
===================================================  ===============  ================

The macro models are placeholders. Their Liberty charges 1.345 pJ on every
edge of every clock pin, whether or not the macro is enabled, and gives each
macro a fixed leakage of 128.9 uW at every corner. Sign-off adds the
specification's estimate for each macro on top (1.5 mW for a two-port
memory, 3 mW for a 2048x39, 0.5 mW for a 64x28). The chip should budget the
standard cells and the estimate, and replace the macro figure with that of
the production memories. Release 1.3 drew 177.8 mW (two banks) and 154.3 mW
(one bank), with 32.4 and 20.7 mW of standard cells.

The chip's grid reaches the block at the gateway's bump sites, one for each
rail every 50 um (VDD at 12.5 + 50i um, VSS at 37.5 + 50j um from the block's
origin in both axes, 18 VDD and 15 VSS bumps over the block). The block's
analysis takes each bump's pad as 16 um square, landing on every M9 strap of
its net that lies wholly under it, and feeds those straps every 2 um along the
pad. With one feed point per bump instead, on the strap nearest the bump's
centre, the drop rises above the specification's 3% limit. A chip whose pads
are smaller, or reach fewer straps, must therefore re-run the analysis with
its own feed.

=====  ============================  ============================  ==================
Rail   Pad feed (588 points)         Single feed (33 points)       Limit
=====  ============================  ============================  ==================
VDD    17.5 mV, 2.50% (336 points)   25.7 mV, 3.67% (18 points)    21 mV, 3%
VSS    15.9 mV, 2.27% (252 points)   23.4 mV, 3.34% (15 points)    21 mV, 3%
=====  ============================  ============================  ==================

Both columns come from ``make supply-drop``, the router's static analysis of
the final DEF with the instance power of the whole sign-off run of the release
1.5 build (169.0 mW). The pad column matches that sign-off run's own IR
figures to 0.01 mV. The drop of the chip's grid above the block comes on top
and must be budgeted by the chip.

Tunnel-state memory
-------------------

The two tunnel-state memories (``fakeram7_2048x39``, 20.33 x 166.6 um as
drawn) are placed a quarter turn from their LEF (R90 for bank 1, R270 for
bank 0), because the native macro is taller than the 142.56 um die. A FinFET
memory keeps the direction of its gates, so it can't be rotated on the chip.
The production memory is therefore required in this aspect:

* compiled 166.6 um wide and 20.33 um high as placed, or smaller, with all
  pins on one long edge as the run-time abstract has them,
* pins on M4, reachable by a V4 via from M5,
* M4 clear of obstruction and supply stripes for 0.2 um along the pin edge,
  which the run-time abstract assumes and the kit's abstract does not give,
* supply pins on M4 that the grid's stacked vias from M4 to M8 can reach.

A memory without the 0.2 um clearance leaves a router violation at each of
the 184 signal pins of the two macros.

Scan
----

There are 17 chains, stitched by location after the first global placement.
Chain k enters at ``scan_in[k]`` on the west edge and leaves at
``scan_out[k]`` on the east edge. Scan uses ``SDFHx1`` flops, whose only
output is QN, so a chain inverts at each flop. The lengths below are those of
the scan stitch report and of the chain trace of the final netlist
(``make scan-shift``), which agree. The 69 spare flops are counted among the
registers, since each stands in a chain like any other.

==========  ============  ========================  ============================
Chains      Clock         Registers per chain       Polarity at ``scan_out``
==========  ============  ========================  ============================
0 to 15     ``clk``       1,308 to 1,311 (20,936)   inverted for chains 3, 5,
                                                    6, 9, 12 and 15, true for
                                                    the others
16          ``ring_clk``  259                       inverted
==========  ============  ========================  ============================

``scan_en`` reaches the flops and the clock gates' test enables through a
buffer tree of 4, 64 and 1,024 ``BUFx4`` buffers, with at most 22 loads on a
net where the stitch allows 24. The scan stitch report gives the tree 21,813
loads, which are all 21,195 flops (spare flops included) and all 618 clock
gates. No inverter lies in the tree, in the placed or final layout of the
release 1.5 build (the check of ``make check-floorplan`` and ``make
check-spares``, run by hand on those DEFs, since the build runs neither
target; CI runs both on its own layouts). Release 1.3 still had 4 inverters
on the net, put there by global placement and driving 1,133 flops and 16
clock gates, and the flow has since kept placement repair off ``scan_en``
until the stitch. ``scan_en`` is 0 in the functional mode and 1 in shift,
when both clocks run at 100 MHz. The gate-level shift simulation of the final
netlist (``make scan-shift``, in the ``make signoff`` run of the release 1.5
build) passed on all 17 chains.

Configuration ring
------------------

The block is one node of the configuration ring, with a byte-wide input from
the previous node and a byte-wide output to the next. Its place on the ring
sets the hop count that the master puts in a request, which is the number of
nodes between the master and the block. The ring master must keep at most one
request in flight and wait for its response, because the node drops a
request that arrives while it serves another.

Queue manager obligations
-------------------------

The block relies on the queue manager for the following.

* At most one event per bank every two cycles on each of ``bl0``, ``bl1``,
  ``fb0`` and ``fb1``. The block enforces this through ready.
* Valid and data held until the transfer.
* Exactly one feedback per grant, on the feedback port of the grant's bank,
  in the order of that bank's grants.
* Feedback delivered independently of the backlog ports. A backlog event can
  be held inside the block until its tunnel's feedback arrives, so a queue
  manager that waits for ``bl_ready`` before sending feedback deadlocks.
* A backlog event only when a tunnel's queue goes from empty to not empty,
  and tunnel IDs from 0 to 4093.
* Every packet announced once. A feedback reports the queue as it was when
  the granted packet left it, so a packet already announced by a backlog event
  that waits at the port is not reported again.
* Feedback within 60 cycles of its grant to keep the full grant rate.
* After a core reset of the block, no feedback for grants made before it.
  Such feedback is dropped and counted as unmatched, but it would be taken
  for a new grant of the same tunnel if one existed.

The egress scheduler can lower ``gnt_ready`` in any cycle without losing a
grant.

Spare cells and metal ECOs
--------------------------

Both blocks tape out ready for a change in metal alone. Each holds a lattice
of spare cell clusters, and the ``ID`` register's metal revision comes from
tie cells that a metal change can swap. A fix after tape-out is made with
``make metal-eco`` on the block's final layout, and is signed off with every
base layer frozen.

A cluster holds 14 cells, all ``_ASAP7_75t_R``: two ``INVx2``, a ``BUFx4``,
the hold cell ``HB1xp67``, two ``NAND2x1``, two ``NOR2x1``, an ``AOI22x1``,
an ``OAI22x1``, an ``XOR2x1``, the scan flop ``SDFHx1``, a ``TIELOx1`` and a
``TIEHIx1``. Clusters stand on a 19 um lattice over the rows, none over a
macro, its halo or a tap, with every second column left out where the roots
and the merge are placed. Gate inputs are on the cluster's ``TIELO``, outputs
are open, and the cells are fixed and ``dont_touch``. The spare flop has D on
the ``TIELO``, its clock on ``clk`` and its place in a scan chain like every
other register, so it is shifted and balanced by the clock tree. Its name
follows ``spare_<column>_<row>_<function>_<n>``, and
``build/BLOCK/layout/spares.csv`` lists each spare with its place.

The figures below come from the spares stage of the release 1.5 build (its
log and ``spares.csv``).

=====================================  =============  ================
Spares                                 ``kedah_esh``  ``kedah_esh_b1``
=====================================  =============  ================
Clusters                               69             59
Cells                                  966            826
Area (um2)                             106.6          91.2
Utilization at the floorplan, without  62.06%         61.59%
Utilization at the floorplan, with     62.33%         61.85%
=====================================  =============  ================

``ID`` bits 7:0 are the metal revision, 0x01 in the base of release 1.5. Each
bit is driven by its own tie cell, with a tie of the other value abutting it,
near the ``ID`` read logic. To raise the revision, a patch moves a bit's net
to its other tie. Software reads the configuration from bits 15:8 (interface
specification, Register map), so a new revision needs no new driver.

An ECO is a folder ``eco/NAME/`` with three files. ``function.patch``
changes the RTL and the testbench, and ``make`` applies it to a copy, so the
base keeps its own sources and still rebuilds. ``BLOCK.netlist`` is the
netlist patch for each block, one command a line, against the base netlist
(``build/BLOCK/layout/final.v``):

================================  ============================================
Command                           Effect
================================  ============================================
``tie BIT low|high``              moves the revision bit's net to that tie
``flop LABEL D=NET``              takes the nearest free spare flop and
                                  reconnects its D only, so it stays in its
                                  chain
``gate LABEL TYPE PIN=NET ...``   takes the nearest free spare of that type
                                  and connects every input and the output
``move @CELL:PIN NET``            moves one pin of a base cell to another net
================================  ============================================

A net is a base net by name, ``@CELL:PIN`` for the net on a pin of a base
cell, ``%LABEL:PIN`` for one on a spare that the patch has taken, or a new
net named ``eco_...``. Synthesized net names change with every synthesis, so
a patch names the pins of cells, which the layout keeps. Only spare types can
be used, within 45 um of the cells that a gate joins, and no cell can be
added. The stage stops on anything else before it edits the database.

``make metal-eco ECO=NAME [BLOCK=...]`` makes the patched copy and its
synthesis, puts the netlist patch on the final layout, reroutes only the
nets whose pins changed, and writes the DEF, GDS, netlist, SPEF and the
spare-use record (``spare_use.csv``, and spares left by type in
``reports/metal_eco.summary.rpt``) into ``build/BLOCK/eco/NAME/``. It fails on
a router or antenna violation and on negative slack; a timing miss is
repaired in the patch with spare buffers and hold cells. The sign-off
configuration ``signoff/BLOCK_NAME.toml`` takes the block's locked limits and
checks, the patched synthesis as ``files.synth``, and a frozen table that
starts from the base's final DEF and keeps the base layers, clock tree, pins,
pin order, outline and ports, with no cell added, removed, resized or moved.
``make metal-eco-signoff`` runs it and ``make metal-eco-scan-shift`` shifts
every chain of the ECO's netlist.

The rehearsal ECO ``r1`` (notes in ``eco/r1/``) raises the revision to 0x02
and adds a status bit on a spare flop and four or five spare gates. It is not
released function.

One-bank derivative
-------------------

``kedah_esh_b1`` is the same block with one heap bank, for a pipe that needs
half the grant rate. It contains ``kedah_esh`` with ``BANKS`` = 1 and has no
``bl1`` or ``fb1`` ports, so every tunnel uses ``bl0`` and ``fb0`` and the
block grants one tunnel every two cycles. Everything above holds for it
except the figures and the items below. Its ``ID`` register reads
0x4B450101. Its figures come from the same release 1.5 build, with
``BLOCK=kedah_esh_b1`` on each make command, and its views are
``kedah_esh_b1*`` in ``build/kedah_esh_b1/views/``.

=================  ====================================================
Item               Value
=================  ====================================================
die                267.30 x 133.65 um (35,724.6 um2), origin at (0, 0)
core               (1.08, 1.08) to (266.22, 132.57) um
macros             fifteen ``fakeregfile_128x64`` (heap levels 8 to 11),
                   two ``fakeram7_2048x39`` (tunnel state), one
                   ``fakeram7_64x28`` (profiles)
signal layers      M1 to M7
supply layers      M8 and M9, with the M9 straps as the supply pins
=================  ====================================================

The pins keep the two-bank order and layers without the ``bl1`` and ``fb1``
groups, again centred on each edge (``python3 scripts/pin_table.py
build/kedah_esh_b1/layout/final.def``):

=====  ======================  =====  ==========  =========  =======
Edge   Pins                    Layer  Pitch (um)  From (um)  To (um)
=====  ======================  =====  ==========  =========  =======
south  ``bl0_valid``           M5     0.432       117.900    117.900
south  ``bl0_data[0:27]``      M5     0.432       118.332    129.996
south  ``bl0_ready``           M5     0.432       130.428    130.428
south  ``fb0_valid``           M5     0.432       130.860    130.860
south  ``fb0_data[0:27]``      M5     0.432       131.292    142.956
south  ``fb0_ready``           M5     0.432       143.388    143.388
south  ``gnt_valid``           M5     0.432       143.820    143.820
south  ``gnt_id[0:11]``        M5     0.432       144.252    149.004
south  ``gnt_ready``           M5     0.432       149.436    149.436
north  ``ring_in_valid``       M5     0.864       124.188    124.188
north  ``ring_in_data[0:7]``   M5     0.864       125.052    131.100
north  ``ring_out_valid``      M5     0.864       131.964    131.964
north  ``ring_out_data[0:7]``  M5     0.864       132.828    138.876
north  ``tick``                M5     0.864       139.740    139.740
north  ``clk``                 M5     0.864       140.604    140.604
north  ``ring_clk``            M5     0.864       141.468    141.468
north  ``rst_n``               M5     0.864       142.332    142.332
north  ``ring_rst_n``          M5     0.864       143.196    143.196
west   ``scan_en``             M4     0.864       59.484     59.484
west   ``scan_in[0:16]``       M4     0.864       60.348     74.172
east   ``scan_out[0:16]``      M4     0.864       59.916     73.740
=====  ======================  =====  ==========  =========  =======

The port budgets are those of the two-bank block. The view check of the
derivative (``make views BLOCK=kedah_esh_b1``) compares its Liberty arcs with
the routed block at every corner in both modes, its abstract with the final
DEF, and reads both of its mode constraints alone in a clean timer session.
In the release 1.5 build it failed on one arc. The setup arc of
``ring_in_valid`` in the typical view (rising, at the 30 ps input transition)
is 10.9 ps against the block's 14.0 ps, a difference of 3.1 ps, over the
tolerance of 3 ps. Every other point is within 2.8 ps, the abstract and both
constraint files passed, and the check's table was kept only as
``check.rst.new``.

As for the two-bank block, every port arc of its shift views equals that of
its functional view at the same corner to 0.01 ps, as do the clock pins'
limits and tree paths, and the shift views add the ``scan_en`` arcs against
each clock.

Both tunnel-state macros belong to the one bank, which keeps 4,096 words in
them, split by the top index bit. They lie a quarter turn from their LEF as in
the two-bank block (R270 along the south edge, R90 against the west side), so
the production tunnel-state memory is required in the same turned aspect and
with the same M4 clearance as the section "Tunnel-state memory" gives. The
fifteen heap macros stand upright in one north row ordered by level, so the
heap memory is needed as for the two-bank block.

The die is 133.65 um high, so with the two-bank block's bump rows the third
VSS row would fall off it. The derivative is therefore placed on the chip's
bump lattice with its lowest VDD row 4.5 um above its origin (VDD at
12.5 + 50i um across and 4.5 + 50j um up, VSS at 37.5 + 50i um and
29.5 + 50j um), which gives each rail three rows, 18 VDD and 15 VSS bumps.
With the two-bank rows, a sign-off run of the derivative before release 1.2
failed the drop check at 4.32% on VSS.

=====  ============================  ============================  ==================
Rail   Pad feed                      Single feed                   Limit
=====  ============================  ============================  ==================
VDD    12.9 mV, 1.85% (273 points)   23.5 mV, 3.35% (18 points)    21 mV, 3%
VSS    17.8 mV, 2.55% (252 points)   27.2 mV, 3.88% (15 points)    21 mV, 3%
=====  ============================  ============================  ==================

(``make supply-drop BLOCK=kedah_esh_b1`` in the release 1.5 build, with the
instance power of its whole sign-off run, 149.5 mW at the workload of its
testbench.)

==========  ======  ==========  ======  =====  =====  =====  ====  ======
Clock       Corner  Sinks       Count   Min    Max    Mean   Skew  Driver
==========  ======  ==========  ======  =====  =====  =====  ====  ======
``clk``     slow    registers   17,769  253.4  281.4  264.9  28.0  13.1
``clk``     slow    macros      33      253.2  269.2  257.2  16.0  13.1
ring_clk    slow    registers   259     168.1  172.5  170.0  4.4   2.9
``clk``     fast    registers   17,769  142.8  164.0  152.0  21.2  7.0
``clk``     fast    macros      33      147.5  157.2  150.5  9.7   7.0
ring_clk    fast    registers   259     103.9  107.8  105.5  4.0   1.6
==========  ======  ==========  ======  =====  =====  =====  ====  ======

(``make clock-latency BLOCK=kedah_esh_b1``, in ps, as for the two-bank
block.) Over all 17,802 sinks of ``clk`` the skew is 28.2 ps at the slow
corner. The registers include the 59 spare flops. As for the two-bank block,
the drop stays under 3% with the pad feed and exceeds it with a single feed
point per bump.

The derivative has 17 scan chains like the two-bank block: 16 on ``clk`` with
1,110 to 1,112 registers each, the 59 spare flops among them, and one on
``ring_clk`` with 259. Its ``scan_en`` tree has the same three levels of
buffers, one of the top four a ``BUFx12f``, and no inverter, and drives
18,028 flops and 1,079 clock gates with at most 19 loads on a net. The shift
simulation of the release 1.5 build's final netlist passed on all 17 (``make
scan-shift BLOCK=kedah_esh_b1``, in its ``make signoff`` run).
