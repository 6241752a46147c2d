# Simeulue-PIMC

A frequency-domain canceller of passive intermodulation for one uplink path of an FDD radio unit. It forms six
third- and fifth-order products of the two downlink carriers, filters them with an overlap-save adaptive
filter (128-sample blocks, 256-point transforms, one complex weight per bin and term, block LMS), and
subtracts the estimate from the uplink. The block `pimc` is flat, built in ASAP7 for a 941 ps core clock, with
11 SRAM macros and about 54,000 cells after synthesis (58,800 placed cells after the clock tree and repair).

![routed block](runs/pimc_routed_small.png)

Release 1.0 of the block is commit e712de2. It is **signed off**: `make signoff` from a clean checkout
rebuilt the layout and the hand-off views and gave SIGNOFF PASS, the project's own checks all pass on the same
layout, and `signoff run signoff/pimc.toml --release` then passed with nothing open (`runs/release_1_0.rst`).
Figures that rest on the kit's typical-only SRAM views are estimates.

## Targets and results

Sign-off run `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of commit 0462f66 (main figures in
`runs/signoff.csv`, record in `runs/closure.rst`). Own checks by `make ownchecks` on the same layout. Commit
e712de2, which adds only the record of those figures and a verification note, is the release.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, func and capture | 941 ps met | +32.3 ps | whole sign-off, 0462f66 |
| setup at SS, shift (`clk` and `tck` at 10 ns) | met | +817.3 ps | same |
| hold at SS and FF, every mode | met | +26.3 ps at SS, +10.3 ps at FF | same |
| static IR drop per rail at full load, macros at the specification's power | 2.4% (3% at 1.25 times) | VDD 1.27%, VSS 1.04% at 54.2 mW | same |
| outline (`die_area_um2`) | at most 37,800 um2 | 37,771 um2 (236.3 x 159.8 um) | same |
| SLVT share of cells | 35% | 9.2% | own checks, same layout |
| scan chains | 16, within one flop | 16 chains of 554 to 555 flops, one lockup latch | same |
| scan stitching wirelength | under 3% of signal wire | 1.98% (routed) | same |
| MBIST on the final netlist | passes within 50,000 cycles | all 11 macros pass, done within 2,954 cycles, IDCODE reads back | same |
| engine cycles for one block (`block_cycles`) | 4,427 | 3,116 | RTL and gate-level benches |
| delay of a cleaned sample at line rate (`latency_cycles`) | 8,854 | 8,824 | same |
| DRC, LVS | no class beyond a stock block's | 0 deck violations, 0 router violations, LVS clean (ASAP7 has no device extraction) | whole sign-off |
| size | about 50,000 instances | 53,950 cells after synthesis, 58,798 placed (55.1% of the core) | same |

Core 232.0 x 155.5 um. Clock skew 24 ps, mean insertion 219 ps at SS, clock-pin slew 40 ps at typical. Coverage
100% of lines and branches with no exclusion; mutants 90% overall and 90% in control logic on the sign-off draw.
`signoff/pending` is empty.

## Hand-off

`make handoff` builds every view for chip integration into `build/handoff/` from the final database: GDS,
DEF, netlists with and without supplies, SPEF for SS, TT and FF, the LEF abstract, Liberty models at SS, TT and
FF, one stand-alone SDC per mode, the pin order and the scan chain description. The abstract, the three
models and the pin order are committed under `handoff/`, and sign-off holds them equal to the built ones.
`doc/integration.rst` holds the integration notes: clocks, resets, port budgets, power, the pin table, and the
scan and MBIST descriptions. `runs/handoff_views.rst` compares the views with the layout.

## Status

- Closed: the outline goal, IR at the specification's macro power, shift timed as the tester runs it, MBIST
  shown to flag a faulty macro on each of the 11 macros, the mutant margin, and the hand-off views
  (`runs/closure.rst`, `runs/handoff_views.rst`).
- RTL freeze: the RTL is frozen at commit d1883fd and has not changed since.
- Open: the own clock check leaves out shift mode, which the sign-off clock check covers. Macro timing and power
  rest on typical-only views. Capture is checked by its constraints only, not simulated, and `scan_en` is held
  constant in every mode, so its own transition is not timed. The Liberty models are of the func mode only.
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
| `scripts/` | the floorplan check, the own sign-off checks, the hand-off checks and the table generator |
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
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make bench`, `make verify` | the sign-off command's design and bench checks; with coverage and mutants |
| `make handoff` | the hand-off views from the final database, checked on the way (`make handoff-compare` against flat timing) |
| `make signoff` | the block from a clean checkout to GDS and the hand-off views, the whole sign-off, then the own checks |
| `make ci` | all that continuous integration runs |

The test command is `make ci`. It runs the testbench, coverage and mutants through the sign-off command, the
flow through global placement, the early constraint checks, the floorplan checks and the equivalence of the
placed netlist with the RTL, and fails on any miss.
