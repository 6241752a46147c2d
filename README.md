# Simeulue-PIMC

A frequency-domain canceller of passive intermodulation for one uplink path of an FDD radio unit. It forms six
third- and fifth-order products of the two downlink carriers, filters them with an overlap-save adaptive
filter (128-sample blocks, 256-point transforms, one complex weight per bin and term, block LMS), and
subtracts the estimate from the uplink. The block `pimc` is flat, built in ASAP7 for a 941 ps core clock,
with 11 SRAM macros and about 50,000 instances. It is not signed off yet.

## Targets

| target | limit | measured |
|---|---|---|
| core clock at SS, 0.63 V, 100 C, every mode | 941 ps, setup and hold met | not yet measured |
| hold at FF, every mode | met | not yet measured |
| static IR drop per rail at the workload's power | 2.4% | not yet measured |
| SLVT share of cells | 35% | 14.1% after synthesis |
| engine cycles for one block (`block_cycles`) | 4,427 | 3,116 (RTL testbench) |
| delay of a cleaned sample at line rate (`latency_cycles`) | 8,854 | 8,824 (RTL testbench) |
| scan chains | 16, lengths within one flop | 16 chains of 554 to 555 flops after placement |
| MBIST on the final netlist | passes within 50,000 cycles | not yet measured |

## Layout

| path | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/files.f` gives the order |
| `models/` | simulation models of the macros that the kit ships without a usable one |
| `model/` | the bit-exact reference model |
| `tb/` | the top-level testbench |
| `constraints/` | the timing constraints, one file per mode (`func`, `shift`, `capture`) |
| `flow/` | floorplan, power grid, scan, placement and routing scripts |
| `tools/` | everything that names a particular tool: the synthesis script, make rules, equivalence jobs, versions |
| `signoff/` | the sign-off configuration, the specification's locked limits and the list of open items |
| `doc/` | the specification, interface and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

`tools/README.rst` says which tool runs each step.

## Building

Everything is run from the repository's root, and every output goes to `build/`.

| command | what it does |
|---|---|
| `make synth` | synthesizes the RTL at the slow corner into `build/synth/pimc.v` |
| `make floorplan`, `make place` | floorplan and power grid, then scan insertion and placement, in `build/pnr/` |
| `make eqcheck` | proves the synthesized netlist equal to the RTL |
| `make early` | runs the sign-off command's early checks on the placed design |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make bench` | runs the sign-off command's design and testbench checks |
| `make ci` | all that continuous integration runs |

The test command is `make ci`. It runs the testbench through the sign-off command, the flow through global
placement, the early constraint checks, the floorplan checks and the equivalence of the placed netlist with
the RTL, and fails on any miss. Open items stand in `signoff/pending`.
