Release 1.2 rebuild
===================

Release 1.2 was built once from a clean clone of commit 27e5d07 with an empty
``build/`` (a fresh folder, not the working build). After ``make tech`` and
the simulation cell models, the clone ran four phases, each block's whole
sign-off alone in its phase, because one takes most of the machine's memory:

=====  ==============================================  ============================================
Phase  Main run                                        Beside it
=====  ==============================================  ============================================
1      ``make signoff SIGNOFF_FLAGS=--record``         ``make final gds``, then ``make views
                                                       clock-latency``, with
                                                       ``BLOCK=kedah_esh_b1``
2      ``make signoff SIGNOFF_FLAGS=--record``         ``make views``, ``make baseline``, ``make
       ``BLOCK=kedah_esh_b1``                          clock-latency supply-drop``
3      ``signoff run signoff/kedah_esh.toml            ``make supply-drop`` and ``make baseline``,
       --release``                                     with ``BLOCK=kedah_esh_b1``
4      ``signoff run signoff/kedah_esh_b1.toml         nothing
       --release``
=====  ==============================================  ============================================

No commit after 27e5d07 changes a file that a build step reads.

The two-bank block's final DEF has the SHA-256 of release 1.1's,
2570ae4491729665a45374f407dc06c06f4c30c537c617bd4a6f9883f538cca4, so the
changed stage scripts build the same layout. The derivative's final DEF
(012715c6399c882b0e7c0d0505f7a5b5f0c769b255d248be774bedd568cbedd3) equals
that of an earlier run of the same files in the working build.

=====================================  =============================================
Step                                   Result
=====================================  =============================================
1, ``kedah_esh``, ``make signoff``     SIGNOFF PASS, 28 checks, record written; own
                                       checks 4 passed, 2 failed (E2); 36 minutes
                                       from synthesis
1, ``kedah_esh_b1``, layout and views  pass; view check within 2.1 ps, both SDCs
                                       read with no fault; 4 and 14 minutes
2, ``kedah_esh_b1``, ``make signoff``  SIGNOFF PASS, 28 checks, record written; own
                                       checks 4 passed, 2 failed (E2); 31 minutes
2, ``kedah_esh``, views and more       views, baseline, clock latency and drop pass;
                                       view check within 1.6 ps; 13, 1 and 9 minutes
3, ``kedah_esh_b1``, drop, baseline    pass; 4 minutes and under 1
3, ``kedah_esh``, ``--release``        SIGNOFF PASS, 29 checks; 24 minutes
4, ``kedah_esh_b1``, ``--release``     SIGNOFF PASS, 29 checks; 23 minutes
=====================================  =============================================

.. code-block:: text

   SIGNOFF PASS kedah_esh: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   check_guard_bands: global_route  setup     26.1 ps, guard band  25.0 ps, hold     6.8 ps  PASS
   check_vt: 82622 cells, RVT 53940, LVT 12073, SLVT 16609 (20.1%, limit 35%)
   within 10%: 70.2% (need 90%)
   moves of 25 ps or more: 60

   SIGNOFF PASS kedah_esh_b1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   check_guard_bands: place_repair  setup     90.3 ps, guard band  70.0 ps, hold    25.3 ps  PASS
   check_guard_bands: cts           setup     61.4 ps, guard band  45.0 ps, hold     2.9 ps  PASS
   check_guard_bands: global_route  setup     31.1 ps, guard band  25.0 ps, hold     6.6 ps  PASS
   check_guard_bands: final         setup     43.6 ps, guard band   0.0 ps, hold     6.5 ps  PASS
   scan shift: PASS, 17 chains, 1235 bits each
   check_vt: 59976 cells, RVT 40357, LVT 8455, SLVT 11164 (18.6%, limit 35%)
   within 10%: 68.0% (need 90%)
   moves of 25 ps or more: 61

The two-bank block's figures are those of release 1.1 throughout: setup
+32.9 ps, hold +4.2 ps, guard bands +90.8, +57.7 and +26.1 ps, and the same
E2 figures. Its power reads 178.22 mW against 178.24 mW, because the
testbench changed around the workload run, and the drop moves by under 0.01
points. The derivative's sign-off gives setup +53.0 ps, hold +6.1 ps, static
drop 1.89% (VDD) and 2.55% (VSS) at 154.3 mW, 0 router violations, 28 of 30
mutants in the all draw and 20 of 20 in the control draw, and 500 grants per
1,000 cycles. Its E2 figures are in the correlation record, section "One-bank
derivative with the two-bank fit". The record check of each ``make signoff``
wrote that block's rows of ``runs/signoff.csv`` and so compared nothing.

After the release commit, ``signoff/pending`` gained the derivative's rows
for its E2 figures and its testbench time. These are keys of the project's
own checks, which the sign-off command prints and does not judge.

CI ran on a clean clone of commit 867ebdd with an empty HOME before the
release: both blocks' parts passed in 17.9 minutes, at a peak of 40 GB of
memory in 20-second samples. The two commits between it and the release
remove the old wrapper target of the one-bank testbench and change the
design specification.

Not run in the rebuild: gate-level simulation outside the sign-off command,
and the port-path comparison of the hand-off constraints with sign-off on
either block's 1.2 layout.
