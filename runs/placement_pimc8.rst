First placement of pimc8
========================

The eight-term derivative ran through floorplan and placement (``make place LEVEL=pimc8``), then the clock tree and
global route, on its first synthesis netlist (52,402 cells, 13 of them macros, 9,416 registers). Slack at placement
is at the slow corner with placement parasitics and ideal clocks, so hold there is shown for reference only. Each
figure names the log in ``build/pimc8/pnr/`` or the run that gave it. The six-term figures beside them are release
2.2's layout as it rebuilds now (``build/pnr/``).

Placement
---------

The outline is fixed at 54% starting utilization from the first synthesis (``floorplan.log``):

.. code-block:: text

   [INFO FLW-0010] standard cells after scan 8086 um2 (9402 scan flops), macros 14111 um2
   [INFO FLW-0014] utilization gives a core of 248.400 x 166.320 um; the fixed outline is 248.400 x 166.320 um, at 53.7%
   [INFO FLW-0013] core 248.400 x 166.320 um, die 252.720 x 170.640 um
   [INFO FLW-0018] north row channels 28.652 um wide

Setup slack after each placement step (``place.log``, FLW-0040):

.. list-table::
   :header-rows: 1

   * - step
     - worst setup slack (ps)
     - TNS (ps)
     - instances
     - cell area (um2)
     - six-term block: slack, TNS (ps)
   * - global placement and scan stitching
     - +1.9
     - 0.0
     - 61,389
     - 22,650
     - -55.8, -140.7
   * - electrical repair
     - -4.1
     - -7.6
     - 61,588
     - 22,659
     - -56.8, -225.0
   * - one setup repair pass (func)
     - +28.0
     - 0.0
     - 61,541
     - 22,656
     - +29.2, 0.0

Utilization over the core, taps and macros included, is 55.0% after placement (54.2% at six terms). The global
placer ended at an overflow of 0.0997 with its routing estimate at 0.925 of the target in the top 1% of tiles (0.973
at six terms). The 9,402 scan flops form 16 chains of 587 to 588 flops with one lockup latch and 325 scan enable
buffers, and stitching adds about 8,502 um, 2.45% of the signal wire (FLW-0031 to FLW-0037). Of the 56,372 standard
cells without taps, 63.3% are RVT, 29.0% LVT and 7.8% SLVT (``scripts/reports/vt_swaps.py`` on ``3_place.def``), far
under the specification's 35% of SLVT.

Timing at placement
-------------------

The placement stage writes no timing report, so ``flow/timing.tcl`` was run once a mode on a copy of ``3_place.odb``
(``TIMING_STAGE=3_place``, ``TIMING_MODE`` func, shift and capture), each mode with its own constraints at the slow
corner:

.. list-table::
   :header-rows: 1

   * - mode
     - worst setup slack (ps)
     - TNS (ps)
     - worst hold slack (ps)
   * - func
     - +28.0
     - 0.0
     - -8.2
   * - shift
     - +796.5
     - 0.0
     - -8.2
   * - capture
     - +28.0
     - 0.0
     - -8.2

The worst setup paths in func are the transform engine's twiddle multipliers, then the weight unit's output sum:

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack (ps)
   * - ``u_core.u_fft.u_twiddle6.sine[0][1]``
     - ``u_core.u_fft.u_twiddle6.imaginary_low[19]``
     - +28.0
   * - ``u_core.u_fft.u_twiddle6.sine[0][10]``
     - ``u_core.u_fft.u_twiddle6.imaginary_high[27]``
     - +28.2
   * - ``u_core.u_fft.u_twiddle4.cosine[1][2]``
     - ``u_core.u_fft.u_twiddle4.imaginary_low[27]``
     - +29.0
   * - ``u_core.u_weight.output_x_q[0][4]``
     - ``u_core.u_weight.output_partial_q[0][19]``
     - +30.8

The worst path has 20 logic cells, full adders and AND-OR gates, and no net over 8.5 fF, so it is limited by logic
depth and not by wire. The hold misses run from ``scan_in`` ports with a zero minimum input delay to the first flops
of the chains, as at six terms, and are left to hold repair behind the clock tree. No net breaks a slew, load or
fanout limit.

Clock tree and global route
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - pimc8
     - six-term block
   * - setup / hold slack after the tree (``cts.log``, FLW-0080)
     - +8.7 / -38.1 ps
     - +10.4 / -31.3 ps
   * - after the tree's setup and hold repair
     - +26.8 / -25.7 ps, 63,180 instances
     - +23.5 / -17.3 ps, 60,466 instances
   * - clk registers: count, arrival min / mean / max, largest slew (FLW-0081)
     - 9,382, 255.6 / 265.3 / 275.8 ps, 53.8 ps
     - 8,846, 244.2 / 256.1 / 269.5 ps, 54.8 ps
   * - macro clock pins: count, arrival min / max
     - 16, 258.6 / 275.8 ps
     - 14, 256.5 / 269.1 ps
   * - after repair on global routes (``route_global.log``, FLW-0080)
     - +21.9 / +10.1 ps, 64,332 instances, 22,950 um2
     - +20.5 / +10.1 ps, 61,390 instances, 19,766 um2
   * - clk registers on global routes (FLW-0081)
     - 260.2 / 273.7 / 292.5 ps, 61.8 ps
     - 245.7 / 260.2 / 277.1 ps, 58.9 ps
   * - global route wire
     - 514,171 um
     - 471,061 um

The tree for ``clk`` has 345 buffers on 8 levels. The largest register clock slew reads 61.8 ps on the global routes
at SS, over the tree's aim of 55 ps. On the final layout it is 53.2 ps (``reports/6_clock_arrivals.rpt``).

Congestion at global route
--------------------------

The router's overflow lines in ``route_global.log`` show the first routes at 11,776 tracks over capacity on 6,460
gcell edges (14,513 on 8,314 at six terms). The router's rounds took this to 373 tracks on 373 edges, then 145, then
5, and the third extra round ended with none. The six-term block ends at 2 tracks on 2 edges. The final usage is
15.1% of the derated tracks, highest on M4 at 24.5%. The tightest area is 95.8 to 98.0 um by 28.5 to 30.8 um, at 97%
of what the detailed router can fill (102% at six terms).

The log does not say where the overflow sat, so we repeated the stage's global route on a copy of ``4_cts.odb`` with
a congestion report after every round. It gave the same overflow lines and the same slack as the flow. All overflow
after the first round was horizontal:

- 127 of the 145 edges lay over the 128x64 engine line (x 94.9 to 103.3 um, y 25.9 to 59.5 um) and 9 more beside it.
  The line's view blocks M1 to M4, so horizontal wires cross it on M6 alone.
- 6 edges lay at the west pin edge of weight store macro 1 (x 171.7 um), near its south corner, and 3 elsewhere.
- The 5 edges left after the second round were all at that pin edge, 0.4 to 2 um inside the macro.

The tightest area of the final route is over the same engine line. Apart from that one pin edge, the north row's
channels, which carry about 534 macro pins each, had no overflow after the first round. The layout tool draws no
picture. OpenROAD's congestion heat map can be saved headless, but only after OpenROAD's own global route of the
same DEF (519,749 um of wire, no overflow), which is not the flow's route and shows the macros as full. It was not
committed.

IR estimate
-----------

``make ir-estimate LEVEL=pimc8`` on the placed layout, with the six-term grid (``ir_estimate.log``):

.. code-block:: text

   [INFO FLW-0060] VDD worst static drop 7.88 mV, 1.13% of 0.70 V
   [INFO FLW-0060] VSS worst static drop 7.24 mV, 1.03% of 0.70 V
   [INFO FLW-0063] VDD drop below the M9 straps 0.65%, so 0.48% from the bumps into M9 and M8
   [INFO FLW-0063] VSS drop below the M9 straps 0.47%, so 0.56% from the bumps into M9 and M8
   [INFO FLW-0061] power 74.4 mW, of which macros 47.8 mW as analyzed; 8 bumps a rail

Both rails stay under the 2.4% budget, so no FLW-0062 warning is given and the grid stays as it is. The power rests
on the kit's typical-only macro views and default activities, so these are estimates.

Threshold swaps at placement
----------------------------

We compared every instance's master in ``2_floorplan.def``, ``3_1_global_place.def`` and ``3_place.def`` and counted
the cells whose master changed only in its threshold suffix (``_R``, ``_L``, ``_SL``). The electrical repair and the
setup repair both run between the last two, so a copy of ``flow/place.tcl`` that also writes the database after the
electrical repair was run in a scratch folder. It rebuilt ``3_place.def`` byte for byte at both levels, so its
intermediate database is the flow's. A timing session on that database and on ``3_place.odb`` gave the worst setup
slack through each swapped cell and the endpoint of the worst path through it (``scripts/reports/vt_swaps.py``, with
``scripts/reports/vt_swaps.tcl``). The same script read release 2.1's placement, for which no intermediate database
exists. Its "before" figures are therefore after global placement.

.. list-table::
   :header-rows: 1

   * - figure
     - pimc8
     - release 2.2
     - release 2.1
   * - before the setup repair: worst slack, TNS, failing endpoints (``place.log``)
     - -4.1 ps, -7.6 ps, 2
     - -56.8 ps, -225.0 ps, 11
     - -10.8 ps, -33.8 ps, 8
   * - electrical repair: cells resized (log), of them threshold only
     - 13, 4
     - 7, 5
     - 3, not separated
   * - setup repair: buffers removed and inserted (log)
     - 169, 121
     - 0, 0
     - 270, 200
   * - setup repair: cells resized (log) up, down, threshold
     - 346, 144, 4,058
     - 820, 295, 8,397
     - 307, 226, 5,091
   * - row of the repair's table that resized them
     - the finishing row (4,548)
     - the first sizing row (9,512)
     - the finishing row (5,621) and one more (3)
   * - setup repair: threshold only, instance by instance
     - 4,063
     - 8,093
     - 4,984 (both repairs)
   * - of these to a faster flavour
     - 2,822 (69%)
     - 6,885 (85%)
     - 2,621 (53%)
   * - cells swapped by either repair: count, on failing paths before the setup repair
     - 4,063, 14
     - 8,095, 100
     - 4,984, 21
   * - the same, on paths with 100 ps or more before the setup repair
     - 2,066
     - 2,798
     - 3,525
   * - threshold only, floorplan to global placement
     - 12,175
     - 11,213
     - 11,905
   * - threshold only, floorplan to placed netlist
     - 12,396
     - 11,510
     - 11,949
   * - SLVT share of the placed cells
     - 7.8%
     - 11.5%
     - 8.6%

In pimc8 the setup repair makes the swaps, all in its finishing row, which sizes every cell together for slack and
area. Its first sizing row was taken back, and it removed 169 buffers and inserted 121 before the finishing row. The
swaps are R to L 1,765, L to SL 867 and R to SL 190 (faster), and L to R 755, SL to L 447 and SL to R 39 (slower).
By unit, 2,412 are in ``u_fft``, 658 in ``u_basis``, 615 in ``u_weight``, 223 in ``u_sequencer``, 70 in ``u_cancel``
and 85 elsewhere. A swapped cell that carries no unit in its name counts in the unit of the endpoint of its worst
path. After placement every swapped cell lies on paths that meet (the worst at +20 to +50 ps for 302 of them).
Before the repair, only 14 lay on failing paths, all on the phase paths of ``u_basis`` that end at
``u_core.u_basis.phase[3][22]`` and ``[23]``. The paths with the most swapped cells end at the twiddle multipliers'
products (``u_fft.u_twiddle2``, ``u_twiddle4`` and ``u_twiddle6``), the stage 7 line and ``u_sequencer.in_re_q``.
The electrical repair swapped 4 cells, and the setup repair swapped all four back.

The figure of about 12,000 swaps quoted for release 2.2 is the difference between the floorplan's netlist and the
placed one, 11,510 cells by the comparison above (the synthesised ``pimc.v`` against ``3_place.v`` gives the same
count). The timing-driven global placement makes nearly all of them (11,213, of which 7,810 to slower flavours). It
is not the sum of the stages either. The setup repairs of placement, the clock tree and global routing log 8,397,
5,137 and 445 swaps (13,979 in all). The same difference is 11,949 for release 2.1, so 12,000 against 2.1's 5,091
compared the whole stage of one release with one step of the other. Like for like, 2.2's setup repair swapped 8,397
cells by its log (8,093 instance by instance) and 2.1's 5,091 (4,984). Release 2.2's record gives 16.5% SLVT after
placement. Its rebuilt ``3_place.def`` holds 11.5%.

Release 2.2's setup repair swapped more because it started 46 ps deeper and the repair's first sizing row took the
whole repair:

- After global placement both releases were about 50 ps short (2.1 -49.5 ps, 2.2 -55.8 ps). In 2.1 the worst path
  (``u_fft.u_twiddle6.out_im[5]``) ran through a full adder's sum output into 8.3 fF at a slew of 393 ps. The
  electrical repair buffered it, and the setup repair began at -10.8 ps.
- In 2.2 the worst path ended at ``u_basis.phase[5][22]``, a chain of 17 cells (full adders, AND-OR gates, two
  inverters and a buffer) with no electrical fault, so the electrical repair left it at -56.8 ps. All 17 were RVT
  after global placement, although synthesis had made 10 of its 16 cells LVT or SLVT. The same register meets with
  +99.2 ps in 2.1 after global placement and with +106.9 ps in pimc8 after the electrical repair. Why global
  placement left this path so much slower in 2.2 was not traced further.
- From -56.8 ps the first sizing row closed every endpoint at once (+17.1 ps) by sizing 9,512 cells together. The
  buffering and finishing rows after it were taken back, and a row that rebuilt 363 cones of logic resized nothing.
  The sizing row moved cells mostly to faster flavours (85%). In 2.1 and pimc8 the first sizing row changed nothing
  or was taken back. The repair inserted buffers first (200 and 121) and then sized in its finishing row, which
  traded flavours both ways on fewer cells.

Most of the swapped cells in every run sat on paths that met: 100 of 8,095 in 2.2, 21 of 4,984 in 2.1 and 14 of
4,063 in pimc8 were on failing paths. The count is also sensitive to the start. The same setup repair on 2.2's
database read back between the steps, whose electrical repair legalized a little differently (-57.8 ps), sized 7,754
cells (6,724 by threshold) in the same first row.

Not checked
-----------

This record covers placement, the clock tree and global route. The detailed route, extraction and sign-off of this
layout are not judged here. The slack at placement uses ideal clocks and placement parasitics. The congestion map of
the flow's router could not be drawn, so the overflow's place rests on the router's congestion reports from the
repeated global route. The IR figures are estimates on typical-only macro views. Release 2.1's split between its two
repair steps was not rebuilt.
