Release 1.4 rebuild
===================

Release 1.4 was built once from a clean clone of commit b4c376c with an empty
``build/``, on a machine whose build cache was empty too. After ``make tech``
and the simulation cell models, the clone ran seven phases. Each whole
sign-off ran alone in its phase, because one takes most of the machine's
memory:

=====  ==============================================  ============================================
Phase  Main run                                        Beside it
=====  ==============================================  ============================================
1      ``make signoff SIGNOFF_FLAGS=--record``         ``make final gds``, ``make views`` and
                                                       ``make views-port-paths``, with
                                                       ``BLOCK=kedah_esh_b1``
2      ``make signoff SIGNOFF_FLAGS=--record``         ``make views``, ``make views-port-paths``,
       ``BLOCK=kedah_esh_b1``                          ``make baseline``, ``make clock-latency
                                                       supply-drop``
3      ``make metal-eco ECO=r1``, for both blocks      nothing
       side by side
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

The rebuild took 3 hours 35 minutes, from 23:33 to 03:09 UTC. ``make signoff``
includes the slow-corner power run (``make slow-power``) and the project's own
checks. The commits after b4c376c change records, documents, a script that
prints a table of the integration notes, and, in 98cda80, the ``ci`` recipe
and the lock of the ``r1`` frozen check, which no step of the rebuild runs,
and the testbench-time rows of ``signoff/pending``, whose keys the sign-off
command does not judge. The four record runs wrote the figures of
``runs/signoff.csv`` again, and ``git status`` in the clone showed no change
after any phase.

Both final DEFs are those of the working build's layouts of commit fd6a2df,
byte for byte (SHA-256):

====================  ================================================================
DEF                   SHA-256
====================  ================================================================
``kedah_esh``         ee15406828d3f8eaa680bf472d223a547fec1452b566688ff8217f8a88af1cf0
``kedah_esh_b1``      b4e42d4d43b84f6615cf45ff49f524aebc115c12f7356fe8f8ea1ce25460d39d
``kedah_esh`` r1      8bf4895e2c60e56a891813d5234fb697b31ace7e4834997bf8deab5f4f785595
``kedah_esh_b1`` r1   98321664d2aa38cc5f9901488b1213e1f73466b7d04c8c869cc094793ddf468d
====================  ================================================================

The working build's ``r1`` DEFs were not hashed, so only the base DEFs were
compared. The sign-off, slow-corner power, guard band, clock tree master,
SLVT, scan shift and E2 figures equal those of the working build's runs on
the same layouts (runs record "Power recovery"), and so do the ``r1``
figures (runs record "Rehearsal metal ECO r1"), the view check, the port
paths, the clock latency and the supply drop (integration notes, whose
figures were compared with the rebuild's outputs one by one). Only the
testbench times differ, since they follow the load beside them.

=============================================  ==============================================
Step                                           Result
=============================================  ==============================================
1, ``kedah_esh``, ``make signoff``             SIGNOFF PASS, 28 checks, record written,
                                               power goal met; slow-corner run 6 passed,
                                               leakage goal met; own checks 6 passed,
                                               2 failed (E2); 52 minutes from synthesis
1, ``kedah_esh_b1``, layout, views, port       pass; view check within 1.8 ps, port paths
paths                                          within 0.89 ps; 7, 9 and 25 minutes
2, ``kedah_esh_b1``, ``make signoff``          SIGNOFF PASS, 28 checks, record written,
                                               power goal met; slow-corner run 6 passed,
                                               leakage goal met; own checks 6 passed,
                                               2 failed (E2); 35 minutes from synthesis
2, ``kedah_esh``, views, port paths,           pass; view check within 1.1 ps, port paths
baseline, clock latency and drop               within 4.25 ps; 15, 38, under 1 and 9
                                               minutes
3, ``make metal-eco ECO=r1``, both blocks      pass; 6 and 5 spares taken, 15 and 17 nets
                                               rerouted, 0 router violations, slack as the
                                               base; 3 minutes each
4, ``kedah_esh``, ``r1`` sign-off              SIGNOFF PASS, 29 checks, frozen 6 of 6, cells
                                               0, 0, 0, 0, 13 nets rerouted, record
                                               written; 32 minutes
4, ``kedah_esh_b1``, baseline, clock latency   pass; 8 minutes
and drop
4, both ``r1`` scan shifts                     pass, 17 chains each
5, ``kedah_esh_b1``, ``r1`` sign-off           SIGNOFF PASS, 29 checks, frozen 6 of 6, cells
                                               0, 0, 0, 0, 15 nets rerouted, record
                                               written; 20 minutes
6, ``kedah_esh``, ``--release``                SIGNOFF PASS, 29 checks, record 17 of 17;
                                               27 minutes
7, ``kedah_esh_b1``, ``--release``             SIGNOFF PASS, 29 checks, record 17 of 17;
                                               18 minutes
=============================================  ==============================================

The testbench runs took 44 s (two banks) and 96 s (one bank) in the ``make
signoff`` runs, 44 s and 89 s in the ``r1`` sign-offs, and 50 s and 91 s in
the ``--release`` runs, against the 40 s aimed at. The sign-off command notes
this and passes. The two-bank figure is over the aim again: the working
build's runs took 37 s and 34 s, and the pending row for it, taken out at
b4c376c, was put back after the rebuild. Its key is the project's own, which
the sign-off command does not judge, so no rebuild result depends on it.

``make signoff`` ends with exit status 2 for both blocks, because the two E2
checks (``make rc-correlation`` and ``make endpoint-movement``) fail as the
listed misses that they are. Every other part of it passed.

The derivative's view check ran before its sign-off run, so it compared no
parasitics ("not compared, since no sign-off run is newer than the layout").
Not run in the rebuild: the unit testbenches, the four-state reset check,
``make equivalence``, ``make check-floorplan``, ``make check-spares`` and the
self-tests, which CI runs, and ``make views-port-paths-selftest``, which
neither runs. The sign-off command's own equivalence and gate-level checks
ran in every sign-off above. Excerpts of the runs are in
``runs/signoff_excerpt_release_1_4.txt``.
