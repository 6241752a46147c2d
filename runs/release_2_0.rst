Release 2.0
===========

Release 2.0 is revision B of ``pimc`` (specification, "Revision B: TAP update registers"). Release 1.2's update
edge is now in the RTL, and ``trst_n`` clears the MBIST start bit at once, so the bit has left the scan chains. The
block was synthesised, placed and routed again from the new RTL with release 1.1's floorplan, macro places, pin
plan, power grid and outline scripts. Design review R15 and R16 are closed by the design, and the chip no longer
needs release 1.2's 50 ps limit on ``tck`` lag in shift or its power-up order.

Release 2.0 is commit 94c4832. ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean checkout of commit
ed06559 built the layout from the RTL and its hand-off views, then ran the whole sign-off, the own checks and the
TAP path report (32 minutes). The recorded figures went into ``runs/signoff.csv``. ``make port-paths`` and ``make
handoff-compare`` then ran on the same build. The records and documents that quote the figures were brought up
to date as commit 94c4832, whose design files are those of ed06559. The checkout then moved to that commit, and
``signoff run signoff/pimc.toml --release -j 8`` judged it at the release bars with the record compared.

Verdicts
--------

.. code-block:: text

   make signoff (ed06559):
   PASS  rebuilt      12 of 12 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 201 s
   PASS  bench        16 of 16 items passed, 831 s
   PASS  coverage     3 of 3 items passed, 864 s
   PASS  gatesim      24 of 24 items passed, 1044 s
   PASS  mutants      2 of 2 items passed, 1152 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS pimc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: synth_cells=54661 die_area_um2=37771 cell_area_um2=8504.9 wire_length_um=3.8481e+05 power_mw=54.453
            setup_slack_ns=0.028376 hold_slack_ns=0.009409 timed_endpoints=66463 exceptions=25 excepted_endpoints=188

   OWNCHECK slvt_share PASS 10.5% SLVT (6201 of 59281 cells, limit 35%)
   OWNCHECK utilization PASS starting 53.8% (target 54 +- 1), final 54.9% of 36078 um2 core
   OWNCHECK chains PASS 16 chains of 554 to 555 flops, stitching 1.95% of signal wire (routed, limit 3%)
   OWNCHECK scan_shift PASS 16 chains of 554 to 555 flops (8865 in all) shift out at their length with tck
            offsets 0 ps, +100 ps, -100 ps, +1000 ps, -1000 ps
   OWNCHECK xcheck PASS 5 power-up scenarios: ... parked_trst_first 0 unknown control outputs over 3411 clk and
            67 tck cycles, 2 read responses, 10 of 10 beats taken; parked_rst_first ...
   OWNCHECK mbist_netlist PASS 11 macros, done within 2954 core cycles (limit 50000), all pass, IDCODE 0x15043001
   OWNCHECK clock_tree PASS clk skew 29.2 ps, insertion 183.4 to 239.6 ps (worst func slow), tck skew 8.7 ps,
            insertion 77.1 to 97.6 ps (worst func slow)
   7 passed, 0 failed
   TAPPATHS PASS shift hold from the lockup latch into tck at FF 5078.5 ps (scan_lockup_8_0/Q to
            u_tap.dr_shift_q[31]$_DFFE_PP_/SI), bar 1000 ps

.. code-block:: text

   signoff run signoff/pimc.toml --release -j 8 (94c4832), 22 minutes:
   PASS  rebuilt      12 of 12 items passed, 2 s
   PASS  gatesim      24 of 24 items passed, 998 s
   PASS  mutants      2 of 2 items passed, 1313 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pimc: 30 passed; not applicable: frozen, antenna, levels, faults

``signoff/pending`` is empty. Release 1.2's one open item, the ECO's ``equiv`` (a fault of the tool), has no
counterpart here: the layout is the synthesis of the RTL, and ``equiv`` proves it.

The failing cases first
-----------------------

Each new test was seen to fail on release 1.2 before the RTL change, and each stays in the bench or the own
checks.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Test
     - Release 1.2
     - Revision B
   * - Bench run ``tap_reset``: ``trst_n`` alone with ``tck`` stopped in mid-traffic, during a run and after
       one; MBIST_CTRL read back after leaving Test-Logic-Reset at the first edge
     - Fails on the RTL: ``MBIST_CTRL reads 1 after trst_n during an MBIST run, expected 0`` (also after a
       finished run)
     - Passes (RTL, synthesis and final netlists in ``bench`` and ``gatesim``)
   * - Four-state power-up with ``tck`` stopped and running, resets released in each order
     - Fails on the final netlist in 3 of 5 scenarios (6,543 to 7,951 unknown outputs, ``dl_tready`` and
       ``ul_in_tready`` unknown from ``clk`` cycle 22 or 49)
     - Passes in all five
   * - Scan shift with ``tck`` 0, +100, -100, +1,000 and -1,000 ps against ``clk``
     - Fails on the final netlist at +100 and +1,000 ps: ``chain 8 of 554 flops shifts out after 553 cycles``
     - Passes at every offset
   * - ``make tap-paths``: hold of the lockup latch into ``tck`` in shift at FF, without the 50 ps lag term
     - Fails on the layout: +69.4 ps (latch into the start bit's SI), bar 1,000 ps
     - +5,078.5 ps (latch into ``u_tap.dr_shift_q[31]``)

The failing runs on 1.2 used its patched RTL, and its ECO'd final netlist, scan description and sign-off
parasitics as release 1.2's ``make signoff`` had built them. Release 1.1 passes the bench run, the scan shift at
every offset and the running power-ups, and fails the two power-ups with ``tck`` stopped, since its start bit was
cleared at a rising edge in Test-Logic-Reset.

Figures against release 1.1
---------------------------

Release 1.1 is the whole sign-off of commit f2cea8e as recorded for release 1.2 (the base layout, byte for byte
that of release 1.1). Release 2.0 is the run above. Port paths come from ``make port-paths`` on each layout.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.1
     - 2.0
   * - Setup at SS, TT, FF in func and capture
     - +37.6, +141.8, +174.3 ps
     - +28.4, +113.0, +156.0 ps
   * - Setup at SS, TT, FF in shift
     - +830.9, +880.3, +907.9 ps
     - +825.2, +875.6, +904.0 ps
   * - Hold at SS, TT, FF in every mode
     - +26.0, +16.5, +9.5 ps
     - +19.1, +14.4, +9.4 ps
   * - Worst port paths at SS, func (west in/out, east in/out, south in/out)
     - +128.0/+313.5, +76.4/+114.3, +333.4/+123.2 ps
     - +89.0/+339.9, +31.6/+139.6, +299.2/+225.2 ps
   * - ``scan_en`` worst setup at SS and hold at FF (shift)
     - +5,459.5 and +74.3 ps
     - +5,433.6 and +88.5 ps
   * - Hold of the lockup latch into ``tck`` in shift at FF
     - about 5 ns (not recorded)
     - +5,078.5 ps
   * - Signal wire length
     - 374,449 um
     - 384,806 um (+2.8%)
   * - Static IR drop at full load, VDD and VSS
     - 1.09% and 1.01% at 54.28 mW
     - 1.27% and 1.18% at 54.45 mW
   * - Die
     - 236.3 x 159.8 um, 37,771 um2
     - unchanged
   * - Cells after synthesis, placed; cell area
     - 53,950, 58,030; 8,390 um2
     - 54,661, 59,281; 8,505 um2
   * - SLVT share
     - 11.9%
     - 10.5%
   * - Scan chains, stitching
     - 8,866 flops, 554 to 555, 2.09% of signal wire
     - 8,865 flops, 554 to 555, 1.95%
   * - MBIST on the final netlist
     - done within 2,954 cycles, IDCODE reads back
     - unchanged
   * - ``block_cycles``, ``latency_cycles``
     - 3,116, 8,824
     - unchanged
   * - Coverage, mutants
     - 100% lines and branches; 27 of 30, 18 of 20
     - unchanged

Every target of the specification is met again with no new exception. The figures that lost more than 10 ps of
margin, or moved the wrong way, come from the new synthesis and placement, not from the TAP:

- Synthesis of the new RTL gave 711 more cells than release 1.1's (54,661 against 53,950) and 71 um2 more area,
  although only ``pimc_tap`` changed. The synthesis tool maps the flat design as a whole, so the new register
  moved its choices elsewhere as well, as the ECO's resynthesis had shown for the twiddle products. The
  placement that follows differs throughout.
- Setup at SS is +28.4 ps, 9.2 ps less. The worst path is now inside the weight unit
  (``u_weight.output_w_q[4][3]`` to ``u_weight.output_partial_q[4][21]``, through three full adders), where
  release 1.1's was in the basis generator.
- The east input at SS lost 44.8 ps, the west input 39.0 ps and the south input 34.2 ps, and the worst setup at
  TT and FF, which is the east input there, lost 28.8 and 18.3 ps. On the east edge the path from ``ul_in_tvalid``
  to ``u_cancel.gap_q`` is the same in both releases, but in 2.0 the hold repair put a hold buffer
  (``hold7356``, BUFx4, 62 ps at SS and 46 ps at TT) on the branch that feeds ``gap_q``, behind the port buffer. In
  1.1 the port buffer drove that branch's first gate directly and only the other branch had a hold buffer. The
  other inputs show the same pattern. Each port still meets its budget with the margins above.
- Hold at SS lost 6.9 ps. Its worst path is a scan path between neighbouring flops of a chain, as in 1.1
  (``u_cancel.ul_out_tdata_q[0]`` into ``u_weight.stage_q[4][18]``'s SI). Hold at FF, the binding hold, is 0.1 ps
  below 1.1's and is set by the hold repair's 10 ps margin.
- The static drop on VDD rose from 1.09% to 1.27% (0.18 points) at 0.3% more power. Its worst pin is again the
  engine clock's root buffer ``clkbuf_0__010143_`` at (104.0, 52.65), in the short rows at a macro edge whose M1
  and M2 rails reach the M5 straps from one side only, where release 1.0 also had 1.27% ("IR drop at the
  specification's macro power"). It is 1.58% at 1.25 times full load against 3%.
- Signal wire grew by 2.8% with the placement.
- Excepted endpoints went from 182 to 188, with the same 25 exceptions. The difference was not traced.

The outline is fixed: the floorplan script computed a core one width step wider from the larger netlist (die
37,840 um2, against the goal of 37,800), so the core is now set to release 1.1's 231.984 x 155.520 um, at 53.8%
starting utilization.

Hand-off
--------

``make handoff`` rebuilt every view, and the committed views in ``handoff/`` are this release's. The LEF, the pin
order and the pin table are byte-identical to releases 1.1's and 1.2's. ``cmp`` of each built file against both
releases' gave no output, and so does git between the release commits:

.. code-block:: text

   $ git diff --stat f2cea8e 94c4832 -- handoff/pimc.lef handoff/pimc_pins.csv handoff/pins.rst
   $ git diff --stat 60f28e4 94c4832 -- handoff/pimc.lef handoff/pimc_pins.csv handoff/pins.rst
   $

``make handoff-compare`` held each of the nine timing models to flat timing of the routed block in its
mode and corner: 9 of 9 pass, with the largest difference 0.65 ps (``ul_out_tdata[6]`` at SS).

Against release 1.2's models, ``scripts/handoff/diff_models.py`` lists 80 changed arcs or pin attributes in
each func and capture model and 86 in each shift model, at a threshold of 0.5 ps at any point of a table. Every
port's arcs change, because the block was synthesised and placed again: the port buffers, hold buffers and
clock insertion all moved. At the first table point (the smallest slew and load) the largest changes over the
nine models are:

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Ports
     - Change
     - Cause
   * - ``dl_tdata``, ``rst_n``
     - up to 101 and 105 ps
     - Setup and hold of single bits that gained or lost a hold buffer, and the new tree of ``rst_n``'s loads
   * - ``ul_in_tdata``, ``ul_in_tvalid``, ``dl_tvalid``, ``dl_tuser``, ``scan_in``, ``tdi``
     - 40 to 70 ps
     - Hold buffers behind the port buffers (see the east input above)
   * - ``scan_out[*]`` against ``clk``
     - up to 63 ps (547 ps at the largest load)
     - Every chain ends on another flop after restitching, with other output drivers, so the tables'
       slopes and ``max_capacitance`` changed too
   * - ``scan_out[8]`` against ``tck``
     - up to 108 ps
     - The ``tck`` part of chain 8 ends on another bit of the data shift register
   * - ``tck`` minimum period
     - 1,312.9 to 1,033.0 ps at SS (771.7 in 1.1)
     - The half-cycle paths of the update registers, placed anew
   * - ``ul_out_*``, ``dl_tready``, ``ul_in_tready``, ``tdo``, ``tms``, ``trst_n``
     - 10 to 46 ps
     - New output and input paths

The shift models lose the setup and hold of ``scan_en`` against the falling edge of ``tck``, which came from the
start bit's SE pin in release 1.2. No port was added or removed and no other arc appeared or vanished.

What failed on the way
----------------------

- A trial build from release 1.2's RTL, before the revision's change, gave 10.4 ps of setup in the flow's own
  report against 27.9 for release 1.1's layout. In it the falling-edge start bit without a clear was already a
  plain flop outside the chains.
- The review of the plan (design review R20 to R27) found that a shift hold bar on every path from ``clk`` to
  ``tck`` would fail every layout, since ``bist_fail`` and the done bit reach ``tck`` D pins with about 107 to
  139 ps at FF. The bar now applies to the lockup latch into ``tck`` only.
- The first whole sign-off of the revision (commit fc7a5ac, before the outline was fixed) failed ``goals`` (die
  37,840 um2), ``rebuilt`` (the committed views were still release 1.2's), ``record``, and ``bench``,
  ``coverage``, ``mutants`` and ``gatesim`` on the bench's ``test=transfer``: a ``trst_n`` 0.05 periods after the update edge cut the start level short, the
  synchroniser still saw it, and the run dropped a cleaned sample before either TREADY fell. The bench now counts
  a lost sample as the start of a run while one may be pending, and the run must then end and pass. Its setup was
  +35.8 ps on the wider die.

Not run
-------

- The scan shift check applies the offsets at the cells' clock pins (the simulation has no tree delay), so the
  skew between the pins and the flops is not covered by it; static timing covers it.
- The four-state runs with ``tck`` stopped rely on the simulator's first event on ``tck`` at time 0, which the
  cell tables take as an edge. It did not clear the start bit on releases 1.1 and 1.2, so those failed as they
  should, but a netlist whose start bit had a known data input at that instant could pass without a clear.
- Capture is not simulated, macro timing and power rest on typical-only views and are estimates, and the MBIST
  fault runs model stuck-at read bits only.
