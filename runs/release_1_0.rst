Release 1.0
===========

Release 1.0 of ``pimc`` is commit e712de2. We made it in two steps on one clean checkout.

First ``make signoff SIGNOFF_FLAGS=--record`` on commit 0462f66 rebuilt the block from the RTL to GDS, built
the hand-off views, ran the whole sign-off and then the own checks. It took 45 minutes with four threads. The
recorded figures went into ``runs/signoff.csv`` as commit e712de2. Between the two commits only that file and
the verification note changed. The checkout then moved to e712de2, and ``signoff run signoff/pimc.toml
--release -j 4`` judged the same layout and views at the release bars, with the record compared. It took 34
minutes, and its figures equal those of the first run. The Liberty models it compared differ from the committed
ones in 0 entries.

Verdicts
--------

.. code-block:: text

   make signoff (0462f66):
   SIGNOFF PASS pimc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   7 passed, 0 failed                      (own checks)

   signoff run --release (e712de2):
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  drc          3 of 3 items passed, 1910 s
   PASS  mutants      2 of 2 items passed, 2041 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_block_cycles=3116 bench_latency_cycles=8824 synth_cells=53950 die_area_um2=37771 core_area_um2=36078 cell_area_um2=8432 wire_length_um=3.7105e+05 power_mw=54.174 period_ns=0.941 setup_slack_ns=0.032349 hold_slack_ns=0.010296 ...
   SIGNOFF PASS pimc: 30 passed; not applicable: frozen, antenna, levels, faults

Main figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup at SS, func and capture
     - +32.3 ps (941 ps)
   * - setup at SS, shift
     - +817.3 ps (10 ns)
   * - hold at SS, TT and FF
     - +26.3, +17.0 and +10.3 ps in every mode
   * - static IR drop at full load
     - VDD 1.27%, VSS 1.04% at 54.2 mW (limit 2.4%)
   * - die
     - 236.3 x 159.8 um, 37,771 um2 (goal at most 37,800)
   * - cells
     - 53,950 after synthesis, 58,798 placed, 55.1% of the core
   * - SLVT share
     - 9.2%
   * - scan
     - 16 chains of 554 to 555 flops, stitching 1.98% of signal wire
   * - MBIST on the final netlist
     - 11 macros pass, done within 2,954 core cycles, IDCODE 0x15043001
   * - throughput and delay
     - ``block_cycles`` 3,116 (4,427), ``latency_cycles`` 8,824 (8,854)
   * - coverage and mutants
     - 100% of lines and branches, no exclusion; 27 of 30 and 18 of 20 caught
   * - hand-off views
     - rebuilt 6 of 6; Liberty models within 0.52 ps of flat timing at SS, TT and FF

Not run
-------

- The own clock check leaves out shift mode, which only the sign-off clock check covers.
- Macro timing and power rest on typical-only SRAM views and are estimates.
- Capture is checked by its constraints, not simulated. ``scan_en`` is held constant in every mode.
- No [[fault]] of the project's own is listed, so the ``faults`` check had nothing to judge.
- The equivalence of the RTL and the netlist by register (``rtl``) rests for 1,486 of 28,255 compare points on
  20,000 random cycles rather than a proof, as the check notes. The netlist equivalence (``equiv``) passed.
