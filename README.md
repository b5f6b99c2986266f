# KEDAH-ESH

KEDAH-ESH is the per-tunnel egress shaper of one 800 Gb/s egress pipe of the
VXLAN gateway. It keeps every backlogged tunnel in a pipelined binary min-heap
keyed on the time at which the tunnel may send next, and grants the earliest
eligible tunnel to the egress scheduler. Two heap banks share up to 4,094
tunnels by ID parity, each with seven heap levels in flops and four in
two-port SRAMs, and the block grants one tunnel per cycle. It is one flat
block, `kedah_esh`, on ASAP7 at 1.15 GHz with 20 SRAM macros.

![Routed layout](doc/images/layout.png)

The sign-off command passes on the routed layout (SIGNOFF PASS, whole run of
`make signoff` on the layout of commit 099ee60). The design is still **not signed off**
as a whole, because two of the project's own checks fail: the correlation of
global-route capacitance with extraction and the endpoint movement between
global route and sign-off (exit criterion E2). Both stand in
`signoff/pending` with their figures.

## Targets and results

Each figure names the run that gave it. "Sign-off" is the whole
`signoff run signoff/kedah_esh.toml` of `make signoff` at commit b433545, on
the layout that `make final gds` built at commit 099ee60 (the commits between
change no input of the layout); excerpts of its report are in
`runs/signoff_excerpt.txt`, and its main figures in `runs/signoff.csv`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, setup | 869 ps | worst slack +54.4 ps, all 36 slack items pass | sign-off |
| Hold, also at FF | 0 ps | worst slack +6.4 ps | sign-off |
| Ring clock | 250 MHz, asynchronous | met; crossings listed and checked | sign-off |
| Uncertainty | setup 25 ps, hold 8 ps | in the SDC; sdc check passes | sign-off |
| Port budgets | bl 390, fb 350, gnt 430, ring 1,600 ps | met at every corner | sign-off |
| Modes | func and shift | both timed; scan shift through all 17 chains passes | sign-off, `make scan-shift` |
| Guard bands | +70, +45, +25 ps after placement, clock tree, global route | +90.8, +51.8, +50.5 ps | 099ee60, `make final gds`, `make check-guard-bands` |
| Starting utilization | 62% | 61.9% at the floorplan, die 285.1 x 142.6 um | 099ee60, `make final gds` (floorplan stage) |
| SLVT share | at most 35% of instances | 20.0% in the final layout | 099ee60, `make check-vt-final` |
| Signal layers | M1 to M7, M8 and M9 power only | routing check passes, 0 router violations | sign-off |
| Static IR drop | 3% per rail | VDD 2.51%, VSS 2.43% at 178 mW | sign-off |
| Throughput | 1,000 grants per 1,000 cycles | 1,000 | sign-off (bench figure) |
| Testbench | every run passes; mutants 26 of 30 | 12 of 12 runs; 29 of 30 mutants, 18 of 20 in control logic | sign-off |
| Coverage | 90% of lines and branches | passes | sign-off |
| Size | about 80,000 cells, 20 macros | 72,293 cells synthesized, 20 macros | sign-off |
| DRC and LVS | no class beyond a stock block's | pass | sign-off |
| E2, capacitance | 90% of nets over 20 um within 10% | 60.9% (open) | 099ee60, `make rc-correlation`, runs record "Global-route capacitance against extraction" |
| E2, endpoint movement | worst 1,000 endpoints move under 25 ps | 2 move 25 ps or more, the most +25.3 ps (open) | 099ee60, `make endpoint-movement` with the SPEF of the sign-off run |
| E3, checkpoints | every guard band met | met | 099ee60, `make check-guard-bands` |

## Open items

- With the unit C fitted to extraction, 60.9% of the nets over 20 um are
  within 10%, against 90%. The remaining spread comes from each net's
  neighbours, which global routing does not see, so a table per layer cannot
  close it. Between global route and sign-off, 2 of the worst 1,000 setup
  endpoints still move by 25 ps or more (at most +25.3 ps, both towards more
  slack), behind long nets with few neighbours that the estimate puts high.
  A fitted unit C, the global router's own estimate options and a fitted via
  resistance were tried (runs record "Global-route capacitance against
  extraction").
- Two mutants of the "all" draw and two of the control draw survive (a write
  address of bank 0's tunnel-state write buffer, the bank frame of the
  outstanding-grant register, and a configuration busy compare). A scratch
  monitor saw the write buffer replace a tunnel's entry in none of the bench's
  runs, so no port-level check for the first was found.
- The IR drop is judged at the power sign-off measures (178 mW), in which the
  macro models' Liberty power and the specification's macro estimates add up.
  Each bump is taken as a 16 um pad on the M9 straps under it; the drop with a
  single feed point per bump was not measured on the final layout.
- The turned tunnel-state macro is routed with a run-time copy of its abstract
  whose M4 is clear for 0.2 um along the pin edge, as the technology setup
  document describes. The production memory abstract must give that clearance.
- The new bounded-wait rule of the bank (design review row 21) was checked by
  the testbench and by reasoning on the write buffer's occupancy, not by a
  formal proof.
- The interface specification bounds the ports' waits but not how long an
  eligible backlogged tunnel may wait for its grant. The testbench's liveness
  bounds for that are its own.
- `BANKS` = 1 synthesizes (50,505 cells) but is not verified at the top level.

## RTL freeze

The RTL was frozen at commit 015fa02. At freeze, synthesis (`make synth`)
gave 71,642 cells (sign-off's count, buffers and ties aside) and 22,802.5 um2
with the macros, of which 11,350.2 um2 are the 20 macros and 11,452.3 um2
standard cells. The outline at 62% utilization follows from these figures.
From there on an RTL change needs a reason from a report, a review or a
failing test, recorded in `runs/`.

One change followed, at commit 09c7b9e, for a testbench run that failed: a
backlog event could wait 21 cycles and more against the specified 20 (runs
record "Write room and the bounded wait", design review row 21). Synthesis
now gives 72,293 cells by sign-off's count and 22,876.6 um2 with the same
macros, and the outline at 62% grows from 284.6 x 142.3 um to
285.1 x 142.6 um.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macros/` holds our own models of the four SRAM macros |
| `tb/` | top-level testbench (`esh_tb`), reference model, four-state reset check, scan shift testbench, unit testbenches |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | technology setup and one layout script per stage, each saving a database and a DEF |
| `tools/` | the make include, synthesis script and hooks that name the tools, with their versions |
| `signoff/` | sign-off configuration, locked limits, open items |
| `scripts/` | own checks: floorplan and scan targets, SLVT share, guard bands, scan chains, RC correlation, endpoint movement; the bump feed points |
| `doc/` | specification, interface, design review, integration notes, technology setup |
| `runs/` | table of runs and a record of each run that decided something |

## Building and testing

The build needs the installed `signoff` command, which is the project's
sign-off, and the tools named in `tools/README.rst`, with OpenROAD,
Verilator, KLayout and ImageMagick (pictures only). `make` rebuilds every
result from a clean checkout into `build/`, which is never committed:
`make synth`, `make place`, `make final gds`, `make equivalence`. `make signoff`
rebuilds the layout to GDS and runs the whole sign-off and the project's own
checks: guard bands, scan shift, SLVT share, RC correlation and endpoint
movement. `make power-sources` writes the bump feed points of the sign-off
configuration from the power grid.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the lock, design, testbench, coverage and mutant checks of the
sign-off command, the four-state reset check, the full flow to GDS, the floorplan
and scan check, the check of the bump feed points against the power grid, the
early sign-off run on the placed design, the guard band and scan shift checks
with their self-tests, the self-test of the endpoint movement check, the
layout and timing checks of the sign-off command on the routed design, and the
equivalence of the routed netlist with the RTL. It ends with a count of the
parts that passed and failed.
