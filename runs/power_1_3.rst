Power of release 1.3
====================

Before any power work we measured both release 1.3 layouts (commit cf6e3bd,
final DEFs db0bf454… and 91faaa5c…) in the working build. The typical-corner
figures come from the sign-off runs of release 1.3 (``make signoff
SIGNOFF_FLAGS=--record``; the release rebuild gave the same). The slow-corner
figures come from the sign-off command's power check with its corner set to
SS (0.63 V, 100 C) and the same workload, run with ``signoff run
signoff/BLOCK_slow_power.toml --only lock,power`` on the same layouts. The
tables by kind, unit and register group were summed from each run's instance
table by ``scripts/power_breakdown.py``.

Sign-off figures
----------------

All figures in mW. Standard-cell power is ``power_mw - macro_power_mw``.
Standard-cell leakage is ``leakage_power_mw`` less the macros' fixed leakage
of 128.9 uW each in their placeholder Liberty, which gives it at every corner
(2.578 mW for the twenty macros of the two-bank block, 2.320 mW for the
derivative's eighteen).

==========================  ================  ================  ================  ================
Figure                      ``kedah_esh`` TT  ``kedah_esh`` SS  ``kedah_esh_b1``  ``kedah_esh_b1``
                                                                TT                SS
==========================  ================  ================  ================  ================
``power_mw``                177.774           173.044           154.278           151.462
``macro_power_mw``          145.344           145.342           133.598           133.597
``clock_power_mw``          8.134             6.438             6.659             5.288
``sequential_power_mw``     18.356            15.275            10.645            9.089
``combinational_power_mw``  5.940             5.990             3.376             3.489
``internal_power_mw``       133.286           129.640           115.461           113.236
``switching_power_mw``      10.680            8.345             7.307             5.694
``leakage_power_mw``        2.808             4.060             2.511             3.532
Standard-cell power         32.430            27.703            20.681            17.865
Standard-cell leakage       0.230             1.482             0.190             1.212
==========================  ================  ================  ================  ================

The power targets of release 1.4 follow from these: standard-cell power at
the typical corner at most 85% (27.57 mW at two banks, 17.58 mW at one), and
standard-cell leakage at the slow corner at most 60% (0.889 mW and
0.727 mW).

Where the power goes
--------------------

Typical corner, two banks. Registers and clock gates are summed by unit; the
logic cells carry flat names after synthesis, so they are summed by kind.

=============================  =========  ==========  ============
Kind                           Instances  Total (mW)  Leakage (mW)
=============================  =========  ==========  ============
Registers                      21,057     18.260      0.083
Clock tree buffers             622        7.908       0.003
Logic                          51,448     4.142       0.112
Timing repair buffers          4,275      1.655       0.032
Clock gates                    510        0.227       0.000
Hold buffers                   4,530      0.143       0.000
Spare cells                    966        0.096       0.000
=============================  =========  ==========  ============

Over half of the standard-cell power is in registers, and nearly all of that
is the clock pin of registers that are clocked in every cycle. A register
behind one of the heap's node gates draws 0.09 uW, and an ungated one 1.3 to
2.0 uW whether or not it loads. The largest ungated groups, for each bank
unless named otherwise:

==========================================  =====  ==========  ===============
Register group                              Flops  Total (mW)  Per flop (uW)
==========================================  =====  ==========  ===============
Grant table entry keys                      1,024  1.39        1.36
Bank job stage registers                    337    0.65        1.94
Event counters (``u_config``, both banks)   384    0.54        1.42
SRAM level write words                      256    0.47        1.84
Grant table entry indices                   352    0.47        1.32
Tunnel-state write buffer words             312    0.42        1.36
SRAM level port words                       244    0.39        1.59
Flop level carried entries                  203    0.35        1.73
Flop level output entries                   203    0.31        1.53
Grant table entry profiles                  192    0.27        1.39
Flop level selects                          126    0.25        2.06
Insert queue words                          152    0.21        1.39
Tunnel-state write buffer indices           88     0.15        1.70
==========================================  =====  ==========  ===============

The derivative has the same groups with one bank (grant table keys 1.39 mW,
stage registers 0.67 mW, flop level selects 0.52 mW, event counters
0.27 mW).

The clock tree has 622 buffers (308 leaf buffers) for 21,057 registers and
510 clock gates at two banks, and 619 for 17,908 registers and 1,023 gates at
one. It draws 7.9 and 6.2 mW, mostly the switching of the leaf nets, which
every ungated register loads.

At the slow corner the leakage is almost all SLVT:

==================  =========  ===============  =======================
Block and Vt        Instances  Share (%)        Leakage at SS (mW, %)
==================  =========  ===============  =======================
Two banks, SLVT     17,807     21.6             1.226 (82.7)
Two banks, LVT      12,001     14.6             0.147 (9.9)
Two banks, RVT      52,634     63.8             0.109 (7.3)
One bank, SLVT      12,071     19.7             1.005 (82.9)
One bank, LVT       8,245      13.5             0.114 (9.4)
One bank, RVT       40,922     66.8             0.093 (7.6)
==================  =========  ===============  =======================

Of the SLVT leakage, 2,633 SLVT scan flops at two banks give 0.427 mW and
2,581 at one bank 0.420 mW, the rest is logic and repair buffers.

Ranking and levers
------------------

1. Clock gates on the ungated register groups that are written in few
   cycles: the grant table entries (2.1 mW a bank), the tunnel-state write
   buffer, the insert queue and the event counters come to about 6.7 mW at
   two banks and 3.4 mW at one, against the 4.9 and 3.1 mW that the targets
   need. Each gate also takes its registers off the leaf nets of the tree,
   and takes away the hold multiplexer of each enable register.
2. The pipeline registers (job stages, level write and port words, flop level
   outputs) hold a valid operation at most every other cycle and are next,
   if the first groups fall short.
3. Leakage: SLVT to LVT and LVT to RVT where the paths have slack, largest
   leakage first, scan flops included, since 40% of the SLVT leakage would
   have to go to meet the slow-corner target.
