Spare cells and revision tie cells
==================================

Both blocks now carry spare cells for a metal-only change, and the tie cells
of the ID's metal revision field are kept and placed in pairs. The spares
stage runs between the power grid and the scan swap, so every later stage
places and routes around the spares. It writes ``spares.csv`` beside its
database, and the floorplan check holds the placed and the final layout to
that list (``make check-floorplan``, ``make check-spares``). The cluster and
the lattice are described in the design specification, section "Spare
cells".

Lattice
-------

Cluster centres lie on a 19 um lattice from 9.5 um inside the core's lower
left corner, in both blocks. We first tried 20 um, which gave the two-bank
block only 55 clusters, because the sites that fall on a macro or its halo
are lost. With 19 um each cluster stands for about 390 um2 of rows. In the
root region (``spare_root_region``, the strip between the tunnel-state
macros where the placement puts the roots and the merge) only every second
column keeps its cluster. No site had to be dropped for want of room: a site
on a tap cell or a row end moves along its rows to the nearest fit.

==============================================  =============  ================
Figure                                          ``kedah_esh``  ``kedah_esh_b1``
==============================================  =============  ================
Lattice sites                                   105            98
Sites over a macro, its halo or a channel       29             37
Sites left out in the root region               7              2
Clusters                                        69             59
Spare cells                                     966            826
Spare area (um2)                                106.6          91.2
Rows for each cluster (um2)                     389.4          379.2
Utilization at the floorplan, without spares    61.72%         61.64%
Utilization at the floorplan, with spares       61.99%         61.90%
==============================================  =============  ================

Utilization is counted as the floorplan stage counts it: cells with each
register at its scan flop's size, and macros, over the core. The figures are
those of the 1.3 netlists (runs record "Metal revision field").

Revision tie cells
------------------

The floorplan stage marks the 16 tie cells of ``u_revision`` and the eight bit
nets ``dont_touch``. After the first legalization, place repair moves each
bit's open tie cell to abut the one that drives the bit and fixes both. In
both blocks each driving cell kept its place and its partner found a free
site beside it:

.. code-block:: text

   revision ties: u_config.u_revision.g_bit\[0\].u_tie_high at (157.410, 44.280) um, moved 0.000 um, u_config.u_revision.g_bit\[0\].u_tie_low beside it
   revision ties: u_core.u_config.u_revision.g_bit\[7\].u_tie_low at (52.056, 20.250) um, moved 0.000 um, u_core.u_config.u_revision.g_bit\[7\].u_tie_high beside it

The eight pairs stand within 5 um of each other near the ID read logic, at
about (156, 43) um in the two-bank block and (52, 22) um in the derivative.
In both final databases all 16 cells are still fixed and ``dont_touch``.

Checkpoint slack
----------------

Setup slack at each checkpoint in ps, slow corner, with the global placement
seed of the flow (1) and with seed 2. "Without spares" is main at commit
eb03735, which has the 1.3 RTL, built in a separate folder. Seed 2 was set
by hand in scratch copies of the global placement script.

==========================================  ======================  ======================
Run                                         ``kedah_esh``           ``kedah_esh_b1``
==========================================  ======================  ======================
Guard bands                                 +70 / +45 / +25         +70 / +45 / +25
Release 1.2 (27e5d07)                       +90.8 / +57.7 / +26.1   +90.3 / +61.4 / +31.1
1.3 RTL without spares, seed 1              +90.9 / +55.9 / +34.3   +89.9 / +64.5 / +53.4
1.3 RTL without spares, seed 2              +87.5 / +57.0 / +25.6   +94.4 / +58.9 / +33.3
Spares (025f797), seed 1                    +88.6 / +49.4 / +28.4   +91.4 / +68.3 / +35.9
Spares, seed 2                              +90.5 / +58.7 / +33.0   +93.1 / +55.5 / +46.3
==========================================  ======================  ======================

Every run holds every guard band. With spares the final stage gives +43.1 ps
(hold +5.8 ps) in the two-bank block and +39.8 ps (hold +5.2 ps) in the
derivative, against +17.7 and +43.6 ps in release 1.2. Sign-off's slack
check on the final layouts gives setup +49.7 ps and hold +5.4 ps in the
two-bank block and +46.6 and +4.4 ps in the derivative (release 1.2: +32.9
and +4.2 ps, +53.0 and +6.1 ps). Global route overflow was 0 in every run,
since the router stops on any overflow.

The spares move the checkpoints by less than the seed does. The derivative's
global-route slack fell from +53.4 to +35.9 ps with seed 1, but without
spares seed 2 alone gives +33.3 ps, and with spares seed 2 gives +46.3 ps.
Averaged over both seeds the global-route slack is +30.0 ps without spares
and +30.7 ps with them in the two-bank block, and +43.4 and +41.1 ps in the
derivative. We read the worst paths at global route to see whether any
spare stands on them:

- ``kedah_esh``, +28.4 ps: bank 0's root, from a level 1 register
  (``g_node_register[1].entry_q[1]``) to ``g_node_register[0].entry_q[10]``,
  along the rows at y = 54 to 59 um from x = 106 to 207 um, with a 45.6 um
  net from an ``AO32x1`` between the two levels. The nearest clusters stand
  on the lattice row at y = 48.6 um, 5 um and more below its cells.
- ``kedah_esh_b1``, +35.9 ps: from ``u_tunnel_state.job_index_q[3]`` to
  ``u_bank0.stage[2][72]``, along y = 22 to 28 um from x = 127 to 69 um.
  Clusters 3_1, 5_1 and 6_1 stand 2 to 8 um from its cells, on the lattice
  row at y = 29.6 um, not on its rows. Without spares the same cells stood
  within about 10 um of where they stand now, but earlier checkpoints had
  sized the path up (``AO221x2``, an ``SDFHx4`` endpoint) and it ended at
  +73.4 ps. Each checkpoint repairs only the paths under its guard band, so
  which paths end near the band changes from run to run.

No cluster stands on the rows of a worst path, and the difference between
runs with and without spares is within the seed's spread, so the lattice
sites were left where they are.

Spares through the flow
-----------------------

``make check-spares`` compares the final DEF with ``spares.csv``: all 966
and 826 spare cells keep their master, place and orientation, all fixed, and
every gate input is still on its cluster's tie-low net with its output open.
In the final databases all spares but the flops are ``dont_touch`` (897 of
966 and 767 of 826), and every tie-low net still has its 23 loads. The spare
flops are in the chains (21,126 scan registers in the two-bank block, 17,967
in the derivative, all in chains) and on leaves of the clock tree, with clock
arrivals within those of the other registers of
``clk`` (late arrival, slow corner, final layout with its SPEF):

================  ================  ================  ====================
Block             Registers         Spare flops (ps)  Other registers (ps)
================  ================  ================  ====================
``kedah_esh``     69 and 20,850     292.8 to 304.7    291.3 to 316.0
``kedah_esh_b1``  59 and 17,701     253.1 to 281.6    252.1 to 285.9
================  ================  ================  ====================

Checks run
----------

On the layouts of the seed 1 rows above. The sign-off runs used ``--only``
with the checks named, and both slack runs passed every item. The rehearsal
ECO r1 took its gates and flop from the spares of both blocks and left setup
and hold as they were. The
self-test's bad floorplan must show each fault of the spares and the
revision pairs among its misses.

==========================================  ============================  ============================
Check                                       ``kedah_esh``                 ``kedah_esh_b1``
==========================================  ============================  ============================
``make check-floorplan``                    256 held                      239 held
``make check-spares``                       256 held                      239 held
``make check-floorplan-selftest``           rejected, each fault found    rejected, each fault found
``make check-guard-bands``                  PASS                          PASS
``make scan-shift``                         PASS, 17 chains               PASS, 17 chains
``make equivalence`` of ``final.v``         EQUIVALENT                    EQUIVALENT
``make metal-eco-selftest``                 both faulty patches rejected  not run
``make ci-metal-eco`` (rehearsal ECO r1)    frozen passes, 6 spares used  frozen passes, 5 spares used
``make ci-early``                           5 of 5 pass                   not run
sign-off size, structure, equiv, placement  pass                          pass
sign-off slack, electrical                  setup +49.7 ps, hold +5.4 ps  setup +46.6 ps, hold +4.4 ps
==========================================  ============================  ============================

Not run: the whole sign-off of either block and the checks that the table
leaves out (gatesim, rtl, crossings, routing, DRC, LVS, IR drop and the
others), ``make ci``, the hand-off views, the RC correlation and endpoint
movement (E2), and the sign-off record. The seed 2 runs and the runs without
spares were taken to global route only.
