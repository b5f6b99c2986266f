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

Release 1.3 is commit cf6e3bd. It makes both blocks ready for a metal-only
change after tape-out: each carries a lattice of spare cells, the `ID`
register's revision field comes from tie cells that a metal change can swap,
and the flow has a metal-only ECO stage (`make metal-eco`), qualified by the
rehearsal ECO `r1` on both blocks. In the release's clean rebuild the
sign-off command passes for both blocks (SIGNOFF PASS, 28 checks each, in
`make signoff`, and 29 with `--release`), and both `r1` sign-offs give
SIGNOFF PASS (29 checks each) with the base layers frozen. Neither block is
**signed off** as a whole, because exit criterion E2 fails for both: the
correlation of global-route capacitance with extraction and the endpoint
movement between global route and sign-off. These stand in
`signoff/pending` with their figures as listed misses, and the hand-off goes
on from the routed databases.

## Targets and results

Each figure names the run that gave it. "Sign-off" is the whole
`signoff run signoff/BLOCK.toml` of `make signoff SIGNOFF_FLAGS=--record` in
the release 1.3 rebuild (a clean clone at commit cf6e3bd), and "flow" the
other targets of those runs. The `r1` columns come from `make
metal-eco-signoff ECO=r1 SIGNOFF_FLAGS=--record` in the same rebuild. All
four runs wrote their main figures to `runs/signoff.csv`, to which later runs
are held. The working build's runs on the same layouts, at commits a74712a,
c3ad920 and 21e9745, gave the same figures but for the testbench times
(runs record "Release 1.3 rebuild"). Release 1.2's figures are in its section
below.

| Target | Specification | `kedah_esh` | `kedah_esh_b1` | `kedah_esh` r1 | `kedah_esh_b1` r1 | Run |
|---|---|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, setup | 869 ps | worst slack +49.7 ps, all 36 slack items pass | +46.6 ps, all 36 pass | +49.7 ps, all 36 pass | +46.6 ps, all 36 pass | sign-off |
| Hold, also at FF | 0 ps | worst slack +5.4 ps | +4.4 ps | +5.4 ps | +4.4 ps | sign-off |
| Ring clock | 250 MHz, asynchronous | met; crossings listed and checked | met; crossings checked | passes | passes | sign-off |
| Uncertainty | setup 25 ps, hold 8 ps | in the SDC; sdc check passes | the same SDC; passes | passes | passes | sign-off |
| Port budgets | bl 390, fb 350, gnt 430, ring 1,600 ps | met at every corner | met at every corner | passes | passes | sign-off |
| Modes | func and shift | both timed; scan shift through all 17 chains passes | both timed; 17 chains pass | both timed; 17 chains pass, the ECO flop in its chain | both timed; 17 chains pass, the ECO flop in its chain | sign-off, `make scan-shift`, `make metal-eco-scan-shift` |
| Guard bands | +70, +45, +25 ps after placement, clock tree, global route | +88.6, +49.4, +28.4 ps | +91.4, +68.3, +35.9 ps | the base's | the base's | flow, `make check-guard-bands` |
| Outline | 2:1, 62% starting utilization at RTL freeze | 285.12 x 142.56 um (40,646.7 um2, goal at most 40,650), 62.0% at the floorplan with spares | 267.30 x 133.65 um (35,724.6 um2, goal at most 35,730), 61.9% with spares | frozen, the base's | frozen, the base's | sign-off (goals, frozen), floorplan stage |
| SLVT share | at most 35% of instances | 21.3% in the final layout | 19.4% | the base's cells | the base's cells | flow, `make check-vt-final` |
| Signal layers | M1 to M7, M8 and M9 power only | routing check passes, 0 router violations | passes, 0 violations | passes, 0 violations, 14 nets rerouted | passes, 0 violations, 15 nets rerouted | sign-off |
| Static IR drop | 3% per rail | VDD 2.52%, VSS 2.40% at 177.8 mW | VDD 1.87%, VSS 2.55% at 154.3 mW | VDD 2.52%, VSS 2.40% at 177.8 mW | VDD 1.87%, VSS 2.55% at 154.3 mW | sign-off |
| Throughput | 1,000 grants per 1,000 cycles (two banks), at least 500 (one bank) | 1,000 | 500 | 1,000 | 500 | sign-off (bench figure) |
| Testbench | every run passes; mutants 26 of 30, 14 of 20 in control logic | 12 of 12 runs; 30 of 30 mutants, 19 of 20 in control logic | 12 of 12; 28 of 30, 20 of 20 | 12 of 12 (patched bench); 30 of 30, 19 of 20 | 12 of 12 (patched bench); 28 of 30, 20 of 20 | sign-off |
| Testbench time | 40 s of runs for each block | 44 s with other runs beside it (open; 37 s at commit a74712a) | 87 s with other runs beside it (open; 58 s at c3ad920) | 32 s | 75 s (open) | sign-off |
| Coverage | 90% of lines and branches | 98.9% of lines, 98.6% of branches | 96.7%, 97.8% | 98.9%, 98.6% | 96.7%, 97.8% | sign-off |
| Size | about 80,000 cells, 20 macros (two banks); about 53,000 cells, 18 macros (one bank) | 71,753 cells synthesized, 20 macros, 966 spare cells | 51,610 cells, 18 macros, 826 spare cells | 72,258 cells (patched synthesis); 6 spares taken | 51,767 cells (patched synthesis); 5 spares taken | sign-off, spares stage |
| DRC and LVS | no class beyond a stock block's | pass | pass | passes | passes | sign-off |
| Metal only | no cell added, removed, resized or moved; base layers, clock tree, pins, outline kept | not applicable | not applicable | frozen check passes, 6 of 6; 0 cells added, removed, resized or moved; equiv and rtl prove the patched function | the same, 6 of 6; 0, 0, 0, 0 | sign-off (frozen, goals) |
| E2, capacitance | 90% of nets over 20 um within 10% | 68.9% (open) | 69.5% (open), with the two-bank block's fit | not measured | not measured | `make rc-correlation` in `make signoff` |
| E2, endpoint movement | worst 1,000 endpoints move under 25 ps | 49 of the worst 1,000 move 25 ps or more, the most +42.9 ps, all gaining slack (open) | 45 move 25 ps or more, the most +48.8 ps, all gaining (open) | not measured | not measured | `make endpoint-movement` in `make signoff` |
| E3, checkpoints | every guard band met | met (global route +28.4 ps against 25) | met (global route +35.9 ps against 25) | the base's | the base's | flow, `make check-guard-bands` |

### Paths that limit setup

The ten worst setup endpoints of the two-bank block's sign-off run (func
mode, slow corner, with sign-off's parasitics, from `make endpoint-movement`)
are write-word registers of the SRAM heap levels, where release 1.2's were
bank 1's heap root:

| Slack (ps) | Unit | Endpoint |
|---|---|---|
| +49.7 | bank 0 heap level 9 | `write_word_q[54]` |
| +52.3 | bank 0 heap level 9 | `write_word_q[22]` |
| +52.5 | bank 1 heap level 7 | `write_word_q[47]` |
| +54.5 | bank 0 heap level 9 | `write_word_q[16]` |
| +55.0 | bank 0 heap level 7 | `write_word_q[38]` |
| +56.5 | bank 0 heap level 7 | `write_word_q[54]` |
| +56.8 | bank 0 heap level 7 | `write_word_q[22]` |
| +57.1 | bank 0 heap level 7 | `write_word_q[6]` |
| +57.5 | bank 0 heap level 8 | `write_word_q[14]` |
| +57.6 | bank 0 heap level 7 | `write_word_q[7]` |

Each checkpoint repairs the paths under its guard band on its own estimate,
so which paths end nearest the band changes from layout to layout. The
placement seed moves the global-route checkpoint by about as much as the
spares do (runs record "Spare cells and revision tie cells").

## Open items

- E2, capacitance: 68.9% of the two-bank block's nets over 20 um are within
  10% of extraction on its layout with spares (70.2% in releases 1.1 and
  1.2), against 90%. The global-route stage scales the router's estimate by
  a crowding model fitted to this block (60.9% in release 1.0 without it).
  What is left follows the wires beside each net, which global routing sees
  only as the mean use of its gcells. The global routes' own length is within
  10% of the detailed routes' on 94.8% of the nets, so length and layers do
  not limit it. The fifth attempt was the last, and the estimate and tables
  are unchanged since. The derivative, measured with the same fit and
  tables, gives 69.5%.
- E2, endpoint movement: 49 of the two-bank block's worst 1,000 endpoints
  move 25 ps or more, the most +42.9 ps, all gaining slack (60 in releases
  1.1 and 1.2). Repair holds every path at the checkpoint's guard band by the
  estimate, so the worst 1,000 gather the paths that the estimate puts slow.
  Release 1.0 had 2 moves (at most +25.3 ps), and the count follows the
  layout more than the model. The derivative gives 45 moves of 25 ps or
  more, the most +48.8 ps, all gaining slack, with the same estimate and
  tables.
- One mutant survives, in the control draw: the bank frame that loads bank
  0's outstanding-grant register (`outstanding_q`), which tells a removal to
  mark the tunnel's grant table entry. With the frame stuck at 0 the register
  is never loaded and keeps its start value. From the mutant check's all-ones
  start it reads 1 at every removal, so a removal of a root without an
  outstanding grant marks too. That mark finds no entry, because the tunnel
  had none at the decision and only a grant decision, which that frame did
  not make, can add one in the cycle of the mark. From that start the mutant
  therefore behaves exactly as the design does, and no testbench run can
  catch it. A run from an all-zeros start catches it (`same_tunnel`), but the
  sign-off command allows at most 12 testbench runs, so that run is not among
  them. The other survivor of release 1.0, a write address bit of bank 0's
  tunnel-state write buffer, is caught since commit 8bf61e0 by a case of the
  config run in which a held backlog event's state write replaces an empty
  root's removal in the write buffer, once at each of the buffer's eight
  places, and the tunnel is read back before its next feedback
  (`signoff run --only bench,mutants` at that commit: 30 of 30 mutants,
  19 of 20 in control logic). That case depends on the feedback delay that
  the testbench gives, and the ports cannot show whether the replacement took
  place, so a later timing change of the RTL could turn it back into the
  other order without a failure.
- Sign-off's hold slack is +5.4 ps (two banks) and +4.4 ps (one bank),
  against +6.4 ps in release 1.0, because the post-route repair now mends
  only the ends that miss its 2 ps guard band instead of padding narrow ones.
- With a single feed point per bump, the static drop of the release 1.3
  layouts is 3.71% (VDD) and 3.33% (VSS) for the two-bank block and 3.36%
  (VDD) and 3.90% (VSS) for the derivative, over the 3% limit (`make
  supply-drop` in the release rebuild). The sign-off figure takes each bump
  as a 16 um pad.
- The turned tunnel-state macros of both blocks are routed with a run-time abstract whose M4 is
  clear for 0.2 um along the pin edge. The production memory must be compiled
  in the turned aspect with that clearance (design review row 22, integration
  notes).
- The bounded-wait rule of the bank (design review row 21) and the
  configuration wait bound of the interface specification were checked by the
  testbench and by reasoning, not by a formal proof. The wait of a
  configuration access to a tunnel with its own traffic in flight is bounded
  only by the testbench's 64 ring cycles.
- The interface specification bounds the ports' waits but not how long an
  eligible backlogged tunnel may wait for its grant. The testbench's liveness
  bounds for that are its own.
- At one bank two mutants of the "all" draw survive (28 of 30 caught): the
  carry into bit 30 of the time's high part, which needs about 2^32 cycles to
  reach, and bit 1 of the tunnel-state wait count in the forced-frame compare,
  which makes a waiting read take its frame two frames early at the same cost,
  which no port shows with one bank (runs record "Testbench of the one-bank
  derivative").
- The derivative's twelve testbench runs took 87 s in the release 1.3
  rebuild's sign-off run, with the two-bank block's views and port-path
  runs beside it, and 58 s in the working build's run of the same files
  (67 s in release 1.2's), against the 40 s aimed at for each block. Its RTL
  simulates at a third of the two-bank rate, and the overload run must span
  the 2^19-cycle idle-check interval.
- The two-bank block's testbench runs took 44 s in the release 1.3 rebuild's
  sign-off run, with the derivative's layout runs beside it, against 37 s in
  the working build's run of the same files (commit a74712a) and the 40 s
  aim. They took 32 s in the rebuild's `r1` sign-off.
- `scan_en` does not reach every load through the stitched buffer tree
  alone. The timing repair of the first global placement put inverter pairs
  on the net, and the scan stitch removes only buffers, so in its DEF 1,133
  flops and 16 clock gates of the two-bank block (990 flops and one clock
  gate of the derivative) hang behind them (integration notes, "Scan"). The
  final two-bank netlist has 15 such inverters in the tree. Shift passes on
  every chain of both blocks and of both `r1` netlists, and sign-off times
  the shift mode.
- The shift views of both blocks differ from the functional views at a few
  `scan_in` ports, and at the derivative's `gnt_ready` hold by 1.0 ps, so a
  chip must time the derivative's shift mode with its shift views
  (integration notes, "Checking the views" and "One-bank derivative").
- The forced idle-check interval is checked at the ports at one bank only.
  A 2^20-cycle window does not fit the two-bank time budget.
- The clock latency script measures the functional mode only: with `scan_en`
  at 1 the clock gate's Liberty leaves the timer no rising edge through the
  gate. Sign-off times the shift mode itself.

## Spare cells and the metal-only ECO

Release 1.3 brings these to both blocks. The `spares` stage places 69
clusters of 14 spare cells in `kedah_esh` and 59 in `kedah_esh_b1` (106.6
and 91.2 um2), which take the
utilization at the floorplan from 61.72% to 61.99% and from 61.64% to 61.90%
(runs record "Spare cells and revision tie cells"). The `ID` register's
revision field is 0x01, one tie cell per bit, and the 1.3 netlists of both
blocks were proved equal to release 1.2's RTL (runs record "Metal revision
field"). The ECO stage is described in the integration notes ("Spare cells
and metal ECOs").

| Item | `kedah_esh` | `kedah_esh_b1` |
|---|---|---|
| Spares in the chains, floorplan and scan check, scan shift | closed | closed |
| Revision field, equivalence with release 1.2's RTL | closed | closed |
| Guard bands with spares (E3) | closed (+88.6, +49.4, +28.4 ps) | closed (+91.4, +68.3, +35.9 ps) |
| `make signoff` with spares | SIGNOFF PASS, 28 checks; E2 open | SIGNOFF PASS, 28 checks; E2 open |
| `r1` sign-off with the base frozen | closed (SIGNOFF PASS, 29 checks) | closed (SIGNOFF PASS, 29 checks) |
| Scan shift on the `r1` layout | closed (17 chains) | closed (17 chains) |
| Rejecting a patch (missing type, added cell) | closed (self-test in CI) | not run on this block |
| Hand-off views and view check | closed (worst arc -1.0 ps) | closed |
| Port paths of the hand-off SDCs, slow and fast | closed (at most 1.13 ps apart) | closed (at most 1.26 ps apart) |
| CI with the ECO | closed (39.5 min on a clean clone, both blocks) | closed |
| Clean rebuild, `--release`, release note | closed (release 1.3) | closed (release 1.3) |

## RTL freeze and the outline

The RTL was frozen at commit 015fa02. At freeze, synthesis (`make synth`)
gave 71,642 cells (sign-off's count, buffers and ties aside) and 22,802.5 um2
with the macros, of which 11,350.2 um2 are the 20 macros and 11,452.3 um2
standard cells. From there on an RTL change needs a reason from a report, a
review or a failing test, recorded in `runs/`.

One change followed, at commit 09c7b9e, for a testbench run that failed: a
backlog event could wait 21 cycles and more against the specified 20 (runs
record "Write room and the bounded wait", design review row 21). Synthesis
now gives 72,293 cells by sign-off's count and 22,876.6 um2 with the same
macros. The outline at 62% utilization of that netlist, 285.12 x 142.56 um
with the core from (1.08, 1.08) to (284.04, 141.48) um, is frozen: the
floorplan takes it from `flow/blocks/kedah_esh.tcl`, the floorplan check holds the
layout to it, and sign-off's goal holds the die to 40,650 um2.

The derivative's outline was frozen from its first netlist (commit 2a0b2ba)
by the same rule: 10,493.9 um2 of cells at scan flop size and 11,075.2 um2 of
macros at 62% give 267.30 x 133.65 um with the core from (1.08, 1.08) to
(266.22, 132.57) um, in `flow/blocks/kedah_esh_b1.tcl`, and its sign-off goal
holds the die to 35,730 um2. The configuration index fix that followed (runs
record "Block ID and idle-check interval at one bank") left the outline as it
was, at 61.9% at the floorplan.

## Release 1.3

Release 1.3 is commit cf6e3bd, built once in a clean clone with an empty
`build/`: for each block `make signoff SIGNOFF_FLAGS=--record`, `make
metal-eco ECO=r1`, `make metal-eco-signoff ECO=r1 SIGNOFF_FLAGS=--record`,
`make metal-eco-scan-shift ECO=r1`, `make views`, `make views-port-paths`,
`make baseline`, `make clock-latency` and `make supply-drop`, and then
`signoff run signoff/BLOCK.toml --release` once for each base (runs record
"Release 1.3 rebuild"). The commits after it change only records and
documents. `doc/release.rst` lists what changed from 1.2: spare cells in
both bases, the metal revision field, the metal-only ECO stage with its
rehearsal `r1`, the view check without common-path credit, the port-path
comparison of the hand-off constraints, and CI for both blocks' ECOs.

| Result | `kedah_esh` | `kedah_esh_b1` |
|---|---|---|
| `make signoff` | SIGNOFF PASS (28 checks, record written); own checks: guard bands, scan shift, SLVT share pass, RC correlation and endpoint movement fail (E2) | SIGNOFF PASS (28 checks, record written); own checks as for the two-bank block |
| `signoff run --release` | SIGNOFF PASS, 29 checks, the record check finding the written figures again (it does not judge E2, the project's own scripts) | SIGNOFF PASS, 29 checks, the record check finding the written figures again |
| `make metal-eco-signoff ECO=r1` | SIGNOFF PASS, 29 checks, frozen 6 of 6, no cell added, removed, resized or moved | SIGNOFF PASS, 29 checks, frozen 6 of 6, no cell added, removed, resized or moved |
| Final DEF | SHA-256 db0bf454...213c, the working build's | SHA-256 91faaa5c...3519, the working build's |
| Hand-off views | built; view check passes (arcs within 1.0 ps of the block); port paths within 1.13 ps of sign-off's | built; view check passes (within 2.0 ps); port paths within 1.26 ps |
| Production baseline | built | built |

What is closed and open for each block:

| Item | `kedah_esh` | `kedah_esh_b1` |
|---|---|---|
| Sign-off command, E1 targets, die-area goal | closed | closed |
| E3, checkpoints | closed | closed |
| E2, capacitance and endpoint movement | open (listed misses) | open (listed misses, measured with the two-bank fit) |
| Spare cells, metal revision, metal-only ECO rehearsed | closed | closed |
| Testbench and mutants | closed; survivor 98 in the control draw explained; runs took 44 s in the rebuild against 40 s (open) | closed; survivors 1 and 3 in the all draw explained; runs took 87 s against 40 s (open) |
| Single-feed drop over 3% | open | open |
| Production memories in the turned aspect | open | open |

## Release 1.2

Release 1.2 is commit 27e5d07, built once in a clean clone with an empty
`build/`: for each block `make signoff SIGNOFF_FLAGS=--record`, `make views`,
`make clock-latency` and `make supply-drop`, `make baseline`, and then
`signoff run signoff/BLOCK.toml --release` once for each (runs record
"Release 1.2 rebuild"). The commits after it change only records and
documents. `doc/release.rst` lists what changed from 1.1: the one-bank
derivative, the two RTL constants that depend on the bank count and the
configuration index fix, one flow for both blocks, and one testbench for
both.

| Result | `kedah_esh` | `kedah_esh_b1` |
|---|---|---|
| `make signoff` | SIGNOFF PASS (28 checks, record written); own checks: guard bands, scan shift, SLVT share pass, RC correlation and endpoint movement fail (E2) | SIGNOFF PASS (28 checks, record written); own checks as for the two-bank block |
| `signoff run --release` | SIGNOFF PASS, 29 checks, the record check finding the written figures again (it does not judge E2, the project's own scripts) | SIGNOFF PASS, 29 checks, the record check finding the written figures again |
| Final DEF | SHA-256 2570ae44...cca4, release 1.1's | SHA-256 012715c6...edd3 |
| Hand-off views | built; view check passes (arcs within 1.6 ps of the block) | built; view check passes (arcs within 2.1 ps) |
| Production baseline | built | built |

What is closed and open for each block:

| Item | `kedah_esh` | `kedah_esh_b1` |
|---|---|---|
| Sign-off command, E1 targets, die-area goal | closed | closed |
| E3, checkpoints | closed | closed |
| E2, capacitance and endpoint movement | open (listed misses) | open (listed misses, measured with the two-bank fit) |
| Testbench and mutants | closed; survivor 98 in the control draw explained | closed; survivors 1 and 3 in the all draw explained; runs take 67 s against 40 s (open) |
| Single-feed drop over 3% | open | open |
| Production memories in the turned aspect | open | open |
| Layout identical to release 1.1 | closed (final DEF byte for byte) | not applicable |

## Release 1.1

Release 1.1 is commit b027e41, built once in a clean clone with an empty
`build/`: `make signoff SIGNOFF_FLAGS=--record`, `make views`, `make
baseline`, `make clock-latency`, `make supply-drop` and `signoff run
signoff/kedah_esh.toml --release` (runs record "Release 1.1 rebuild"). The
commits after it change only records and documents. `doc/release.rst` lists
what changed from 1.0 and why: the heap macro pin access fixed at its cause,
the crowding estimate in the global-route stage with the port budgets read
after the estimate, and self-contained hand-off constraints with shift-mode
views.

| Result | Figure |
|---|---|
| `make signoff` | SIGNOFF PASS (28 checks, record written); own checks: guard bands, scan shift, SLVT share pass, RC correlation and endpoint movement fail (E2) |
| `signoff run --release` | SIGNOFF PASS, 29 checks, the record check finding the written figures again (it does not judge E2, the project's own scripts) |
| Hand-off views | built; view check passes (every arc within 1.6 ps of the block, abstract equal to the DEF, both SDCs read with no fault in a clean timer session) |
| Production baseline | built; correlation figures as above |

The hand-off views are built from the final routed database by `make views`
into `build/views/`: `kedah_esh.gds`, the abstract `kedah_esh.lef`, Liberty
for each corner (`kedah_esh_slow.lib`, `_typical`, `_fast`) and for scan
shift at the slow and fast corner (`kedah_esh_shift_slow.lib`, `_fast`), the
netlist `kedah_esh.v` and `kedah_esh_physical.v` with taps and fill, SPEF at
the slow and fast corner, the mode constraints `kedah_esh_func.sdc` and
`kedah_esh_shift.sdc`, which name the reference registers of the port budgets
and need no file of the sign-off installation, and `check.rst`, the check of
the views against the block. `make baseline` gathers into `build/baseline/` what the next blocks of
the flow start from, as `doc/technology.rst` describes.

## Release 1.0

Release 1.0 is commit 026ef7e. It was built in one clean clone with an empty
`build/`: the clone first built commit a76f9ae from synthesis to GDS with
`make signoff`, `make views`, `make baseline` and the measurements of the
integration notes. That sign-off failed only its design check, on a
thirteenth testbench run where the command allows twelve. Commit 026ef7e
takes the run out and changes no file that a build step reads, so the clone
moved to it and ran `make signoff`, `make views` and `make baseline` again,
which found every layout stage up to date and ran the whole sign-off and our
own checks anew, and then `signoff run signoff/kedah_esh.toml --release`
once. `doc/release.rst` lists the deliverables, figures and open items, and
the runs record "Release rebuild" holds the run.

| Result | Figure |
|---|---|
| `make signoff` | SIGNOFF PASS (29 checks); own checks: guard bands, scan shift, SLVT share pass, RC correlation and endpoint movement fail (E2) |
| `signoff run --release` | SIGNOFF PASS, 29 checks (it does not judge E2, the project's own scripts) |
| Hand-off views | built; view check passes (every arc within 1.5 ps of the block, abstract equal to the DEF) |
| Production baseline | built; E2 at 60.9% within 10% and 2 endpoint moves |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macros/` holds our own models of the four SRAM macros |
| `tb/` | top-level testbench (`esh_tb`), reference model, four-state reset check, scan shift testbench, unit testbenches |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | technology setup and one layout script per stage, each saving a database and a DEF |
| `tools/` | the make include, synthesis script and hooks that name the tools, with their versions |
| `signoff/` | sign-off configurations of both blocks and of each metal ECO, locked limits, open items |
| `eco/` | metal-only ECOs: the function patch and each block's netlist patch (`r1` is a rehearsal, not released function) |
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
movement. After it, `make views` and `make baseline` build the hand-off views
and the production baseline, and `make clock-latency` and `make supply-drop`
measure the routed block for the integration notes. `make power-sources`
writes the bump feed points of the sign-off configuration from the power
grid.

`make metal-eco ECO=NAME` puts the ECO in `eco/NAME/` on the final layout
with spare cells only (integration notes, "Spare cells and metal ECOs"),
`make metal-eco-signoff ECO=NAME` runs its sign-off configuration
`signoff/BLOCK_NAME.toml`, and `make metal-eco-scan-shift ECO=NAME` shifts
every chain of its netlist. `make views-port-paths` compares the port paths
of the hand-off constraints with the block's own at the slow and fast
corners.

Every target also takes `BLOCK=kedah_esh_b1`, which builds the one-bank
derivative into `build/kedah_esh_b1/` with its own layout settings
(`flow/blocks/kedah_esh_b1.tcl`) and sign-off configuration
(`signoff/kedah_esh_b1.toml`). Without it the targets build `kedah_esh` into
`build/` as before.

`make unit-tests` runs every unit testbench in `tb/unit` against the RTL, and
the configuration, grant table and tunnel-state testbenches a second time for
the one-bank block. Each testbench ends with `BENCH PASS` or `BENCH FAIL`, and
the target ends with the count of runs that passed and failed. The ten runs
take about 6 seconds.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the lock, design, testbench, coverage and mutant checks of the
sign-off command, the four-state reset check, the full flow to GDS, the floorplan
and scan check, the check of the bump feed points against the power grid, the
early sign-off run on the placed design, the guard band and scan shift checks
with their self-tests, the self-tests of the endpoint movement check, the
view check and the clock latency and supply drop measurements, the
layout and timing checks of the sign-off command on the routed design, the
equivalence of the routed netlist with the RTL, and the rehearsal ECO `r1`
with the sign-off command's frozen check on its result and the ECO stage's
self-test, for both blocks. The parts of both blocks run side by side in one
job pool, each once the stage that it reads is done, and each block ends
with a line that says whether all of its parts passed. The slack, routing
and frozen checks of both blocks take turns, since side by side they used up
the machine's memory. A clean clone of commit cf6e3bd with an empty HOME
passed in 39.5 minutes at a memory peak of 21.8 GB (runs record "CI memory
with both blocks' layout checks").
