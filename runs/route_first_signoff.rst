First routed layout and whole sign-off
======================================

The placed design of commit b42f9c3 (SLVT freed in placement repair) went
through the new back half of the flow: clock tree, global route, detailed
route, post-route ECO, fill, final views and the GDS merge
(``make final gds`` with ``flow/route.mk``, 6 threads). The GDS, the final DEF
and the synthesized netlist were then given to one whole sign-off run.

Stages
------

Setup is at the slow corner with the SDC's derates and uncertainty, hold at the
fast corner. Placement and clock tree figures use placement estimates, global
and detailed route the global-route estimate, and the ECO and final stages
extraction with the kit's rules.

==============  ======  =====  ======  ========  =====  =========  =======
Stage           WNS     TNS    Hold    Overflow  DRC    Instances  Time
==============  ======  =====  ======  ========  =====  =========  =======
place_repair    +108.3  0      +23.3   n/a       n/a    80,572     14 s
cts             +63.9   0      +2.7    n/a       n/a    82,151     21 s
global_route    +73.2   0      +6.6    0         n/a    85,046     16 s
detailed_route  +73.2   0      +6.0    0         0      85,046     51 s
eco             +70.0   0      +7.7    0         0      85,417     17 s
final           +70.0   0      +7.7    0         0      535,713    10 s
gds             n/a     n/a    n/a     n/a       n/a    n/a        93 s
==============  ======  =====  ======  ========  =====  =========  =======

The placement hold figure is at the slow corner. Every checkpoint meets its
guard band (70, 45 and 25 ps). The ECO found nothing to repair on extracted
wires but padded 442 endpoints that met hold narrowly, with 371 buffers, and
rerouted the 793 nets that they touched. SLVT cells stay at 17% of instances.
Fill placed 450,296 filler cells. The clock tree of ``clk`` has 20,850 sinks
on 678 buffers (insertion 277 to 306 ps at placement), and every SRAM clock pin
sits on a leaf of the register tree within its depth range.

A first clock tree run disconnected the SRAM clock pins and hung each on the
nearest register leaf net after the build. The leaf buffer then drove 124 fF,
the macros were clocked 190 ps late, and repair ended at -40 ps with 3,811 hold
buffers. The tree builder's own handling of the macro pins gave +64 ps and
about 250 hold buffers, so the stage keeps that and checks the depth.

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  drc          3 of 4 items passed
         fail rule/M6.W.2: 293 of 'Max. vertical width of M6 : 640nm' at (49.98, 13.88) ...
   figures: setup_slack_ns=0.076597 hold_slack_ns=0.007719 clock_slew_ps=54.2 clock_skew_ns=0.031

Sign-off read +76.6 ps of setup and +7.7 ps of hold, 3 ps above the ECO's
own figure. The worst clock-pin slew at the typical corner is 54.2 ps against
the 60 ps limit. The power and IR checks did not run, because the workload
test fails on the routed netlist as it does on the synthesized one (gatesim,
"no response to write of 0100"), so the drop at the bump sites is unchecked.

The M6.W.2 markers sit where the M5 straps cross the 1.6 um M8 straps. The
stacked M5 to M8 via draws a 0.12 x 1.6 um pad on M6, whose vertical extent
breaks the 640 nm limit of a horizontal M6 shape. With ``-max_rows 4`` on that
connection the pad is 0.37 um tall. A scratch run of the whole flow with that
change routed with no violations (final +39.1 ps, hold +7.3 ps), and the DRC
check of sign-off then passed on the same windows:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 353 s
         note: 45472 markers lie in 13 rules that stock blocks break too, and are not judged

A second draw of 87 windows (``--seed 7``) passed as well. The change belongs
to the power grid script and is not in this run's layout.

The RC correlation on the detailed route gave 57.3% of 7,277 nets over 20 um
within 10% of extraction (median +4.7%). The fit lowers M5 and M7 to 0.116 and
0.111 fF/um from 0.167 and 0.202 in the committed table.

Not checked
-----------

IR drop and power (workload fails on the netlist). As a rough stand-in, the
layout tool's own grid analysis with default activity at the typical corner
put 269 mW on the block (115 mW of it in the macros' Liberty views) and read a
worst drop of 21.8% on VDD and 22.7% on VSS from the same bump sites, with an
average of 2.9% and 3.7%. That is far over the 3% target and needs the
workload's activity before any change to the grid. DRC read 87 of the die's
435 windows. The crossings, coverage, mutants and bench failures of the same
run are not layout items.
