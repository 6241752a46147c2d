# Simeulue-PIMC

A frequency-domain canceller of passive intermodulation for one uplink path of an FDD radio unit. It forms six
third- and fifth-order products of the two downlink carriers, filters them with an overlap-save adaptive
filter (128-sample blocks, 256-point transforms, one complex weight per bin and term, block LMS), and
subtracts the estimate from the uplink. The block `pimc` is flat, built in ASAP7 for a 941 ps core clock, with
11 SRAM macros and about 54,000 cells after synthesis (64,000 instances after the clock tree and repair).

![routed block](runs/pimc_routed_small.png)

The block has been taken through the whole sign-off once with every check passing but one (see below), so it
is **not signed off**. Figures that rest on the kit's typical-only SRAM views are estimates.

## Targets and results

Measured on the layout rebuilt from a clean checkout by `make gds`, sign-off run `signoff run
signoff/pimc.toml -j 4 --record` (results in `runs/signoff.csv`, record in `runs/signoff_first.rst`).

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, func and capture | 941 ps met | +36.0 ps | whole sign-off, commit 5ffa0bb |
| setup at SS, shift (10 ns) | met | +1,824 ps | same |
| hold at SS and FF, every mode | met | +26.8 ps at SS, +8.5 ps at FF | same |
| static IR drop per rail at the workload's power | 2.4% (3% at 1.25 times) | VDD 1.10%, VSS 1.01% at 38.7 mW | same |
| SLVT share of cells | 35% | 10.3% | `make ownchecks` on that layout |
| scan chains | 16, within one flop | 16 chains of 554 to 555 flops, one lockup latch | same |
| scan stitching wirelength | under 3% of signal wire | 2.23% at placement (routed figure in the record) | `scripts/signoff/chains.py` |
| MBIST on the final netlist | passes within 50,000 cycles | all 11 macros pass, done within 2,954 cycles, IDCODE reads back | `make ownchecks` |
| engine cycles for one block (`block_cycles`) | 4,427 | 3,116 | RTL and gate-level benches |
| delay of a cleaned sample at line rate (`latency_cycles`) | 8,854 | 8,824 | same |
| DRC, LVS | no class beyond a stock block's | 0 deck violations, 0 router violations, LVS clean (no device extraction in ASAP7) | whole sign-off |
| size | about 50,000 instances | 53,950 cells after synthesis, 58,797 placed with the tree and repair (55.1% of the core) | same |

The open item of that run was `electrical/port_buffers`: `rst_n` and `trst_n` met logic with no buffer,
because timing repair removed their port buffers. The fix (port buffers kept through repair) is in the flow,
and `signoff/pending` is empty. Core 232.0 x 155.5 um, die 236.3 x 159.8 um.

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
| `make eqcheck` | proves the synthesized netlist equal to the RTL |
| `make early` | runs the sign-off command's early checks on the placed design |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make bench`, `make verify` | the sign-off command's design and bench checks; with coverage and mutants |
| `make signoff` | the block from a clean checkout to GDS, the whole sign-off, then the own checks |
| `make ci` | all that continuous integration runs |

The test command is `make ci`. It runs the testbench, coverage and mutants through the sign-off command, the
flow through global placement, the early constraint checks, the floorplan checks and the equivalence of the
placed netlist with the RTL, and fails on any miss.
