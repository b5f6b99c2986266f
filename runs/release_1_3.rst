Release 1.3 rebuild
===================

Release 1.3 was built once from a clean clone of commit cf6e3bd with an empty
``build/`` (a fresh folder, not the working build). After ``make tech`` and
the simulation cell models, the clone ran seven phases. Each whole sign-off
ran alone in its phase, because one takes most of the machine's memory:

=====  ==============================================  ============================================
Phase  Main run                                        Beside it
=====  ==============================================  ============================================
1      ``make signoff SIGNOFF_FLAGS=--record``         ``make final gds``, ``make views`` and
                                                       ``make views-port-paths``, with
                                                       ``BLOCK=kedah_esh_b1``
2      ``make signoff SIGNOFF_FLAGS=--record``         ``make views``, ``make views-port-paths``,
       ``BLOCK=kedah_esh_b1``                          ``make baseline``, ``make clock-latency
                                                       supply-drop``
3      ``make metal-eco ECO=r1``, for each block       nothing
4      ``make metal-eco-signoff ECO=r1                 ``make baseline`` and ``make clock-latency
       SIGNOFF_FLAGS=--record``                        supply-drop`` with ``BLOCK=kedah_esh_b1``,
                                                       ``make metal-eco-scan-shift ECO=r1`` for
                                                       each block
5      the same with ``BLOCK=kedah_esh_b1``            nothing
6      ``signoff run signoff/kedah_esh.toml            nothing
       --release``
7      ``signoff run signoff/kedah_esh_b1.toml         nothing
       --release``
=====  ==============================================  ============================================

Between phases 2 and 3 the clone waited for 40 minutes while CI ran on
another clean clone of the same commit (runs record "CI memory with both
blocks' layout checks"), beside the last runs of phase 2. No commit after
cf6e3bd changes a file that a build step reads.

Both final DEFs are those of the working build's layouts with spare cells,
byte for byte, and so are both ``r1`` DEFs (SHA-256):

====================  ================================================================
DEF                   SHA-256
====================  ================================================================
``kedah_esh``         db0bf454c92628d654ba4522c77e68a8e494daae5d6fca9e382984a1d8ed213c
``kedah_esh_b1``      91faaa5c40567fa8a4e7b197e13b83f2092cab55e06e03ae92438ac4f4c33519
``kedah_esh`` r1      940aab94815257809b4d472edfa42ae04e22e929f1201636d80721edb4ee68c6
``kedah_esh_b1`` r1   7bae3639b574130175412208dba2bdca7e21c88763756d8e85da707d45c174d8
====================  ================================================================

The sign-off, guard band, SLVT, E2, view check, port path and ECO figures
equal those of the working build's runs on the same layouts, but for the
testbench times, which follow the load beside them. The clock latency and
the supply drop had not been measured on these layouts before.



=============================================  ==============================================
Step                                           Result
=============================================  ==============================================
1, ``kedah_esh``, ``make signoff``             SIGNOFF PASS, 28 checks, record written; own
                                               checks 4 passed, 2 failed (E2); 46 minutes
                                               from synthesis
1, ``kedah_esh_b1``, layout, views, port       pass; view check within 2.0 ps, port paths
paths                                          within 1.26 ps; 5, 10 and 27 minutes
2, ``kedah_esh_b1``, ``make signoff``          SIGNOFF PASS, 28 checks, record written; own
                                               checks 4 passed, 2 failed (E2); 27 minutes
2, ``kedah_esh``, views, port paths,           pass; view check within 1.0 ps, port paths
baseline, clock latency and drop               within 1.13 ps; 16, 47, under 1 and 10
                                               minutes
3, ``make metal-eco ECO=r1``, both blocks      pass; 6 and 5 spares taken, 15 and 17 nets
                                               rerouted, 0 router violations, slack as the
                                               base; 3 and 2 minutes
4, ``kedah_esh``, ``r1`` sign-off              SIGNOFF PASS, 29 checks, frozen 6 of 6, cells
                                               0, 0, 0, 0, record written; 33 minutes
4, ``kedah_esh_b1``, baseline, clock latency   pass; 7 minutes
and drop
4, both ``r1`` scan shifts                     pass, 17 chains each
5, ``kedah_esh_b1``, ``r1`` sign-off           SIGNOFF PASS, 29 checks, frozen 6 of 6, cells
                                               0, 0, 0, 0, record written; 19 minutes
6, ``kedah_esh``, ``--release``                SIGNOFF PASS, 29 checks, record 16 of 16;
                                               29 minutes
7, ``kedah_esh_b1``, ``--release``             SIGNOFF PASS, 29 checks, record 16 of 16;
                                               17 minutes
=============================================  ==============================================

.. code-block:: text

   SIGNOFF PASS kedah_esh: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   check_guard_bands: global_route  setup     28.4 ps, guard band  25.0 ps, hold     7.3 ps  PASS
   check_vt: 83408 cells, RVT 53600, LVT 12001, SLVT 17807 (21.3%, limit 35%)
   scan shift: PASS, 17 chains, 1437 bits each
   within 10%: 68.9% (need 90%)
   moves of 25 ps or more: 49

   SIGNOFF PASS kedah_esh_b1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   check_guard_bands: global_route  setup     35.9 ps, guard band  25.0 ps, hold     6.7 ps  PASS
   check_vt: 62064 cells, RVT 41748, LVT 8245, SLVT 12071 (19.4%, limit 35%)
   scan shift: PASS, 17 chains, 1239 bits each
   within 10%: 69.5% (need 90%)
   moves of 25 ps or more: 45

   SIGNOFF PASS kedah_esh_r1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kedah_esh_b1_r1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   signoff run signoff/kedah_esh.toml --release
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kedah_esh: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/kedah_esh_b1.toml --release
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kedah_esh_b1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check of each ``make signoff`` and of each ``r1`` sign-off wrote
that run's rows of ``runs/signoff.csv`` and so compared nothing. The rows
came out as those already committed, so the file did not change. The
``--release`` runs compared their figures with those rows.

Both blocks' testbench runs took longer than in the working build, with
other runs sharing the machine: 44 s against 37 s for the two-bank block in
phase 1, and 87 s against 58 s for the derivative in phase 2. In the ``r1``
sign-offs they took 32 s and 75 s. The aim is 40 s for each block, and both
blocks now have a pending row for it.

Not run in the rebuild: gate-level simulation outside the sign-off command,
the self-tests of the project's checks (CI runs them), and ``make
metal-eco-selftest``.
