Runs
====

Slack at the slow corner with the SDC's derates and uncertainty, in ps. Hold
at the slow corner unless noted. Area is that of cells and macros in um2.

=========================  ========  =============================  ===============  =======  ========  =====  ========  =====  ======
Run                        Commit    Command                        Stage reached    WNS      TNS       Hold   Overflow  DRC    Area
=========================  ========  =============================  ===============  =======  ========  =====  ========  =====  ======
synthesis, two banks       909c4d6   ``make synth``                 synthesis        -137     -156,000  n/a    n/a       n/a    22,676
synthesis, one bank        909c4d6   ``make synth BANKS=1``         synthesis        n/r      n/r       n/a    n/a       n/a    19,868
first placement            6af17d7+  ``make place``                 placement        -70.7    -202,326  +23.2  n/r       n/r    25,108
placement, SLVT freed      6af17d7+  scratch repair script          placement        +42.7    0         +23.3  n/r       n/r    24,904
routing trial              909c4d6   ``make place route-trial``     detailed route   +27.2    0         +24.9  0         411    n/r
placement, level 6 fix     205fded   ``make place``                 placement        +22.3    0         +25.9  n/r       n/r    n/r
placement, SLVT repair     b42f9c3   ``make place PNR_THREADS=4``   placement        +108.3   0         +23.3  n/r       n/r    24,777
routing trial              b42f9c3   ``make route-trial``           detailed route   +108.3   0         +23.3  0         0      24,777
first routed layout        b42f9c3+  ``make final gds``             final            +70.0    0         +7.7   0         0      25,146
index order, placement     015fa02   ``make final gds``             placement        +90.9    0         +20.6  n/a       n/a    24,911
index order, clock tree    015fa02   same                           clock tree       +45.4    0         +3.2   n/a       n/a    n/r
index order, global route  015fa02   same                           global route     +46.2    0         +6.1   0         n/a    25,494
index order, routed        015fa02   same                           detailed route   +46.5    0         +6.1   0         6      25,494
index order, final         015fa02   same                           final            +44.5    0         +7.0   0         0      25,533
fitted RC, global route    3bf452e   ``make final`` from cts        global route     +36.0    0         +5.6   0         n/a    25,450
fitted RC, routed          3bf452e   same                           detailed route   +36.1    0         +5.6   0         3      25,450
fitted RC, final           3bf452e   same                           final            +28.1    0         +4.7   0         3      25,487
power grid, placement      276ed2d   ``make final gds``             placement        +106.0   0         +25.0  n/a       n/a    25,002
power grid, clock tree     276ed2d   same                           clock tree       +62.5    0         +2.2   n/a       n/a    25,208
power grid, global route   276ed2d   same                           global route     +41.6    0         +5.4   0         n/a    25,387
power grid, routed         276ed2d   same                           detailed route   +40.6    0         +5.4   0         45     25,387
power grid, final          276ed2d   same                           final            +38.6    0         +6.1   0         0      25,423
write room, synthesis      09c7b9e   ``make final gds``             synthesis        n/r      n/r       n/a    n/a       n/a    22,877
write room, placement      09c7b9e   same                           placement        +90.8    0         +22.4  n/a       n/a    24,979
write room, clock tree     09c7b9e   same                           clock tree       +51.8    0         +2.7   n/a       n/a    25,219
write room, global route   09c7b9e   same                           global route     +50.5    0         +6.3   0         n/a    25,393
write room, routed         09c7b9e   same                           detailed route   +50.4    0         +6.3   0         18     25,393
write room, final          09c7b9e   same                           final            +40.7    0         +7.0   0         0      25,434
release, placement         a76f9ae   clean clone, ``make signoff``  placement        +90.8    0         +22.4  n/a       n/a    24,979
release, clock tree        a76f9ae   same                           clock tree       +51.8    0         +2.7   n/a       n/a    25,219
release, global route      a76f9ae   same                           global route     +50.5    0         +6.3   0         n/a    25,393
release, routed            a76f9ae   same                           detailed route   +50.4    0         +6.3   0         18     25,393
release, final             a76f9ae   same                           final            +40.7    0         +7.0   0         0      25,434
release, sign-off          026ef7e   same clone, ``make signoff``   sign-off         +54.4    0         +6.4   0         0      n/r
pin access, control        a208763   ``make eco`` from cts          detailed route   +43.4    0         +6.8   0         54     25,386
pin access, control ECO    a208763   same                           ECO              +36.9    0         +7.2   0         3      25,420
pin access, fixed          9152922   ``make eco`` from cts          detailed route   +44.1    0         +6.9   0         0      25,385
pin access, fixed ECO      9152922   same                           ECO              +43.0    0         +7.2   0         0      25,419
fitted RC again, ECO       3bf452e   ``make eco`` from cts          ECO              +28.1    0         +4.7   0         3      25,487
fitted RC, fixed, ECO      3bf452e+  same                           ECO              +29.0    0         +7.1   0         0      25,502
guide use, control, ECO    a208763+  ``make eco`` from cts          ECO              +36.8    0         +7.2   0         0      25,420
guide use, fixed, ECO      9152922+  same                           ECO              +39.8    0         +7.3   0         0      25,418
estimate trial, routed     20d4515+  ``make final gds`` from cts    detailed route   +26.5    0         +6.9   0         0      25,386
estimate trial, final      20d4515+  same                           final            +25.7    0         +5.9   0         0      25,386
release 1.1, placement     b027e41   clean clone, ``make signoff``  placement        +90.8    0         +22.4  n/a       n/a    24,979
release 1.1, clock tree    b027e41   same                           clock tree       +57.7    0         +2.7   n/a       n/a    25,192
release 1.1, global route  b027e41   same                           global route     +26.1    0         +6.8   0         n/a    25,360
release 1.1, routed        b027e41   same                           detailed route   +31.4    0         +6.8   0         0      25,360
release 1.1, final         b027e41   same                           final            +17.7    0         +5.1   0         0      25,360
release 1.1, sign-off      b027e41   same                           sign-off         +32.9    0         +4.2   0         0      n/r
synthesis, one bank        2a0b2ba   ``make synth BLOCK=...b1``     synthesis        n/r      n/r       n/a    n/a       n/a    20,101
spares, placement          025f797   ``make final``                 placement        +88.6    0         +21.9  n/a       n/a    25,008
spares, clock tree         025f797   same                           clock tree       +49.4    0         +2.3   n/a       n/a    25,247
spares, global route       025f797   same                           global route     +28.4    0         +7.3   0         n/a    25,419
spares, final              025f797   same                           final            +43.1    0         +5.8   0         0      25,419
spares, one bank, place    025f797   ``make final BLOCK=...b1``     placement        +91.4    0         +26.0  n/a       n/a    22,015
spares, one bank, CTS      025f797   same                           clock tree       +68.3    0         +2.6   n/a       n/a    22,220
spares, one bank, GR       025f797   same                           global route     +35.9    0         +6.7   0         n/a    22,372
spares, one bank, final    025f797   same                           final            +39.8    0         +5.2   0         0      22,372
b1 first layout, routed    5fd9bfc   ``make final gds BLOCK=...``   final            +50.7    0         +6.6   0         0      n/r
index fix, one bank        f8a4c5e   ``make synth BLOCK=...b1``     synthesis        n/r      n/r       n/a    n/a       n/a    19,977
release 1.2, placement     27e5d07   clean clone, ``make signoff``  placement        +90.8    0         +22.4  n/a       n/a    24,979
release 1.2, global route  27e5d07   same                           global route     +26.1    0         +6.8   0         n/a    25,360
release 1.2, final         27e5d07   same                           final            +17.7    0         +5.1   0         0      25,360
release 1.2, sign-off      27e5d07   same                           sign-off         +32.9    0         +4.2   0         0      n/r
b1 1.2, placement          27e5d07   same, ``BLOCK=kedah_esh_b1``   placement        +90.3    0         +25.3  n/a       n/a    21,899
b1 1.2, clock tree         27e5d07   same                           clock tree       +61.4    0         +2.9   n/a       n/a    22,025
b1 1.2, global route       27e5d07   same                           global route     +31.1    0         +6.6   0         n/a    22,172
b1 1.2, routed             27e5d07   same                           detailed route   +37.1    0         +6.6   0         0      22,172
b1 1.2, final              27e5d07   same                           final            +43.6    0         +6.5   0         0      22,172
b1 1.2, sign-off           27e5d07   same                           sign-off         +53.0    0         +6.1   0         0      n/r
spares, sign-off           a74712a   ``make signoff``               sign-off         +49.7    0         +5.4   0         0      n/r
spares, b1, sign-off       c3ad920   same, ``BLOCK=kedah_esh_b1``   sign-off         +46.6    0         +4.4   0         0      n/r
r1, metal ECO              21e9745   ``make metal-eco ECO=r1``      metal ECO        +43.1    0         +5.8   0         0      25,419
r1, sign-off               21e9745   ``make metal-eco-signoff``     sign-off         +49.7    0         +5.4   0         0      n/r
r1, one bank, metal ECO    21e9745   same, ``BLOCK=kedah_esh_b1``   metal ECO        +39.8    0         +5.2   0         0      22,372
r1, one bank, sign-off     21e9745   same                           sign-off         +46.6    0         +4.4   0         0      n/r
release 1.3, placement     cf6e3bd   clean clone, ``make signoff``  placement        +88.6    0         +21.9  n/a       n/a    25,008
release 1.3, clock tree    cf6e3bd   same                           clock tree       +49.4    0         +2.3   n/a       n/a    25,247
release 1.3, global route  cf6e3bd   same                           global route     +28.4    0         +7.3   0         n/a    25,419
release 1.3, final         cf6e3bd   same                           final            +43.1    0         +5.8   0         0      25,419
release 1.3, sign-off      cf6e3bd   same                           sign-off         +49.7    0         +5.4   0         0      n/r
b1 1.3, placement          cf6e3bd   same, ``BLOCK=kedah_esh_b1``   placement        +91.4    0         +26.0  n/a       n/a    22,015
b1 1.3, clock tree         cf6e3bd   same                           clock tree       +68.3    0         +2.6   n/a       n/a    22,220
b1 1.3, global route       cf6e3bd   same                           global route     +35.9    0         +6.7   0         n/a    22,372
b1 1.3, final              cf6e3bd   same                           final            +39.8    0         +5.2   0         0      22,372
b1 1.3, sign-off           cf6e3bd   same                           sign-off         +46.6    0         +4.4   0         0      n/r
r1 1.3, metal ECO          cf6e3bd   ``make metal-eco ECO=r1``      metal ECO        +43.1    0         +5.8   0         0      25,419
r1 1.3, sign-off           cf6e3bd   ``make metal-eco-signoff``     sign-off         +49.7    0         +5.4   0         0      n/r
r1 1.3, b1, ECO            cf6e3bd   same, ``BLOCK=kedah_esh_b1``   metal ECO        +39.8    0         +5.2   0         0      22,372
r1 1.3, b1, sign-off       cf6e3bd   same                           sign-off         +46.6    0         +4.4   0         0      n/r
power, placement           fd6a2df   ``make signoff``               placement        +86.7    0         +20.8  n/a       n/a    25,045
power, clock tree          fd6a2df   same                           clock tree       +61.9    0         +2.4   n/a       n/a    25,318
power, global route        fd6a2df   same                           global route     +25.2    0         +6.9   0         n/a    25,454
power, final               fd6a2df   same                           final            +9.7     0         +6.8   0         0      25,454
power, sign-off            9fabf33   same                           sign-off         +26.8    0         +6.3   0         0      n/r
b1 power, placement        fd6a2df   same, ``BLOCK=kedah_esh_b1``   placement        +89.7    0         +26.6  n/a       n/a    21,977
b1 power, clock tree       fd6a2df   same                           clock tree       +65.2    0         +2.2   n/a       n/a    22,194
b1 power, global route     fd6a2df   same                           global route     +25.2    0         +5.1   0         n/a    22,310
b1 power, final            fd6a2df   same                           final            +10.1    0         +5.5   0         0      22,310
b1 power, sign-off         9fabf33   same                           sign-off         +26.8    0         +5.1   0         0      n/r
r1 power, metal ECO        0429260   ``make metal-eco ECO=r1``      metal ECO        +9.7     0         +6.8   0         0      25,454
r1 power, sign-off         0429260   ``make metal-eco-signoff``     sign-off         +26.8    0         +6.3   0         0      n/r
r1 power, b1, ECO          e9140c9   same, ``BLOCK=kedah_esh_b1``   metal ECO        +10.1    0         +5.5   0         0      22,310
r1 power, b1, sign-off     e9140c9   same                           sign-off         +26.8    0         +5.1   0         0      n/r
release 1.4, placement     b4c376c   clean clone, ``make signoff``  placement        +86.7    0         +20.8  n/a       n/a    25,045
release 1.4, clock tree    b4c376c   same                           clock tree       +61.9    0         +2.4   n/a       n/a    25,318
release 1.4, global route  b4c376c   same                           global route     +25.2    0         +6.9   0         n/a    25,454
release 1.4, final         b4c376c   same                           final            +9.7     0         +6.8   0         0      25,454
release 1.4, sign-off      b4c376c   same                           sign-off         +26.8    0         +6.3   0         0      n/r
b1 1.4, placement          b4c376c   same, ``BLOCK=kedah_esh_b1``   placement        +89.7    0         +26.6  n/a       n/a    21,977
b1 1.4, clock tree         b4c376c   same                           clock tree       +65.2    0         +2.2   n/a       n/a    22,194
b1 1.4, global route       b4c376c   same                           global route     +25.2    0         +5.1   0         n/a    22,310
b1 1.4, final              b4c376c   same                           final            +10.1    0         +5.5   0         0      22,310
b1 1.4, sign-off           b4c376c   same                           sign-off         +26.8    0         +5.1   0         0      n/r
r1 1.4, metal ECO          b4c376c   ``make metal-eco ECO=r1``      metal ECO        +9.7     0         +6.8   0         0      25,454
r1 1.4, sign-off           b4c376c   ``make metal-eco-signoff``     sign-off         +26.8    0         +6.3   0         0      n/r
r1 1.4, b1, ECO            b4c376c   same, ``BLOCK=kedah_esh_b1``   metal ECO        +10.1    0         +5.5   0         0      22,310
r1 1.4, b1, sign-off       b4c376c   same                           sign-off         +26.8    0         +5.1   0         0      n/r
1.5, placement             6190126   ``make signoff``               placement        +89.1    0         +22.1  n/a       n/a    25,244
1.5, clock tree            6190126   same                           clock tree       +61.0    0         +3.7   n/a       n/a    25,680
1.5, global route          6190126   same                           global route     +25.1    0         +7.1   0         n/a    25,840
1.5, final                 6190126   same                           final            +4.1     0         +6.2   0         0      25,841
1.5, sign-off              6190126   same                           sign-off         +22.7    0         +5.8   0         0      n/r
b1 1.5, placement          07d14bc   same, ``BLOCK=kedah_esh_b1``   placement        +89.0    0         +20.9  n/a       n/a    22,049
b1 1.5, clock tree         07d14bc   same                           clock tree       +63.2    0         +3.8   n/a       n/a    22,380
b1 1.5, global route       07d14bc   same                           global route     +25.1    0         +6.5   0         n/a    22,468
b1 1.5, final              07d14bc   same                           final            +7.0     0         +7.1   0         0      22,469
b1 1.5, sign-off           07d14bc   same                           sign-off         +28.4    0         +6.2   0         0      n/r
=========================  ========  =============================  ===============  =======  ========  =====  ========  =====  ======

The synthesis slack is read without wires and with ideal clocks. From the
clock tree on, hold is read at the fast corner, and the ECO and final figures
use extraction with the kit's rules. The routing
trials route the placed design without a clock tree, to check pin access and
the grid, and their slack is that of placement. n/r: not recorded. A commit
with + ran on a working tree with uncommitted flow edits after that commit.
The fitted RC rows start from the clock tree database of 015fa02, and fill and
final ran from the ECO database that the stage saved before it stopped on
three router violations. The pin access rows start from the clock tree
database of 099ee60 (the fitted RC rows again from one rebuilt at 015fa02) and
stop after the ECO; a commit with + there ran with the fix or a refitted
crowding table added (runs record "Heap macro pin access"). The estimate trial
started from the same clock tree database.

``runs/signoff.csv`` holds the main figures of the whole sign-off run of the
layout of commit 099ee60 and is written by ``make signoff
SIGNOFF_FLAGS=--record``. That run gave SIGNOFF FAIL only because the pending
list still held the mutant row, which it caught 29 of 30. With the row removed
(commit b433545), ``make signoff`` gave SIGNOFF PASS with 29 checks
passed, setup slack +54.4 ps, hold +6.4 ps and static drop 2.51% (VDD) and
2.43% (VSS) at 178 mW, and its record check found the figures within 2% of the
file. Its own checks passed for guard bands, SLVT share and scan shift, and
failed for the RC correlation (60.9%) and the endpoint movement (2 endpoints,
at most +25.3 ps). The report lines were kept in ``runs/signoff_excerpt.txt`` until release 1.1.
The first whole run, on commit 015fa02, gave SIGNOFF FAIL on static IR drop
(VDD 8.0%, VSS 11.3%) and mutants (24 of 30).

The release rebuild (runs record "Release rebuild") built the same layout in
a clean clone at commit a76f9ae, and its whole sign-off at commit 026ef7e gave
SIGNOFF PASS with 29 checks, its record check finding every figure of
``runs/signoff.csv`` again. Its rows above carry those figures.

The release 1.1 rebuild (runs record "Release 1.1 rebuild") ran ``make signoff
SIGNOFF_FLAGS=--record`` in a clean clone at commit b027e41. It gave SIGNOFF
PASS with 28 checks and wrote ``runs/signoff.csv`` anew (setup +32.9 ps, hold
+4.2 ps, 178.2 mW), so the record check of that run compared nothing. The
report lines are now those of this run.

The sign-off runs on the layouts with spare cells ran in the working build.
During the two-bank block's run, a ``make views`` with another layout thread
count rebuilt the layout from its first stage, with a final DEF byte for byte
the same (SHA-256 db0bf454...213c). The endpoint movement check of that
``make signoff`` then refused the sign-off SPEF as older than the DEF, and
was run again with ``make endpoint-movement`` after the SPEF's date had been
set after the DEF's. Its figures above come from that second run.

The release 1.3 rebuild (runs record "Release 1.3 rebuild") ran ``make
signoff SIGNOFF_FLAGS=--record`` for both blocks and ``make metal-eco-signoff
ECO=r1 SIGNOFF_FLAGS=--record`` for both ``r1`` ECOs in a clean clone at
commit cf6e3bd. It built the working build's final DEFs byte for byte, so its
rows above repeat the figures of the spare-cell rows, and its four records
are now those of ``runs/signoff.csv``.

The release 1.4 rebuild (runs record "Release 1.4 rebuild") ran the same
steps in a clean clone at commit b4c376c. It built the working build's final
DEFs of commit fd6a2df byte for byte, so its rows above repeat the figures of
the power rows, and its four record runs wrote the same figures to
``runs/signoff.csv``, so the file did not change.

Release 1.5 (runs record "Bounded waits, last FIFO place, ring reset and
scan_en") laid both blocks out again from synthesis in the working build. The
two-bank rows ran on the files of commit 6190126. The post-route repair of
07d14bc, which came after, builds the same two-bank final DEF byte for byte
(SHA-256 7ce8b5c0...58d2). The one-bank rows ran at 07d14bc.

Records
-------

- Trial synthesis and the bank count
- First placement and routing trial
- Setup at the placement checkpoint
- Grant rate in the sustained workload
- First routed layout and whole sign-off
- Global-route capacitance against extraction
- Static IR drop and the power grid
- Write room and the bounded wait
- Testbench at one bank
- Testbench of the one-bank derivative
- Release rebuild
- Heap macro pin access
- Release 1.1 rebuild
- Block ID and idle-check interval at one bank
- Release 1.2 rebuild
- Spare cells and revision tie cells
- View check on the spare-cell layout
- Rehearsal metal ECO r1
- CI memory with both blocks' layout checks
- Release 1.3 rebuild
- Power of release 1.3
- Power recovery
- CI time and its timeline
- Release 1.4 rebuild
- Bounded waits, last FIFO place, ring reset and scan_en
