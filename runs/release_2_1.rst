Release 2.1
===========

Release 2.1 is revision C of ``pimc`` (specification, "Revision C: power"). It draws 46.10 mW in the full-load
workload at the typical corner, 8.35 mW (15.3%) less than release 2.0's 54.45 mW, with the same function, ports,
outline, floorplan, macro places, pin plan and grid. The LEF, the pin order and the pin table are byte-identical
to release 2.0's, so the block replaces 2.0 in the chip as it stands. The input port margins that 2.0's hold
repair gave away are back on the west and east edges.

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean checkout of commit cc0dc95 built the layout from the
RTL and its hand-off views, then ran the whole sign-off, the own checks and the TAP path report (32 minutes).
``make port-paths``, ``make handoff-compare`` and ``make power-breakdown`` then ran on the same build. The
records that quote the figures came after it as commit bed0ec6, whose design files are those of cc0dc95. The
checkout then moved to that commit, and ``signoff run signoff/pimc.toml --release -j 8`` judged it at the release
bars with the record compared. Release 2.1 is commit bed0ec6.

Verdicts
--------

.. code-block:: text

   make signoff (cc0dc95):
   PASS  rebuilt      12 of 12 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 172 s
   PASS  bench        16 of 16 items passed, 485 s
   PASS  coverage     3 of 3 items passed, 678 s      (966 of 966 lines, 445 of 445 branches, bench alone)
   PASS  power        4 of 4 items passed, 517 s
   PASS  ir           2 of 2 items passed, 735 s      (VDD 0.949%, VSS 0.898%, at most 2.4)
   PASS  gatesim      24 of 24 items passed, 873 s
   PASS  mutants      2 of 2 items passed, 1182 s     (27 of 30, 18 of 20)
   PASS  goals        4 of 4 items passed, 0 s        (leakage_power_mw = 1.5023, with no bound)
   SIGNOFF PASS pimc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: synth_cells=50313 die_area_um2=37771 cell_area_um2=8206.4 wire_length_um=3.7063e+05 power_mw=46.102
            setup_slack_ns=0.031026 hold_slack_ns=0.00835 timed_endpoints=66568 exceptions=25 excepted_endpoints=188

   OWNCHECK slvt_share PASS 12.9% SLVT (7186 of 55823 cells, limit 35%)
   OWNCHECK utilization PASS fixed outline 231.984 x 155.520 um, starting 52.8% (at most 55), final 54.1% of
            36078 um2 core
   OWNCHECK chains PASS 16 chains of 554 to 555 flops, stitching 2.13% of signal wire (routed, limit 3%)
   OWNCHECK scan_shift PASS 16 chains of 554 to 555 flops (8868 in all) shift out at their length with tck
            offsets 0 ps, +100 ps, -100 ps, +1000 ps, -1000 ps
   OWNCHECK xcheck PASS 5 power-up scenarios: ... 0 unknown control outputs ...
   OWNCHECK mbist_netlist PASS 11 macros, done within 2954 core cycles (limit 50000), all pass, IDCODE 0x15043001
   OWNCHECK clock_tree PASS clk skew 30.1 ps, insertion 207.1 to 267.0 ps (worst func slow), tck skew 8.7 ps,
            insertion 77.0 to 97.5 ps (worst func slow)
   7 passed, 0 failed
   TAPPATHS PASS shift hold from the lockup latch into tck at FF 5085.9 ps (scan_lockup_8_0/Q to
            u_tap.dr_shift_q[12]$_DFFE_PP_/SI), bar 1000 ps

.. code-block:: text

   signoff run signoff/pimc.toml --release -j 8 (bed0ec6), 20 minutes:
   PASS  rebuilt      12 of 12 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed, 1205 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pimc: 30 passed; not applicable: frozen, antenna, levels, faults

``signoff/pending`` is empty. No target was relaxed and no exception was added.

Power
-----

Sign-off power by kind, both from the whole sign-off at TT in func on the workload run (2.0: the sign-off run
of release 2.0, record "Power breakdown of release 2.0"):

.. list-table::
   :header-rows: 1

   * - Kind
     - 2.0 (mW)
     - 2.1 (mW)
     - Change
   * - Clock network
     - 3.577
     - 2.530
     - -1.047
   * - Sequential
     - 11.338
     - 7.656
     - -3.682
   * - Combinational
     - 8.267
     - 7.603
     - -0.664
   * - Macros, Liberty
     - 15.698
     - 12.714
     - -2.984
   * - Macros, specification figures added
     - 15.573
     - 15.600
     - +0.027
   * - Total
     - 54.453
     - 46.102
     - -8.351
   * - Leakage (in the above)
     - 1.493
     - 1.502
     - +0.009

By unit (registers and the logic that feeds them, from ``make power-breakdown``), clock trees and macros:

.. list-table::
   :header-rows: 1

   * - Unit or class
     - 2.0 (mW)
     - 2.1 (mW)
     - Measure
   * - Engine delay lines (3 register files, Liberty)
     - 11.91
     - 8.91
     - C1, line gates open 52.7, 48.7 and 46.6% of the cycles against 66.8%
   * - Weight unit
     - 5.77
     - 3.72
     - C2, pipeline gate open 38.5% of the cycles, captures 5.5 and 13.7%
   * - Basis generator
     - 2.54
     - 1.50
     - C3, multiplier gate 57.8%, result banks 8.7 to 26.0%, frequencies and phases
   * - Configuration
     - 0.29
     - 0.003
     - C4
   * - Sequencer
     - 0.91
     - 0.48
     - C6, basis-window captures 5.5%
   * - Cancellation
     - 0.54
     - 0.29
     - C6
   * - Transform engine
     - 7.94
     - 7.57
     - none (fewer repair buffers on its paths)
   * - Clock buffers, all trees
     - 3.56
     - 2.50
     - below the new gates; 334 buffers against 245
   * - Repair, hold, input hold and port buffers
     - 1.30
     - 1.35
     - C5 moves hold buffers, 167 of them now on input paths
   * - Fakerams (Liberty)
     - 3.79
     - 3.80
     - none; they count at the specification's figures

The plan estimated 5.7 mW less 0.3 mW for the new gates and their buffers (C1 to C4), and 0.7 mW for C6. The
layout gave 8.35 mW. The estimate counted only the clock pins of the stopped registers and lines. The rest came
from the data power and logic behind the stopped registers (the weight unit's logic fell from 1.69 to 1.32 mW)
and from the clock buffers below the gates, which the estimate had put at a cost.

Each macro still counts at least at its specification figure. The configuration adds, for each master, the
figure less its lowest Liberty power per instance in the first full layout of revision C, rounded up to 10 uW
(``signoff/pimc_shared.toml``). In this run the lowest are 0.342 mW (fakeram_256x128), 0.828 mW
(fakeram7_64x256) and 0.545 mW (fakeram_256x64), so they count at 2.502, 2.508 and 1.505 mW. The register files
draw 2.84 to 3.16 mW in Liberty and add nothing. For eight blocks the chip carries 368.8 mW at full load,
66.8 mW less than with release 2.0.

Leakage is 1.50 mW, of which 1.42 mW is the macros' own. The standard cells leak 0.08 mW at TT. A threshold swap
was weighed and not taken (specification, "Measures"): the SLVT cells on paths with over 100 ps of setup slack
leak 0.032 mW at TT (power breakdown, threshold table). SLVT rose from 10.5% to 12.9% of the cells, because the
synthesis of the new netlist chose it on more of the engine's paths. It stays far under the 35% limit.

Timing, ports, IR and size
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0
     - 2.1
   * - Setup at SS, func and capture
     - +28.4 ps
     - +31.0 ps
   * - Setup at SS, shift
     - +825.2 ps
     - +824.6 ps
   * - Hold at SS, TT, FF
     - +19.1, +14.4, +9.4 ps
     - +25.2, +15.9, +8.4 ps
   * - West ports at SS, func (in, out)
     - +89.0, +339.9 ps
     - +136.6, +378.6 ps
   * - East ports at SS, func (in, out)
     - +31.6, +139.6 ps
     - +65.6, +122.4 ps
   * - South ports at SS, func (in, out)
     - +299.2, +225.2 ps
     - +303.7, +119.1 ps
   * - IR drop, VDD and VSS
     - 1.27%, 1.18%
     - 0.95%, 0.90%
   * - Cells after synthesis, placed
     - 54,661, 59,281
     - 50,313, 55,823
   * - Cell area
     - 8,504.9 um2
     - 8,206.4 um2
   * - Signal wire
     - 384,806 um
     - 370,635 um
   * - Clock gates, clock buffers
     - 12, 245
     - 33, 334
   * - ``clk`` insertion at SS, skew
     - 183.4 to 239.6 ps, 29.2 ps
     - 207.1 to 267.0 ps, 30.1 ps
   * - Mean ``clk`` arrival at SS, FF
     - 212.9, 132.8 ps
     - 237.9, 146.6 ps
   * - Scan flops, chains, stitching
     - 8,865, 554 to 555, 1.95%
     - 8,868, 554 to 555, 2.13%

The port figures come from ``make port-paths`` on the sign-off's parasitics.

- West input: in 2.0 the worst west paths had hold buffers on their setup branch (at global route four at the
  shared D pin of ``u_dl_port.beat[59]``). The worst west input is now +136.6 ps (``dl_tvalid`` to
  ``u_dl_port.beat[61]``), above release 1.1's +128.0.
- East input: ``ul_in_tvalid`` to ``u_cancel.gap_q[4]`` carries no hold buffer now (2.0 had ``hold7356``, BUFx4,
  62 ps at SS). It gained 34.0 of the 44.8 ps that 2.0 lost against 1.1. The rest is the clock tree: the new
  gates lengthen the gated branches, so the mean clock arrival from which the port budgets count rose by 25 ps
  at SS, while ``gap_q[4]`` is clocked 39 ps before that mean (217.8 against 257.0 ps with the derate). The
  single-load ``ul_in_tdata`` paths keep their hold buffers on their one load and have about +115 ps.
- South input: the worst path is ``scan_in[13]`` into a scan flop's SI, the port's only load, which needs its
  hold buffers in shift. There is no other branch to move them to, so the south input stays near 2.0's figure
  and below 1.1's +333.4.
- The south output lost 106 ps, to ``scan_out[8]`` from the TAP's data shift register, placed anew, and the
  east output 17 ps. Both keep more than 119 ps.
- Hold at FF is +8.4 ps on ``dl_tdata[4]`` into ``u_dl_port.beat[4]``, an input path that the input hold pass
  sized with its own margin of 16 ps (below).
- The static drop fell with the power. Its worst VDD point is a logic cell by the engine clock's root buffer at
  the macro edge, as in 2.0.

Excepted endpoints: 188, as in 2.0, with the same 25 exceptions. Release 2.0's record left open why they went
from 182 to 188. The audit counts a pin once for each exception and mode that reaches it. Revision B's
asynchronous ``trst_n`` clear of ``u_tap.start_q`` added one recovery pin under both ``trst_n`` exceptions
(``set_max_delay`` of half a ``tck`` period and ``set_false_path -hold``) in each of the three modes, 1 x 2 x 3 =
6. Both exceptions' written reasons cover every TAP register, so the pin is meant. The instruction register's
pins changed name with its falling edge and were counted before and after. No endpoint was lost.

Runs that decided something
---------------------------

Run numbers are those of ``runs/runs.csv``; run 28 is the release run.

- Run 22, the first layout of C1 to C4 (uncommitted RTL of b0e0ef8 without C6, 2.0's flow), sign-off power,
  IR and timing only: 47.23 mW, setup +43.1 ps, hold +8.0 ps at FF, IR 0.91%. The goal of 49.5 mW was met at the
  first try. The power breakdown's table of ungated registers then showed the sequencer's basis-window captures
  (0.45 mW) and the cancellation's registers (0.44 mW), which became C6.
- Run 23, C1 to C6 with C5 as first written (hold buffers for input paths at the clock tree and at global route,
  commit c09cfce): a whole sign-off with only ``rebuilt`` and ``record`` failing (the views and the record were
  not renewed yet), 46.02 mW. ``make port-paths`` gave the east input +41.0 ps, below the +60 ps floor:
  ``ul_in_tdata[13]`` into ``u_cancel.in_data_q[13]``, a single-load path, had five input hold buffers and 42.6
  ps of hold at FF where 10 was wanted. The buffers were sized at the clock tree, where the clock wires are
  estimated on M5 alone, and the routed tree reached the port registers 25 to 30 ps sooner against the mean.
- Run 24, input hold buffers at global route only: still five buffers and +37.5 ps in the flow's own timing.
  The global routes put the east clock branch 12 to 15 ps later than extraction (``clkbuf_3_1__f_clk``: 46.2 ps
  against 31.6 ps).
- Run 25, input paths sized at global route on placement parasitics with the tree's M5 clock wires (commit
  5751eb7): east +67.8 ps in the flow's timing. Its whole ``make signoff`` (commit f558dca) failed only on
  ``mutants``: the gate checks of the cancellation unit were bound into the top, and the mutant run's flat
  netlist then had no ``rst`` for them (``Can't find definition of variable: 'rst'``). Its coverage also showed
  that the gates had made three branches unreachable (commit ba39b10 removed them) and gave 46.04 mW.
- Run 26, the same flow on the RTL of ba39b10: sign-off hold at FF +0.8 ps on ``dl_tdata[58]``, where the flow's
  timing read +5.3 ps, below the +5 ps floor. Placement parasitics read the input paths' hold up to 5 ps better
  than extraction, so the input paths got a margin of 16 ps (commit 0af7712). The next layout gave +8.4 ps.
- Run 27, ``make signoff`` on a clean checkout of cc0dc95: SIGNOFF PASS, above.

Other checks changed on the way:

- The own utilization check held the starting utilization to 54 +- 1%. Revision C's netlist starts at 52.8%
  on 2.0's fixed outline, which the revision must keep. The check now holds the floorplan to that outline and
  the starting utilization to at most 55%, and its self-test shows it failing on another core
  (``make ownchecks-selftest``, 11 of 11 bad inputs fail).
- ``make handoff-compare`` failed 2 of 9 models with 220 misses at SS: it took a hold check's capture edge from
  the required time, rounded to the nearest half period, and with 238 ps of mean insertion at SS the rising edge's
  hold read as a falling edge's. The edge is now the last one at least a quarter period before the required
  time. It then passed 9 of 9, the largest difference 0.49 ps.

Hand-off views
--------------

``handoff/`` holds release 2.1's views, which ``[[rebuilt]]`` holds equal to the built ones (12 of 12). The LEF,
``pimc_pins.csv`` and ``pins.rst`` are byte-identical to release 2.0's:

.. code-block:: text

   $ cmp build/handoff/pimc.lef handoff/pimc.lef            (release 2.0's committed file)
   $ cmp build/handoff/pimc_pins.csv handoff/pimc_pins.csv
   $ cmp build/handoff/pins.rst handoff/pins.rst
   (no output: no difference)

``scripts/handoff/diff_models.py`` lists 79 changed arcs or pin attributes in each func and capture model and 83
in each shift model against release 2.0's. At the first table point:

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - Ports
     - Largest change at SS (func)
     - Cause
   * - ``dl_tdata``, ``dl_tuser``, ``dl_tvalid``, ``ul_in_tdata``, ``ul_in_tvalid``
     - setup and hold up to 125 ps; bit 0 and the valids: setup -46 to -77 ps, hold +60 to +75 ps (FF: setup
       -21 to -37, hold +30 to +37)
     - C5 moved the hold buffers off the setup branches, and the clock insertion grew by about 25 ps
   * - ``clk`` clock tree paths
     - up to 26 ps
     - the new gates and the buffers below them
   * - ``ul_out_*``, ``ul_in_tready``, ``dl_tready``
     - up to 120 ps (``ul_out_tdata``)
     - output registers and their drivers placed anew, later clock
   * - ``scan_in``, ``scan_out``
     - up to 66 ps, and ``scan_out[8]`` up to 107 ps against ``tck``
     - restitched chains, new hold buffers on the SI paths
   * - ``tck`` minimum period, ``tms``, ``tdi``, ``tdo``
     - up to 211 ps (the minimum period), 39 ps and less on the ports
     - the TAP's half-cycle paths, placed anew

The chip sees more hold and less setup at the west and east inputs. Both stay inside the port budgets, which
count from the mean clock arrival and which sign-off holds, and the integration notes give the new mean.

Not run or not checked
----------------------

- The gate assertions run in sign-off's coverage and mutant checks, not at a release and not on the netlists.
  Three of them assume six terms.
- Macro power and timing rest on the kit's typical-only views, so the power and IR figures are estimates. The
  power is that of a zero-delay simulation, without glitches.
- The line windows were probed on the RTL only (five steps narrower on each side passes, six fails).
- Capture mode is checked by its constraints and not simulated, as before.
