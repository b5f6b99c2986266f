Bounded waits, last FIFO place, ring reset and scan_en
=======================================================

This record gives the reasons for the RTL, constraint and flow changes of
release 1.5, the tests that show them, and the layout and sign-off runs of
both blocks that followed. Three cases run against release 1.4 at both bank
counts broke rules of the interface specification, and the ``scan_en``
budget of 4 ns in shift mode was timed nowhere.

Backlog reads that waited too long
----------------------------------

A backlog event that is not held must get its state read within 8 frames
(16 cycles), and ``bl_ready`` must be high again within 20 cycles of a
transfer (interface specification, "Backlog events"). Two cases broke this.

In the first, feedback withheld until the grant table is full comes back at
the port's full rate and reinserts a tunnel in every frame. The insert queue
then holds three inserts, one above the limit of backlog reads, and the
forced frame lifted only the write limit of a waiting read. In the second, a
configuration access and a backlog read wait together. The bank kept one
wait count, which any read cleared, so after the configuration access took
the forced frame the backlog read waited a second 8 frames.

Each kind of read (backlog, configuration, idle check) now counts its own
frames (``wait_count``, ``waited_out`` in ``esh_tunnel_state``). In a forced
frame a waited-out read goes first, backlog ahead of configuration ahead of
idle check. A waited-out read may take one of feedback's two write places,
and a waited-out backlog read also its insert place, while feedback keeps to
the lower limits. A first version of this mend kept the write limit lifted
for every read in a forced frame and lowered feedback's limits while any
count was at its limit. A test in which all three kinds wait out together
then showed feedback accepted after 10 cycles (bound 8) and a backlog read
after 19 cycles, held by the job of a configuration write to its own tunnel.
In the final version only a waited-out read takes feedback's places,
feedback keeps to the lower limits only while such a read's tunnel has no
job in flight, and a tunnel access or idle check gives way to a waiting
backlog event of its own tunnel.

Bank unit testbench, longest waits in cycles, at both bank counts (the same
figures at one and two banks):

==========================  ========  =====  ===========  =======  ===========  =====
Test                        Measured  Bound  Release 1.4  First    Final RTL    Runs
                                                          version
==========================  ========  =====  ===========  =======  ===========  =====
``feedback_burst_backlog``  read      16     65           15       15           12
                            ready     20     66           16       16
``config_beside_backlog``   read      16     31           15       15           14
                            ready     20     32           16       16
``all_kinds_waiting``       read      16     89           19       15           48
                            ready     20     90           20       16
                            feedback  8      4            10       6
==========================  ========  =====  ===========  =======  ===========  =====

In every test of the final RTL the longest configuration read is 18 cycles
(bound 18), or 24 where the access waits for a job of its own tunnel, which
the specification allows. The idle check of ``all_kinds_waiting`` is made due
by forcing the bank's idle timer in the testbench, since it falls due only
every 2^20 cycles. The simulator notes a known fault (1357) at the wait
count's process whenever the testbench's monitors run. It was noted on the
release 1.4 RTL too, and the runs gave the same figures with the simulator's
workaround for it.

Last FIFO place at half rate
----------------------------

When exactly one FIFO place is left it goes to the bank whose eligible root
is earlier (interface specification, "Grants"). The merge counted the other
bank's claim only when that bank had been refused in the cycle before. With
``gnt_ready`` high every second cycle, the bank that had just been allowed
left the last place to the bank with the later roots. The other bank's next
root is no earlier than the root it showed, so its claim now stands whether
it was allowed or not.

In the root merge unit testbench, with the early bank's keys about 4,000
ticks ahead and ``gnt_ready`` high every second cycle for 3,000 cycles at
each alignment and in both roles, release 1.4 gave the late bank 750 of
1,500 grants at one alignment in each role, and the mended merge gives it
none. Banks with equal keys still split within 40% to 60% in every
1,000-cycle window, and with ``gnt_ready`` high a grant leaves in each cycle.

Ring reset with the core clock stopped
--------------------------------------

After a ring reset with ``clk`` stopped, the agent never saw the request
level fall between the request that the reset cut short and the next one.
When ``clk`` ran again it finished the old access and raised its acknowledge,
which the node took as the answer to the new request. The new request got the
old data (``81 0177 0abcd123`` for a write of ``0004cef9``) and was never
performed.

A first mend gave the agent a busy level and let the node raise a request only
while busy was low. The ring unit testbench then found a gap. Busy was a
register of the synchronized request, so with ``clk`` at 40 ns, or restarting
near the node's load, the agent could latch the held fields 0.5 ns after the
node had changed them for the next request, while the old request was still
in its synchronizer. A zero-delay simulation can only latch all-old or all-new
fields, so the testbench saw it through a monitor of the field changes
against the agent's latch.

In the final version the agent echoes the request level it has seen
(``ring_req_seen``, held at 1 in core reset). The node raises a request only
when the level is low and both seen and acknowledge are low, so the level
changes only after the agent has seen the last change. A ring reset withdraws
a raised request at once only if the agent has seen or answered it.
Otherwise the request stays raised, cut short, until the agent shows either,
and its answer is not sent. A request taken meanwhile waits in take registers
of the node's own.

The ring unit testbench stops ``clk`` at seven points of the access that the
reset cuts short, runs it at 40 ns and 100 ns, sweeps the restart and the
slow clock's phase against the node's load, resets twice, resets the core
during a cut-short request, and checks every response against a reference
of the profile words, with monitors of the held fields, the agent's latch and
the withdrawal rule. On release 1.4 it fails with 457 errors at two banks and
453 at one. On the final RTL it passes at both bank counts with three listed
misses in ``test_power_up_ring_reset_only``: at power-up with only the ring
reset asserted and ``clk`` stopped, ``ring_req`` stays unknown in four-state
simulation, because the withdrawal waits for a seen or acknowledge level that
is unknown too. With real power-up values the core reset withdraws the
request, which a four-state simulation can't show.

Mutants of the new logic
------------------------

The sign-off command's mutant check of the first layout run of the new RTL
left four survivors in the bank. Each was applied by hand to a copy of the
RTL and run on the project's own unit testbenches:

======  ====================================================  ===========================================
Mutant  Change                                                Unit testbenches, both bank counts
======  ====================================================  ===========================================
27      ``idle_due`` inverted in the idle check's slot        pass: ``idle_due`` never rises in their
        condition                                             runs, which are far shorter than 2^20 cycles
99      ``insert_room_backlog`` stuck at 1                    fail, ``feedback_burst_backlog``: feedback
                                                              accepted after 10 cycles
100     the frame condition of ``outstanding_q`` stuck at 0   fail, ``feedback`` stops (watchdog); from an
                                                              all-zeros start the tunnel state is wrong
101     ``bl_first`` stuck at 0                               fail, ``config_beside_backlog``: backlog
                                                              read after 17 cycles
======  ====================================================  ===========================================

These were drawn on the RTL before the last bank change. The survivors of the
final sign-off runs are listed below.

The ``scan_en`` budget
----------------------

Both ``func.sdc`` and ``shift.sdc`` held ``scan_en`` constant, so no path from
it was timed in either mode. ``shift.sdc`` now gives it the 4 ns budget
against each clock with ``set_input_delay`` instead of ``set_case_analysis``.
The first try, a sign-off slack run (``--only slack,sdc,constrained,exceptions``)
on the derivative's release 1.4 layout, failed the shift mode by -4.05 ns on
19,046 endpoints: ``scan_en``
timed against ``clk`` reached the ``ring_clk`` flops, and the other way round,
under the 869 ps crossing bound of the functional handshake. Each half of the
budget holds at the flops of its own clock, so the paths that cross get the
shift period (``set_max_delay 10000 -from CLOCK -through scan_en -to OTHER``).
The second try, on the derivative's layout of the first new RTL, passed all
36 slack items. Both tries were stopped after the slack check, when the layout
under them was rebuilt. In the two-bank sign-off on the final layout the
worst path from ``scan_en`` keeps +5.1 ns at the slow corner (to the ring
node's first register and a clock gate's enable), and the worst shift-mode
path is the held request data crossing into the core (+641 ps against the
869 ps bound).

With ``scan_en`` no longer at 1, the shift mode also reaches the registers
behind clock gates, which the clock gate's Liberty left without a rising edge
when the test enable was held at 1, and it times the capture paths at the
tester's clock.

Layout
------

The flow ran from synthesis for both blocks at each RTL version. On the
final RTL the post-route repair stage missed the slew limit at the outputs of
hold buffers into the heap macros, which the sign-off command's electrical
check found on the two-bank layout (``hold34787/Y`` 0.338 ns against
0.32 ns at the slow corner, 3 pins). About 60 ``HB1xp67`` hold buffers each
drive two macro write-data pins near the limit, and the repair ran on the
global-route estimate only. It now repairs the design rules on the extracted
wires first, with a 10% slew margin (68 cells resized on the two-bank
layout), and the stage stops if a slew or load limit is still missed on its
extraction, as it did once on the two-bank layout before the margin.

=====================================  ====================  ====================
Figure                                 ``kedah_esh``         ``kedah_esh_b1``
=====================================  ====================  ====================
Cells synthesized (release 1.4)        73,723 (71,911)       51,456 (50,814)
Setup slack by the flow, final         +4.1 ps               +7.2 ps
Hold slack by the flow, final          +6.2 ps               +7.1 ps
Router violations, final               0                     0
=====================================  ====================  ====================

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran for each block in the working
build, the two-bank block on the files of commit 6190126 and the derivative
at 07d14bc (``runs/signoff_excerpt_release_1_5.txt``). Both whole runs gave
SIGNOFF PASS with 28 checks and wrote their figures to ``runs/signoff.csv``.
The first derivative run failed ``electrical`` on the ``scan_en`` tree and was
stopped. The own checks passed but for the two E2 checks, which fail as the
listed misses that they are, so ``make signoff`` ends with exit status 2.

======================================  ====================  ====================
Figure                                  ``kedah_esh``         ``kedah_esh_b1``
======================================  ====================  ====================
Setup, hold (release 1.4)               +22.7, +5.8 ps        +28.4, +6.2 ps
                                        (+26.8, +6.3)         (+26.8, +5.1)
Standard-cell power, TT, of release     23.65 mW, 72.9%       15.91 mW, 77.0%
1.3
Standard-cell leakage, SS               0.652 mW, 44.0%       0.520 mW, 42.9%
Mutants, all and control                29 of 30, 17 of 20    28 of 30, 20 of 20
Testbench runs                          73 s                  109 s
Guard bands                             +89.1, +61.0, +25.1   +89.0, +63.2, +25.1
SLVT share                              5.0%                  4.9%
Scan shift                              17 chains             17 chains
E2, nets within 10%                     66.1%                 66.3%
E2, endpoints moving 25 ps or more      28, at most +47.2 ps  1, +25.3 ps
======================================  ====================  ====================

The whole runs took 79 and 49 minutes. The shift mode's timing audits
(``sdc``, ``constrained``, ``exceptions``) now take about as long as the
functional ones, since the shift mode times every path. Both ran with views,
measurements or the other block's checks beside them, which also lengthened
the testbench runs. ``make equivalence`` proved the two-bank routed netlist
equal to the RTL (exit status 0), outside the sign-off command's own
``equiv`` and ``rtl`` checks.

The survivors are 27, 99, 100 and 102 at two banks and 1 and 29 at one (see
the README for each). A directed bank test for 29 reached its case in every
round and the read still met its bound, since the write buffer and the insert
queue drain in the frame in which feedback takes its place.

CI
--

The shift mode now times every path, so its slack check and the early run's
timing audits take longer, and the first CI configuration of the release ran
over time. A clean clone of eb65492 with an empty HOME, run alone on this
machine, was stopped at 26.4 minutes with the two-bank slack check still
waiting behind the derivative's, at a peak of 33.3 GB so far. Its parts until
then, in minutes from the start:

===================================  ==========  ======  ======
Part                                 Block       Start   End
===================================  ==========  ======  ======
Function checks (bench, mutants)     one bank    0.2     16.5
Function checks (bench, mutants)     two banks   0.2     21.5
Early sign-off run                   one bank    4.8     11.6
Early sign-off run                   two banks   6.0     16.0
GDS merge                            one bank    16.5    19.3
GDS merge                            two banks   19.7    23.1
Slack and routing checks             one bank    19.5    (running)
Routing check                        two banks   23.3    (running)
===================================  ==========  ======  ======

Commit 8e7e5a3 leaves the derivative's early, layout and routing sign-off
checks to its whole sign-off, since it shares the constraints and flow, and
starts the layout and routing checks from the DEF without waiting for the GDS
merge. A clean clone of it passed in 1,847 s (30.8 minutes) at a peak of
30.5 GB, still over time:

===================================  ==========  ======  ======
Part                                 Block       Start   End
===================================  ==========  ======  ======
Function checks (bench, mutants)     one bank    0.2     13.8
Function checks (bench, mutants)     two banks   0.2     19.4
Early sign-off run                   two banks   4.4     13.2
GDS merge                            one bank    14.2    16.6
GDS merge                            two banks   17.0    20.2
Slack check                          two banks   17.0    27.1
Routing check                        two banks   17.0    30.8
===================================  ==========  ======  ======

The two-bank routing check ran 3.7 minutes past the slack check, so commit
ad0d83f leaves it to the whole sign-off too, where both blocks' routing
checks passed. A clean clone of ad0d83f with an empty HOME passed CI on this
machine in 1,392 s (23.2 minutes) at a peak of 21.6 GB, with nothing else
running. The two-bank function checks ended at 16.5 minutes, its early run
at 11.7, and its slack check, the last part, ran from 14.4 to 23.1 minutes.
Commit b317dd5 then dropped the flock turns, which had nothing left to
order, and a clean clone of it passed in 1,443 s (24.1 minutes) at a peak of
20.2 GB. Not run: CI on the documentation commits after b317dd5, which change
no file that CI reads.

Power-up with ``ring_clk`` stopped
----------------------------------

The integration notes asked at power-up for both resets and for ``clk``
edges while ``ring_rst_n`` is low. That is not enough when ``ring_clk`` is
still stopped as the SRAM sweep ends. The ring node comes up with a random
request level and held fields and can withdraw them only on ``ring_clk``
edges, while the configuration agent takes any request that it sees once the
sweep is over, so it performs an access at a random address that nobody sent.

We ran the two-bank RTL at the top level in a scratch testbench (not
committed) with the simulator's random two-state start values, no traffic,
``rst_n`` rising after 16 ``clk`` cycles, and ``ring_clk`` starting a given
number of ``clk`` cycles after that, with ``ring_rst_n`` rising a given
number of ``ring_clk`` cycles later:

======================================  =====  =====================================
``ring_clk`` starts, ``ring_rst_n``     Seeds  Result
======================================  =====  =====================================
20,000 cycles later, 10 cycles low      1-4    write 0x9fde, read 0xc101,
                                               write 0x636c, none
1,000 cycles later, 8 cycles low        2-5    no access, request level low
2,000 cycles later, 8 cycles low        2-5    no access, request level low
======================================  =====  =====================================

Seeds 2 and 3 come up with the request level high, so the same start values
that perform an access in the first case are withdrawn in the others. The
integration notes now ask for ``ring_rst_n`` low for at least 8 ``ring_clk``
cycles, with both clocks running, before the sweep ends. The RTL, constraints
and layouts are unchanged.

Commit of the two-bank sign-off
-------------------------------

This record, the README, the release note, the run table and the sign-off
excerpt first named the two-bank sign-off's files as those of commit
c4febfa, which is not in the history. The sign-off report of that run
(``report.json``) lists the SHA-256 of each file that it read. All 34 of its
committed inputs equal those of commit 6190126, and of 07d14bc, which changes
only the post-route repair script, while 81a242b differs in
``constraints/shift.sdc``. The documents now name 6190126.

Not run
-------

- A clean rebuild of the release and ``signoff run --release`` for either
  block.
- The port paths of the hand-off constraints (``make views-port-paths``) to
  the end on the new layouts, and the derivative's production baseline.
- The gate-level simulation outside the sign-off command, and
  ``make views-port-paths-selftest``.
- The ``r1`` ECO, whose netlist patches name cells of the release 1.4
  synthesis.
- No proof of the bounded waits; they rest on the unit and top-level
  testbenches and on reasoning.
