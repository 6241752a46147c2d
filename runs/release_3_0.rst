Release 3.0
===========

Release 3.0 adds the eight-term derivative ``pimc8`` as a released part beside the six-term block. ``pimc8`` is
the canceller's RTL at eight basis terms, frozen at d68d66e, on its own floorplan and outline, with its own hand-off
views and integration notes. The six-term block stays release 2.3 byte for byte: its synthesised netlist, release
2.2's layout and revision E rebuild as released.

Since the first full pass of ``pimc8`` (``runs/first_pass_pimc8.rst``) the locked limits gained its outline goal
and a corrected cell ceiling of 105,000, the floorplan blocks V1 over the revision tie pins' tabs (design review D7,
``runs/closure_pimc8.rst``), and ``make handoff LEVEL=pimc8`` writes its views with an MBIST description and a
revision tie list. ``make signoff`` builds those views, reports ``pimc8``'s port paths, compares its models with
flat timing and reads both blocks' views in one session (``make handoff-integration``).

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran on a clean checkout of commit 70c54df placed beside the
locked limits, so that ``lock`` compared them on every configuration. It built release 2.2's layout, revision E's
metal ECO on it and ``pimc8`` from their sources to GDS with the hand-off views of all three, and ran the whole
sign-off of each, the own checks, the TAP path reports, the floorplan checks, revision E's comparisons and proofs,
and the integration trial, in 114 minutes, and exited 0. The records came after it as commits whose design files are those
of 70c54df.

Verdicts
--------

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record THREADS=8 (70c54df, beside the locked limits), 114 minutes, exit 0

   release 2.2's layout, signoff/pimc.toml:
   PASS  lock         2 of 2 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS pimc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks 7 passed, 0 failed (mbist_netlist: 11 macros, done within 2954 core cycles, IDCODE 0x45043001)
   TAP paths PASS, floorplan check on the final layout 1474 passed, 0 failed, revision ties read 4

   revision E, signoff/pimc_metal_eco.toml:
   PASS  lock         1 of 1 items passed
   PASS  rebuilt      13 of 13 items passed
   PASS  frozen       21 of 21 items passed
   PASS  goals        10 of 10 items passed
   PASS  faults       2 of 2 items passed
   SIGNOFF PASS pimc_metal_eco: 31 passed; not applicable: antenna, levels, record
   own checks 7 passed, 0 failed (IDCODE 0x55043001), TAP paths PASS, floorplan check 1474 passed, ties read 5
   M2 drawing  259479 shapes, differs: 1 pieces, 0.002916 um2, bounds (119.839,8.28;120.001,8.298)
   V1 drawing  2697390 shapes, differs: 2 pieces, 0.000648 um2, bounds (119.844,8.28;120.024,8.298)
   the ECO's netlist against the patched RTL: EQUIVALENT; against revision D's RTL: differs, as it should

   pimc8, signoff/pimc8.toml:
   PASS  lock         2 of 2 items passed, 0 s
   PASS  crossings    14 of 14 items passed, 196 s
   PASS  slack        63 of 63 items passed, 565 s
   PASS  ir           2 of 2 items passed, 636 s
   PASS  drc          3 of 3 items passed, 1021 s
   PASS  mutants      2 of 2 items passed, 1122 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS pimc8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_block_cycles=3628 bench_latency_cycles=8824 synth_cells=52389 die_area_um2=43124
            cell_area_um2=8690 wire_length_um=3.9465e+05 power_mw=57.079 setup_slack_ns=0.033761
            hold_slack_ns=0.010118 timed_endpoints=71150 excepted_endpoints=196
   own checks 7 passed, 0 failed (mbist_netlist: 13 macros, done within 2827 core cycles, IDCODE 0x15038001)
   TAPPATHS PASS shift hold from the lockup latch into tck at FF 5080.0 ps, bar 1000 ps
   floorplan check on the final layout 1566 passed, 0 failed, revision ties read 1
   HANDOFF lef PASS 178 pins equal to the DEF's, 0 different
   HANDOFF scan PASS 16 chains of 587 to 588 flops and 1 lockup latch agree with the netlist and the layout's description
   HANDOFF mbist PASS 13 macros, status bits 2 to 14, March C- 10N over 256 addresses in 2,560 core cycles
   HANDOFF revision PASS 4 bits read revision 1; bits 0, 1, 2, 3 of 4 move by a straight via
   HANDOFF liberty_* PASS, 9 of 9 models, largest arc difference -0.66 ps (SS), -0.59 ps (TT), -0.43 ps (FF)

   both blocks:
   HANDOFF integration PASS 2 blocks (pimc, pimc8) with 6 models and 644 masters in one session, 2 instances
   linked and placed; no cell, pin or module name clashes, and every model's pins match its LEF and netlist
   2 of 2 bad inputs fail as they should

Release 3.0 is commit 9dd5dd9, whose design files are those of 70c54df. ``signoff run signoff/pimc8.toml
--release -j 8`` ran there in the same checkout, beside the locked limits, at the release bars with the record
compared (19 minutes):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1050 s
   PASS  mutants      2 of 2 items passed, 1112 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pimc8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``bash .ci/run`` on a clean clone of 9dd5dd9 beside the locked limits passed in 8 minutes, with ``lock`` 2 of 2
on each level. There the floorplan self-test of ``pimc8`` ran its 10 cases on the placed layout and said that its
two final-layout cases need a final DEF. With the final layout of the working build, whose DEF equals the release
run's, ``make check-floorplan-selftest LEVEL=pimc8`` gave 12 of 12, the via on a tab included.

``record`` was not compared in the ``make signoff`` run, because ``--record`` wrote the rows. The rows of the six-term block and
revision E came out unchanged. Of ``pimc8``'s, only ``wire_length_um`` moved, from 394,645 to 394,646 um, since
the tab blockage rerouted three tie nets.

The six-term block as released
------------------------------

- The synthesised netlist has release 2.2's hash (sha256 c1e85202...), which CI also checks.
- Release 2.2's final DEF equals that of release 2.3's record build byte for byte, and so does revision E's.
- The 13 committed views under ``handoff/`` equal the views that the run built from revision E, and
  ``metal-eco-views`` found revision E's set equal to 2.2's but for the layout files, the netlists, the
  parasitics, two rows of the spare cell list and bit 0 of the new revision tie list.
- The same own checks, TAP paths and floorplan checks passed with release 2.3's figures.

pimc8 against its first pass and the six-term block
---------------------------------------------------

The layout of ``pimc8`` differs from the first pass's only in the routes of its three tie-low revision nets, and
its final DEF and synthesised netlist equal those of the working build that gave runs 44 and 45. Every figure of
the first pass's sign-off came out the same.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pimc8``, release 3.0
     - ``pimc8``, first pass (run 42)
     - ``pimc``, release 2.3
   * - Setup at SS, func and capture
     - +33.8 ps
     - +33.8 ps
     - +35.2 ps
   * - Hold at SS and FF, every mode
     - +24.2 and +10.1 ps
     - +24.2 and +10.1 ps
     - +23.1 and +8.9 ps
   * - Worst port paths at SS, func (west, east, south; in/out)
     - +89.5/+357.9, +79.5/+145.7, +302.7/+183.5 ps
     - the same
     - +134.5/+392.8, +82.0/+160.5, +322.2/+151.7 ps
   * - Power at full load (TT)
     - 57.08 mW
     - 57.08 mW
     - 45.95 mW
   * - Static IR drop, VDD and VSS
     - 1.05% and 1.11%
     - 1.05% and 1.11%
     - 0.88% and 0.75%
   * - SLVT share
     - 10.9%
     - 10.9%
     - 11.5%
   * - Chains, stitching
     - 16 of 587 to 588 flops, 2.25%
     - the same
     - 16 of 554 to 555 flops, 2.00%
   * - MBIST on the final netlist
     - 13 macros, 2,827 cycles
     - 13 macros, 2,827 cycles
     - 11 macros, 2,954 cycles
   * - Wire
     - 394,646 um
     - 394,645 um
     - 358,786 um
   * - Cells after synthesis, placed
     - 52,389 and 59,163
     - 52,389 and 59,163
     - 50,431 and 56,273
   * - Die
     - 43,124 um2
     - 43,124 um2
     - 37,771 um2

Every bar of release 2.2 holds for ``pimc8`` with margin: setup +33.8 ps against +20, hold at FF +10.1 ps against
+5, every port path met, IR 1.11% against 2.4%, SLVT 10.9% against 35%, chains within one flop, stitching 2.25%
against 3%, and MBIST within 2,827 cycles against 50,000.

What was not run
----------------

- ``make handoff-compare`` ran for ``pimc8`` only. The six-term models are release 2.2's, and were compared when
  that release was made.
- ``make port-paths`` ran for ``pimc8`` only. The six-term figures are release 2.3's.
- As for every release, capture is checked by its constraints only and not simulated, the macros have typical-only
  views (timing, power and IR figures are estimates), and ASAP7 has no LVS deck with device extraction.
