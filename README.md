# Simeulue-PIMC

A frequency-domain canceller of passive intermodulation for one uplink path of an FDD radio unit. It forms six
third- and fifth-order products of the two downlink carriers, filters them with an overlap-save adaptive
filter (128-sample blocks, 256-point transforms, one complex weight per bin and term, block LMS), and
subtracts the estimate from the uplink. The block `pimc` is flat, built in ASAP7 for a 941 ps core clock, with
11 SRAM macros and about 54,000 cells after synthesis (58,000 placed cells after the clock tree and repair).

![routed block](runs/pimc_routed_small.png)

Release 1.2 of the block is commit 60f28e4. It moves the TAP's instruction register and MBIST_CTRL update to
the falling edge of `tck` in Update-IR and Update-DR, as IEEE 1149.1 names it, by a functional ECO on the routed
layout of release 1.1: 5 registers removed and added in the same sites, no cell moved, 6 nets rerouted
(`runs/eco_tap_update.rst`). `make signoff` from a clean checkout of f5451f3 rebuilt both layouts and their
hand-off views. The base layout (release 1.1, `signoff/pimc.toml`) gave SIGNOFF PASS with its figures equal to
release 1.1's record. The ECO'd block (`signoff/pimc_eco.toml`) gave SIGNOFF OPEN (30 passed, open: equiv): every check passed but the
equivalence of its final netlist with the new synthesis of the patched RTL, where the sign-off command's prover
stops at its conflict limit on the twiddle products. That item stays open in `signoff/pending` as a fault of the
tool, and the project's own equivalence checker proves the two netlists equal in its place (`make
functional-eco-equivalence`). The project's own checks pass on both layouts. The ECO'd block is therefore not
signed off by the sign-off command alone. `signoff run --release` at 60f28e4 gave SIGNOFF PASS for the base (30
passed, record 17 of 17) and SIGNOFF FAIL for the ECO on `equiv` alone (31 passed, record 17 of 17), since the
release bars take no pending row (`runs/release_1_2.rst`). Figures that rest on the kit's typical-only
SRAM views are estimates.

## Targets and results

The ECO'd block, from `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of commit f5451f3 (main
figures in `runs/signoff.csv`, record in `runs/release_1_2.rst`). Own checks by `make functional-eco-ownchecks`
on the same layout.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, func and capture | 941 ps met | +37.6 ps | whole sign-off of the ECO, f5451f3 |
| setup at SS, shift (`clk` and `tck` at 10 ns) | met | +531.2 ps (`scan_en` into the start bit, taken at the falling edge; release 1.1 +830.9 ps) | same |
| hold at SS and FF, every mode | met | +26.0 ps at SS, +9.5 ps at FF | same |
| static IR drop per rail at full load, macros at the specification's power | 2.4% (3% at 1.25 times) | VDD 1.09%, VSS 1.01% at 54.3 mW | same |
| outline (`die_area_um2`) | at most 37,800 um2 | 37,771 um2 (236.3 x 159.8 um) | same |
| ECO: cells removed, added, moved; nets rerouted | at most 5, 5, 0; 6 | 5, 5, 0; 6 | same (`frozen`, `goals`) |
| SLVT share of cells | 35% | 11.9% | own checks, same layout |
| scan chains | 16, within one flop | 16 chains of 554 to 555 flops, one lockup latch | same |
| scan stitching wirelength | under 3% of signal wire | 2.09% (routed) | same |
| MBIST on the final netlist | passes within 50,000 cycles | all 11 macros pass, done within 2,954 cycles, IDCODE reads back | same |
| engine cycles for one block (`block_cycles`) | 4,427 | 3,116 | RTL and gate-level benches |
| delay of a cleaned sample at line rate (`latency_cycles`) | 8,854 | 8,824 | same |
| DRC, LVS | no class beyond a stock block's | 0 deck violations, 0 router violations, LVS clean (ASAP7 has no device extraction) | whole sign-off |
| size | about 50,000 instances | 53,950 cells after synthesis of release 1.1, 58,030 placed (55.0% of the core) | same |

Core 232.0 x 155.5 um. The new half-cycle paths of `tck` keep at least 4,375 ps of setup at SS in shift and
5,027 ps of hold at FF, but the lockup latch into the start bit, whose hold at FF is +19.4 ps with the 50 ps lag
of `tck` behind `clk` that the chip must not exceed in shift (`runs/eco_tap_update.rst`). Coverage 100% of
lines and branches of the patched RTL with no exclusion; mutants 27 of 30 overall and 18 of 20 in control logic on the sign-off draw. `signoff/pending` holds the
one tool item.

## Releases

| release | commit | contents |
|---|---|---|
| 1.0 | e712de2 | the signed-off block, hand-off views (GDS, DEF, netlists, SPEF, LEF, func Liberty models, SDC per mode, pin order, scan description) and integration notes |
| 1.1 | f2cea8e | a designed pin plan (every bus contiguous and in bit order), `scan_en` timed in shift with a tree built for it, Liberty models of func, shift and capture at SS, TT and FF, and integration notes with the release's own figures |
| 1.2 | 60f28e4 | the TAP's instruction register and MBIST_CTRL updated on the falling edge of `tck`, by a functional ECO on release 1.1's layout, with its own sign-off configuration, and the hand-off views of the ECO'd block |

Releases 1.0 and 1.1 stay reproducible from their commits, and `make` still rebuilds release 1.1's layout byte
for byte as the base of the ECO. What 1.2 changed and what it cost is in `runs/release_1_2.rst`.

## Hand-off

`make functional-eco-handoff` builds every view of the ECO'd block for chip integration into
`build/functional_eco/handoff/` from its final database: GDS, DEF, netlists with and without supplies, SPEF for
SS, TT and FF, the LEF abstract, Liberty models of each mode at SS, TT and FF, one stand-alone SDC per mode, the
pin order and the scan chain description. The abstract, the nine models and the pin order are committed under
`handoff/`, and sign-off holds them equal to the built ones. The LEF, the pin order and the pin table are those
of release 1.1, byte for byte. Release 1.1's views stand in `handoff/release_1_1/`, which `make handoff` builds
again from the base layout. `doc/integration.rst` holds the integration notes: clocks, resets and the power-up
order, port budgets, the pin plan and pin table, power, and the scan, scan enable and MBIST descriptions.
`runs/handoff_views.rst` compares the views with the layout.

## Status

- Closed in 1.2: the TAP's update edge follows IEEE 1149.1. The chip must keep `tck` within 50 ps after `clk`
  at the pins in shift, and release `rst_n` at least 3 `clk` periods after `trst_n` at power-up (design review
  R15 and R16).
- Open in 1.2: the sign-off command's `equiv` on the ECO'd block (a tool item, with the project's own proof in
  its place). `tdo` is still driven low outside the shift states, because the block has no output-enable port.
- Closed in 1.1: the pin plan by bus and bit, the timing and tree of `scan_en`, models of every mode, and the
  own clock check in shift mode (`runs/pin_plan.rst`, `runs/handoff_views.rst`). Closed in 1.0: the outline
  goal, IR at the specification's macro power, shift timed as the tester runs it, MBIST shown to flag a faulty
  macro on each of the 11 macros, the mutant margin, and the hand-off views (`runs/closure.rst`).
- RTL freeze: the RTL in `rtl/` is frozen at commit d1883fd and has not changed since. Release 1.2's RTL change
  is the patch in `eco/`.
- Open: macro timing and power rest on typical-only views. Capture is checked by its constraints only, not
  simulated, so the `scan_en` transition is timed but not simulated. The MBIST fault runs model stuck-at read
  bits only.
- The block is flat, so flat timing across a hierarchy does not apply.

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | the RTL of release 1.1, one module per file; `rtl/files.f` gives the order |
| `eco/` | release 1.2's RTL and bench changes as patches, and the design description of the patched copy |
| `models/` | simulation models of the macros that the kit ships without a usable one |
| `model/` | the bit-exact reference model |
| `tb/` | the top-level testbench and the gate-level bench of the own checks |
| `constraints/` | the timing constraints, one file per mode (`func`, `shift`, `capture`) |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, finishing, GDS, functional ECO and hand-off scripts |
| `scripts/` | the floorplan check, the own sign-off checks, the hand-off checks, the port path report and the table generator |
| `tools/` | everything that names a particular tool: synthesis script, make rules, equivalence job, hooks, versions |
| `signoff/` | the sign-off configurations of the base and of the ECO, the specification's locked limits and the list of open items |
| `doc/` | specification, interface, design review, verification and integration notes |
| `handoff/` | the committed hand-off views of the ECO'd block: LEF abstract, Liberty models, pin order; release 1.1's in `handoff/release_1_1/` |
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
| `make functional-eco` | applies the patches in `eco/` to a copy, synthesizes it, derives the change list and edits a copy of the routed base into `build/functional_eco/pnr/` |
| `make functional-eco-bench`, `functional-eco-equivalence` | the ECO configuration's lock, design and bench checks; the proof that the ECO's final netlist equals the new synthesis |
| `make functional-eco-compare`, `tap-paths` | cells and nets that the ECO changed against the base; the TAP update paths on both layouts |
| `make signoff` | both layouts from a clean checkout to GDS and their hand-off views, the whole sign-off of each, then the own checks on each |
| `make ci` | all that continuous integration runs |

The test command is `make ci`. It runs the testbench, coverage and mutants through the sign-off command, the
flow through global placement, the early constraint checks, the floorplan checks and their self-test, the equivalence of the
placed netlist with the RTL, and the ECO configuration's lock, design and bench checks on the patched copy, and fails on any miss.
