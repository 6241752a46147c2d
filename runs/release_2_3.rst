Release 2.3
===========

Release 2.3 is revision E of ``pimc`` (specification, "Revision E: metal-only change"). It is release 2.2's
routed layout with one metal change: bit 0 of the revision value moves from its tie-low cell to the tie-high cell
beside it, so IDCODE reads 0x55043001 and VERSION 0x00050006. Nothing else changes. No spare cell was taken.

The ECO stage (``make metal-eco``) read a copy of release 2.2's final database, moved the connection of the pair
by query of its names, moved the V1 via on the old pin and the end of the M2 stub above it 0.162 um west onto the
tie-high pin, copied every other shape as it was, and ran the router's rule check on the whole block (0
violations) in 1.5 minutes. The release's source changes stand as three patches in ``eco/``, which make applies to
a copy of the sources, benches and checks. ``rtl/``, ``tb/``, ``model/`` and ``scripts/`` stay revision D's, so
make rebuilds release 2.2 as it was: the rebuilt synthesised netlist, final DEF and committed views equal release
2.2's record build byte for byte.

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean checkout of commit 691ea67 built release 2.2's layout
from the RTL and the ECO on it, with the hand-off views of both, and ran the whole sign-off of both
configurations, the own checks of both, the TAP path reports, the floorplan checks, the GDS comparison, the views
against 2.2's, the two revision arcs and the proofs of the ECO's netlist (88 minutes). The
records came after it as commits whose design files are those of 691ea67, and ``signoff run
signoff/pimc_metal_eco.toml --release -j 8`` judged the release commit at the release bars with the record
compared.

Verdicts
--------

.. code-block:: text

   make signoff (691ea67), release 2.2's layout, signoff/pimc.toml:
   SIGNOFF PASS pimc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: synth_cells=50431 cell_area_um2=8315.5 wire_length_um=3.5879e+05 power_mw=45.954
            setup_slack_ns=0.035204 hold_slack_ns=0.008914 timed_endpoints=66568 excepted_endpoints=188
   own checks 7 of 7 (mbist_netlist: IDCODE 0x45043001), TAP paths PASS (5090.7 ps against 1000),
   floorplan check on the final layout 1,472 passed, 0 failed, ties read 4

   make signoff (691ea67), revision E, signoff/pimc_metal_eco.toml:
   PASS  rebuilt      13 of 13 items passed, 2 s
   PASS  frozen       21 of 21 items passed, 170 s
   PASS  equiv        6 of 6 items passed, 248 s
   PASS  bench        16 of 16 items passed, 280 s
   PASS  lvs          7 of 7 items passed, 320 s
   PASS  slack        63 of 63 items passed, 372 s
   PASS  coverage     3 of 3 items passed, 579 s      (967 of 967 lines, 447 of 447 branches, bench alone)
   PASS  routing      6 of 6 items passed, 641 s
   PASS  rtl          7 of 7 items passed, 841 s
   PASS  power        4 of 4 items passed, 842 s
   PASS  gatesim      24 of 24 items passed, 886 s
   PASS  ir           2 of 2 items passed, 1038 s     (VDD 0.879%, VSS 0.747%, at most 2.4)
   PASS  drc          3 of 3 items passed, 1088 s
   PASS  mutants      2 of 2 items passed, 1215 s     (27 of 30, 18 of 20)
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       2 of 2 items passed, 350 s
   SIGNOFF PASS pimc_metal_eco: 31 passed; not applicable: antenna, levels, record
   figures: the same as release 2.2's above
   own checks 7 of 7 with the patched checks (mbist_netlist: 11 macros, done within 2954 cycles, IDCODE
   0x55043001), TAP paths PASS (5090.7 ps), patched floorplan check 1,472 passed, 0 failed, ties read 5;
   on release 2.2's final layout it failed with its one miss, "revision_value: the ties read 4, wanted 5"
   GDS comparison PASS (V1 and M2 inside bit 0's pair), and FAIL on 2.2's GDS against itself, as it must
   views: every committed view identical to 2.2's but pimc_spares.csv (two rows)
   the ECO's final netlist against its netlist: EQUIVALENT; the ECO's netlist against the patched RTL:
   EQUIVALENT, and against revision D's RTL: NOT-EQUIVALENT ("differs from the base's RTL, as it should")

.. code-block:: text

   signoff run signoff/pimc_metal_eco.toml --release -j 8 (07ddec7), 28 minutes:
   PASS  rebuilt      13 of 13 items passed
   PASS  frozen       21 of 21 items passed
   PASS  mutants      2 of 2 items passed, 1071 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       2 of 2 items passed, 583 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pimc_metal_eco: 32 passed; not applicable: antenna, levels

``signoff/pending`` is empty. No target was relaxed and no exception was added. Release 2.3 is commit 07ddec7,
whose design files are those of 691ea67, and CI passed there (12 minutes).

Before the ECO
--------------

The goals, the frozen table and the first fault were committed (6d45b7b) before the first ECO run, after one
probe of how the frozen check counts: on a hand-edited copy of release 2.2's DEF with the planned shapes, it
counted the moved V1 via under M1 (``layer/M1: 1 changes: _012636_ (VIA12 new at 119.853 8.289)``) and gave
``nets_rerouted=1``. M1, V1 and M2 are therefore left out of the frozen layers, and the goal of exactly one
rerouted net holds every other net on them. The review (design review R45 to R49) came before the first ECO run
too, and its fixes went into the plan: the two timing arcs that bit 0 enables, the patched floorplan check on the
final layout only, the boxed GDS comparison, a second fault, and the comparison of every view.

Synthesis of the patched copy does not give release 2.2's netlist with one connection changed. It gave 51,715
cells against 50,442 (synthesis's counts, macros included), and of the 49,395 instance names that the two
netlists share only 11,514 kept their cell, since synthesis draws its cells anew on any change of its input. Its
8,914 registers and clock gates keep their names. ``make metal-eco-resynth`` builds it for the record only. The
ECO's netlist is release 2.2's synthesised netlist with bit 0 moved, and ``scripts/revision/compare_netlists.py``
holds it to exactly two changed instances:

.. code-block:: text

   instances: 50441 and 50441, 0 only in base, 0 only in other, 2 changed
   - TIEHIx1_ASAP7_75t_L \u_revision.g_bit[0].u_tie_high (.H(_010830_));
   + TIEHIx1_ASAP7_75t_L \u_revision.g_bit[0].u_tie_high (.H(_012636_));
   - TIELOx1_ASAP7_75t_L \u_revision.g_bit[0].u_tie_low (.L(_012636_));
   + TIELOx1_ASAP7_75t_L \u_revision.g_bit[0].u_tie_low (.L(_010830_));

``make metal-eco-proof`` proved it equal to the patched RTL and not equal to revision D's RTL (a proof of
difference), and sign-off's ``equiv`` proved the ECO's final netlist equal to it and ``rtl`` matched the final
netlist to the patched RTL.

The change
----------

The ECO's final DEF differs from release 2.2's in four lines, the two nets' connections and two routing points
of ``_012636_``:

.. code-block:: text

   <     - _010830_ ( u_revision.g_bit\[0\].u_tie_high H ) + USE SIGNAL ;
   >     - _010830_ ( u_revision.g_bit\[0\].u_tie_low L ) + USE SIGNAL ;
   <     - _012636_ ( u_revision.g_bit\[0\].u_tie_low L ) ( _072331_ C2 ) ( _071403_ A3 ) ( _071403_ A2 ) + USE SIGNAL
   >     - _012636_ ( _072331_ C2 ) ( _071403_ A3 ) ( _071403_ A2 ) ( u_revision.g_bit\[0\].u_tie_high H ) + USE SIGNAL
   <       NEW M2 ( 120015 8289 ) ( 120033 * )
   >       NEW M2 ( 119853 8289 ) ( 120033 * )
   <       NEW M1 ( 120015 8289 ) VIA12 ;
   >       NEW M1 ( 119853 8289 ) VIA12 ;

The M2 stub grows from 0.018 to 0.180 um between its vias (0.162 um of M2, 0.0029 um\ :sup:`2`), and the VIA12
moves from the tie-low's pin at (120.015, 8.289) um to the tie-high's at (119.853, 8.289) um. The VIA23 at
(120.033, 8.289) um and the rest of the net, up to M7, stay. Sign-off's signal wire grew by 0.162 um, all of it
on M2 (358,786.131 to 358,786.293 um).

.. list-table::
   :widths: 50 50

   * - .. image:: revision_e_before.png
          :width: 100%
     - .. image:: revision_e_after.png
          :width: 100%
   * - Release 2.2: bit 0's stub (red, M2) ends on the tie-low's pin (blue, M1) at the right
     - Release 2.3: the stub runs on to the tie-high's pin

Frozen check, goals and masks
-----------------------------

.. code-block:: text

   PASS  frozen       21 of 21 items passed     (base_layers, placement, clock_tree, ports, pins, pin_order,
                                                 outline: 0 changes; M3 to M9 and V2 to V8: 0 changes)
   PASS  goals        10 of 10 items passed     (cells_added, cells_removed, cells_moved, cells_resized 0;
                                                 nets_rerouted 1; power_mw 45.954 at most 46.6)
   PASS  faults       2 of 2 items passed
     revision_bit0_unmoved: caught by equiv:registers: 2 of 8894 registers' next states differ from the
       synthesised netlist: u_config.rsp_data[16], u_tap.dr_shift_q[28]
     revision_bit0_old_via_kept: caught by routing (Short/M1: _010830_ and _012636_ at 120.015 8.289 um)

``make metal-eco-masks`` compared the two GDS files layer by layer, merged and flattened (5.5 minutes). Only V1
and M2 differ, both inside bit 0's pair, and every other layer, M1 and the base layers included, is equal:

.. code-block:: text

   M1 drawing          19/0      620106    620106 shapes, same
   M2 drawing          20/0      259479    259479 shapes, differs: 1 pieces, 0.002916 um2, bounds (119.839,8.28;120.001,8.298)
   V1 drawing          21/0     2697390   2697390 shapes, differs: 2 pieces, 0.000648 um2, bounds (119.844,8.28;120.024,8.298)
   layers that differ: M2 drawing, V1 drawing
   PASS

It failed, as it must, on release 2.2's GDS against itself (``expected but equal ['M2 drawing', 'V1
drawing']``). Design review R40 is closed by this run: no other net moved on any layer.

Release 2.2 against 2.3
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.2
     - 2.3
   * - Power at full load (TT, workload)
     - 45.954070 mW
     - 45.954071 mW
   * - Leakage at TT
     - 1.4979184 mW
     - 1.4979185 mW
   * - Setup at SS, func and capture; shift
     - +35.2 ps; +840.1 ps
     - +35.2 ps; +840.1 ps
   * - Hold, worst of every mode at SS and FF
     - +8.9 ps
     - +8.9 ps
   * - West, east and south ports at SS, func (in/out)
     - +134.5/+392.8, +82.0/+160.5, +322.2/+151.7 ps
     - the same
   * - IR drop, VDD and VSS
     - 0.879%, 0.747%
     - 0.879%, 0.747%
   * - Signal wire, wire capacitance
     - 358,786.131 um, 55.29739 pF
     - 358,786.293 um, 55.29742 pF
   * - Timed and excepted endpoints
     - 66,568 and 188
     - 66,568 and 188
   * - ``clk`` skew and insertion at SS
     - 31.4 ps, 202.1 to 265.0 ps
     - the same
   * - Own checks
     - 7 of 7, IDCODE 0x45043001
     - 7 of 7, IDCODE 0x55043001

Every difference is below the last printed digit of the floors (1 ps, 0.01%, 0.01 mW). The power grows by
1 nW: the bit's net is longer and the tie-high now drives it, and it carries no switching.

The two arcs that bit 0 at 0 held disabled in release 2.2 (design review R45) are timed in revision E, with large
margins (``make metal-eco-revision-arcs``, func):

.. list-table::
   :header-rows: 1

   * - Arc
     - Path
     - SS setup, hold
     - FF setup, hold
   * - ``_072331_`` C1 to Y (AO332)
     - ``u_dl_port.beat[38]`` to ``u_config.rsp_data[16]`` (VERSION read)
     - +306.1, +349.7 ps
     - +613.9, +157.8 ps
   * - ``_071403_`` A1 to Y (AO32)
     - ``u_tap.ir_q[0]`` and ``u_tap.state_q[3]`` to ``u_tap.dr_shift_q[28]`` (IDCODE capture)
     - +9,546.5, +269.2 ps
     - +9,769.4, +126.2 ps

On release 2.2's layout the same report finds no path through either pin.

Hand-off views
--------------

``make metal-eco-views`` compared every view with release 2.2's: the LEF, the nine Liberty models, the three
SDC files, the pin order and pin table, and the scan description (DEF and cell list) are byte-identical. The spare
cell list differs in the two rows of bit 0, whose nets swap (``H=_012636_``, ``L=_010830_``). The GDS, DEF, both
netlists and the SPEF files are new; the SPEF differs in its date and in one net's total capacitance
(``*D_NET *12651`` 0.0117857 to 0.0117856 pF).

Other bits
----------

On scratch copies of release 2.2's database the same stage moved bit 3 to the end with no router violation, and
bit 1 in a run that then stopped on bit 2 with FLW-0127: bit 2's via stands at y 8.325 um on its tie-high pin,
above the top of the tie-low pin (8.300 um), so the via cannot move straight across. The stage stopped as it
should, and a change of bit 2 would need its own drawing (a lower via and a jog in M2).

Not run
-------

- No spare cell was taken, so the spare cell steps of the integration notes are still untried (design review
  R41).
- LVS in the kit's sense: ASAP7 has no LVS deck, and sign-off's ``lvs`` traced the GDS's metal to the cells'
  pins, as for release 2.2.
- No metal fill: the block has none, and the kit's deck has no density rule.
