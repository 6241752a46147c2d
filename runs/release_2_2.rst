Release 2.2
===========

Release 2.2 is revision D of ``pimc`` (specification, "Revision D: revision value and spare cells"). IDCODE and
VERSION report revision 4 from four pairs of tie cells that a metal change can rewire, and 54 groups of spare
cells (648 cells) stand on a grid over the core for a metal ECO to take. The function, ports, outline,
floorplan, macro places, pin plan and grid are release 2.1's, and the LEF, the pin order and the pin table are
byte-identical to 2.1's, so the block replaces 2.1 in the chip as it stands. No metal-only ECO has been run on
the spare cells or the revision ties yet.

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean checkout of commit 471b428 built the layout from the
RTL and its hand-off views, then ran the whole sign-off, the own checks and the TAP path report (25 minutes).
``make port-paths`` and ``scripts/reports/worst_paths.py`` then ran on the same build, and ``make
handoff-compare`` and the proofs of ``make revision-change-final`` on the identical layout of commit d9e5a33 in the working
build. The records came after it as a commit whose design files are those of 471b428, and ``signoff run
signoff/pimc.toml --release -j 8`` judged that commit at the release bars with the record compared.

Verdicts
--------

.. code-block:: text

   make signoff (471b428):
   PASS  rebuilt      13 of 13 items passed, 1 s
   PASS  structure    7 of 7 items passed, 33 s
   PASS  lvs          7 of 7 items passed, 132 s
   PASS  equiv        6 of 6 items passed, 188 s
   PASS  bench        16 of 16 items passed, 481 s
   PASS  coverage     3 of 3 items passed, 611 s      (967 of 967 lines, 447 of 447 branches, bench alone)
   PASS  power        4 of 4 items passed, 653 s
   PASS  gatesim      24 of 24 items passed, 680 s
   PASS  rtl          7 of 7 items passed, 681 s
   PASS  ir           2 of 2 items passed, 779 s      (VDD 0.879%, VSS 0.747%, at most 2.4)
   PASS  drc          3 of 3 items passed, 812 s
   PASS  mutants      2 of 2 items passed, 913 s      (27 of 30, 18 of 20)
   PASS  goals        4 of 4 items passed, 0 s        (power_mw 45.954 at most 46.6; leakage_power_mw = 1.4979)
   SIGNOFF PASS pimc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: bench_block_cycles=3116 bench_latency_cycles=8824 synth_cells=50431 die_area_um2=37771
            core_area_um2=36078 cell_area_um2=8315.5 wire_length_um=3.5879e+05 power_mw=45.954
            setup_slack_ns=0.035204 hold_slack_ns=0.008914 timed_endpoints=66568 exceptions=25
            excepted_endpoints=188 max_delays_ns=15.941

   OWNCHECK slvt_share PASS 11.5% SLVT (6375 of 55625 cells, limit 35%); 648 spare cells apart, 11.3% with them
   OWNCHECK utilization PASS fixed outline 231.984 x 155.520 um, starting 53.0% (from 52.5 to 55), final 54.4%
            of 36078 um2 core
   OWNCHECK chains PASS 16 chains of 554 to 555 flops, 54 spare flops outside them, stitching 2.00% of signal
            wire (routed, limit 3%)
   OWNCHECK scan_shift PASS 16 chains of 554 to 555 flops (8868 in all) shift out at their length with tck
            offsets 0 ps, +100 ps, -100 ps, +1000 ps, -1000 ps
   OWNCHECK xcheck PASS 5 power-up scenarios: ... 0 unknown control outputs ...
   OWNCHECK mbist_netlist PASS 11 macros, done within 2954 core cycles (limit 50000), all pass, IDCODE 0x45043001
   OWNCHECK clock_tree PASS clk skew 31.4 ps, insertion 202.1 to 265.0 ps (worst func slow), tck skew 8.8 ps,
            insertion 76.9 to 97.5 ps (worst func slow)
   7 passed, 0 failed
   TAPPATHS PASS shift hold from the lockup latch into tck at FF 5090.7 ps (scan_lockup_8_0/Q to
            u_tap.dr_shift_q[22]$_DFFE_PP_/SI), bar 1000 ps

.. code-block:: text

   signoff run signoff/pimc.toml --release -j 8 (eb34542), 17 minutes:
   PASS  rebuilt      13 of 13 items passed
   PASS  mutants      2 of 2 items passed, 1029 s
   PASS  rtl          7 of 7 items passed, 1031 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pimc: 30 passed; not applicable: frozen, antenna, levels, faults

The same run at commit 69edfce, whose design files are still those of 471b428 and which changes only how CI proves
the revision change (below), gave SIGNOFF PASS again, 30 passed with record 17 of 17, in 18 minutes.

``signoff/pending`` is empty. No target was relaxed and no exception was added. Release 2.2 is commit 69edfce:
eb34542 passed the release run too, but CI failed there on the revision proof that CI no longer runs.

Release 2.1 against 2.2
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.1
     - 2.2
   * - Power at full load (TT, workload)
     - 46.10 mW
     - 45.95 mW
   * - Clock, sequential, combinational
     - 2.53, 7.66, 7.60 mW
     - 2.39, 7.70, 7.56 mW
   * - Leakage at TT
     - 1.502 mW
     - 1.498 mW
   * - Setup at SS, func and capture
     - +31.0 ps
     - +35.2 ps
   * - Setup at SS, shift
     - +824.6 ps
     - +840.1 ps
   * - Hold at SS, TT, FF
     - +25.2, +15.9, +8.4 ps
     - +23.1, +15.3, +8.9 ps
   * - West ports at SS, func (in, out)
     - +136.6, +378.6 ps
     - +134.5, +392.8 ps
   * - East ports at SS, func (in, out)
     - +65.6, +122.4 ps
     - +82.0, +160.5 ps
   * - South ports at SS, func (in, out)
     - +303.7, +119.1 ps
     - +322.2, +151.7 ps
   * - IR drop, VDD and VSS
     - 0.95%, 0.90%
     - 0.88%, 0.75%
   * - Cells after synthesis
     - 50,313
     - 50,431, of which 8 revision ties
   * - Placed cells without and with spares
     - 55,823
     - 55,625 and 56,273 (648 spares)
   * - Cell area without and with spares
     - 8,206.4 um2
     - 8,245.4 and 8,315.5 um2 (spares 70.1 um2)
   * - Signal wire
     - 370,635 um
     - 358,786 um
   * - Clock gates, clock buffers
     - 33, 334
     - 33, 320
   * - ``clk`` insertion at SS, skew
     - 207.1 to 267.0 ps, 30.1 ps
     - 202.1 to 265.0 ps, 31.4 ps
   * - Mean ``clk`` arrival at SS, FF
     - 237.9, 146.6 ps
     - 229.3, 141.2 ps
   * - SLVT share, starting and final utilization
     - 12.9%, 52.8%, 54.1%
     - 11.5% (11.3% with spares), 53.0%, 54.4%
   * - Scan flops, chains, stitching
     - 8,868, 554 to 555, 2.13%
     - 8,868 and 54 spare flops outside the chains, 554 to 555, 2.00%

Power fell by 0.15 mW, mostly in the clock tree (14 fewer buffers), with the same RTL function and gates. The
spares add leakage only: 0.64 uW at TT for the 648 cells (``report_power`` on the final database with the TT
libraries, state-independent leakage), and the revision ties 0.01 nW. For eight blocks the chip's full-load
power is 367.6 mW (2.1: 368.8 mW). The port figures come from ``make port-paths`` on the sign-off's parasitics.
Every edge is within 10 ps of 2.1's or better, and the east input is above its floor of +60 ps.

Excepted endpoints stay at 188 and timed endpoints at 66,568: the spare flops' data and clock pins are tied, so
they are neither timed nor excepted.

Worst paths
-----------

From ``scripts/reports/worst_paths.py`` on the sign-off's timing reports, with the stage that made each cell (the
first of the synthesised netlist and the placed, clock tree and final layouts that holds it) and, where later,
the stage that gave it its final cell.

- Setup at SS, func and capture, +35.2 ps: ``u_fft.u_twiddle2.sine[0][3]`` to
  ``u_fft.u_twiddle2.imaginary_low[23]`` in the twiddle generator of the second stage, through 22 cells of
  synthesis's multiplier and adder (six FAx1 carries), sized by placement's and the clock tree's setup repair,
  and two cells that the clock tree stage's setup repair made when it remapped the end of the cone
  (``remap4871``, XOR2x1, and ``remap4872``, AO21x1). Both ends hang on the engine gate's tree.
- Setup at SS, shift, +840.1 ps: ``u_tap.tdo_q`` to ``tdo``, the falling-edge register and its inverter, which
  the output path sizing of routing made an SLVT INVx2. The bound is the TAP's half-period budget.
- Hold at FF, func, shift and capture, +8.9 ps: ``u_fft.u_stage2.out_im[14]`` QN to ``u_fft.u_stage1.out_im[13]``
  SI, a scan connection made by the stitching at placement, with no cell between. The capture register's leaf
  (``clkbuf_leaf_48``) reaches it about 4 ps after the launch register's (``clkbuf_leaf_52``), both from the
  clock tree stage. The flow's hold repair read +9.0 ps on this path.

.. code-block:: text

   setup func SS: +35.2 ps, u_fft.u_twiddle2.sine[0][3]$_DFFE_PP_ -> u_fft.u_twiddle2.imaginary_low[23]$_DFFE_PP_
     78.8 ps  u_fft.u_twiddle2.sine[0][3]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)  made at synthesis, SDFHx1_ASAP7_75t_L from placement
     ...
     50.4 ps  _096298_/Y (AO221x1_ASAP7_75t_R)  made at synthesis, AO221x1_ASAP7_75t_R from clock_tree
     39.4 ps  remap4871/Y (XOR2x1_ASAP7_75t_R)  made at clock_tree
     24.2 ps  remap4872/Y (AO21x1_ASAP7_75t_L)  made at clock_tree
   hold func FF: +8.9 ps, u_fft.u_stage2.out_im[14]$_DFFE_PP_ -> u_fft.u_stage1.out_im[13]$_DFFE_PP_
     29.4 ps  u_fft.u_stage2.out_im[14]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_SL)  made at synthesis, SDFHx2_ASAP7_75t_SL from placement
      0.1 ps  u_fft.u_stage1.out_im[13]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)  made at synthesis, SDFHx1_ASAP7_75t_R from placement

Revision ties and spare cells
-----------------------------

- ``make revision-change`` on the synthesised netlist moved all four bit nets to the other cells of their pairs
  (value 4 to 0xB): proved equal to the RTL with value 0xB, and not equal to the RTL with value 4 (a proof of
  difference, which the target requires), three times in about a minute each.
- On the final netlist the same proof against the RTL ended inconclusive when its budget of 600 s ran out.
  ``make revision-change-final`` therefore proves the changed final netlist equal to the changed synthesised
  netlist (3 minutes for both proofs, proved on the layout of d9e5a33).
- The first CI run of the release (commit dca5e34) failed on the proof against the RTL on the placed netlist,
  undecided after 600 s, and a rerun on the synthesised netlist also ended undecided. The search is bounded by
  wall time and does not repeat. CI now runs ``make revision-change-layout`` on the placed netlist, the changed
  placed netlist against the changed synthesised one with registers paired by name (12 s), which fails with a
  proof of difference when one bit is left unmoved in the placed netlist. The proof against the RTL is left to
  the release.
- The floorplan check passes on the placed layout (1,471 items): 54 groups fill exactly the 54 of 70 tiles that
  have room, no row site is more than 23.8 um from a group, every spare input is on its group's tie net, no output
  drives a pin, no spare is in a chain, and the ties read 4. Its self-test fails on 17 bad layouts, one for each
  rule.
- The revision ties stand at y 8.100 um, x 119.718 to 121.014 um. Their nets run about 42 um to their readers and
  are dont_touch, so no repair split them.

Runs that decided something
---------------------------

Run numbers are those of ``runs/runs.csv``.

- Before the first layout, a probe on release 2.1's final layout with one spare group added by hand ran the
  sign-off's structure, equiv, rtl and crossings checks. It first stopped in the netlist reader: the tie net
  had the tie cell's name, which Verilog does not allow. With the net renamed the four checks passed (4 of 4)
  with no entry for the spares. An early run on 2.1's placement with a spare flop whose clock is tied passed
  ``constrained`` with 188 excepted endpoints. The spare flops' clocks stay tied.
- The first placement aimed each group at its tile's centre, which left row sites beside the uplink delay macro
  27.0 um from a group. Aiming at the centre of the tile's own rows gave 23.7 um.
- Run 29, the first layout of revision D (commit 2d74cdb): sign-off slack, electrical, clocks, power and IR
  passed, 45.95 mW, setup +35.2 ps, hold +8.9 ps at FF, IR 0.88%. ``make port-paths`` gave the west output
  +357.1 ps, 21.5 ps under 2.1's +378.6. The inverter between ``u_dl_port.dl_tready`` and its port buffer stood
  18 um from the register (2.1: 5 um) and drove 4.6 fF with an INVx1, at a slew of 76 ps. The spares' fixed
  cells had moved the placement. Sizing it to INVx3 in a timing session gained 34 ps.
- Run 30, with the output path sizing stage on the routed database (commit d9e5a33): 38 inverters on output
  paths took larger cells, the west output rose to +392.8 ps and the east output to +160.5 ps, and setup, hold,
  power and IR did not move. Only the resized cells moved and only their nets were routed again, with no
  router violation.
- Run 31, ``make signoff`` on a clean checkout of 471b428: SIGNOFF PASS, above. Its layout equals run 30's
  (the same figures, and ``rebuilt`` held the committed views of run 30).

Placement's setup repair swapped 12,000 cells' thresholds where 2.1's swapped 5,091, which gave 16.5% SLVT after
placement. The clock tree's and routing's repairs took most of it back, and the final share is 11.5%, below
2.1's 12.9%.

A later trace (``make vt-swaps``, ``runs/placement_pimc8.rst``) corrected these figures. About 12,000 is the number
of cells whose threshold differs between the floorplan's netlist and the placed one, most of them set by the
timing-driven global placement, and 2.1 gives 11,949 by the same measure. Placement's setup repair of 2.2 swapped
8,397 by its own log, against 5,091 in 2.1's, and the rebuilt placement holds 11.5% SLVT, not 16.5%.

Hand-off views
--------------

``handoff/`` holds release 2.2's views, which ``[[rebuilt]]`` holds equal to the built ones (13 of 13, the spare
cell list added). The LEF, ``pimc_pins.csv`` and ``pins.rst`` are byte-identical to release 2.1's:

.. code-block:: text

   $ cmp build/handoff/pimc.lef handoff/pimc.lef            (release 2.1's committed file)
   $ cmp build/handoff/pimc_pins.csv handoff/pimc_pins.csv
   $ cmp build/handoff/pins.rst handoff/pins.rst
   (no output: no difference)

``make handoff-compare`` passed 9 of 9 models against flat timing, the largest difference 0.79 ps
(``scan_out[8]`` in shift at SS). ``scripts/handoff/diff_models.py`` against release 2.1's models lists 75 to 77
changed arcs or pin attributes in each func and capture model and 79 to 81 in each shift model. At SS, func:

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - Ports
     - Largest change at SS (func), at the first table point
     - Cause
   * - ``ul_out_tdata``, ``ul_out_tuser``, ``ul_out_tvalid``, ``ul_in_tready``, ``dl_tready``
     - clock to output up to 65.6 ps (``ul_out_tdata``), 48 ps (``ul_in_tready``), 19 ps (``dl_tready``);
       up to 542 ps at the largest load and slew
     - output path sizing: x3 and x4 SLVT inverters now drive the port buffers
   * - ``dl_tdata``, ``dl_tuser``, ``dl_tvalid``, ``ul_in_tvalid``, ``ul_in_tdata``, ``scan_in``, ``rst_n``
     - setup and hold up to 54 ps (``dl_tdata``), 41 ps (``ul_in_tvalid``), 39 ps (``scan_in``)
     - port registers and their hold buffers placed anew round the fixed spares
   * - ``scan_out``
     - up to 60 ps
     - chains stitched anew on the new placement
   * - ``tck`` minimum period, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - 169 ps (the minimum period), 54 ps (``tms``), 17 ps (``tdo``)
     - the TAP placed anew, and ``tdo``'s inverter sized
   * - ``clk`` clock tree paths
     - up to 9 ps
     - the tree built on the new placement

Not run or not checked
----------------------

- No metal-only ECO has been run on the spare cells or the revision ties. The metal change of a revision bit is
  proved on netlists only, and the shapes that it would change are planned, not drawn.
- The revision bench's forcing runs in sign-off's coverage check and the project's own bench script, not in the
  mutant runs (whose flat netlist has no revision unit to bind into) and not at a release.
- The floorplan check runs on the placed layout. On the final layout it reads the port buffers that the clock
  tree stage adds as a break in chain 8, so it is not run there.
- Macro power and timing rest on the kit's typical-only views, so the power and IR figures are estimates.
- Capture mode is checked by its constraints and not simulated, as before.
