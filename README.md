# Simeulue-PIMC

A frequency-domain canceller of passive intermodulation for one uplink path of an FDD radio unit. It forms six
third- and fifth-order products of the two downlink carriers, filters them with an overlap-save adaptive
filter (128-sample blocks, 256-point transforms, one complex weight per bin and term, block LMS), and
subtracts the estimate from the uplink. The block `pimc` is flat, built in ASAP7 for a 941 ps core clock, with
11 SRAM macros and about 51,000 cells after synthesis (57,000 placed cells after the clock tree and repair). Its
eight-term derivative `pimc8` is a block of its own with 13 macros, built from the same RTL.

![routed block](runs/pimc_routed_small.png)

Both parts are revision G of the six-term block (IDCODE 0x75043001, VERSION 0x00070006) and revision 3 of `pimc8`
(0x35038001, 0x00030008), from one RTL, on the released floorplans, pin plans and outlines. Against releases 2.3
and 3.0 the function changes twice. A configuration write to BLOCK_CYCLES clears it (interface note, "Peak clear"),
and `ul_out_tvalid` is low while `rst_n` is low, as AXI4-Stream asks of a master in reset (interface note, "Cleaned
samples"), by an asynchronous clear of the valid flop (specification, "Revision G: output valid in reset").
Release 4.1 is the second layout of both parts. Every east-edge port register stands next to its pin, the valid
flop among them, and every port path meets the project's own floor, which release 4.0's layouts missed on two
six-term paths and one `pimc8` path (specification, "Port registers and port paths"). The LEF, pin order and pin
table of both parts are byte for byte those of releases 2.2 to 4.0, and the Liberty models are new.
`make signoff SIGNOFF_FLAGS=--record THREADS=8` on a clean checkout of commit 44dd4b5 beside the locked limits
(run 62) gave SIGNOFF PASS for `pimc` (28 passed) and `pimc8` (28 passed), with `signoff/pending` empty, and
the own checks, TAP and port path reports with their floors, floorplan checks, model comparisons and the
integration trial passed. CI passed on 44dd4b5 in 14 minutes (run 63). Release 4.1 is commit bfee0f4, whose design files are those of
44dd4b5, and `signoff run --release` there gave SIGNOFF PASS for `pimc` and `pimc8` (29 passed each, record 17 of
17; runs 64 and 65), and CI passed on bfee0f4 (run 66). Figures that rest on the kit's typical-only SRAM views are estimates.

## Targets and results

From run 62 (`runs/release_4_1.rst`; main figures in `runs/signoff.csv`): the whole sign-off of `pimc`, and the own
checks, TAP and port path reports that the same run made on its final layout with the sign-off's parasitics.

| target | limit | measured | run |
|---|---|---|---|
| power at full load (workload, TT) | at most 46.6 mW (release 2.1's 46.10 mW plus 1%) | 46.34 mW, leakage 1.49 mW | whole sign-off, run 62 |
| setup at SS, func and capture | 941 ps met (at least +20 ps, release 2.2's bar) | +33.2 ps | same |
| setup at SS, shift (`clk` and `tck` at 10 ns) | met | +829.1 ps | same |
| hold at SS and FF, every mode | met (at least +5 ps at FF) | +25.4 ps at SS, +9.9 ps at FF | same |
| worst port paths at SS, func and capture (west, east, south; in/out) | own floors: within 10 ps of release 2.1's, east input at least +60 ps (126.6/368.6, 60.0/112.4, 293.7/109.1 ps) | +180.9/+418.8, +83.0/+170.1, +318.1/+306.7 ps | `make port-paths`, run 62 |
| `ul_out_tvalid` after `rst_n` falls | within the east output budget, 329 ps | +136.5 ps at SS, +213.2 ps at FF | `make port-paths` (clear arcs on), run 62 |
| east-edge port registers | next to their pins (within 15 um) | all 68, the farthest 13.2 um away | floorplan check, placed and final, run 62 |
| static IR drop per rail at full load, macros at the specification's power | 2.4% (3% at 1.25 times) | VDD 0.83%, VSS 0.82% at 46.34 mW | whole sign-off |
| outline (`die_area_um2`) | at most 37,800 um2 | 37,771 um2 (236.3 x 159.8 um), release 2.1's outline | same |
| SLVT share of cells | 35% | 7.7% | own checks |
| scan chains | 16, within one flop | 16 chains of 554 to 555 flops (8,867), one lockup latch, 54 spare flops outside them, shifting at their length with `tck` up to 1 ns early or late | same |
| scan stitching wirelength | under 3% of signal wire | 2.16% (routed) | same |
| shift hold of the lockup latch into `tck` at FF | at least 1,000 ps (own bar) | +5,093.5 ps | `make tap-paths`, run 62 |
| power-up and `trst_n` with `tck` stopped | no unknown control output, no MBIST start | 0 unknown in 5 power-up scenarios | own checks, bench run `tap_reset` |
| MBIST and IDCODE on the final netlist | passes within 50,000 cycles | all 11 macros pass, done within 2,954 cycles, IDCODE reads 0x75043001 | own checks |
| engine cycles for one block (`block_cycles`) | 4,427 | 3,116 | RTL and gate-level benches |
| delay of a cleaned sample at line rate (`latency_cycles`) | 8,854 | 8,824 | same |
| DRC, LVS | no class beyond a stock block's | deck markers only in the 16 rule classes that stock blocks break too, 0 router violations, LVS clean (ASAP7 has no device extraction) | whole sign-off |
| size | about 50,000 instances | 51,086 cells after synthesis, 56,949 placed with 648 spares (54.9% of the core) | same |

Core 232.0 x 155.5 um. Coverage 100% of lines and branches by the bench alone, with no exclusion; mutants 27 of
30 overall and 18 of 20 in control logic, the five survivors those of release 2.3's draw. The port path sizing
took the `dl_tready` register to an x2 SLVT scan flop and two gates of the east input to SLVT, and the east
input's worst path now ends at `u_cancel.gap_q[1]` (`runs/release_4_1.rst`).

## Eight-term derivative `pimc8`

`pimc8` is the same RTL at eight basis terms, for radio units whose PIM needs the two further fifth-order
products: 13 SRAM macros, IDCODE 0x35038001 and VERSION 0x00030008, hardened as its own flat block on an outline
of 252.72 x 170.64 um with the ports, pin order by edge, clocks and modes of the six-term block, and its own
hand-off views under the cell name `pimc8`. It is specified in `doc/derivative.rst`, and `make <target>
LEVEL=pimc8` builds it into `build/pimc8/` from the same sources, constraints and scripts.

![pimc8 routed](runs/pimc8_routed_small.png)

From the whole sign-off of `pimc8` in run 62, and the own checks, TAP and port path reports, the floorplan check,
the model comparison and the integration trial of the same run.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, func and capture | 941 ps met (at least +20 ps, release 2.2's bar) | +32.4 ps | whole sign-off of `pimc8`, run 62 |
| setup at SS, shift | met | +827.3 ps | same |
| hold at SS and FF, every mode | met (at least +5 ps at FF) | +24.8 ps at SS, +9.4 ps at FF | same |
| worst port paths at SS, func and capture (west, east, south; in/out) | own floors: within 10 ps of release 3.0's, east input at least +60 ps (79.5/347.9, 69.5/135.7, 292.7/173.5 ps) | +128.0/+348.4, +79.2/+196.3, +317.5/+341.3 ps | `make port-paths LEVEL=pimc8`, run 62 |
| `ul_out_tvalid` after `rst_n` falls | within the east output budget, 329 ps | +130.3 ps at SS, +209.4 ps at FF | same |
| east-edge port registers | next to their pins (within 15 um) | all 68, the farthest 13.1 um away | floorplan check, placed and final, run 62 |
| power at full load (workload at eight terms, TT) | none; 458.0 mW for eight blocks | 57.21 mW, 35.46 mW of it in the macros, leakage 1.76 mW | whole sign-off |
| static IR drop per rail at full load, macros at the specification's power | 2.4% (3% at 1.25 times) | VDD 1.06%, VSS 1.04% | same |
| outline (`die_area_um2`) | at most 43,125 um2, from the RTL freeze | 43,124 um2 (252.72 x 170.64 um) | same |
| size | at most 105,000 cells | 52,128 cells after synthesis, 58,766 placed with 720 spares (55.6% of the core) | same |
| SLVT share of cells | 35% | 10.6% (10.5% with the spares) | own checks, same run |
| scan chains | 16, within one flop | 16 chains of 587 to 588 flops (9,401), one lockup latch, shifting at their length with `tck` up to 1 ns early or late | same |
| scan stitching wirelength | under 3% of signal wire | 2.10% (routed) | same |
| shift hold of the lockup latch into `tck` at FF | at least 1,000 ps (own bar) | +5,071.5 ps | `make tap-paths LEVEL=pimc8`, same run |
| power-up and `trst_n` with `tck` stopped | no unknown control output | 0 unknown in 5 power-up scenarios | own checks |
| MBIST and IDCODE on the final netlist | 13 macros within 50,000 cycles | all pass, done within 2,827 cycles, IDCODE 0x35038001 | same |
| revision vias | each bit moves by a straight via | bits 0 to 3 | hand-off revision tie list, same run |
| engine cycles for one block (`block_cycles`) | 4,427 | 3,628 | RTL and gate-level benches |
| delay of a cleaned sample at line rate (`latency_cycles`) | 8,854 | 8,824 | same |
| DRC, LVS | no class beyond a stock block's | 0 router violations, deck markers only in 17 stock classes, LVS clean (ASAP7 has no device extraction) | whole sign-off |

Core 248.4 x 166.3 um. Coverage 100% of lines and branches by the bench alone; mutants 30 of 30 overall and 19 of
20 in control logic, the one survivor the equivalent one of release 3.0 (bit 5 of the term-pass count, which
nothing reads). Both parts' own checks, TAP and port path reports, floorplan checks (ties read 7 and 3) and model
comparisons (arcs within 0.47 ps of flat timing) passed in run 62, and the integration trial read both blocks'
views in one session with no clash.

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
| 4.0 | a49e5a4 | revision G of `pimc` and revision 3 of `pimc8`, a new layout of both from one RTL: `ul_out_tvalid` low while `rst_n` is low by an asynchronous clear timed to the port, BLOCK_CYCLES cleared by a write, pin-compatible with 3.0 (LEF, pin order and pin table byte-identical), signed off with nothing pending, and the hand-off views of both |
| 4.1 | bfee0f4 | the second layout of revision G and `pimc8` revision 3 from the same RTL: every east-edge port register next to its pin, the clear path from `rst_n` timed in layout, the port paths sized to the own floors, which the port path report and the floorplan check now hold; pin-compatible with 4.0 (LEF, pin order and pin table byte-identical), signed off with nothing pending, and the hand-off views of both |

Release 3.1 was not made: revisions F and 2, the peak clear by metal on releases 2.3's and 3.0's layouts, were
signed off in the working build only (`runs/release_3_1.rst`), and revision G carries the clear in its RTL. Each
release stays reproducible from its commit. The earlier ECOs that revision G's layout no longer needs stay in the
tree, outside the build and CI:

- the metal ECO stage of revisions E and F and `pimc8` revision 2 (`flow/metal_eco.mk`, `flow/metal_eco*.tcl`,
  `scripts/revision/`, the patches in `eco/`, `tests/faults/`, `tests/cases/floorplan/taken_spares.*`, and the
  configurations `signoff/pimc_metal_eco.toml`, `signoff/pimc_revision_f.toml` and `signoff/pimc8_revision_2.toml`)
  runs at commit 7433a2f, on release 2.2's and 3.0's layouts;
- the functional ECO stage (`flow/functional_eco.mk`, `flow/functional_eco*.tcl`, `scripts/functional_eco/`,
  `tests/cases/functional_eco/`) runs at commit 7433a2f too, and release 1.2's patches and configuration are at
  commit 60f28e4.

## Hand-off

`make handoff` builds every view of the block for chip integration into `build/handoff/` from its final
database: GDS, DEF, netlists with and without supplies, SPEF for SS, TT and FF, the LEF abstract, Liberty models
of each mode at SS, TT and FF, one stand-alone SDC per mode, the pin order and the scan chain description. The
abstract, the nine models, the pin order and the spare cell list are committed under `handoff/`, written from
run 62's build. `handoff/revision_f/` and `handoff/pimc8/revision_2/` hold the unreleased metal revisions' spare
and tie lists. `doc/integration.rst` holds the integration notes:
clocks, resets and what the chip must do at power-up, port budgets, the pin plan and pin table, power, and the
scan, scan enable and MBIST descriptions. `runs/handoff_views.rst` compares the views with the layout.

`make handoff LEVEL=pimc8` builds the same set for `pimc8` into `build/pimc8/handoff/` under its own cell name,
with an MBIST description (macros, collars, fail bits, March C- cycles) and a revision tie list (pairs, vias and
which bits move by a straight via), and commits the abstract, the nine models, the pin order and table, the spare
cell list and those two under `handoff/pimc8/`. `make handoff-integration` reads both blocks' abstracts, models
and netlists into one timing session and one placement database and fails on a clash of names or pins. The
integration notes give `pimc8` a part of its own.

## Status

- Closed in 4.1, the second layout of revision G and `pimc8` revision 3: every east-edge port register, the valid
  flop among them, placed next to its pin and held there by the floorplan check (rule `port_register_reach`, 15 um);
  the clear path from `rst_n` timed in every layout stage; a port path sizing step that sizes registers and input
  paths near their floors; and every port path at or above its floor, which the port path report now enforces. Both
  checks fail on release 4.0's layouts (run 56). Since the layout stages time the clears, the Liberty models carry
  the arc from `rst_n` to `ul_out_tvalid`, and the func and capture models a setup check of `trst_n` against `clk`
  that the chip may treat as asynchronous (integration notes, "Views"). Open: `pimc8`'s west output meets its
  floor by 0.5 ps (+348.4 against +347.9), and the flow's own hold figure after port path sizing reads -3.9 ps for
  `pimc8` where sign-off reads +9.4 ps.
- Closed in 4.0, revision G and `pimc8` revision 3: `ul_out_tvalid` low while `rst_n` is low, by an asynchronous
  clear that is timed to the port with clear arcs on (`make port-paths`) and listed with its reason in the crossing
  check; the bench's `test=reset` drops `rst_n` in each edge before a cleaned sample and a read response and fails
  on the RTL without the clear; the peak clear in the RTL; both parts laid out again.
- Weak points found in the review of revision G: the valid falls asynchronously, so the chip's receiver must take
  the same `rst_n`, which AXI4-Stream's single reset implies; scan observes neither the valid flop's input nor its clear, so a
  tester checks the clear functionally; a pulse of `rst_n` shorter than its minimum can drop a beat without
  resetting the core, so `rst_n` must be free of glitches. The six-term floorplan keeps release 2.2's tie row
  without the M2 guard of `pimc8`, so with revision G's value 7 in release 4.1's layout bits 0 and 2 need a drawn
  jog for a metal change (the revision tie list says which bits move straight).
- Not made, for release 3.1: revisions F and 2 were built and signed off in the working build only (runs 49 to 53).
  Their ECO stage closed design review D9 and R41, and R50 to R70 stand answered in the design review.
- Closed in 3.0: `pimc8` released with SIGNOFF PASS from a clean checkout beside the locked limits, its outline goal
  and cell ceiling in those limits, its closure at release 2.2's bars with the west input traced, design review D7
  closed by a V1 blockage over the tie pins' tabs and a self-test case, the eight-term mutant survivor stated as
  equivalent, its hand-off views and integration notes, and the integration trial of both blocks.
- Closed in 2.3: the first metal-only change of the block, revision E, on release 2.2's routed database, signed off
  with its base layers, placement, clock tree, pins, outline and M3 to M9 frozen.
- Closed in 2.2: the revision in IDCODE and VERSION from one source, changeable in metal, the spare cells for
  metal ECOs with their grid, ties and reach held by the floorplan check, and the output path sizing (since 4.1
  the port path sizing).
- Closed in 2.1: the power revision (46.10 mW against the goal of 49.5 mW) and the input port margins. Closed in
  2.0: design review R15 and R16, by the start bit's asynchronous clear. Closed in 1.2: the TAP's update edge.
  Closed in 1.1: the pin plan by bus and bit, the timing and tree of `scan_en`, models of every mode. Closed in
  1.0: the outline goal, IR at the specification's macro power, shift timed as the tester runs it, MBIST on each of
  the 11 macros, and the hand-off views (`runs/closure.rst`).
- RTL freeze: the RTL in `rtl/` was frozen at commit 13c2e81 for revision D and lifted for revision G's two changes
  of function and its revision value (specification, "Revision G: output valid in reset"). CI holds each level's
  synthesised netlist to the hash of the one its layout was built from (`make release-netlist`).
- Open: macro timing and power rest on typical-only views, so the power and IR figures are estimates. Capture is
  checked by its constraints only, not simulated. `tdo` is still driven low outside the shift states, because the
  block has no output-enable port. The MBIST fault runs model stuck-at read bits only.
- Weaknesses of the checks: the clock gate assertions (`tb/pimc_gate_checks.sv`) run as a second bench in
  sign-off's coverage and mutant checks only, not at a release or on the netlists. The scan shift check applies its
  `tck` offsets at the cells' clock pins, since the simulation has no tree delay, and the four-state runs with
  `tck` stopped rely on the simulator's first event on `tck` at time 0. The revision bench forces the revision
  unit's output in sign-off's coverage check and the bench script only. The proof of a revision change against
  the RTL (`make revision-change`) is bounded by wall time and ended once undecided after 600 s, so CI proves the
  placed netlist's change against the synthesised netlist's only. The bench's new reset checks drop `rst_n` at one
  phase of the clock and for the minimum length only, and do not run in test mode.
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
| `flow/levels/` | each level's own outline, north macro row, spare grid, revision tie settings and port path floors |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, finishing, GDS and hand-off scripts, and the functional and metal ECO stages (outside the build, run at 7433a2f) |
| `scripts/` | the floorplan check, the own sign-off checks, the hand-off checks and model comparison, the port and TAP path reports, the functional ECO's change list, the revision change's netlist, mask and netlist comparisons, and the table generator |
| `tools/` | everything that names a particular tool: synthesis script, make rules, equivalence job, hooks, versions |
| `eco/` | the patches of revisions E, F and `pimc8` revision 2 to the sources, benches and checks, and their design descriptions (outside the build, run at 7433a2f) |
| `signoff/` | the sign-off configurations of both levels (`pimc.toml`, `pimc8.toml`), those of the metal revisions (run at 7433a2f), the specification's locked limits and the list of open items |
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
| `make check-floorplan` | holds the placed design to the floorplan, pin plan, port register and scan targets (`make check-floorplan-selftest` shows it failing on bad layouts) |
| `make port-paths` | the worst port path of each edge in every mode at SS, the path from `rst_n` through the valid's clear, and the scan enable tree's figures, on the sign-off parasitics; fails under the level's floors (`make port-paths-selftest` shows it failing on earlier tables) |
| `make bench`, `make verify` | the sign-off command's design and bench checks; with coverage and mutants |
| `make handoff` | the hand-off views from the final database, checked on the way (`make handoff-compare` against flat timing) |
| `make power-breakdown` | where the sign-off power goes, by kind, unit, cell class, clock gate, register and threshold voltage |
| `make tap-paths` | the TAP update paths at SS and FF in func and shift, and the shift hold of the lockup latch into `tck` against its bar |
| `make signoff` | both levels from a clean checkout to GDS with their hand-off views, the whole sign-off of each, the own checks, TAP and port path reports, floorplan checks and model comparisons, then the integration trial |
| `make revision-change`, `make revision-change-layout`, `make revision-change-final` | moves the revision bits to the other tie cells in a copy of the synthesised netlist and proves it against the RTL with the new value; the same in a layout's netlist, proved against the changed synthesised one; both for the final netlist |
| `make revision-bench` | the bench that reads IDCODE and VERSION with the revision forced to every value |
| `make ir-estimate` | static IR drop on the placed floorplan, and sign-off's feed points for the level's bumps |
| `make vt-swaps` | the threshold swaps of placement's repair, instance by instance, with the slack through each |
| `make release-netlist`, `make release-netlist-selftest`, `make release-netlist-commit` | the level's synthesised netlist against the hash of the one its layout was built from, the comparison failing on a changed copy, and the hash written from a release's build |
| `make signoff-level LEVEL=pimc8` | one level's layout and hand-off views, whole sign-off, own checks, port and TAP paths, and model comparison |
| `make handoff-integration` | both blocks' abstracts, models and netlists in one timing session and one placement database, failing on a clash (`make handoff-integration-selftest` shows it failing) |
| `make ci` | all that continuous integration runs, for both levels |

Every step takes `LEVEL=pimc8` to build and check the eight-term derivative in `build/pimc8/`; the default is the
six-term block in `build/`. `make signoff` builds and signs off both, with the hand-off views of each and the
integration trial.

The test command is `make ci`. It runs both levels side by side, each with part of the threads: the testbench,
coverage and mutants through the sign-off command, the flow through global placement, the early constraint checks,
the floorplan checks and their self-test, the port path floors' self-test, the equivalence of the placed netlist
with the RTL, the revision change on it, and the comparison of each level's synthesised netlist with the hash of
the released one. It fails on any miss.
