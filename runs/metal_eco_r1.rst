Rehearsal metal ECO r1
======================

The metal-only ECO stage (``make metal-eco``) was qualified with the
rehearsal ECO ``r1`` on the layouts with spare cells of both blocks. Its
change, its gates and its nets are described in ``eco/r1/README.rst``. This
record gives what the stage did and what was checked on the result.

Stage
-----

The stage reads the base's final database and its SPEF, applies the netlist
patch, destroys the wiring of every net whose pins changed and routes them
again by incremental global and detailed routing. It then compares every
cell's master, place and orientation with the base, fill included, writes
the results and fails on any router or antenna violation or on negative
slack. The first trials failed on the database's own guards, which the
stage now handles: the spares and the revision tie cells are ``dont_touch``,
and so are the revision nets, so the stage lifts the flag only while a pin
moves, and synthesis leaves each open tie on an empty net of its own, which
the stage removes before the tie takes over the bit's net.

On a base without spares, a trial with spare cells put in by hand (not
committed) routed a four-gate patch in 16 s. On the real bases the whole
stage, with the synthesis of the patched copy and the GDS merge, took about
90 s (two banks) and 77 s (one bank) (``make metal-eco ECO=r1``).

Results
-------

``make metal-eco ECO=r1`` at commit 21e9745, on the final layouts of
``make final gds`` at commit fd017b4 (the layout inputs have not changed
since). Slack is the stage's own timing with the
extracted wires, setup at the slow corner and hold at the fast one.

=========================  =====================  =====================
Figure                     ``kedah_esh``          ``kedah_esh_b1``
=========================  =====================  =====================
Revision nets moved        2                      2
Spare flops taken          1                      1
Spare gates taken          5 (2 INV, 2 NAND2,     4 (INV, NOR2, AOI22,
                           AOI22)                 OAI22)
Nets rerouted              15                     17
Router violations          0                      0
Antenna violations         0                      0
Setup before / after (ps)  +43.1 / +43.1          +39.8 / +39.8
Hold before / after (ps)   +5.8 / +5.8            +5.2 / +5.2
Paths through the spares   setup +291.2 ps,       setup +209.2 ps,
                           hold +41.5 ps          hold +33.9 ps
Spares left                68 flops, 136 INV,     58 flops, 117 INV,
                           136 NAND2, 138 NOR2,   118 NAND2, 117 NOR2,
                           68 AOI22, 69 of each   58 AOI22, 58 OAI22,
                           other type             59 of each other type
=========================  =====================  =====================

The one-bank netlist has no single net for the ``STATUS`` decode, so its
patch builds it from the decode of address bits 15:1 and the QN of address
bit 0. Its spare flop took the cluster nearest the timer and init-done
registers, 57 um from the read logic, so two of its nets are long. Their
slack is wide, and no timing repair was needed in either block.

The stage's count of rerouted nets includes the tie nets that lose a spare's
input. The sign-off command's frozen check counts 14 for the two-bank ECO.

First sign-off
--------------

The first whole sign-off of ``kedah_esh_r1`` (stage of commit 9e2c4b5) passed
28 checks, the frozen check included, but failed its goals with
``cells_removed 2 (at most 0)``. Every instance of the base was still in the
DEF at its place. The two removed cells were the revision ties that had
given up their bit's net: the stage had deleted the open tie's empty net and
left the former driver with no net at all, and a cell without a connection
counts as removed in the netlist. The stage now lets the two ties of a bit
swap nets, so the freed tie drives the empty net, as the open tie did in the
base. ``signoff run --only frozen,goals`` on the new results then passed the
four cell goals on both blocks, before the whole runs below.

Scan shift
----------

``make metal-eco-scan-shift ECO=r1`` traced the ECO netlists and shifted
every chain. The spare flop of ``r1`` stays in its chain with only D moved:
21,126 scan registers in the two-bank block and 17,967 in the derivative,
all in chains, and the shift simulation passed on all 17 chains of each.

Rejected patches
----------------

``make metal-eco-selftest`` runs the stage on two patches of
``tests/cases``. One asks for an ``AND2x2``, which no cluster holds, and
stopped with "no spare cell is a AND2x2". The other adds a buffer and
stopped with "a metal-only ECO adds no cell". Both ran on the two-bank base,
and CI runs the self-test there. They were not run on the derivative.

CI
--

CI runs the stage for both blocks and then the sign-off command's frozen
check on each result (``make ci-metal-eco``). A clean clone of commit 790818a
with an empty HOME passed every part of both blocks in 1,043 s (17.4 min),
with a memory peak of 43 GB in 20 s samples, other runs included. The frozen
check passed 6 of 6 items on both blocks (175 s for the derivative). After
the fix of the tie swap and the view check, a clean clone of commit 4c36e45
passed every part of both blocks in 1,079 s (18.0 min), memory peak 43 GB. A
first try at that commit stopped when the machine's disk filled with older
build folders, which were then removed.

Sign-off
--------

``make metal-eco-signoff ECO=r1 SIGNOFF_FLAGS=--record`` and the same with
``BLOCK=kedah_esh_b1``, at commit 21e9745, each a whole run of the sign-off
command on its ECO configuration. Both wrote their main figures to
``runs/signoff.csv``. Excerpts are in ``runs/signoff_excerpt_spares.txt``.

=========================  ============================  ============================
Figure                     ``kedah_esh_r1``              ``kedah_esh_b1_r1``
=========================  ============================  ============================
Verdict                    SIGNOFF PASS, 29 checks       SIGNOFF PASS, 29 checks
Frozen                     6 of 6 (base layers, clock    6 of 6
                           tree, pins, pin order,
                           outline, ports)
Cells added, removed,      0, 0, 0, 0                    0, 0, 0, 0
resized, moved
Nets rerouted (frozen)     14                            15
``equiv`` and ``rtl``      pass (patched synthesis,      pass
                           patched RTL)
Setup / hold (ps)          +49.7 / +5.4, as the base     +46.6 / +4.4, as the base
Testbench                  12 of 12 runs, 37 s           12 of 12 runs, 66 s
Mutants                    30 of 30, 19 of 20            28 of 30, 20 of 20
Static IR drop             2.52% / 2.40%                 1.87% / 2.55%
=========================  ============================  ============================

The slack and drop equal the base's, because the worst paths and the worst
drop lie away from the few rerouted nets. No ``except`` entry was needed in
either frozen table.

On the bases after the power recovery
-------------------------------------

The power recovery changed the RTL and so both base netlists, and the old
netlist patches named gates that no longer meant the same, or no longer
existed. Both patches were written again against the new base netlists, with
the same function, by tracing each signal from its register or from the
revision tie cells. The function patch was regenerated without offsets. On
the derivative, ``init_done`` is taken from the timing repair's copy of its
register output, because the first try, which loaded the register's own
output with the spare 45 um away, missed setup by 23.0 ps.

``make metal-eco ECO=r1``, ``make metal-eco-scan-shift ECO=r1`` and ``make
metal-eco-signoff ECO=r1 SIGNOFF_FLAGS=--record`` ran for each block in the
working build (commits 0429260 and e9140c9). Excerpts are in
``runs/signoff_excerpt_power.txt``.

=========================  ============================  ============================
Figure                     ``kedah_esh_r1``              ``kedah_esh_b1_r1``
=========================  ============================  ============================
Verdict                    SIGNOFF PASS, 29 checks       SIGNOFF PASS, 29 checks
Frozen                     6 of 6                        6 of 6
Cells added, removed,      0, 0, 0, 0                    0, 0, 0, 0
resized, moved
Spares taken               6                             5
Nets rerouted (frozen)     13                            15
Setup / hold (ps)          +26.8 / +6.3, as the base     +26.8 / +5.1, as the base
Scan shift                 17 chains pass                17 chains pass
Testbench                  12 of 12 runs, 34 s           12 of 12 runs, 74 s
Mutants                    30 of 30, 19 of 20            28 of 30, 20 of 20
=========================  ============================  ============================

The project's own ``make equivalence``, pointed at an ECO netlist and the
patched RTL, gives no answer (exit 2) on both blocks, because it finds no
partner for the spare flop that now holds the new register. With the flop
renamed to the RTL register's name in a copy of the netlist it proves both
equal, in 21 and 16 s. The sign-off command's ``equiv`` and ``rtl`` checks
prove the ECO layouts against the patched synthesis and RTL without that.
