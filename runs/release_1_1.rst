Release 1.1
===========

Release 1.1 of ``pimc`` is commit f2cea8e. It places every port from a designed pin plan, times
``scan_en`` in shift with a tree built for it, and adds Liberty models of the shift and capture modes. The RTL
is unchanged since release 1.0.

We made it as release 1.0 was made. ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
ae5f47c rebuilt the block from the RTL to GDS, built the hand-off views, ran the whole sign-off and then the own
checks (42 minutes with four threads). The recorded figures went into ``runs/signoff.csv``, and the
documents that quote them were brought up to date, as commit f2cea8e. The checkout then moved to that
commit, and ``signoff run signoff/pimc.toml --release -j 4`` judged the same layout and views at the release
bars, with the record compared (37 minutes). Its figures equal those of the first run.

An earlier whole sign-off, of commit db5ab4d, failed one check. With ``scan_en`` no longer held at 1 in shift,
the crossing check found the path from the TAP's data registers to ``scan_out[8]`` in that mode, which the
configuration listed for func and capture only:

.. code-block:: text

   FAIL  crossings    12 of 13 items passed, 219 s
           fail unlisted/shift: 1 crossings with no [[crossing]] entry: u_tap.dr_shift_q[20] (tck) to scan_out[8] (clk).

In shift the tester runs ``tck`` with the waveform of ``clk``, so the path is timed as synchronous against
``clk``, and commit ae5f47c lists it for shift with that reason. Every other check of that run passed, and the
own checks passed 7 of 7 on its layout, which is byte for byte the layout of ae5f47c.

Verdicts
--------

.. code-block:: text

   make signoff (ae5f47c):
   SIGNOFF PASS pimc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   7 passed, 0 failed                      (own checks)
   figures: ... die_area_um2=37771 core_area_um2=36078 cell_area_um2=8389.6 wire_length_um=3.7445e+05 power_mw=54.284 period_ns=0.941 setup_slack_ns=0.037578 hold_slack_ns=0.009537 ...

   signoff run --release (f2cea8e):
   PASS  rebuilt      12 of 12 items passed, 2 s
   PASS  mutants      2 of 2 items passed, 2212 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... die_area_um2=37771 core_area_um2=36078 cell_area_um2=8389.6 wire_length_um=3.7445e+05 power_mw=54.284 period_ns=0.941 setup_slack_ns=0.037578 hold_slack_ns=0.009537 ...
   SIGNOFF PASS pimc: 30 passed; not applicable: frozen, antenna, levels, faults

What changed
------------

- Pin plan: every port placed from the plan of the specification's "Pin plan" section, buses contiguous and
  in bit order, two tracks apart. The floorplan check holds it (``runs/pin_plan.rst``).
- ``scan_en``: timed in shift as an input against ``clk`` at 10 ns with the south edge's budget, and its tree
  (root, four branches, a buffer for each chain, leaves of 32 flops) kept from repair. The own clock check now
  measures shift mode too.
- Timing models of func, shift and capture at SS, TT and FF, nine files, each compared with flat timing of its
  mode (``runs/handoff_views.rst``).
- Integration notes with the figures of this run.

What it cost
------------

Before is the whole sign-off of release 1.0 (commit 0462f66, recorded as e712de2), after is this one.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.0
     - 1.1
   * - Setup at SS, TT, FF in func and capture
     - +32.3, +135.5, +168.4 ps
     - +37.6, +141.8, +174.3 ps
   * - Setup at SS, TT, FF in shift
     - +817.3, +871.0, +901.2 ps
     - +830.9, +880.3, +907.9 ps
   * - Hold at SS, TT, FF in every mode
     - +26.3, +17.0, +10.3 ps
     - +26.0, +16.5, +9.5 ps
   * - Worst port paths at SS, func (west in/out, east in/out, south in/out)
     - +133.4/+336.6, +73.2/+130.7, +319.8/+144.7 ps
     - +128.0/+313.5, +76.4/+114.3, +333.4/+123.2 ps
   * - ``scan_en`` worst setup at SS and hold at FF (shift)
     - not timed (+4,804.4 and +4.2 ps with the 1.1 constraints)
     - +5,459.5 and +74.3 ps
   * - Signal wire length
     - 371,050 um
     - 374,449 um (+0.9%)
   * - Static IR drop at full load, VDD and VSS
     - 1.27% and 1.04% at 54.17 mW
     - 1.09% and 1.01% at 54.28 mW
   * - Die
     - 236.3 x 159.8 um, 37,771 um2
     - unchanged
   * - Cells placed, cell area
     - 58,798, 8,432 um2
     - 58,030, 8,390 um2
   * - SLVT share
     - 9.2%
     - 11.9%
   * - Scan stitching
     - 1.98% of signal wire
     - 2.09%

The worst setup path at SS is now in the basis generator (``u_basis.running`` to ``u_basis.rotation_im[8]``),
and the worst hold at FF is the downlink input ``dl_tdata[51]`` to its port register at +9.5 ps, where the
hold repair's 10 ps margin sets it. Port figures come from ``make port-paths`` (``runs/pin_plan.rst``). The
worst IR pins are still clock buffers in the short rows at a macro edge (``clkbuf_0__010143_`` at x 103.6,
y 53.2), as in 1.0. We did not trace why their drop fell by 0.18 points.

Not run
-------

- Capture is not simulated, so the ``scan_en`` transition is timed but no capture pattern exercises it.
- Macro timing and power rest on typical-only SRAM views and are estimates.
- No project fault entries exist, so sign-off's faults check is not applicable, and the MBIST fault runs model
  only stuck-at read bits.
- The power of shift, capture and MBIST and any dynamic IR drop were not analysed.
