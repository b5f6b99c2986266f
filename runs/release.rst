Release rebuild
===============

Release 1.0 was built once from a clean clone with an empty ``build/`` (a
fresh folder, not the working build), with an empty ``HOME``, beside the
locked limits.

The clone first checked out commit a76f9ae and ran ``make signoff``, then
``make views``, ``make baseline``, ``make clock-latency`` and ``make
supply-drop``. Synthesis gave the same netlist as before (72,293 cells), and
the layout stages gave the same figures as the layout of commit 099ee60, down
to the router's 18 violations after detailed routing that the ECO stage
clears. The whole sign-off run gave SIGNOFF FAIL on one item:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 82 s
         bench/runs: 13 runs (at most 12)
   SIGNOFF FAIL kedah_esh (not signed off): 28 passed; failed: design

A thirteenth testbench run (``same_tunnel`` from an all-zeros start) had been
added to catch a mutant, and its check had been run with ``--only
bench,mutants``, which leaves the design check out. Commit 026ef7e takes the
run out again. It changes only ``design.json``, which no build step reads, so
the clone was moved to 026ef7e and ``make signoff`` ran again. Every layout
stage and the GDS were up to date by their content signatures, so the run
consisted of the whole sign-off and the project's own checks. ``make views``
and ``make baseline`` followed, and then ``signoff run
signoff/kedah_esh.toml --release`` once.

=====================================  ====================================
Step (commit)                          Result
=====================================  ====================================
``make signoff`` (a76f9ae)             sign-off FAIL on the design check
                                       only (13 testbench runs); own checks
                                       as below; 30 minutes from synthesis
views, baseline, clock latency and     pass; view check within 1.5 ps;
supply drop targets (a76f9ae)          figures as in the integration notes
``make signoff`` (026ef7e)             SIGNOFF PASS, 29 checks, record
                                       check 16 of 16; own checks 4 passed,
                                       2 failed; 29 minutes
``make views baseline`` (026ef7e)      pass
``signoff run --release`` (026ef7e)    SIGNOFF PASS, 29 checks, 21 minutes
=====================================  ====================================

.. code-block:: text

   SIGNOFF PASS kedah_esh: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   check_guard_bands: place_repair  setup     90.8 ps, guard band  70.0 ps, hold    22.4 ps  PASS
   check_guard_bands: cts           setup     51.8 ps, guard band  45.0 ps, hold     2.7 ps  PASS
   check_guard_bands: global_route  setup     50.5 ps, guard band  25.0 ps, hold     6.3 ps  PASS
   check_guard_bands: final         setup     40.7 ps, guard band   0.0 ps, hold     7.0 ps  PASS
   check_vt: 83311 cells, RVT 55164, LVT 11515, SLVT 16632 (20.0%, limit 35%)
   within 10%: 60.9% (need 90%)
   moves of 25 ps or more: 2
       +25.3     79.9 ->   105.2  u_bank0.u_tunnel_state.g_macro[0].u_ram.u_macro/addr_in[9]
       +25.2     72.6 ->    97.8  u_bank0.u_backlog_in.event_data[2]$_DFFE_PP_/D

Every layout figure equals that of commit 099ee60 (the run table's rows),
and so do the sign-off figures: setup +54.4 ps, hold +6.4 ps, static drop
2.51% and 2.43% at 178.3 mW. The mutant check caught 29 of 30 in the "all"
draw and 19 of 20 in the control draw (111 is now caught by the ``config``
run's bound on configuration latency; 28 and 98 survive). The release run of
the command passed with the same figures. It does not judge the project's own
checks, so E2 stays open in ``signoff/pending``.

The release rebuild ran outside CI. CI on commit 18e3add, the first commit
after the release (records only), ran separately on a clean clone with an
empty ``HOME``: 20 parts passed, none failed, in 28.7 minutes.
