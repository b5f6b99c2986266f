Power recovery
==============

Release 1.3 spent most of its standard-cell power on the clock pins of
registers that are clocked in every cycle but written in few, and most of its
slow-corner leakage in SLVT cells (runs record "Power of release 1.3"). We
took three steps, in this order:

1. Clock gates through ``esh_clock_gate`` on the grant table entries, the
   tunnel-state write buffer entries, the held root word and insert register,
   the insert queue entries, the event counters and the grant FIFO entries,
   one gate for each entry or counter. Each enable is the OR of every write
   of its registers and the synchronous reset (commit fd6a2df).
2. Setup repair at placement, after the clock tree and at global route first
   with SLVT barred, so that LVT cells take the paths that they can.
3. A leakage recovery after the repair of the clock tree and global route
   stages: downsizing, then SLVT to LVT and LVT to RVT swaps, leakiest first,
   keeping each stage's guard band plus what release 1.3's paths lost to the
   next checkpoint (technology notes, "Leakage recovery").

Both blocks were then built from synthesis to GDS in the working build and
signed off with ``make signoff SIGNOFF_FLAGS=--record`` at commit 9fabf33
(layouts from commit fd6a2df; the commits between change only CI).

Results
-------

Standard-cell power is ``power_mw - macro_power_mw`` at the typical corner,
and standard-cell leakage is the slow-corner ``leakage_power_mw`` less the
macros' fixed 128.9 uW each (``make slow-power``). Both use the workload of
the sign-off run.

=======================================  ==============  ==============  ==============  ==============
Figure                                   Two banks, 1.3  Two banks, now  One bank, 1.3   One bank, now
=======================================  ==============  ==============  ==============  ==============
Standard-cell power, TT (mW)             32.43           23.21           20.68           16.42
Share of release 1.3 (goal 85%)                          71.6%                           79.4%
Standard-cell leakage, SS (mW)           1.482           0.556           1.212           0.524
Share of release 1.3 (goal 60%)                          37.5%                           43.2%
Clock power, TT (mW)                     8.13            6.50            6.66            6.47
Sequential power, TT (mW)                18.36           11.13           10.64           6.79
Combinational power, TT (mW)             5.94            5.58            3.38            3.17
Clock gates                              510             618             1,023           1,079
Clock tree buffers                       622             936             619             880
SLVT share of instances                  21.3%           4.4%            19.4%           5.6%
Setup slack at sign-off (ps)             +49.7           +26.8           +46.6           +26.8
Hold slack at sign-off (ps)              +5.4            +6.3            +4.4            +5.1
Static IR drop, worst rail               2.52%           2.28%           2.55%           2.54%
=======================================  ==============  ==============  ==============  ==============

In both blocks' ``make signoff`` the sign-off command gave SIGNOFF PASS with
28 checks, the power goal among them, and the slow-corner run passed its
leakage goal. Of the project's own checks, the guard bands, scan shift and
SLVT share passed, and the two E2 checks failed as before (listed misses):
65.3% and 63.3% of the nets within 10%, and 35 and 6 of the worst 1,000
endpoints moving 25 ps or more (at most +58.2 and +43.1 ps).

The clock gates took the registers on the ungated clock from 10,950 to 5,872
at two banks, and from 5,969 to 3,361 at one bank. Register power at the
typical corner fell from 18.26 to 11.03 mW at two banks, and from 10.56 to
6.71 mW at one. The gated subtrees
add buffers to the clock tree, 936 against 622 at two banks and 880 against
619 at one, but they are quiet most of the time. The tree draws 6.2 mW
against 7.9 mW at two banks and 6.0 against 6.2 mW at one. The largest ungated
groups are now the bank's job stage registers (0.64 mW a bank) and the SRAM
levels' write and port words (0.43 and 0.39 mW), which hold a valid
operation at most every other cycle. They were left as they are, since the
goal was met without them.

At the slow corner the SLVT cells now give 0.254 mW of the 0.556 mW at two
banks (1.226 of 1.482 mW before), and 0.288 of 0.524 mW at one (1.005 of
1.212 mW).

Recovery in the stages
----------------------

========================================  ==============  ==============
Stage figure                              Two banks       One bank
========================================  ==============  ==============
Clock tree margin (ps)                    66              78
Leakage before, downsized, swapped (uW)   909.6, 897.2,   867.3, 862.5,
                                          587.3           647.7
Downsized, SLVT to LVT, LVT to RVT        1,492, 4,639,   565, 2,920,
                                          7,885           4,907
Global route margin (ps)                  25              25
Leakage before, downsized, swapped (uW)   589.5, 582.8,   648.6, 640.1,
                                          477.7           460.2
Downsized, SLVT to LVT, LVT to RVT        1,060, 1,824,   962, 1,948,
                                          3,615           3,167
Setup after clock tree, global route,     +61.9, +25.2,   +65.2, +25.2,
final (ps)                                +9.7            +10.1
========================================  ==============  ==============

The leakage figures are the stages' own, from the slow corner's Liberty with
the estimated wires, and not the sign-off figure. Downsizing saves little
(about 1% of the leakage at each stage); the swaps save the rest. The clock
tree stage takes a third of the leakage and global route another fifth. No
clock tree cell changed master from the tree's listing to the final layout:
``make check-clock-masters`` found all 1,554 listed clock tree cells and
clock gates of the two-bank block, and all 1,959 of the derivative, with
their masters. It now runs in ``make signoff`` and in CI.

What it costs
-------------

The recovery holds the paths that it slows at the next guard band, so many
more endpoints end near it. At global route both blocks meet their 25 ps
band by 0.2 ps, and the final layout's setup slack by the flow's estimate is
+9.7 and +10.1 ps, against +43.1 and +39.8 ps in release 1.3. Sign-off reads
+26.8 ps on both blocks, against +49.7 and +46.6 ps. The endpoint movement of E2
now has a few endpoints that lose slack from global route to sign-off (at
most 4.1 ps), where all of release 1.3's gained. Placement, the clock tree
and global route take 23, 59 and 125 s at two banks (release 1.3: 10, 18
and 47 s) and 17, 49 and 80 s at one (7, 18 and 36 s).

Measurements of the new layouts
-------------------------------

After the sign-off runs, the working build ran ``make views``, ``make
views-port-paths``, ``make clock-latency``, ``make supply-drop`` and
``make baseline`` for both blocks:

===========================================  ======================  ======================
Figure                                       Two banks               One bank
===========================================  ======================  ======================
View check, worst arc against the block      1.1 ps, 0 over          1.8 ps, 0 over
Port paths, hand-off against block           within 4.25 ps, PASS    within 0.89 ps, PASS
Clock latency at SS, mean and skew (ps)      287.7, 28.9             287.0, 28.2
(release 1.3)                                (280.3, 24.3)           (250.3, 29.6)
Clock latency at FF, mean and skew (ps)      166.9, 17.0             163.0, 21.6
Drop with the pad feed, VDD and VSS          2.22%, 2.28%            1.74%, 2.54%
Drop with a single feed, VDD and VSS         3.37%, 3.31%            3.36%, 3.88%
(release 1.3)                                (3.71%, 3.33%)          (3.36%, 3.90%)
Production baseline                          19 files                19 files
===========================================  ======================  ======================

The two-bank block's largest port-path difference is at ``fb1_data[17]`` setup
at the slow corner, where the hand-off file gives 4.25 ps less slack than the
block's own constraints (1.13 ps in release 1.3). The hand-off file's
reference pin for ``clk`` is now another register than the one that the
sign-off helper picks. Both lie at the mean arrival, midway between early and
late, but the timer takes a reference pin's late arrival for the maximum port
delays and its early arrival for the minimum, and the hand-off pin's arrivals
spread wider. In a full clock report of the same path, from a timer session on
the views that is not kept as a script, its late arrival is 311.09 ps, against
306.84 ps for the helper's pin, behind a clock gate and one more buffer. So
the offset is nearly the same for every port of ``clk``: the inputs get about
4.25 ps less setup and hold slack and the outputs as much more, which is
optimistic for the outputs (listed as open in the README).

The gated subtrees lengthen the derivative's clock insertion by 37 ps at SS,
since its tree now has 880 buffers against 619. The single-feed drop stays
over 3% on both blocks, as in release 1.3. Not run on these layouts: the
``--release`` runs.
