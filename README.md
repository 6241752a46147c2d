# Simeulue-PIMC

A frequency-domain canceller of passive intermodulation for one uplink path of an FDD radio unit. It forms six
third- and fifth-order products of the two downlink carriers, filters them with an overlap-save adaptive
filter (128-sample blocks, 256-point transforms, one complex weight per bin and term, block LMS), and
subtracts the estimate from the uplink. The block `pimc` is flat, built in ASAP7 for a 941 ps core clock, with
11 SRAM macros and about 50,000 cells after synthesis (56,000 placed cells after the clock tree and repair).
The six-term block is release 2.3, signed off. Its eight-term derivative `pimc8`, a block of its own with 13
macros, is released beside it in release 3.0, signed off too. Release 3.1, the first change of function by metal
only on both parts, is built and each of its two revisions signed off in the working build, but not yet released
(below).

![routed block](runs/pimc_routed_small.png)

Release 2.3 is revision E of the block: release 2.2's routed layout after its first metal-only change, which moves
the revision value from 4 to 5 (IDCODE 0x55043001, VERSION 0x00050006) and nothing else. Its function is revision
D's apart from that value. Bit 0's net moved from its tie-low cell to the tie-high cell beside it, by a scripted
ECO stage on release 2.2's database that moves one V1 via and the end of one M2 stub, so a chip made with release
2.2's base layers takes revision E by new V1 and M2 masks only. The source changes stand as patches in `eco/`, and
`rtl/`, `tb/`, `model/` and `scripts/` stay revision D's, so make rebuilds release 2.2 as it was. Revision D
reports its revision from four pairs of tie cells that a metal change can rewire, and holds 54 groups of spare
cells (648 cells) for metal ECOs. `make signoff SIGNOFF_FLAGS=--record` on a clean
checkout of commit 691ea67 gave SIGNOFF PASS for release 2.2's layout (28 passed) and for revision E (31 passed,
frozen, goals and both faults included) with `signoff/pending` empty, and the own checks of both, the TAP path
reports, the GDS comparison and the proofs of the ECO's netlist passed (`runs/release_2_3.rst`). Release 2.3 is
commit 07ddec7, and `signoff run signoff/pimc_metal_eco.toml --release` there gave SIGNOFF PASS (32 passed,
record 17 of 17). Figures that rest on
the kit's typical-only SRAM views are estimates.

Release 3.1 in work: revision F of the six-term block and revision 2 of `pimc8` clear BLOCK_CYCLES on a
configuration write to it (interface note, "Peak clear"), by a metal-only ECO of release 2.3's and 3.0's routed
databases that takes five spare cells from two groups within reach and moves revision bits 0 and 1 (IDCODE
0x65043001 and 0x25038001). The stage (`make metal-eco LEVEL=pimc REVISION=F`, `make metal-eco LEVEL=pimc8`) finds
the nets by their function, routes only the nets that lose a pin and branches those that gain one, so 13 nets
change on each part and no other, on V1 to V5 and M2 to M6. In the working build, `make signoff-revision` gave
SIGNOFF PASS for `pimc8` revision 2 (31 passed, run 52), and for revision F 31 passed with the record's row still
missing (run 51), then SIGNOFF PASS with `--record` (31 passed, faults 7 of 7, run 53). Setup, hold, power and IR equal the base's on both. The port
rows of both moved by 1.4 and 2.4 ps with the constraints' reference pin, a listed miss of the 1 ps floor
(`runs/release_3_1.rst`). The release run on a clean checkout over all five configurations is still to come.

## Targets and results

From `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of commit 691ea67, which built release 2.2's layout
and revision E's metal ECO on it and signed off both (main figures in `runs/signoff.csv`, record in
`runs/release_2_3.rst` with release 2.2's figures beside them). The figures are revision E's; release 2.2's are
the same within the last digit shown, and the record lists every difference (0.162 um of M2, 1 nW). Own checks,
the TAP path report and the ECO's comparisons from the same run, port paths from `make port-paths` on revision
E's layout in the working build.

| target | limit | measured | run |
|---|---|---|---|
| power at full load (workload, TT) | at most 46.6 mW for this release (2.1's 46.10 mW plus 1%) | 45.95 mW, leakage 1.50 mW (spares 0.64 uW) | whole sign-off, 691ea67 |
| setup at SS, func and capture | 941 ps met (at least +20 ps for this release) | +35.2 ps | same |
| setup at SS, shift (`clk` and `tck` at 10 ns) | met | +840.1 ps (`tdo`) | same |
| hold at SS and FF, every mode | met (at least +5 ps at FF for this release) | +23.1 ps at SS, +8.9 ps at FF | same |
| worst port paths at SS, func (west, east, south; in/out) | met (within 10 ps of 2.1 or better, east input at least +60 ps) | +134.5/+392.8, +82.0/+160.5, +322.2/+151.7 ps | `make port-paths`, same layout |
| static IR drop per rail at full load, macros at the specification's power | 2.4% (3% at 1.25 times) | VDD 0.88%, VSS 0.75% at 45.95 mW | whole sign-off |
| outline (`die_area_um2`) | at most 37,800 um2 | 37,771 um2 (236.3 x 159.8 um), release 2.1's outline | same |
| SLVT share of cells | 35% | 11.5% (11.3% with the spares) | own checks |
| scan chains | 16, within one flop | 16 chains of 554 to 555 flops, one lockup latch, 54 spare flops outside them, shifting at their length with `tck` up to 1 ns early or late | same |
| scan stitching wirelength | under 3% of signal wire | 2.00% (routed) | same |
| shift hold of the lockup latch into `tck` at FF | at least 1,000 ps (own bar) | +5,090.7 ps | `make tap-paths`, same run |
| power-up and `trst_n` with `tck` stopped | no unknown control output, no MBIST start | 0 unknown in 5 power-up scenarios | own checks, bench run `tap_reset` |
| MBIST and IDCODE on the final netlist | passes within 50,000 cycles | all 11 macros pass, done within 2,954 cycles, IDCODE reads 0x55043001 (0x45043001 on 2.2's layout) | own checks |
| revision from the tie pairs | a metal change of the pairs changes IDCODE and VERSION | revision E made by one: the ECO's netlist proved equal to the patched RTL and unequal to revision D's, its final netlist equal to it (sign-off `equiv`, `rtl`); release 2.2: all four bits moved and proved (`make revision-change-final`) | `make metal-eco-proof`, whole sign-off |
| metal-only change | base layers, placement, clock tree, pins and M3 to M9 frozen; no cell added, removed, moved or resized; one net rerouted | frozen 21 of 21, cells 0, 0, 0, 0, nets rerouted 1; GDS: V1 and M2 differ inside bit 0's pair only, every other layer equal | whole sign-off, `make metal-eco-masks` |
| engine cycles for one block (`block_cycles`) | 4,427 | 3,116 | RTL and gate-level benches |
| delay of a cleaned sample at line rate (`latency_cycles`) | 8,854 | 8,824 | same |
| DRC, LVS | no class beyond a stock block's | deck markers only in the rule classes that stock blocks break too, 0 router violations, LVS clean (ASAP7 has no device extraction) | whole sign-off |
| size | about 50,000 instances | 50,431 cells after synthesis, 55,625 placed and 648 spares (54.4% of the core) | same |

Core 232.0 x 155.5 um. Coverage 100% of lines and branches by the bench alone, with no exclusion; mutants 27 of
30 overall and 18 of 20 in control logic on the draw of this RTL. For eight blocks the chip's full-load power
is 367.6 mW. The record gives the worst setup and hold paths with the stage that made each, and the arcs that
changed against 2.1 with their cause. Release 3.0's `make signoff` on a clean checkout of 70c54df (run 46) rebuilt
release 2.2's layout and revision E with their final DEFs equal byte for byte, and gave the same verdicts and
figures, with `lock` compared.

## Eight-term derivative `pimc8`

`pimc8` is the same RTL at eight basis terms, for radio units whose PIM needs the two further fifth-order
products: 13 SRAM macros, IDCODE 0x15038001 and VERSION 0x00010008, hardened as its own flat block on an outline of
252.72 x 170.64 um with the ports, pin order by edge, clocks and modes of the six-term block. It is released in
3.0, signed off, with its own hand-off views under the cell name `pimc8`. It is specified in `doc/derivative.rst`,
and `make <target> LEVEL=pimc8` builds it into `build/pimc8/` from the same sources, constraints and scripts. Its
RTL is frozen at d68d66e. The six-term block stays release 2.3: its synthesised netlist is byte-identical to
release 2.2's, which CI checks, and its layout, views and revision E rebuild as released.

![pimc8 routed](runs/pimc8_routed_small.png)

From the whole sign-off of `pimc8` in `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of 70c54df beside
the locked limits (release 3.0's run, record in `runs/release_3_0.rst`, main figures in `runs/signoff.csv`). Own
checks, TAP and port paths, the floorplan check, the model comparison and the integration trial come from the
same run.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, func and capture | 941 ps met (at least +20 ps, release 2.2's bar) | +33.8 ps | whole sign-off of `pimc8`, 70c54df |
| setup at SS, shift | met | +832.2 ps (`tdo`) | same |
| hold at SS and FF, every mode | met (at least +5 ps at FF) | +24.2 ps at SS, +10.1 ps at FF | same |
| worst port paths at SS, func (west, east, south; in/out) | met | +89.5/+357.9, +79.5/+145.7, +302.7/+183.5 ps | `make port-paths LEVEL=pimc8`, same run |
| power at full load (workload at eight terms, TT) | none; 456.6 mW for eight blocks | 57.08 mW, 35.49 mW of it in the macros, leakage 1.76 mW | whole sign-off |
| static IR drop per rail at full load, macros at the specification's power | 2.4% (3% at 1.25 times) | VDD 1.05%, VSS 1.11% | same |
| outline (`die_area_um2`) | at most 43,125 um2, from the RTL freeze | 43,124 um2 (252.72 x 170.64 um) | same |
| size | at most 105,000 cells | 52,389 cells after synthesis, 59,163 placed with 720 spares | same |
| SLVT share of cells | 35% | 10.9% (10.8% with the spares) | own checks, same run |
| scan chains | 16, within one flop | 16 chains of 587 to 588 flops, one lockup latch, chain 8 ending on the MBIST done synchroniser, shifting at their length with `tck` up to 1 ns early or late | same |
| scan stitching wirelength | under 3% of signal wire | 2.25% (routed) | same |
| shift hold of the lockup latch into `tck` at FF | at least 1,000 ps (own bar) | +5,080.0 ps | `make tap-paths LEVEL=pimc8`, same run |
| power-up and `trst_n` with `tck` stopped | no unknown control output | 0 unknown in 5 power-up scenarios | own checks |
| MBIST and IDCODE on the final netlist | 13 macros within 50,000 cycles | all pass, done within 2,827 cycles, IDCODE 0x15038001 | same |
| revision vias | each bit moves by a straight via | bits 0 to 3, every via on its pin's bar (V1 blocked over the tabs) | floorplan check on the final layout |
| engine cycles for one block (`block_cycles`) | 4,427 | 3,628 | RTL and gate-level benches |
| delay of a cleaned sample at line rate (`latency_cycles`) | 8,854 | 8,824 | same |
| DRC, LVS | no class beyond a stock block's | 0 router violations, deck markers only in stock classes, LVS clean (ASAP7 has no device extraction) | whole sign-off |

Core 248.4 x 166.3 um. Coverage 100% of lines and branches by the bench alone; mutants 30 of 30 overall and 19 of
20 in control logic, the one survivor equivalent (a bit of a count that nothing reads). The worst setup paths are
the transform engine's twiddle multipliers, as at six terms. The west input has 45 ps less than at six terms,
because the clock tree stage's repair rebuilt the port's accept net at eight terms (`runs/closure_pimc8.rst`).

Release 3.0 ran `make signoff SIGNOFF_FLAGS=--record THREADS=8` on a clean checkout of 70c54df beside the locked
limits (run 46, 114 minutes): SIGNOFF PASS for release 2.2's layout (28 passed), revision E (31 passed) and `pimc8`
(28 passed), `lock` passing on each, `signoff/pending` empty, and the own checks, TAP path reports and floorplan
checks passing on all three. The same run built `pimc8`'s hand-off views, compared its nine models with flat timing
and read both blocks' views in one session with no name clash (`make handoff-integration`). The six-term
synthesised netlist, release 2.2's final DEF, revision E's and the six-term committed views came out as released.

Closed in 3.0: the outline goal and the cell ceiling of 105,000 in the locked limits, closure at release 2.2's bars,
the west input path traced (`runs/closure_pimc8.rst`), the revision vias kept off the tie pins' tabs by the
floorplan with a self-test case for a via on a tab (D7), the mutant survivor stated as equivalent, the hand-off
views with an MBIST description and a revision tie list, the integration trial, and the integration notes.
Open: the metal ECO stage takes only the six-term block's names, bits and base (D9), so no metal revision of
`pimc8` can be drawn yet. The floorplan check holds the revision vias but does not look for the tab blockage
itself. The west input's 45 ps against six terms stays, since the clock tree stage's repair, not a setting of the
level, makes it.

## Releases

| release | commit | contents |
|---|---|---|
| 1.0 | e712de2 | the signed-off block, hand-off views (GDS, DEF, netlists, SPEF, LEF, func Liberty models, SDC per mode, pin order, scan description) and integration notes |
| 1.1 | f2cea8e | a designed pin plan (every bus contiguous and in bit order), `scan_en` timed in shift with a tree built for it, Liberty models of func, shift and capture at SS, TT and FF, and integration notes with the release's own figures |
| 1.2 | 60f28e4 | the TAP's instruction register and MBIST_CTRL updated on the falling edge of `tck`, by a functional ECO on release 1.1's layout, with its own sign-off configuration, and the hand-off views of the ECO'd block |
| 2.0 | 94c4832 | revision B: the update edge in the RTL, the MBIST start bit cleared by `trst_n` and out of the chains, the whole block rebuilt and signed off with nothing pending, and its hand-off views |
| 2.1 | bed0ec6 | revision C: 8.35 mW less at full load by clock gating and delay-line clock windows, the input port margins back, pin-compatible with 2.0, and its hand-off views |
| 2.2 | 69edfce | revision D: the revision (4) in IDCODE and VERSION from metal-programmable tie pairs, 54 groups of spare cells for metal ECOs, output paths sized on the routed block, pin-compatible with 2.1, and its hand-off views |
| 2.3 | 07ddec7 | revision E: the revision value 5 by a metal-only ECO of release 2.2's routed layout (V1 and M2 at bit 0's tie pair), signed off with its base layers frozen, and its hand-off views (every committed view byte-identical to 2.2's but two rows of the spare cell list) |
| 3.0 | 9dd5dd9 | the eight-term derivative `pimc8` released beside release 2.3: its outline goal and cell ceiling in the locked limits, closure at release 2.2's bars, the revision vias kept off the tie pins' tabs, its hand-off views with an MBIST description and a revision tie list, integration notes, and an integration trial of both blocks; the six-term block's netlist, layouts and views as released |

Release 3.0 is commit 9dd5dd9, whose design files are those of 70c54df, and `signoff run signoff/pimc8.toml
--release` there gave SIGNOFF PASS (29 passed, lock 2 of 2, goals 3 of 3, record 17 of 17); CI passed there in
8 minutes. Each release stays
reproducible from its commit. Release 2.3 is built as release 2.2's layout and the metal ECO
on it: `eco/` holds revision E's patches, and `signoff/pimc_metal_eco.toml` is its sign-off configuration, beside
release 2.2's `signoff/pimc.toml`. Release 1.2's patches and its ECO configuration `signoff/pimc_eco.toml` are at
commit 60f28e4. The functional ECO stage stays in `flow/` as the block's ECO flow for a change of function
(`make functional-eco`), and release 1.2 was the last to use it.

## Hand-off

`make handoff` builds every view of the block for chip integration into `build/handoff/` from its final
database: GDS, DEF, netlists with and without supplies, SPEF for SS, TT and FF, the LEF abstract, Liberty models
of each mode at SS, TT and FF, one stand-alone SDC per mode, the pin order and the scan chain description. The
abstract, the nine models, the pin order and the spare cell list are committed under `handoff/`, and sign-off holds
them equal to the built ones. `handoff/` holds revision E's views, which `make metal-eco-handoff` builds into
`build/metal_eco/handoff/` and `make metal-eco-views` compares with release 2.2's. `doc/integration.rst` holds the integration notes:
clocks, resets and what the chip must do at power-up, port budgets, the pin plan and pin table, power, and the
scan, scan enable and MBIST descriptions. `runs/handoff_views.rst` compares the views with the layout.

`make handoff LEVEL=pimc8` builds the same set for `pimc8` into `build/pimc8/handoff/` under its own cell name,
with an MBIST description (macros, collars, fail bits, March C- cycles) and a revision tie list (pairs, vias and
which bits move by a straight via), and commits the abstract, the nine models, the pin order and table, the spare
cell list and those two under `handoff/pimc8/`. `make handoff-integration` reads both blocks' abstracts, models
and netlists into one timing session and one placement database and fails on a clash of names or pins. The
integration notes give `pimc8` a part of its own.

## Status

- In work for 3.1: the peak clear by metal on both parts, with the ECO stage taking the level and spare cells
  (design review D9 closed by `pimc8` revision 2, R41 by the five spares taken on each part), design review R50
  to R70 answered, and both revisions signed off in the working build. Open: the release run on a clean checkout
  with all five configurations and the tag; the port rows' 1 ps floor (reference pin); `tests/unit/model/model_tb.sv`
  is not run on the patched copies.
- Closed in 3.0: `pimc8` released with SIGNOFF PASS from a clean checkout beside the locked limits, its outline goal
  and cell ceiling in those limits, its closure at release 2.2's bars with the west input traced, design review D7
  closed by a V1 blockage over the tie pins' tabs and a self-test case, the eight-term mutant survivor stated as
  equivalent, its hand-off views and integration notes, and the integration trial of both blocks. The six-term
  block's netlist, layouts and views came out as released. Open for `pimc8`: its metal ECO stage (D9).
- Closed in 2.3: the first metal-only change of the block, revision E, made on release 2.2's routed database and
  signed off with its base layers, placement, clock tree, pins, outline and M3 to M9 frozen (frozen 21 of 21, no
  cell added, removed, moved or resized, one net rerouted), V1 and M2 changed inside bit 0's pair only (GDS
  comparison), and every committed view but two rows of the spare list byte-identical to 2.2's. Design review
  R45 to R49 are fixed in the plan, the configuration or the checks, and R40 is closed by this run. The
  floorplan check now runs on the final layout as well, and reads the revision value. `signoff/pending` is empty,
  and `signoff run signoff/pimc_metal_eco.toml --release` at 07ddec7 gave SIGNOFF PASS.
- Not run yet: no spare cell has been taken by a metal ECO (R41), since revision E changes no function.
- Closed in 2.2: the block's revision in IDCODE and VERSION from one source, changeable in metal (proved on the
  synthesised and final netlists by `make revision-change-final`, and on the placed one in CI), the spare
  cells for metal ECOs with their grid, ties and reach held by the floorplan check, the lower bound of the
  utilization check (52.5%, which a netlist without its cancellation unit would miss), and the output path
  sizing that gave the west output its margin back. Design review R35 to R44 are fixed in the specification, the
  flow or the checks, or name the run still to come (R41, since no spare cell has been taken). R40 is closed in 2.3. `signoff/pending`
  is empty, and `signoff run --release` at 69edfce gave SIGNOFF PASS.
- Closed in 2.1: the power revision (46.10 mW against the goal of 49.5 mW), the input port margins of the west
  and east edges, and the trace of the excepted endpoints that 2.0 left open (182 to 188 is revision B's
  asynchronous clear of the start bit, counted under two exceptions in three modes). Design review R28 to R34 are
  fixed in the specification, the RTL, the flow or the checks. `signoff/pending` is empty, and `signoff run
  --release` at bed0ec6 gave SIGNOFF PASS.
- Closed in 2.0: design review R15 and R16, by the start bit's asynchronous clear. Closed in 1.2: the TAP's
  update edge follows IEEE 1149.1. Closed in 1.1: the pin plan by bus and bit, the timing and tree of `scan_en`,
  models of every mode, and the own clock check in shift mode. Closed in 1.0: the outline goal, IR at the
  specification's macro power, shift timed as the tester runs it, MBIST shown to flag a faulty macro on each of
  the 11 macros, the mutant margin, and the hand-off views (`runs/closure.rst`).
- RTL freeze: the RTL in `rtl/` was frozen at commit 3968141 through release 2.0, lifted for the power measures
  only and frozen again at commit ba39b10 (specification, "Revision C: power"), then lifted for the revision unit
  and the two registers that read it only, and is frozen again at commit 13c2e81 (specification, "Revision D").
  Revision E leaves `rtl/` as it is: its one RTL change, the revision unit's `VALUE`, is a patch in `eco/`.
- Open: macro timing and power rest on typical-only views, so the power and IR figures are estimates. Capture is
  checked by its constraints only, not simulated. `tdo` is still driven low outside the shift states, because the
  block has no output-enable port. The MBIST fault runs model stuck-at read bits only.
- Weaknesses of the checks: the clock gate assertions (`tb/pimc_gate_checks.sv`) run as a second bench in
  sign-off's coverage and mutant checks only, not at a release or on the netlists; they now make one check a
  macro at either size. The scan shift check applies its `tck` offsets at the cells' clock pins, since the simulation has no tree
  delay, and the four-state runs with `tck` stopped rely on the simulator's first event on `tck` at time 0.
  The south input and output ports did not regain release 1.1's margins (`runs/release_2_1.rst`). The revision
  bench forces the revision unit's output in sign-off's coverage check and the bench script only, not in the
  mutant runs or at a release. The proofs of a revision change against the RTL (`make revision-change`, `make
  metal-eco-proof`) are bounded by wall time and ended once undecided after 600 s, so CI proves the placed
  netlist's change against the synthesised netlist's only, and `make signoff` fails if the ECO's proof is
  undecided. The metal ECO stage moves a via straight across to the other cell of a pair; on release 2.2's
  layout that fits bits 0, 1 and 3, and bit 2 would need a jog drawn on its own. The frozen check cannot hold M1,
  V1 and M2 by layer in this ECO, so the goal of one rerouted net and the GDS comparison hold them.
- The block is flat, so flat timing across a hierarchy does not apply.

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/files.f` gives the order |
| `models/` | simulation models of the macros that the kit ships without a usable one |
| `model/` | the bit-exact reference model |
| `tb/` | the top-level testbench, the clock gate assertions and the gate-level bench of the own checks |
| `designs/` | the design description of the eight-term derivative `pimc8` (the six-term block's is `design.json`) |
| `constraints/` | the timing constraints, one file per mode (`func`, `shift`, `capture`), shared by both levels |
| `flow/levels/` | each level's own outline, north macro row, spare grid and revision tie settings |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, finishing, GDS, functional and metal ECO, and hand-off scripts |
| `scripts/` | the floorplan check, the own sign-off checks, the hand-off checks and model comparison, the port and TAP path reports, the functional ECO's change list, the revision change's netlist, mask and netlist comparisons, and the table generator |
| `tools/` | everything that names a particular tool: synthesis script, make rules, equivalence job, hooks, versions |
| `eco/` | revision E's patches to the sources, benches and checks, and the design description of the patched copy |
| `signoff/` | the sign-off configurations of release 2.2, of the metal ECO and of `pimc8`, the specification's locked limits and the list of open items |
| `doc/` | specification, the eight-term derivative's specification, interface, design review, verification and integration notes |
| `handoff/` | the committed hand-off views: LEF abstract, Liberty models, pin order, spare cell list; `pimc8`'s under `handoff/pimc8/` with its MBIST description and revision tie list |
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
| `make power-breakdown` | where the sign-off power goes, by kind, unit, cell class, clock gate, register and threshold voltage |
| `make tap-paths` | the TAP update paths at SS and FF in func and shift, and the shift hold of the lockup latch into `tck` against its bar |
| `make functional-eco` | the block's ECO flow: applies patches in `eco/` to a copy, synthesizes it, derives the change list and edits a copy of the routed layout into `build/functional_eco/pnr/` (refuses to run without patches) |
| `make signoff` | release 2.2's layout from a clean checkout to GDS and the metal ECO on it, each with its hand-off views, the whole sign-off of both configurations, the own checks, the TAP path reports and the ECO's comparisons and proofs |
| `make revision-change`, `make revision-change-layout`, `make revision-change-final` | moves the revision bits to the other tie cells in a copy of the synthesised netlist and proves it against the RTL with the new value; the same in a layout's netlist, proved against the changed synthesised one; both for the final netlist |
| `make revision-bench` | the bench that reads IDCODE and VERSION with the revision forced to every value |
| `make metal-eco` | revision E: applies `eco/` to a copy of the sources, makes the ECO's netlist and draws the change on a copy of release 2.2's final database into `build/metal_eco/` |
| `make metal-eco-masks`, `make metal-eco-views`, `make metal-eco-proof` | the GDS of both releases layer by layer; every hand-off view against 2.2's; the ECO's netlist against the patched RTL and revision D's |
| `make metal-eco-bench`, `make metal-eco-ownchecks` | the bench on the patched copy; the patched own checks on the ECO's layout |
| `make ir-estimate` | static IR drop on the placed floorplan, and sign-off's feed points for the level's bumps |
| `make vt-swaps` | the threshold swaps of placement's repair, instance by instance, with the slack through each |
| `make release-netlist`, `make release-netlist-selftest` | the six-term synthesised netlist against release 2.2's by hash, and the comparison failing on a changed copy |
| `make signoff-level LEVEL=pimc8` | one level's layout and hand-off views, whole sign-off, own checks, port and TAP paths, and model comparison |
| `make handoff-integration` | both blocks' abstracts, models and netlists in one timing session and one placement database, failing on a clash (`make handoff-integration-selftest` shows it failing) |
| `make ci` | all that continuous integration runs, for both levels |

Every step takes `LEVEL=pimc8` to build and check the eight-term derivative in `build/pimc8/`; the default is the
six-term block in `build/`. `make signoff` builds and signs off the six-term block, revision E and `pimc8`, with
the hand-off views of all three and the integration trial.

The test command is `make ci`. It runs both levels side by side, each with part of the threads: the testbench,
coverage and mutants through the sign-off command, the flow through global placement, the early constraint
checks, the floorplan checks and their self-test, the equivalence of the placed netlist with the RTL and the
revision change on it. The six-term level adds the bench on revision E's patched copy and the comparison of its
synthesised netlist with release 2.2's. It fails on any miss.
