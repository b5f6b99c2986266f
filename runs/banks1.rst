Testbench at one bank
=====================

This record is kept as run. The wrapper target that it describes was removed
when the testbench itself learned the bank count (runs record "Testbench of
the one-bank derivative").

``BANKS`` = 1 stays in the RTL as the accepted fallback, so the top-level
testbench was run once with it. The testbench instantiates the block without
parameters, which gives the default of two banks. ``make bench-banks1`` writes
a wrapper top into its build folder that instantiates ``esh_tb`` and sets
``BANKS`` of its block to 1 with a ``defparam``, and runs it through
``make sim`` with the workload run.

Command and result
------------------

On an export of commit 737ee9c (``git archive``), whose RTL and testbench are
those of commit 099ee60:

.. code-block:: text

   taskset -c 13 make bench-banks1 INTEGRATION_DIR=out

   run workload, clk period 0.869 ns
   BENCH FAIL: ports still not ready 2062 cycles after reset (seen ready bl 10 fb 10) (cycle 2078, 1807.4 ns)
   BENCH FAIL: write of 0140 answered with opcode 83 data 00200fff (cycle 2344, 2039.4 ns)
   BENCH FAIL: port 1 event waited 21 cycles (bound 20) (cycle 2367, 2058.9 ns)
   ... 17 more of the same, every 21 cycles
   FATAL: tb/esh_tb.sv:202: BENCH FAIL: stopped after 20 errors

The run ends in failure at cycle 2,724, after a second. The same wrapper with
``BANKS`` = 2 passes the workload run with 1,000 grants per 1,000 cycles,
exactly as ``make sim`` without it, so the wrapper changes nothing else.

Why it fails
------------

Every error is the one-bank behaviour that the interface specification
describes, checked by a testbench that is written for two banks.

==========================================  ==========================================
Error                                       Cause
==========================================  ==========================================
ports still not ready after the sweep,      ``bl1_ready`` and ``fb1_ready`` stay low
``bl0`` and ``fb0`` seen ready only         with one bank
write of 0x0140 answered with 0x83          0x0140 is profile 0 of bank 1, whose
                                            registers answer with an error
port 1 event waited 21 cycles, 18 times     odd tunnel IDs go to ``bl1``, which never
                                            becomes ready
==========================================  ==========================================

The run stops at its limit of 20 errors before the workload window opens, so
it checks neither bank 0 against the reference model nor the grant rate. The
rise of ``bl0_ready`` and ``fb0_ready`` after the 2,048-cycle sweep is the
one behaviour of the one-bank block that it did see.

What is verified at one bank
----------------------------

The RTL elaborates and simulates at ``BANKS`` = 1, and synthesis takes it.
``make synth BANKS=1 SYNTH_DIR=build/h_int/synth_banks1 SYNTH_THREADS=2`` at
commit 737ee9c took 53 s and gave the figures below, beside those of the
two-bank netlist of the same RTL (``make synth``, in ``build/synth``).

================================  ===============  ===============
Synthesis                         ``BANKS`` = 1    ``BANKS`` = 2
================================  ===============  ===============
cells                             52,663           72,313
registers                         17,907           21,057
area (um2, cells and macros)      20,092           22,877
estimated miss of the 869 ps      69 ps            74 ps
SLVT share                        0%               0%
================================  ===============  ===============

The two-bank netlist closed timing in the layout against a similar estimate,
but the one-bank netlist was never placed. Nothing of the one-bank block's
function is checked: a testbench that sends all tunnels to ``bl0`` and
``fb0`` and expects half the grant rate does not exist. Equivalence, layout
and sign-off were not run at ``BANKS`` = 1.
