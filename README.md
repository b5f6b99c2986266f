# KEDAH-ESH

KEDAH-ESH is the per-tunnel egress shaper of one 800 Gb/s egress pipe of the
VXLAN gateway. It keeps every backlogged tunnel in a pipelined binary min-heap
keyed on the time at which the tunnel may send next, and grants the earliest
eligible tunnel to the egress scheduler. Two heap banks share up to 4,094
tunnels by ID parity, each with seven heap levels in flops and four in
two-port SRAMs, and the block grants one tunnel per cycle. It is one flat
block, `kedah_esh`, on ASAP7 at 1.15 GHz with 20 SRAM macros.

![Placed design](doc/images/placement.png)

The design is **not signed off**. The RTL, testbench and layout are at full
size, the flow reaches placement with the guard band met and routes cleanly in
a trial, and the open items are listed below and in `signoff/pending`.

## Targets and results

Each figure names the run that gave it: the commit and the command.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner (SS, 0.63 V, 100 C, 5% OCV) | 869 ps | placed WNS +108 ps, TNS 0 (ideal clocks) | b42f9c3, `make place PNR_THREADS=4` |
| Placement guard band | +70 ps | +108 ps | same |
| Clock tree and global route guard bands | +45 ps, +25 ps | not run yet | |
| Hold at the fast corner | 0 ps | not run yet (+23 ps at SS after placement) | b42f9c3, `make place` |
| Ring clock | 250 MHz, asynchronous | constrained, met at placement | same |
| Port budgets | bl 390, fb 350, gnt 430, ring 1,600 ps | in the SDC; sdc, constrained and exceptions checks pass | b42f9c3, `make ci-early` |
| Starting utilization | 62% | 61.8% at the floorplan, 64.3% placed | b42f9c3, `make place` |
| SLVT share | at most 35% of instances | 18.0% after placement repair | b42f9c3, `make place` |
| Signal layers | M1 to M7 | routing trial on M1 to M7, 0 router violations | b42f9c3, `make route-trial` |
| Size | about 80,000 cells, 20 macros | 69,884 cells, 22,647 um2 with macros, 20 macros | 205fded, `make synth` |
| Throughput | 1,000 grants per 1,000 cycles | 996 (worst 1,000-cycle window 965) | b42f9c3, `signoff run signoff/kedah_esh.toml --only lock,design,bench,goals` |
| Static IR drop | 3% per rail | not run yet | |
| Global-route against extracted capacitance (E2) | 90% of nets over 20 um within 10% | 57% on a trial route before the clock tree | 6af266f, `scripts/rc_correlate.py` |
| Sign-off (E1) | SIGNOFF PASS | function checks OPEN, early checks PARTIAL; whole run not made yet | b42f9c3, `make ci` |

## Open items

- Throughput with many tunnels of equal charge moving in lockstep is 996, not
  1,000. Equal keys leave the heap out of arrival order, so a bank's root is
  then often a tunnel that still waits for its feedback, which costs a
  remove-top and a re-insert. With distinct charges the same RTL gives 1,000.
  The design review lists it with its case.
- The clock tree, routing, GDS and the whole sign-off run are not part of the
  flow yet.
- The turned tunnel-state macro is routed with a run-time copy of its abstract
  whose M4 is clear for 0.2 um along the pin edge, as the technology setup
  document describes. The production memory abstract must give that clearance.
- `BANKS` = 1 synthesizes (50,505 cells) but is not verified at the top level.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macros/` holds our own models of the four SRAM macros |
| `tb/` | top-level testbench (`esh_tb`), reference model, four-state reset check, unit testbenches |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | technology setup and one layout script per stage, each saving a database and a DEF |
| `tools/` | the make include, synthesis script and hooks that name the tools, with their versions |
| `signoff/` | sign-off configuration, locked limits, open items |
| `scripts/` | own checks: floorplan and scan targets, SLVT share, RC correlation |
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), review table, integration notes, technology setup |
| `runs/` | table of runs and a record of each run that decided something |

## Building and testing

The build needs the installed `signoff` command, which is the project's
sign-off, and the tools named in `tools/README.rst`, with OpenROAD, Verilator
and KLayout. `make` runs from a clean checkout: `make synth`, `make place`,
`make route-trial`, `make eqcheck`, `make layout-picture` (needs ImageMagick).
`build/` holds every result and is never committed.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the lock, design and testbench checks of the sign-off command, the
four-state reset check, synthesis and placement at full size, the floorplan
and scan check with its self-test, and the early sign-off run on the placed
design, and ends with a count of the parts that passed and failed.
