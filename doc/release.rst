KEDAH-ESH releases
==================

Release 1.5
-----------

Release 1.5 of KEDAH-ESH is commit eb65492. It mends three defects of release
1.4 against the interface specification, times the shift-mode budget of
``scan_en``, and corrects the specification where it was false or silent, at
release 1.4's ports, clocks, outline and targets. Both blocks were laid out
again from synthesis in the working build, and their whole sign-off runs
(``make signoff SIGNOFF_FLAGS=--record``) ran on files equal to those of
commit 6190126 (two banks) and 07d14bc (one bank). The post-route repair of
07d14bc builds the same two-bank layout byte for byte, and eb65492 changes
only the CI recipe and a comment (runs record "Bounded waits, last FIFO
place, ring reset and scan_en"). The release was
not rebuilt from a clean clone, and ``--release`` was not run.

Both blocks pass the sign-off command with their power goals, and exit
criterion E3. Standard-cell power at the typical corner is 72.9% of release
1.3's at two banks and 77.0% at one, against the 85% goal, and standard-cell
leakage at the slow corner 44.0% and 42.9%, against 60%. Neither block is
signed off as a design, because both parts of exit criterion E2 still fail
for both.

Changes from 1.4
~~~~~~~~~~~~~~~~

- *Bounded waits in slot B.* Backlog reads, configuration accesses and forced
  idle checks each count their own waiting frames, so a read served in a
  forced frame no longer restarts another's wait. In a forced frame a read at
  the end of its wait comes first, backlog ahead of configuration ahead of
  idle check. Such a read may take one of feedback's write places, and a
  backlog read also feedback's insert place, which reinserting feedback could
  hold for a whole burst. Feedback keeps to the lower limits only while the
  read's tunnel has no job in flight, and a tunnel access or idle check gives
  way to a waiting backlog event of its own tunnel (design review rows 39 and
  40).
- *Last FIFO place.* The other bank claims the last place whenever the root
  it showed a cycle earlier is earlier, whether or not it was allowed then,
  so at half rate the later bank no longer takes it (row 41).
- *Ring crossing.* The agent echoes the request level that it has seen, and
  the node changes the level only after the agent has seen the last change.
  A ring reset keeps a request that the agent has not seen raised, cut short,
  until the agent has seen or answered it, and sends no answer for it. A
  request taken meanwhile waits in registers of the node's own (row 42).
- *``scan_en`` budget.* The shift constraints give ``scan_en`` its 4 ns
  budget against each clock instead of a constant, so its paths to every scan
  flop and clock gate are timed, and the shift mode now reaches the
  registers behind clock gates (row 43). The view check measures each clock's
  arcs of such a port.
- *Post-route repair.* The design rules are repaired on the extracted wires
  with a 10% slew margin first, since hold buffers into the heap macros
  crossed the slew limit after rerouting, and the stage stops if a slew or
  load limit is still missed.
- *Unit testbenches.* The bank, ring and root merge benches run at both bank
  counts and carry the tests that fail on release 1.4: ``test_feedback_burst_backlog``,
  ``test_config_beside_backlog``, ``test_all_kinds_waiting``,
  ``test_half_rate_earlier_bank`` and the ring reset tests with the core clock
  stopped or slow.
- *Specification.* The interface specification, the design specification and
  the integration notes state what the design does where they were false or
  silent: the status of a removed root, requests answered during a core
  reset, when a root stays, the data of a write response, the node's
  forwarding latency and drop window, the response's wait for a gap, the
  one-bank ports, bounds for a held event, a state write and an insert, when
  an eligible root is granted, equal keys at the last place, the port's
  ready after a dropped event, feedback offered late, and how the reset
  cycles are counted.
- *CI.* The rehearsal ECO ``r1`` left CI, since its netlist patches name
  cells of the release 1.4 synthesis. It runs at release 1.4 (commit
  b4c376c). The derivative's early, layout and routing sign-off checks and
  the two-bank routing check are left to the whole sign-offs, and the layout
  check starts from the DEF, since the shift mode's checks take longer
  (commits 8e7e5a3 and ad0d83f, after the release commit; they change only
  the ``ci`` recipe's parts).

Figures
~~~~~~~

=====================================  ========================  ========================  ============================
Figure                                 ``kedah_esh``             ``kedah_esh_b1``          Run
=====================================  ========================  ========================  ============================
Sign-off verdict                       SIGNOFF PASS, 28 checks   SIGNOFF PASS, 28 checks   sign-off
Setup slack, SS                        +22.7 ps                  +28.4 ps                  sign-off
Hold slack, FF                         +5.8 ps                   +6.2 ps                   sign-off
Standard-cell power, TT                23.65 mW, 72.9% of 1.3    15.91 mW, 77.0% of 1.3    sign-off (goal
                                                                                           ``cell_power_mw``)
Standard-cell leakage, SS              0.652 mW, 44.0% of 1.3    0.520 mW, 42.9% of 1.3    ``make slow-power`` (goal
                                                                                           ``cell_leakage_mw``)
Block power, TT                        169.0 mW                  149.5 mW                  sign-off
Static IR drop, VDD and VSS            2.50%, 2.27%              1.85%, 2.55%              sign-off, ``make
                                                                                           supply-drop``
Static IR drop, single feed per bump   3.67%, 3.34%              3.35%, 3.88%              ``make supply-drop``
Guard bands (70, 45, 25 ps)            +89.1, +61.0, +25.1 ps    +89.0, +63.2, +25.1 ps    ``make check-guard-bands``
SLVT share                             5.0%                      4.9%                      ``make check-vt-final``
Cells synthesized, macros              73,703, 20                51,438, 18                sign-off
Grants per 1,000 cycles                1,000                     500                       sign-off (bench figure)
Testbench runs                         12 of 12, 73 s            12 of 12, 109 s           sign-off
Mutants, all and control               29 of 30, 17 of 20        28 of 30, 20 of 20        sign-off
Coverage, lines and branches           98.9%, 98.6%              96.7%, 97.8%              sign-off
Router violations                      0                         0                         sign-off
Scan shift                             17 chains                 17 chains                 ``make scan-shift``
Nets over 20 um within 10% (E2)        66.1%                     66.3%                     ``make rc-correlation``
Endpoints moving 25 ps or more (E2)    28, at most +47.2 ps      1, at most +25.3 ps       ``make endpoint-movement``
Clock latency, mean and skew (slow)    310.1, 27.3 ps            264.9, 28.2 ps            ``make clock-latency``
View check, worst arc                  1.1 ps                    3.1 ps (one arc over      ``make views``
                                                                 the 3 ps tolerance)
=====================================  ========================  ========================  ============================

"Sign-off" is the whole run of ``make signoff SIGNOFF_FLAGS=--record`` in the
working build. Release 1.4's figures are in its section below.

Open items
~~~~~~~~~~

- E2, both parts, for both blocks (listed misses in ``signoff/pending``),
  with the estimate and tables unchanged.
- The final setup slack stays small after the leakage recovery (+22.7 and
  +28.4 ps at sign-off), and some two-bank endpoints lose up to 8.9 ps from
  global route to sign-off.
- The testbench runs took 73 s (two banks) and 109 s (one bank) in the
  sign-off runs, against the 40 s aim (pending rows ``bench_time`` and
  ``bench_time_b1``).
- Mutant survivors 27, 99, 100 and 102 of the two-bank draws and 1 and 29
  of the derivative's, each explained in the README. The bank unit testbench
  catches 99, 100 and 102.
- The derivative's view check is 0.1 ps over its tolerance on one arc, and
  the port paths of the hand-off constraints were not compared on the new
  layouts.
- At power-up with only the ring reset and ``clk`` stopped, the ring node's
  request level stays unknown in four-state simulation (three listed misses
  of the ring unit testbench).
- The single-feed drop exceeds 3% for both blocks, while sign-off's pad feed
  meets the limit.
- The production tunnel-state memories must be compiled in the turned aspect
  (design review row 22).
- The rehearsal ECO ``r1`` runs on the release 1.4 base only.
- The release was not rebuilt from a clean clone, and ``--release`` was not
  run.
- The data pipeline registers of the banks are still clocked in every cycle,
  and the bounded waits are checked by testbench and reasoning, not proof.

Release 1.4
-----------

Release 1.4 of KEDAH-ESH is commit b4c376c. It lowers the standard-cell
power of both blocks at release 1.3's function, ports, clocks, outline and
targets. The release was built once from a clean clone with an empty
``build/``: ``make signoff SIGNOFF_FLAGS=--record`` for each block, with its
slow-corner power run, ``make metal-eco ECO=r1`` and ``make
metal-eco-signoff ECO=r1 SIGNOFF_FLAGS=--record`` for each, ``make views``,
``make views-port-paths``, ``make baseline``, ``make clock-latency``, ``make
supply-drop`` and ``make metal-eco-scan-shift ECO=r1`` for each, and
``signoff run signoff/BLOCK.toml --release`` once for each base (runs record
"Release 1.4 rebuild"). The commits after it change records, documents, a
script that prints a table of the integration notes, the lock of CI's
frozen checks, and the testbench-time rows of ``signoff/pending``, whose keys
the sign-off command does not judge. None of them changes what a release
step builds.

Both blocks pass the sign-off command with their power goals, and exit
criterion E3, and each base passes ``--release`` with its record of 17
figures. Standard-cell power at the typical corner is 71.6% of release
1.3's at two banks and 79.4% at one, against the 85% goal, and standard-cell
leakage at the slow corner 37.5% and 43.2%, against 60%. Both ``r1``
sign-offs pass with every base layer frozen. Neither block is signed off as a
design, because both parts of exit criterion E2 still fail for both.

Changes from 1.3
~~~~~~~~~~~~~~~~

- *Clock gates on data registers.* The grant table entries, the tunnel-state
  write buffer entries, the held root word and insert register, the insert
  queue entries, the event counters and the grant FIFO entries each have a
  clock gate through ``esh_clock_gate``, whose enable is the OR of every write
  of its registers and the synchronous reset. Valid bits and control
  registers stay ungated. Unit testbenches drive each writer of each gated
  group alone, and ``make unit-tests`` runs them at both bank counts. The
  registers on the ungated clock fell from 10,950 to 5,872 at two banks and
  from 5,969 to 3,361 at one (runs records "Power of release 1.3" and "Power
  recovery").
- *Leakage recovery.* Setup repair at placement, after the clock tree and at
  global route takes LVT before SLVT. After the repair of the clock tree and
  global route stages, the flow downsizes and then swaps SLVT to LVT and LVT
  to RVT, leakiest first, keeping each stage's guard band plus what release
  1.3's paths lost to the next checkpoint. No stage after global route
  changes a master for power, and ``make check-clock-masters`` holds the
  final layout to the clock tree's list of masters (technology notes,
  "Leakage recovery").
- *Power goals.* Each block's sign-off configuration holds a goal on the
  standard-cell power at the typical corner, and its slow-corner power
  configuration one on the standard-cell leakage, each with release 1.3's
  figure and the derivation in a comment. ``make slow-power`` runs the slow
  corner in ``make signoff`` and sums the cell power by kind, unit and
  register group.
- *Scan enable.* Placement repair leaves ``scan_en`` alone until the scan
  stitch builds its own buffer tree, and the floorplan and scan check fails
  on any inverter in that tree.
- *Scripts.* The port path, hand-off arrival, clock latency and endpoint slack
  scripts share one timer session file. The metal ECO stage's self-test runs
  on the derivative too.
- *CI.* The slack checks take turns under one lock and the routing and frozen
  checks under another, and the unit testbenches run. The release commit
  passed CI in 23.4 minutes, and in 30.9 minutes on a clean clone on the
  slower machine that replaced CI's first. After the release, the frozen
  checks took a lock of their own, and a clean clone of 98cda80 passed there
  in 27.8 minutes (runs record "CI time and its timeline").
- *README.* The README is short again, and the sections of releases 1.0 to
  1.3 stand here.

Figures
~~~~~~~

=====================================  ========================  ========================  ============================
Figure                                 ``kedah_esh``             ``kedah_esh_b1``          Run
=====================================  ========================  ========================  ============================
Setup, worst slack (869 ps, SS, OCV)   +26.8 ps                  +26.8 ps                  sign-off
Hold, worst slack (FF)                 +6.3 ps                   +5.1 ps                   sign-off
Standard-cell power, TT                23.21 mW, 71.6% of 1.3    16.42 mW, 79.4% of 1.3    sign-off (goal
                                                                                           ``cell_power_mw``)
Standard-cell leakage, SS              0.556 mW, 37.5% of 1.3    0.524 mW, 43.2% of 1.3    ``make slow-power`` (goal
                                                                                           ``cell_leakage_mw``)
Block power, TT                        168.5 mW                  150.0 mW                  sign-off
Static IR drop, VDD and VSS            2.21%, 2.28%              1.74%, 2.54%              sign-off
Static IR drop, single feed per bump   3.37%, 3.31%              3.36%, 3.88%              ``make supply-drop``
Guard bands (70, 45, 25 ps)            +86.7, +61.9, +25.2 ps    +89.7, +65.2, +25.2 ps    ``make check-guard-bands``
SLVT share                             4.4%                      5.6%                      ``make check-vt-final``
Clock tree cells and gates, changed    1,554, none               1,959, none               ``make check-clock-masters``
Die (goal)                             40,646.7 um2 (40,650)     35,724.6 um2 (35,730)     sign-off (goals)
Cells synthesized, macros              71,911, 20                50,814, 18                sign-off
Spare clusters, cells, area            69, 966, 106.6 um2        59, 826, 91.2 um2         spares stage
Utilization at the floorplan           61.92% (61.65% without    61.64% (61.37% without    spares stage
                                       spares)                   spares)
Grants per 1,000 cycles                1,000                     500                       sign-off (bench figure)
Testbench runs                         12 of 12, 44 s            12 of 12, 96 s            sign-off
Mutants, all and control               30 of 30, 19 of 20        28 of 30, 20 of 20        sign-off
Router violations                      0                         0                         sign-off
Nets over 20 um within 10% (E2)        65.3%                     63.3%                     ``make rc-correlation``
Endpoints moving 25 ps or more (E2)    35, at most +58.2 ps      6, at most +43.1 ps       ``make endpoint-movement``
Clock latency, mean and skew (slow)    287.7, 28.9 ps            287.0, 28.2 ps            ``make clock-latency``
View check, worst arc                  1.1 ps                    1.8 ps                    ``make views``
Port paths, largest difference         4.25 ps                   0.89 ps                   ``make views-port-paths``
``r1``: verdict                        SIGNOFF PASS, 29 checks   SIGNOFF PASS, 29 checks   ``r1`` sign-off
``r1``: frozen, cells changed          6 of 6, 0                 6 of 6, 0                 ``r1`` sign-off (frozen,
                                                                                           goals)
``r1``: spares taken, nets rerouted    6, 13                     5, 15                     ``make metal-eco``, ``r1``
                                                                                           sign-off
=====================================  ========================  ========================  ============================

"Sign-off" is the whole run of ``make signoff`` in the release 1.4 rebuild,
and "``r1`` sign-off" that of ``make metal-eco-signoff ECO=r1``. Release
1.3's figures are in its section below.

Open items
~~~~~~~~~~

- E2, both parts, for both blocks (listed misses in ``signoff/pending``),
  measured again on the new layouts with the estimate and tables unchanged.
  No new attempt was made.
- The leakage recovery leaves many endpoints at the global-route guard band,
  so the final setup slack is +26.8 ps at sign-off on both blocks against
  +49.7 and +46.6 ps in release 1.3, and a few endpoints lose up to 4.1 ps
  from global route to sign-off.
- The two-bank hand-off constraints name another reference pin for ``clk``
  than the block's own, whose late arrival at the slow corner is 4.25 ps
  later. Every output on ``clk`` gets about 4.25 ps more slack in the
  hand-off file than in the block's own constraints, so a chip that times the
  block with it must keep that margin (integration notes, "Mode
  constraints").
- Survivor 98 of the two-bank control draw, and survivors 1 and 3 of the
  derivative's all draw, each explained in the README.
- The testbench runs took 44 to 50 s (two banks) and 89 to 96 s (one bank)
  in the rebuild's sign-off runs, against the 40 s aim (pending rows
  ``bench_time`` and ``bench_time_b1``, the first taken out at b4c376c after
  37 s and 34 s in the working build and put back after the rebuild).
- The single-feed drop exceeds 3% for both blocks, while sign-off's pad feed
  meets the limit.
- The production tunnel-state memories must be compiled in the turned aspect
  with the M4 clearance of the run-time abstract (design review row 22).
- The shift views differ from the functional views at a few ``scan_in``
  ports.
- The data pipeline registers of the banks are still clocked in every cycle.
- The bounded-wait rules are checked by testbench and reasoning, not proof.

Release 1.3
-----------

Release 1.3 of KEDAH-ESH is commit cf6e3bd. Both blocks are now ready for a
change in metal alone: each base carries a lattice of spare cells, the
``ID`` register's metal revision comes from tie cells, and the flow has a
metal-only ECO stage, qualified by the rehearsal ECO ``r1`` on both blocks.
The release was built once from a clean clone with an empty ``build/``:
``make signoff SIGNOFF_FLAGS=--record`` for each block, ``make metal-eco
ECO=r1`` and ``make metal-eco-signoff ECO=r1 SIGNOFF_FLAGS=--record`` for
each, ``make views``, ``make views-port-paths``, ``make baseline``, ``make
clock-latency``, ``make supply-drop`` and ``make metal-eco-scan-shift
ECO=r1`` for each, and ``signoff run signoff/BLOCK.toml --release`` once for
each base (runs record "Release 1.3 rebuild"). The commits after it change
only records and documents, which no build step reads.

Both blocks pass the sign-off command and exit criterion E3, and each meets
its die-area goal. Both ``r1`` sign-offs pass with every base layer frozen.
Neither block is signed off as a design, because both parts of exit
criterion E2 still fail for both. ``r1`` is a rehearsal and not released
function. The released function is release 1.2's, as the equivalence of the
1.3 netlists with 1.2's RTL shows, and ``ID`` reads the same values.

Changes from 1.2
~~~~~~~~~~~~~~~~

- *Spare cells.* A ``spares`` stage after the power grid places clusters of
  14 cells (inverters, a buffer, a hold cell, NAND2, NOR2, AOI22, OAI22, XOR2,
  a scan flop and a tie of each value) on a 19 um lattice: 69 clusters in
  ``kedah_esh`` and 59 in ``kedah_esh_b1``, 106.6 and 91.2 um2, with every
  second column left out over the roots. Gate inputs are tied, and the cells
  are fixed and ``dont_touch``. The spare flops stand in the scan chains by
  location. ``build/BLOCK/layout/spares.csv`` lists each spare (runs record
  "Spare cells and revision tie cells").
- *Metal revision.* ``ID`` bits 7:0 are the metal revision, 0x01 here, each
  bit driven by its own tie cell with a tie of the other value beside it.
  ``ID`` keeps its values (0x4B450001 and 0x4B450101), and both netlists were
  proved equal to release 1.2's RTL (runs record "Metal revision field").
- *Metal-only ECO.* ``make metal-eco ECO=NAME`` applies an ECO's RTL and
  testbench patch to a copy, synthesizes it, and puts its netlist patch on
  the nearest free spares of the final layout, rerouting only the touched
  nets and keeping every cell and the fill. Each ECO has a sign-off
  configuration of its own that freezes the base (integration notes, "Spare
  cells and metal ECOs"; runs record "Rehearsal metal ECO r1").
- *Sign-off configurations.* The block checks stand in
  ``signoff/BLOCK.checks.toml``, which the base and ECO configurations
  include. The derivative's die goal is now part of the locked limits.
- *Hand-off views.* The view check times the block's ports without
  common-path credit, which had picked a later path than the port's earliest
  arrival on the new layout (runs record "View check on the spare-cell
  layout"). ``make views-port-paths`` compares the hand-off constraints'
  port paths with the block's own at the slow and fast corners.
- *Testbench.* Both testbenches instantiate the block through one adapter.
- *CI.* CI runs the ``r1`` ECO and its frozen check for both blocks and the
  stage's self-test, and the slack, routing and frozen checks of both blocks
  take turns for memory (runs record "CI memory with both blocks' layout
  checks").

The routed two-bank block with its spare cells, from its final DEF:

.. image:: images/layout.png

Figures
~~~~~~~

=====================================  ========================  ========================  ============================
Figure                                 ``kedah_esh``             ``kedah_esh_b1``          Run
=====================================  ========================  ========================  ============================
Setup, worst slack (869 ps, SS, OCV)   +49.7 ps                  +46.6 ps                  sign-off
Hold, worst slack (FF)                 +5.4 ps                   +4.4 ps                   sign-off
Static IR drop, VDD and VSS            2.52%, 2.40% at 177.8 mW  1.87%, 2.55% at 154.3 mW  sign-off
Static IR drop, single feed per bump   3.71%, 3.33%              3.36%, 3.90%              ``make supply-drop``
Guard bands (70, 45, 25 ps)            +88.6, +49.4, +28.4 ps    +91.4, +68.3, +35.9 ps    ``make check-guard-bands``
SLVT share                             21.3%                     19.4%                     ``make check-vt-final``
Die (goal)                             40,646.7 um2 (40,650)     35,724.6 um2 (35,730)     sign-off (goals)
Cells synthesized, macros              71,753, 20                51,610, 18                sign-off
Spare clusters, cells, area            69, 966, 106.6 um2        59, 826, 91.2 um2         spares stage
Utilization at the floorplan           61.99% (61.72% without    61.90% (61.64% without    spares stage
                                       spares)                   spares)
Grants per 1,000 cycles                1,000                     500                       sign-off (bench figure)
Mutants, all and control               30 of 30, 19 of 20        28 of 30, 20 of 20        sign-off
Router violations                      0                         0                         sign-off
Nets over 20 um within 10% (E2)        68.9%                     69.5%                     ``make rc-correlation``
Endpoints moving 25 ps or more (E2)    49, at most +42.9 ps      45, at most +48.8 ps      ``make endpoint-movement``
Clock latency, mean and skew (slow)    280.3, 24.3 ps            250.3, 29.6 ps            ``make clock-latency``
View check, worst arc                  1.0 ps                    2.0 ps                    ``make views``
Port paths, largest difference         1.13 ps                   1.26 ps                   ``make views-port-paths``
``r1``: verdict                        SIGNOFF PASS, 29 checks   SIGNOFF PASS, 29 checks   ``r1`` sign-off
``r1``: frozen, cells changed          6 of 6, 0                 6 of 6, 0                 ``r1`` sign-off (frozen,
                                                                                           goals)
``r1``: spares taken, nets rerouted    6, 14                     5, 15                     ``make metal-eco``, ``r1``
                                                                                           sign-off
=====================================  ========================  ========================  ============================

"Sign-off" is the whole run of ``make signoff`` in the release 1.3 rebuild,
and "``r1`` sign-off" that of ``make metal-eco-signoff ECO=r1``.

Open items
~~~~~~~~~~

- E2, both parts, for both blocks (listed misses in ``signoff/pending``),
  measured again on the layouts with spare cells with the estimate and tables
  unchanged. No new attempt was made.
- Survivor 98 of the two-bank control draw, and survivors 1 and 3 of the
  derivative's all draw, each explained in the README.
- The testbench runs took 44 s (two banks) and 87 s (one bank) in the
  rebuild's sign-off runs, with other runs beside them, against the 40 s aim.
- The single-feed drop exceeds 3% for both blocks, while sign-off's pad feed
  meets the limit.
- The production tunnel-state memories must be compiled in the turned aspect
  with the M4 clearance of the run-time abstract (design review row 22).
- The metal-only ECO stage's self-test, which rejects a patch that asks for a
  type no spare has or adds a cell, runs on the two-bank base only.
- The shift views differ from the functional views at a few ``scan_in``
  ports, and at the derivative's ``gnt_ready`` hold by 1.0 ps, so the
  derivative's shift mode must be timed with its shift views.
- The bounded-wait rules are checked by testbench and reasoning, not proof.
- The hand-off constraints name one reference pin for all corners, and the
  clock latency script measures the functional mode only.

Release 1.2
-----------

Release 1.2 of KEDAH-ESH is commit 27e5d07. It adds the one-bank derivative
``kedah_esh_b1`` beside the two-bank block ``kedah_esh``, both built by one
set of stage scripts. It was built once from a clean clone with an empty
``build/``: ``make signoff SIGNOFF_FLAGS=--record`` for each block, ``make
views``, ``make baseline``, ``make clock-latency`` and ``make supply-drop``
for each, and ``signoff run signoff/BLOCK.toml --release`` once for each
(runs record "Release 1.2 rebuild"). The commits after it change only
records and documents, which no build step reads.

Both blocks pass the sign-off command and exit criterion E3, and each meets
its die-area goal. Neither is signed off as a design, because both parts of
exit criterion E2 fail for both. For the derivative E2 was measured with the
two-bank block's estimate and tables unchanged, and no attempt was made to
meet it there.

Changes from 1.1
~~~~~~~~~~~~~~~~

- *One-bank derivative.* ``kedah_esh_b1`` instantiates ``kedah_esh`` with
  ``BANKS`` = 1 and has no ``bl1`` or ``fb1`` ports. Its outline,
  267.30 x 133.65 um, comes from the 62% rule on its first netlist. The
  fifteen heap macros stand in one north row by level, both tunnel-state
  macros face the root strip, and the profile macro stands beside the
  eligibility unit (design specification, "One-bank derivative"). Its bump
  rows sit 8 um lower on the chip's lattice than the two-bank block's, so
  that each rail keeps three rows on the lower die (integration notes).
- *RTL.* The ``ID`` register depends on the bank count (0x4B450101 at one
  bank), the forced idle check comes every 2^(31 - index bits) cycles, and the
  bank's configuration index takes the bank's index width, which at one bank
  had cut off ID bit 11 of every ring access to a tunnel. At two banks the
  netlist is release 1.1's byte for byte, and equivalence to the new RTL was
  proved (runs record "Block ID and idle-check interval at one bank").
- *Flow.* The stage scripts take a settings file for each block, and every
  make target takes ``BLOCK=kedah_esh_b1``. The two-bank block rebuilt from
  them gives release 1.1's final DEF byte for byte.
- *Testbench.* One testbench serves both blocks, told the bank count by the
  define ``ESH_BANKS``, with one-bank cases for the idle-check interval, every
  bank 1 address and pairs of tunnel IDs that differ in one bit (runs record
  "Testbench of the one-bank derivative").
- *CI.* The parts of both blocks run side by side in one job pool.

The routed derivative, from its final DEF (``make layout-picture-routed
BLOCK=kedah_esh_b1``):

.. image:: images/kedah_esh_b1/layout.png

Figures
~~~~~~~

=====================================  ========================  ========================  ============================
Figure                                 ``kedah_esh``             ``kedah_esh_b1``          Run
=====================================  ========================  ========================  ============================
Setup, worst slack (869 ps, SS, OCV)   +32.9 ps                  +53.0 ps                  sign-off
Hold, worst slack (FF)                 +4.2 ps                   +6.1 ps                   sign-off
Static IR drop, VDD and VSS            2.51%, 2.42% at 178.2 mW  1.89%, 2.55% at 154.3 mW  sign-off
Static IR drop, single feed per bump   3.69%, 3.35%              3.48%, 3.90%              ``make supply-drop``
Guard bands (70, 45, 25 ps)            +90.8, +57.7, +26.1 ps    +90.3, +61.4, +31.1 ps    ``make check-guard-bands``
SLVT share                             20.1%                     18.6%                     ``make check-vt-final``
Die (goal)                             40,646.7 um2 (40,650)     35,724.6 um2 (35,730)     sign-off (goals)
Cells synthesized, macros              72,293, 20                51,073, 18                sign-off
Grants per 1,000 cycles                1,000                     500                       sign-off (bench figure)
Mutants, all and control               30 of 30, 19 of 20        28 of 30, 20 of 20        sign-off
Router violations                      0                         0                         sign-off
Nets over 20 um within 10% (E2)        70.2%                     68.0%                     ``make rc-correlation``
Endpoints moving 25 ps or more (E2)    60, at most +34.4 ps      61, at most +28.5 ps      ``make endpoint-movement``
Clock latency, mean and skew (slow)    307.8, 30.7 ps            247.0, 19.6 ps            ``make clock-latency``
View check, worst arc                  1.6 ps                    2.1 ps                    ``make views``
=====================================  ========================  ========================  ============================

(The two-bank clock latency is release 1.1's measurement of the same
layout.)

Open items
~~~~~~~~~~

- E2, both parts, for both blocks (listed misses in ``signoff/pending``). For
  the derivative they were measured with the two-bank fit and not worked on.
- Survivor 98 of the two-bank control draw, and survivors 1 and 3 of the
  derivative's all draw, each explained in the README.
- The derivative's testbench runs take about 67 s against the 40 s aim.
- The forced idle-check interval is checked at the ports at one bank only.
- The single-feed drop exceeds 3% for both blocks; sign-off's pad feed meets
  it. The derivative needs its bump rows 8 um lower on the chip's lattice than
  the two-bank block.
- The production tunnel-state memories must be compiled in the turned aspect
  with the M4 clearance of the run-time abstract (design review row 22).
- The bounded-wait rules are checked by testbench and reasoning, not proof.
- The hand-off constraints name one reference pin for all corners, and the
  clock latency script measures the functional mode only.

Release 1.1
-----------

Release 1.1 of KEDAH-ESH is commit b027e41. It was built once from a clean
clone with an empty ``build/``: ``make signoff SIGNOFF_FLAGS=--record``, then
``make views`` with the view check, ``make baseline``, ``make clock-latency``
and ``make supply-drop``, and ``signoff run signoff/kedah_esh.toml --release``
once (runs record "Release 1.1 rebuild"). The commits after it change only
records and documents, which no build step reads.

The block passes the sign-off command (SIGNOFF PASS, 28 checks, with the
record check writing ``runs/signoff.csv``) and exit criterion E3, and it
meets the die-area goal. It is still not signed off as a design, because both
parts of exit criterion E2 fail. This release made the fifth and last attempt
at E2, and both parts stand in ``signoff/pending`` as listed misses.

Changes from 1.0
~~~~~~~~~~~~~~~~

- *Heap macro pin access.* The router dropped its via to M5 just inside an
  upright SRAM's pin edge, where the M4 patch of minimum area reaches the
  macro's own M4 and breaks the end-of-line spacing. That had stopped three
  trial layouts. The global-route stage now blocks M5 over the strip between
  each pin edge and the macro's M4 obstruction, so the router enters the pins
  along M4 from the channel. The macros keep the kit's abstracts. The three
  failed trials, rebuilt from committed files, route with no violation (runs
  record "Heap macro pin access").
- *Global-route estimate.* With the pin access fixed, the crowding estimate
  is part of the global-route stage, which now times, repairs and reports
  with it. The constraints are read again once the wires are estimated (clock
  tree and global-route stages) or extracted (ECO), as sign-off reads them, so
  that the port budgets count from the same kind of reference register. Hold
  is padded at the checkpoint, and the ECO repairs only the ends that miss its
  guard band (none on the release layout, against 703 buffers in 1.0). The
  endpoint movement check times the checkpoint in the sign-off timer, because
  the layout tool's timer counts output budgets from the reference register's
  early arrival (runs record "Global-route capacitance against extraction").
- *Hand-off constraints.* The mode SDCs of the views name the reference
  register pins of the port budgets instead of sourcing the sign-off
  installation's helper, so they read in any timer. The view check reads them
  in a clean timer session. Shift-mode Liberty views at the slow and fast
  corners were added (integration notes, "Hand-off views").
- *Testbench.* The config run now makes the tunnel-state write buffer replace
  an entry and reads the tunnel back before its next feedback, which catches
  the write buffer's address mutant (30 of 30 mutants).

Figures
~~~~~~~

=====================================  ===============================  =================================
Figure                                 Release 1.1                      Run
=====================================  ===============================  =================================
Setup, worst slack (869 ps, SS, OCV)   +32.9 ps                         sign-off
Hold, worst slack (FF)                 +4.2 ps                          sign-off
Static IR drop, VDD and VSS            2.51%, 2.43% at 178.2 mW         sign-off
Static IR drop, single feed per bump   3.69%, 3.35%                     ``make supply-drop``
Guard bands (70, 45, 25 ps)            +90.8, +57.7, +26.1 ps           ``make check-guard-bands``
Final flow slack, hold                 +17.7 ps, +5.1 ps                final stage
Router violations, antennas            0, 0 (0 after detailed route)    final stage, sign-off
SLVT share                             20.1%                            ``make check-vt-final``
Cells (synthesis, sign-off's count)    72,293                           sign-off
Die                                    285.12 x 142.56 um, 40,646.7     sign-off (goals)
                                       um2 (goal 40,650)
Testbench                              12 of 12 runs, 1,000 grants per  sign-off
                                       1,000 cycles
Mutants                                30 of 30 (all), 19 of 20         sign-off
                                       (control)
E2, nets within 10%                    70.2% (90% asked)                ``make rc-correlation``
E2, endpoints moving 25 ps or more     60, at most +34.4 ps (none       ``make endpoint-movement``
                                       allowed)
View check                             every arc within 1.6 ps of the   ``make views``
                                       block, abstract equal to the
                                       DEF, both SDCs read with no
                                       fault in a clean session
=====================================  ===============================  =================================

"Sign-off" is the whole run of ``make signoff`` in the release 1.1 rebuild.

Open items
~~~~~~~~~~

- E2 fails on both parts (``signoff/pending``). The capacitance part is at
  70.2%: what is left follows the wires beside each net, which the gcell use
  of global routing describes only on average. The endpoint part is worse
  than in 1.0 (60 moves against 2), because repair holds every path at the
  checkpoint's guard band by the estimate, so the worst 1,000 gather the paths
  that the estimate puts slow. No further attempt follows.
- The control mutant on the bank frame of the outstanding-grant register
  survives. From the mutant check's all-ones start it behaves as the design
  does, and the all-zeros run that catches it would be a thirteenth testbench
  run, where the command allows twelve.
- The config run's write-buffer case depends on the feedback delay that the
  testbench gives: only then does the removal reach the buffer ahead of the
  held event. The ports cannot show whether the replacement took place, so a
  later timing change of the RTL could turn the case back into the other
  order without a failure.
- The static drop with one feed point per bump is over 3%; the limit is met
  with each bump taken as a 16 um pad.
- The production tunnel-state memory must be compiled in the turned aspect
  with the pin access of the run-time abstract (design review row 22).
- The bank's bounded wait and the configuration wait bound are checked by the
  testbench and by reasoning, not by proof.
- The hand-off SDCs name one reference pin for every corner, where sign-off
  picks one per corner, so single port paths differ from sign-off's by up to
  3 ps at the slow corner. The shift-mode views add little to the functional
  ones: their port arcs are the same to 0.01 ps.
- Only ``BANKS`` = 2 is verified.

Release 1.0
-----------

Release 1.0 of KEDAH-ESH is commit 026ef7e. Everything below comes from one
rebuild in a clean clone with an empty ``build/`` (runs record "Release
rebuild"). The clone first built commit a76f9ae from synthesis to GDS with
``make signoff``, ``make views``, ``make baseline``, ``make clock-latency``
and ``make supply-drop``. Its sign-off failed only on the design check,
because the testbench had 13 runs where the command allows 12. Commit 026ef7e
takes that run out and changes no file that a build step reads, so the clone
was moved to it and ran ``make signoff``, ``make views`` and ``make
baseline`` again, which found every layout stage up to date and ran the whole
sign-off and the project's own checks anew, and then ``signoff run
signoff/kedah_esh.toml --release`` once.

The block passes the sign-off command (SIGNOFF PASS, 29 checks) but is
not signed off as a design, because exit criterion E2 fails. The release run
of the sign-off command also gave SIGNOFF PASS with 29 checks. It judges the
command's own checks, so it does not see E2, whose two parts are the
project's own scripts and stand in ``signoff/pending``.

Deliverables
~~~~~~~~~~~~

=============================  ==================================================
Item                           Where
=============================  ==================================================
GDS, kit layers merged         ``build/views/kedah_esh.gds``
Abstract                       ``build/views/kedah_esh.lef``
Timing views                   ``build/views/kedah_esh_{slow,typical,fast}.lib``
Netlist, and with taps and     ``build/views/kedah_esh.v``,
fill for LVS                   ``build/views/kedah_esh_physical.v``
Parasitics                     ``build/views/kedah_esh_{slow,fast}.spef``
Mode constraints               ``build/views/kedah_esh_{func,shift}.sdc``
View check                     ``build/views/check.rst``
Production baseline            ``build/baseline/`` (``doc/technology.rst``)
Integration notes              ``doc/integration.rst``
=============================  ==================================================

Figures
~~~~~~~

=====================================  ===============================  =================================
Figure                                 Release 1.0                      Run
=====================================  ===============================  =================================
Setup, worst slack (869 ps, SS, OCV)   +54.4 ps                         sign-off
Hold, worst slack (FF)                 +6.4 ps                          sign-off
Static IR drop, VDD and VSS            2.51%, 2.43% at 178.3 mW         sign-off
Static IR drop, single feed per bump   3.69%, 3.35%                     ``make supply-drop``
Guard bands (70, 45, 25 ps)            +90.8, +51.8, +50.5 ps           ``make check-guard-bands``
Final flow slack, hold                 +40.7 ps, +7.0 ps                final stage
Router violations, antennas            0, 0                             final stage, sign-off
SLVT share                             20.0%                            ``make check-vt-final``
Cells (synthesis, sign-off's count)    72,293                           sign-off
Die                                    285.12 x 142.56 um, 40,646.7     sign-off (goals)
                                       um2 (goal 40,650)
Testbench                              12 of 12 runs, 1,000 grants per  sign-off
                                       1,000 cycles
Mutants                                29 of 30 (all), 19 of 20         sign-off
                                       (control)
E2, nets within 10%                    60.9% (90% asked)                ``make rc-correlation``
E2, endpoints moving 25 ps or more     2, at most +25.3 ps (none        ``make endpoint-movement``
                                       allowed)
View check                             every arc within 1.5 ps of the   ``make views``
                                       block, abstract equal to DEF
=====================================  ===============================  =================================

"Sign-off" is the whole run of ``make signoff`` in the release rebuild.

Open items
~~~~~~~~~~

- E2 fails on both parts (``signoff/pending``). The neighbours of each net
  dominate the capacitance error, which global routing does not see; a
  crowding estimate at global route reached 71.5% on a trial layout but stays
  out of the flow (runs record "Global-route capacitance against
  extraction").
- Two mutants survive: a write address bit of bank 0's tunnel-state write
  buffer (the replacing case is reachable but not reached reliably, and does
  not show at the ports), and the bank frame of the outstanding-grant register
  (it shows only from a start state other than the mutant check's all ones).
- The static drop with one feed point per bump is over 3% (3.69% and 3.35%);
  the limit is met with each bump taken as a 16 um pad.
- The production tunnel-state memory must be compiled in the turned aspect
  with the pin access of the run-time abstract (design review row 22).
- The bank's bounded wait and the configuration wait bound are checked by the
  testbench and by reasoning, not by proof.
- The hand-off mode constraints use a helper of the sign-off installation for
  the port budgets.

Known limits
~~~~~~~~~~~~

- The four memories are the kit's run-time models (fakeram and fakeregfile),
  with typical-only timing views, so every figure on paths through them is an
  estimate. The tunnel-state memory's abstract is a run-time copy whose M4 is
  clear for 0.2 um along the pin edge (design review row 22).
- Power and IR drop use the macros' Liberty power plus the specification's
  macro estimates, and activity from a simulation without cell delays.
- ASAP7 has no LVS deck: sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no device.
- Only ``BANKS`` = 2 is verified.
