# Simeulue-PIMC

A frequency-domain canceller of passive intermodulation for one uplink path of an FDD radio unit. It forms six
third- and fifth-order products of the two downlink carriers, filters them with an overlap-save adaptive
filter (128-sample blocks, 256-point transforms, one complex weight per bin and term, block LMS), and
subtracts the estimate from the uplink. The block `pimc` is flat, built in ASAP7 for a 941 ps core clock, with
11 SRAM macros and about 54,000 cells after synthesis (58,000 placed cells after the clock tree and repair).

![routed block](runs/pimc_routed_small.png)

Release 1.1 of the block is commit f2cea8e. It is **signed off**: `make signoff` from a clean checkout of
ae5f47c rebuilt the layout and the hand-off views and gave SIGNOFF PASS, and the project's own checks all pass
on the same layout. `signoff run signoff/pimc.toml --release` on f2cea8e then passed with nothing open
(`runs/release_1_1.rst`). Figures that rest on the kit's typical-only SRAM views are estimates.

## Targets and results

Sign-off run `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of commit ae5f47c (main figures in
`runs/signoff.csv`, record in `runs/release_1_1.rst`). Own checks by `make ownchecks` on the same layout. The
release commit adds only the record of those figures and the documents that quote them.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, func and capture | 941 ps met | +37.6 ps | whole sign-off, ae5f47c |
| setup at SS, shift (`clk` and `tck` at 10 ns) | met | +830.9 ps | same |
| hold at SS and FF, every mode | met | +26.0 ps at SS, +9.5 ps at FF | same |
| static IR drop per rail at full load, macros at the specification's power | 2.4% (3% at 1.25 times) | VDD 1.09%, VSS 1.01% at 54.3 mW | same |
| outline (`die_area_um2`) | at most 37,800 um2 | 37,771 um2 (236.3 x 159.8 um) | same |
| SLVT share of cells | 35% | 11.9% | own checks, same layout |
| scan chains | 16, within one flop | 16 chains of 554 to 555 flops, one lockup latch | same |
| scan stitching wirelength | under 3% of signal wire | 2.09% (routed) | same |
| MBIST on the final netlist | passes within 50,000 cycles | all 11 macros pass, done within 2,954 cycles, IDCODE reads back | same |
| engine cycles for one block (`block_cycles`) | 4,427 | 3,116 | RTL and gate-level benches |
| delay of a cleaned sample at line rate (`latency_cycles`) | 8,854 | 8,824 | same |
| DRC, LVS | no class beyond a stock block's | 0 deck violations, 0 router violations, LVS clean (ASAP7 has no device extraction) | whole sign-off |
| size | about 50,000 instances | 53,950 cells after synthesis, 58,030 placed (55.0% of the core) | same |

Core 232.0 x 155.5 um. Clock skew 23 ps, clock-pin slew 37 ps at typical. `scan_en` is timed in shift: worst
setup +5,459.5 ps at SS, hold +74.3 ps at FF, tree slew 170.5 ps at SS (`runs/pin_plan.rst`). Coverage 100% of
lines and branches with no exclusion; mutants 90% overall and 90% in control logic on the sign-off draw.
`signoff/pending` is empty.

## Releases

| release | commit | contents |
|---|---|---|
| 1.0 | e712de2 | the signed-off block, hand-off views (GDS, DEF, netlists, SPEF, LEF, func Liberty models, SDC per mode, pin order, scan description) and integration notes |
| 1.1 | f2cea8e | a designed pin plan (every bus contiguous and in bit order), `scan_en` timed in shift with a tree built for it, Liberty models of func, shift and capture at SS, TT and FF, and integration notes with the release's own figures |

Release 1.0 stays reproducible from its commit. What 1.1 changed and what it cost is in `runs/release_1_1.rst`.

## Hand-off

`make handoff` builds every view for chip integration into `build/handoff/` from the final database: GDS,
DEF, netlists with and without supplies, SPEF for SS, TT and FF, the LEF abstract, Liberty models of each mode
at SS, TT and FF, one stand-alone SDC per mode, the pin order and the scan chain description. The abstract, the
nine models and the pin order are committed under `handoff/`, and sign-off holds them equal to the built ones.
`doc/integration.rst` holds the integration notes: clocks, resets, port budgets, the pin plan and pin table,
power, and the scan, scan enable and MBIST descriptions. `runs/handoff_views.rst` compares the views with the
layout.

## Status

- Closed in 1.1: the pin plan by bus and bit, the timing and tree of `scan_en`, models of every mode, and the
  own clock check in shift mode (`runs/pin_plan.rst`, `runs/handoff_views.rst`). Closed in 1.0: the outline
  goal, IR at the specification's macro power, shift timed as the tester runs it, MBIST shown to flag a faulty
  macro on each of the 11 macros, the mutant margin, and the hand-off views (`runs/closure.rst`).
- RTL freeze: the RTL is frozen at commit d1883fd and has not changed since.
- Open: macro timing and power rest on typical-only views. Capture is checked by its constraints only, not
  simulated, so the `scan_en` transition is timed but not simulated. No project fault entries exist, and the
  MBIST fault runs model stuck-at read bits only.
- The block is flat, so flat timing across a hierarchy does not apply.

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/files.f` gives the order |
| `models/` | simulation models of the macros that the kit ships without a usable one |
| `model/` | the bit-exact reference model |
| `tb/` | the top-level testbench and the gate-level bench of the own checks |
| `constraints/` | the timing constraints, one file per mode (`func`, `shift`, `capture`) |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, finishing, GDS and hand-off scripts |
| `scripts/` | the floorplan check, the own sign-off checks, the hand-off checks, the port path report and the table generator |
| `tools/` | everything that names a particular tool: synthesis script, make rules, equivalence job, hooks, versions |
| `signoff/` | the sign-off configuration, the specification's locked limits and the list of open items |
| `doc/` | specification, interface, design review, verification and integration notes |
| `handoff/` | the committed hand-off views: LEF abstract, Liberty models, pin order |
| `runs/` | the table of runs, a record of each run that decided something, and the layout pictures |

`tools/README.rst` says which tool runs each step. The project needs the installed `signoff` command, which is
its sign-off; only its SIGNOFF PASS counts as signed off.

## Building

Everything runs from the repository's root, and every output goes to `build/`.

| command | what it does |
|---|---|
| `make synth` | synthesizes the RTL at the slow corner into `build/synth/pimc.v` |
| `make floorplan`, `make place` | floorplan and power grid, then scan insertion, placement and stitching, in `build/pnr/` |
| `make cts`, `make route`, `make finish`, `make gds` | clock tree, routing, fill and the final files, GDS |
| `make equivalence` | proves the synthesized netlist equal to the RTL |
| `make early` | runs the sign-off command's early checks on the placed design |
| `make check-floorplan` | holds the placed design to the floorplan, pin plan and scan targets (`make check-floorplan-selftest` shows it failing on bad layouts) |
| `make port-paths` | the worst port path of each edge in every mode at SS and the scan enable tree's figures, on the sign-off parasitics |
| `make bench`, `make verify` | the sign-off command's design and bench checks; with coverage and mutants |
| `make handoff` | the hand-off views from the final database, checked on the way (`make handoff-compare` against flat timing) |
| `make signoff` | the block from a clean checkout to GDS and the hand-off views, the whole sign-off, then the own checks |
| `make ci` | all that continuous integration runs |

The test command is `make ci`. It runs the testbench, coverage and mutants through the sign-off command, the
flow through global placement, the early constraint checks, the floorplan checks and their self-test, and the equivalence of the
placed netlist with the RTL, and fails on any miss.
