# KEDAH-ESH

KEDAH-ESH is the per-tunnel egress shaper of one 800 Gb/s egress pipe of the
VXLAN gateway. It keeps every backlogged tunnel in a pipelined binary min-heap
keyed on the time at which the tunnel may send next, and grants the earliest
eligible tunnel to the egress scheduler. Two heap banks share up to 4,094
tunnels by ID parity, each with seven heap levels in flops and four in
two-port SRAMs, and the block grants one tunnel per cycle. It is one flat
block, `kedah_esh`, on ASAP7 at 1.15 GHz with 20 SRAM macros. A one-bank
derivative, `kedah_esh_b1`, built from the same RTL and flow, keeps all 4,094
tunnels in one bank of twelve levels with 18 macros, for a pipe that needs
half the grant rate.

![Routed layout](doc/images/layout.png)

The last release is 1.5 (commit eb65492, `doc/release.rst`). It mends three
defects of release 1.4 against the interface specification and times a
budget that no check judged: backlog reads that waited longer than 8 frames
when feedback or a configuration access held slot B, the last FIFO place
going to the bank with the later roots when the scheduler takes a grant every
second cycle, a ring reset with the core clock stopped that answered the next
request with the old request's data, and the 4 ns shift-mode budget of
`scan_en`. The interface and design specifications were corrected where
they were false or silent. Both blocks were laid out again from synthesis and
pass the
sign-off command with their power goals met (runs record "Bounded waits, last
FIFO place, ring reset and scan_en"). The rehearsal metal ECO `r1` patches
the release 1.4 netlists and runs at release 1.4 (commit b4c376c) only.

## Targets and results

"Sign-off" is the whole `signoff run signoff/BLOCK.toml` of `make signoff
SIGNOFF_FLAGS=--record` in the working build, on the files of commit 6190126
for `kedah_esh` and 07d14bc for `kedah_esh_b1`, which wrote its main figures
to `runs/signoff.csv`. Up to the release commit eb65492, the later commits
change no file that a layout reads but the post-route repair of 07d14bc,
which builds the two-bank final DEF byte for byte the same. "Flow" and a `make` target name
the other parts of that run, or the target of that name on the same layout.
Release 1.4's figures, where they changed, are in brackets.

| Target | Specification | `kedah_esh` | `kedah_esh_b1` | Run |
|---|---|---|---|---|
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks | sign-off |
| Core clock, SS 0.63 V 100 C, 5% OCV, setup | 869 ps | worst slack +22.7 ps [+26.8] | +28.4 ps [+26.8] | sign-off |
| Hold, also at FF | 0 ps | +5.8 ps [+6.3] | +6.2 ps [+5.1] | sign-off |
| Port budgets, ring clock, uncertainty, modes | as specified | met at every corner, crossings checked, both modes timed, `scan_en` timed in shift mode | the same | sign-off |
| Standard-cell power, TT, sign-off's workload | at most 85% of release 1.3 | 23.65 mW, 72.9% [23.21 mW] | 15.91 mW, 77.0% [16.42 mW] | sign-off (goal `cell_power_mw`) |
| Standard-cell leakage, SS | at most 60% of release 1.3 | 0.652 mW, 44.0% [0.556 mW] | 0.520 mW, 42.9% [0.524 mW] | `make slow-power` (goal `cell_leakage_mw`) |
| Block power, TT | reported | 169.0 mW, of which 145.3 mW macros [168.5 mW] | 149.5 mW, of which 133.6 mW macros [150.0 mW] | sign-off |
| Guard bands (E3) | +70, +45, +25 ps after placement, clock tree, global route | +89.1, +61.0, +25.1 ps [+86.7, +61.9, +25.2] | +89.0, +63.2, +25.1 ps [+89.7, +65.2, +25.2] | flow, `make check-guard-bands` |
| SLVT share | at most 35% of instances | 5.0% [4.4%] | 4.9% [5.6%] | flow, `make check-vt-final` |
| Static IR drop | 3% per rail | 2.50% at 169.0 mW [2.28%] | 2.55% at 149.5 mW [2.54%] | sign-off |
| Signal layers, DRC, LVS | M1 to M7; no class beyond a stock block's | 0 router violations; pass | 0 router violations; pass | sign-off |
| Throughput | 1,000 grants per 1,000 cycles (two banks), at least 500 (one bank) | 1,000 | 500 | sign-off (bench figure) |
| Testbench | every run passes, 40 s of runs; mutants 26 of 30, 14 of 20 in control logic | 12 of 12 runs in 73 s (40 s aimed at, open) [44 s]; 29 of 30, 17 of 20 [30 of 30, 19 of 20] | 12 of 12 runs in 109 s (open) [96 s]; 28 of 30, 20 of 20 | sign-off |
| Coverage | 90% of lines and branches | 98.9%, 98.6% | 96.7%, 97.8% | sign-off |
| Scan | full scan, shift at 100 MHz | 17 chains shift | 17 chains shift | `make scan-shift` |
| Outline | frozen at RTL freeze | 285.12 x 142.56 um (40,646.7 um2, goal 40,650) | 267.30 x 133.65 um (goal 35,730) | sign-off (goals) |
| Size | about 80,000 cells, 20 macros (two banks) | 73,703 cells synthesized [71,911], 618 clock gates | 51,438 cells synthesized [50,814], 1,079 clock gates | sign-off |
| E2, capacitance | 90% of nets over 20 um within 10% | 66.1% (open) [65.3%] | 66.3% (open) [63.3%] | `make rc-correlation` |
| E2, endpoint movement | worst 1,000 endpoints move under 25 ps | 28 move 25 ps or more, at most +47.2 ps (open) [35, +58.2 ps] | one endpoint moves +25.3 ps (open) [6, +43.1 ps] | `make endpoint-movement` |

## Closed and open

| Item | `kedah_esh` | `kedah_esh_b1` |
|---|---|---|
| Sign-off command, E1 targets, power goals | closed | closed |
| E3, checkpoints | closed | closed |
| E2, capacitance and endpoint movement | open (listed misses) | open (listed misses) |
| Backlog read within 8 frames, last FIFO place at half rate, ring reset with `clk` stopped: unit tests that fail on release 1.4 | closed (`make unit-tests`) | closed (the same, at one bank) |
| `scan_en` budget of 4 ns in shift mode | closed (sign-off slack, sdc and exceptions in shift mode) | closed (the same) |
| Clock gates: unit tests of each writer, testbench, four-state reset check, equivalence | closed | closed |
| `scan_en` buffer tree without inverters, held by the floorplan and scan check | closed | closed |
| Metal ECO self-test (patch with a missing spare type, patch adding a cell) | closed (in CI) | closed (in CI) |
| `r1` ECO | runs on the release 1.4 base only (commit b4c376c), whose synthesized names its netlist patch uses; not in CI | the same |
| Hand-off views and view check of the new layout | closed (within 1.1 ps) | open (one arc 3.1 ps off, against the 3 ps tolerance, see below) |
| Clock latency, supply drop, baseline of the new layout | closed (clock at SS 310.1 ps mean, 27.3 ps skew; pad drop 2.50%) | closed for clock latency and supply drop (264.9 ps, 28.2 ps; 2.55%); baseline not run |
| Port paths of the hand-off constraints at slow and fast | not compared on the new layout (open) | not compared (open) |
| Clean rebuild and `--release` of release 1.5 | not run (open) | not run (open) |
| CI within 30 minutes | closed (24.1 minutes on a clean clone of b317dd5, both blocks; sign-off layout checks of the two-bank block only) | closed |

Open items (the E2, testbench-time, view check, port path and ring power-up rows also stand in
`signoff/pending`):

- E2 misses on both blocks. The estimate and tables are unchanged since
  release 1.0's fifth attempt.
- The leakage recovery leaves thousands of endpoints at the global-route
  guard band, so the final setup slack stays small (+4.1 and +7.0 ps
  by the flow's estimate, +22.7 and +28.4 ps at sign-off), and some
  endpoints lose slack from global route to sign-off, up to 8.9 ps on the
  two-bank block.
- The testbench runs took longer than the 40 s aimed at: 73 s for the
  two-bank block and 109 s for the derivative in their `make signoff`
  runs, with other runs beside them (pending rows `bench_time` and
  `bench_time_b1`). The sign-off command runs them beside its other checks, so
  the time follows the load.
- Four mutants of the two-bank draws survive (29 of 30, 17 of 20), all in the
  bank: the idle check's due flag inverted in its slot condition (27), the
  backlog insert room stuck at 1 (99), the frame condition of
  `outstanding_q` stuck at 0 (100) and `bl_first` stuck at 0 (102). The top
  level testbench, which is locked and limited to twelve runs, does not
  reach them. The bank unit testbench catches 99, 100 and 102 at both bank
  counts (`test_feedback_burst_backlog`, `feedback`,
  `test_config_beside_backlog`), and 27 only shows once the idle check has
  been due for a long time under a steady backlog, after 2^20 cycles
  (runs record "Bounded waits, last FIFO place, ring reset and scan_en").
- Two mutants of the derivative's all draw survive (28 of 30): the carry
  into bit 30 of the time's high part (1), which needs about 2^32 cycles, and
  the valid bit of insert queue entry 0 inverted where the bank decides
  whether a waited-out backlog read waits for its own tunnel (29). A
  directed test in the bank unit testbench reached that case in every round
  and the read still met its bound, because the write buffer and the insert
  queue drain in the frame in which feedback takes its place, so the mutant
  may be equivalent under reachable traffic. No test kills it.
- At power-up with only the ring reset asserted and `clk` stopped, the ring
  node's request level stays unknown in four-state simulation, so the three
  checks of `test_power_up_ring_reset_only` in the ring unit testbench are
  listed misses. With real power-up values the core reset withdraws the
  request, which four-state simulation can't show. The chip must keep the
  power-up order given in the integration notes, section "Resets".
- With a single feed point per bump, the static drop is over 3% on both
  blocks (3.67% and 3.88% on the worst rail, `make supply-drop`). The
  sign-off figure takes each bump as a 16 um pad.
- The production tunnel-state memory must be compiled in the turned aspect
  (design review row 22, integration notes).
- The bounded waits of the bank and of a configuration access were checked
  by the unit and top-level testbenches and by reasoning, not by a formal
  proof.
- The derivative's view check fails on one arc: the rising setup arc of
  `ring_in_valid` in the typical functional view is 10.9 ps against the
  routed block's 14.0 ps, 0.1 ps beyond the tolerance of 3 ps
  (`make views BLOCK=kedah_esh_b1`). The two-bank views are within 1.1 ps.
- The shift views are timed with `scan_en` free and carry its arcs against
  both clocks. The view check pairs them with the routed block's paths.
- The forced idle-check interval is checked at the ports at one bank only,
  since a 2^20-cycle window does not fit the two-bank testbench's time.
- The clock latency script measures the functional mode only.
- The data pipeline registers of the banks (job stages, SRAM level write and
  port words, flop level outputs) are still clocked in every cycle. They
  were not gated, since the power goals were met without them.
- Release 1.5 was built and signed off in the working build, not rebuilt from
  a clean clone, and `--release` was not run for it.

## Building and testing

The build needs the installed `signoff` command, which is the project's
sign-off, and the tools named in `tools/README.rst`, with OpenROAD,
Verilator, KLayout and ImageMagick (pictures only). `make` rebuilds every
result from a clean checkout into `build/`, which is never committed.

| Command | What it does |
|---|---|
| `make synth`, `make place`, `make final gds` | synthesis, layout to placement, layout to GDS |
| `make signoff` | layout to GDS, the whole sign-off, the slow-corner power run, and the project's own checks: guard bands, clock tree masters, scan shift, SLVT share, RC correlation, endpoint movement |
| `make unit-tests`, `make xcheck` | unit testbenches of both bank counts, four-state reset check |
| `make equivalence` | routed or synthesized netlist against the RTL |
| `make views`, `make views-port-paths`, `make baseline` | hand-off views and their checks, production baseline |
| `make clock-latency`, `make supply-drop`, `make power-breakdown` | measurements for the integration notes |
| `make metal-eco ECO=r1`, `make metal-eco-signoff ECO=r1` | metal-only ECO on spare cells and its sign-off (`r1` at commit b4c376c only) |

Every target also takes `BLOCK=kedah_esh_b1`, which builds the derivative
into `build/kedah_esh_b1/`.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's function checks, the unit testbenches and
the four-state reset check, the flow to GDS with the floorplan, scan, clock
tree and guard band checks and their self-tests, equivalence, and the metal
ECO self-test, for both blocks side by side, and the sign-off command's
early, layout and timing checks for the two-bank block. The derivative shares
its constraints and flow, and its sign-off checks and the routing checks of
both blocks are left to the whole sign-offs, so that CI ends within 30
minutes now that the shift mode times every path.
A clean clone of commit b317dd5 with an empty HOME passed CI in 24.1 minutes
at a memory peak of 20.2 GB on this machine (runs record "Bounded waits, last
FIFO place, ring reset and scan_en").

## Repository

| Folder | Contents |
|---|---|
| `rtl/`, `tb/` | RTL, one module per file, with models of the SRAM macros; top-level testbench, reference model, unit testbenches |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | technology setup and one layout script per stage, with settings by block |
| `tools/` | the make include, synthesis script and hooks that name the tools, with their versions |
| `signoff/` | sign-off configurations of both blocks, their slow-corner power runs and each metal ECO; locked limits; open items |
| `eco/` | metal-only ECOs (`r1` is a rehearsal, not released function) |
| `scripts/` | own checks and measurements |
| `doc/` | specification, interface, design review, integration notes, technology setup, release notes |
| `runs/` | table of runs and a record of each run that decided something |
