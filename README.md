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

The last release is 1.4 (commit b4c376c, `doc/release.rst`). It lowers the
standard-cell power of both blocks at release 1.3's function, ports, clocks
and outline: clock gates on the data registers that are clocked in every
cycle but written in few, setup repair that takes LVT before SLVT, and a
leakage recovery after the clock tree and at global route (runs records
"Power of release 1.3" and "Power recovery"). Both blocks and both `r1` ECOs
pass the sign-off command with their power goals met, and the release was
rebuilt from a clean clone and passed `--release` for both blocks (runs
record "Release 1.4 rebuild"). Since the release, only records, documents,
CI's locks and the testbench-time rows of the pending list have changed.

## Targets and results

"Sign-off" is the whole `signoff run signoff/BLOCK.toml` of `make signoff
SIGNOFF_FLAGS=--record` in the release 1.4 rebuild, a clean clone of commit
b4c376c, which wrote its main figures to `runs/signoff.csv`. "Flow" and a
`make` target name the other parts of that run, or the rebuild's own step of
that name. Release 1.3's figures, where they changed, are in brackets.

| Target | Specification | `kedah_esh` | `kedah_esh_b1` | Run |
|---|---|---|---|---|
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks | sign-off |
| Core clock, SS 0.63 V 100 C, 5% OCV, setup | 869 ps | worst slack +26.8 ps [+49.7] | +26.8 ps [+46.6] | sign-off |
| Hold, also at FF | 0 ps | +6.3 ps [+5.4] | +5.1 ps [+4.4] | sign-off |
| Port budgets, ring clock, uncertainty, modes | as specified | met at every corner, crossings checked, both modes timed | the same | sign-off |
| Standard-cell power, TT, sign-off's workload | at most 85% of release 1.3 | 23.21 mW, 71.6% [32.43 mW] | 16.42 mW, 79.4% [20.68 mW] | sign-off (goal `cell_power_mw`) |
| Standard-cell leakage, SS | at most 60% of release 1.3 | 0.556 mW, 37.5% [1.482 mW] | 0.524 mW, 43.2% [1.212 mW] | `make slow-power` (goal `cell_leakage_mw`) |
| Block power, TT | reported | 168.5 mW, of which 145.3 mW macros [177.8 mW] | 150.0 mW, of which 133.6 mW macros [154.3 mW] | sign-off |
| Guard bands (E3) | +70, +45, +25 ps after placement, clock tree, global route | +86.7, +61.9, +25.2 ps | +89.7, +65.2, +25.2 ps | flow, `make check-guard-bands` |
| SLVT share | at most 35% of instances | 4.4% [21.3%] | 5.6% [19.4%] | flow, `make check-vt-final` |
| Static IR drop | 3% per rail | 2.28% at 168.5 mW [2.52%] | 2.54% at 150.0 mW [2.55%] | sign-off |
| Signal layers, DRC, LVS | M1 to M7; no class beyond a stock block's | 0 router violations; pass | 0 router violations; pass | sign-off |
| Throughput | 1,000 grants per 1,000 cycles (two banks), at least 500 (one bank) | 1,000 | 500 | sign-off (bench figure) |
| Testbench | every run passes, 40 s of runs; mutants 26 of 30, 14 of 20 in control logic | 12 of 12 runs in 44 s (40 s aimed at, open); 30 of 30, 19 of 20 | 12 of 12 runs in 96 s (open); 28 of 30, 20 of 20 | sign-off |
| Coverage | 90% of lines and branches | 98.9%, 98.6% | 96.7%, 97.8% | sign-off |
| Scan | full scan, shift at 100 MHz | 17 chains shift | 17 chains shift | `make scan-shift` |
| Outline | frozen at RTL freeze | 285.12 x 142.56 um (40,646.7 um2, goal 40,650) | 267.30 x 133.65 um (goal 35,730) | sign-off (goals) |
| Size | about 80,000 cells, 20 macros (two banks) | 71,911 cells synthesized, 618 clock gates | 50,814 cells synthesized, 1,079 clock gates | sign-off |
| E2, capacitance | 90% of nets over 20 um within 10% | 65.3% (open) [68.9%] | 63.3% (open) [69.5%] | `make rc-correlation` |
| E2, endpoint movement | worst 1,000 endpoints move under 25 ps | 35 move 25 ps or more, at most +58.2 ps (open) [49] | 6 move 25 ps or more, at most +43.1 ps (open) [45] | `make endpoint-movement` |

## Closed and open

| Item | `kedah_esh` | `kedah_esh_b1` |
|---|---|---|
| Sign-off command, E1 targets, power goals | closed | closed |
| E3, checkpoints | closed | closed |
| E2, capacitance and endpoint movement | open (listed misses) | open (listed misses) |
| Clock gates: unit tests of each writer, testbench, four-state reset check, equivalence | closed | closed |
| `scan_en` buffer tree without inverters, held by the floorplan and scan check | closed | closed |
| Metal ECO self-test (patch with a missing spare type, patch adding a cell) | closed (in CI) | closed (in CI) |
| `r1` ECO on the new base, frozen check | closed (SIGNOFF PASS, 29 checks, frozen 6 of 6, 0 cells added, removed, resized or moved, 13 nets rerouted) | closed (the same, 15 nets rerouted) |
| Hand-off views and view check of the new layout | closed (within 1.1 ps) | closed (within 1.8 ps) |
| Port paths of the hand-off constraints at slow and fast, clock latency, supply drop, baseline of the new layout | closed (port paths within 4.25 ps; clock at SS 287.7 ps mean, 28.9 ps skew; pad drop 2.28%) | closed (within 0.89 ps; 287.0 ps, 28.2 ps; 2.54%) |
| Clean rebuild, `--release`, release note 1.4 | closed (SIGNOFF PASS with `--release`, 29 checks, record 17 of 17) | closed (the same) |
| CI within 30 minutes | closed (27.8 minutes on a clean clone of 98cda80, both blocks) | closed |

Open items (the E2 and testbench-time rows also stand in `signoff/pending`):

- E2 misses on both blocks. The estimate and tables are unchanged since
  release 1.0's fifth attempt.
- The leakage recovery leaves thousands of endpoints at the global-route
  guard band, so the final layout's setup slack is much smaller than in
  release 1.3 (+9.7 and +10.1 ps by the flow's estimate, +26.8 ps at
  sign-off on both blocks), and a few endpoints lose up to 4.1 ps from
  global route to sign-off, where release 1.3's all gained.
- The testbench runs took longer than the 40 s aimed at in the release 1.4
  rebuild: 44 s and 50 s for the two-bank block in its `make signoff` and
  `--release` runs, and 96 s and 91 s for the derivative (pending rows
  `bench_time` and `bench_time_b1`). The sign-off command runs them beside
  its other checks, so the time follows the load. The two-bank block's took
  37 s and 34 s in the working build's sign-off and `r1` sign-off runs, and
  its row, taken out at the release commit, is back.
- One mutant of the two-bank control draw survives (98): bank 0's frame
  stuck at 0 for the outstanding-grant register `outstanding_q`. From the
  mutant check's all-ones start the register reads 1 at every removal, and
  the mark that follows finds no grant table entry, so the mutant behaves
  as the design does. A run from an all-zeros start catches it
  (`same_tunnel`), but the sign-off command allows twelve testbench runs,
  and that run is not among them.
- Two mutants of the derivative's all draw survive (28 of 30): the carry
  into bit 30 of the time's high part, which needs about 2^32 cycles, and
  bit 1 of the tunnel-state wait count in the forced-frame compare, which
  no port shows with one bank (runs record "Testbench of the one-bank
  derivative").
- With a single feed point per bump, the static drop is over 3% on both
  blocks (3.37% and 3.88% on the worst rail, `make supply-drop`). The
  sign-off figure takes each bump as a 16 um pad.
- The production tunnel-state memory must be compiled in the turned aspect
  (design review row 22, integration notes).
- The bounded waits of the bank and of a configuration access were checked
  by the testbench and by reasoning, not by a formal proof, and the
  interface specification does not bound how long an eligible tunnel waits
  for its grant.
- The two-bank block's hand-off constraints name another reference pin for
  `clk` than the register that the sign-off helper picks. Both lie at the
  mean arrival, midway between early and late, but the timer takes a
  reference pin's late arrival for the maximum port delays and its early one
  for the minimum, and the hand-off pin's arrivals spread wider: its late
  arrival at the slow corner is 4.25 ps later (311.09 against 306.84 ps in a
  full clock report through `fb1_data[17]`). So the hand-off file gives every
  input on `clk` 4.25 ps less slack and every output as much more than the
  block's own constraints (release 1.3: 1.13 ps), and a chip that times the
  block with it should keep 4.25 ps of margin on the outputs (integration
  notes, "Mode constraints"). The derivative's differ by at most 0.89 ps.
- The shift views differ from the functional views at a few `scan_in` ports
  (integration notes, "Checking the views").
- The forced idle-check interval is checked at the ports at one bank only,
  since a 2^20-cycle window does not fit the two-bank testbench's time.
- The clock latency script measures the functional mode only. With
  `scan_en` at 1 the clock gate's Liberty leaves the timer no rising edge
  through the gate, and sign-off times the shift mode itself.
- The data pipeline registers of the banks (job stages, SRAM level write and
  port words, flop level outputs) are still clocked in every cycle. They
  were not gated, since the power goals were met without them.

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
| `make metal-eco ECO=r1`, `make metal-eco-signoff ECO=r1` | metal-only ECO on spare cells and its sign-off |

Every target also takes `BLOCK=kedah_esh_b1`, which builds the derivative
into `build/kedah_esh_b1/`.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's function checks, the unit testbenches and
the four-state reset check, the flow to GDS with the floorplan, scan, clock
tree and guard band checks and their self-tests, the sign-off command's
early, layout, timing and routing checks, equivalence, and the rehearsal ECO
`r1` with its frozen check, for both blocks side by side. To keep within
the machine's memory, the slack checks take turns under one lock, the
routing checks under another and the frozen checks under a third. The release
commit passed CI in 23.4 minutes, and in 30.9 minutes on a clean clone with
an empty HOME on the slower machine that replaced CI's first. With the frozen
checks under their own lock, a clean clone of commit 98cda80 passed there in
27.8 minutes at a memory peak of 29.2 GB (runs record "CI time and its
timeline").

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
