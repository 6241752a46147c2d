# Simeulue-PIMC

A frequency-domain canceller of passive intermodulation for one uplink path of an FDD radio unit. It forms six
third- and fifth-order products of the two downlink carriers, filters them with an overlap-save adaptive
filter (128-sample blocks, 256-point transforms, one complex weight per bin and term, block LMS), and
subtracts the estimate from the uplink. The block `pimc` is flat, built in ASAP7 for a 941 ps core clock, with
11 SRAM macros and about 54,000 cells after synthesis (58,800 placed cells after the clock tree and repair).

![routed block](runs/pimc_routed_small.png)

The block is **signed off**: a whole run of the sign-off command on a layout rebuilt from a clean checkout gave
SIGNOFF PASS, and the project's own checks all pass on the same layout. Figures that rest on the kit's
typical-only SRAM views are estimates.

## Targets and results

Sign-off run `signoff run signoff/pimc.toml -j 4 --record` on commit 3293331, after `make gds` from a clean
checkout (main figures in `runs/signoff.csv`, record in `runs/signoff_pass.rst`). Own checks by `make
ownchecks` on the same layout.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, func and capture | 941 ps met | +40.8 ps | whole sign-off, 3293331 |
| setup at SS, shift (10 ns) | met | +1,824.7 ps | same |
| hold at SS and FF, every mode | met | +26.7 ps at SS, +10.0 ps at FF | same |
| static IR drop per rail at the workload's power | 2.4% (3% at 1.25 times) | VDD 1.23%, VSS 0.99% at 38.6 mW | same |
| SLVT share of cells | 35% | 9.4% | own checks, same layout |
| scan chains | 16, within one flop | 16 chains of 554 to 555 flops, one lockup latch | same |
| scan stitching wirelength | under 3% of signal wire | 2.00% (routed) | same |
| MBIST on the final netlist | passes within 50,000 cycles | all 11 macros pass, done within 2,954 cycles, IDCODE reads back | same |
| engine cycles for one block (`block_cycles`) | 4,427 | 3,116 | RTL and gate-level benches |
| delay of a cleaned sample at line rate (`latency_cycles`) | 8,854 | 8,824 | same |
| DRC, LVS | no class beyond a stock block's | 0 deck violations, 0 router violations, LVS clean (ASAP7 has no device extraction) | whole sign-off |
| size | about 50,000 instances | 53,950 cells after synthesis, 58,763 placed (55.1% of the core) | same |

Core 232.0 x 155.5 um, die 236.3 x 159.8 um. Clock skew 24 ps, insertion 219 ps at SS, clock-pin slew 40 ps
at typical. `signoff/pending` is empty.

## Status

- RTL freeze: the RTL is frozen at commit d1883fd. From then on an RTL change needs a reason from a report, a
  review or a failing test, named in its commit message.
- Verification: nine bench runs predict every output beat from the bit-exact model; 100% of lines and
  branches are covered, mutants are caught at 90% overall and 80% in control logic (`doc/verification.rst`).
- The block is flat, so flat timing across a hierarchy does not apply.
- The hand-off views other than GDS, netlist, DEF and SDC (LEF and Liberty of the block) are not built yet.

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/files.f` gives the order |
| `models/` | simulation models of the macros that the kit ships without a usable one |
| `model/` | the bit-exact reference model |
| `tb/` | the top-level testbench and the gate-level bench of the own checks |
| `constraints/` | the timing constraints, one file per mode (`func`, `shift`, `capture`) |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, finishing and GDS scripts |
| `scripts/` | the floorplan check, the own sign-off checks and the table generator |
| `tools/` | everything that names a particular tool: synthesis script, make rules, equivalence job, hooks, versions |
| `signoff/` | the sign-off configuration, the specification's locked limits and the list of open items |
| `doc/` | specification, interface, design review and verification notes |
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
| `make signoff` | the block from a clean checkout to GDS, the whole sign-off, then the own checks |
| `make ci` | all that continuous integration runs |

The test command is `make ci`. It runs the testbench, coverage and mutants through the sign-off command, the
flow through global placement, the early constraint checks, the floorplan checks and the equivalence of the
placed netlist with the RTL, and fails on any miss.
