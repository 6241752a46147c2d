Release 3.1: revision F and pimc8 revision 2
============================================

Release 3.1 was not made. Both revisions below were signed off in the working build, and revision G then carried
the peak clear in its RTL on a new layout of both parts (``revision_g.rst``). This record keeps their runs.

Release 3.1 was to make the first change of function by metal only, on both released parts (specification, "Revision F:
peak clear by metal"). A configuration write to BLOCK_CYCLES (0x06) clears it, the clear winning over a slot that
ends in the write's cycle. The six-term block becomes revision F (IDCODE 0x65043001, VERSION 0x00060006) on
revision E's routed database, and ``pimc8`` becomes revision 2 (IDCODE 0x25038001, VERSION 0x00020008) on release
3.0's. Each takes five spare cells from two groups and moves revision bits 0 and 1.

This record holds the ECO runs and the whole sign-off of each revision in the working build of the commits named
below. The release run of "Release 3.1" below, ``make signoff SIGNOFF_FLAGS=--record`` on one clean checkout beside
the locked limits over all five configurations, has not been made yet, so release 3.1 is not tagged.

The stage
---------

``make metal-eco LEVEL=pimc REVISION=F`` and ``make metal-eco LEVEL=pimc8`` (revision 2) each run one layout
session on a copy of the base's final database, about 4 minutes on eight threads, with the router clean and no
antenna violation:

.. code-block:: text

   [INFO FLW-0129] bit 0: net _012636_ moved from u_revision.g_bit\[0\].u_tie_high to u_revision.g_bit\[0\].u_tie_low,
                   VIA12 via and M2 end from (119.853, 8.289) to (120.015, 8.289) um
   [INFO FLW-0129] bit 1: net _012561_ moved from u_revision.g_bit\[1\].u_tie_low to u_revision.g_bit\[1\].u_tie_high,
                   VIA12 via and M2 end from (120.339, 8.253) to (120.177, 8.253) um
   [INFO FLW-0148] spare_c3_r2_nor2_0 (clear) takes A _013935_ B _013983_ and drives peak_clear
   [INFO FLW-0148] spare_c4_r2_inv_0 (clear_n) takes A peak_clear and drives peak_clear_n
   [INFO FLW-0148] spare_c4_r2_nor2_0 (reset_n) takes A _044242_ B peak_clear and drives peak_reset_n
   [INFO FLW-0148] spare_c4_r2_inv_1 (reset) takes A peak_reset_n and drives peak_reset
   [INFO FLW-0148] spare_c4_r2_ao22 (term) takes A1 _036709_ A2 peak_clear_n and drives peak_term
   [INFO FLW-0150] _086762_/A moves from _044242_ to peak_reset      (and _091991_ to _091993_ /B)
   [INFO FLW-0150] _086763_/A moves from _036709_ to peak_term

In ``pimc8`` bit 0's net climbs from the via's place in M3, so the stack stays, the V1 via moves 0.162 um east
onto the tie-low pin, and an M2 segment of one pitch joins it (``VIA12 via, with an M2 segment, from (128.061,
8.289) to (128.223, 8.289) um``). Bit 1 moves as in the six-term block.

Three trials came before the stage as committed. With the touched nets' routing held to their highest old layer,
M4, the detailed router routed anew the 6,469 nets that had wire above it and stopped at 61,404 violations in its
second iteration. Held to M4 and then to M5 in the global route only, it still took a decode net to M5 and to M6.
Routing the decode nets whole again (18 and 10 pins in the six-term block) moved a jog of a neighbour, ``net12``, by
0.24 um on M4 and M5 to clear a spacing conflict, a fourteenth rerouted net against the plan's 13. The stage now
keeps the wires of the nets that only gain a pin and adds a branch, and routes only the nets that lose a pin
whole, so no other net moves.

Changed nets, read from the DEFs
--------------------------------

Comparing each ECO's final DEF with its base's, net by net:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Kind
     - Six-term, revision F
     - ``pimc8``, revision 2
   * - Revision bit nets (drawn)
     - ``_012636_``, ``_012561_``
     - ``_015263_``, ``_012511_``
   * - Lost a pin, routed again
     - ``_044242_`` (R), ``_036709_`` (slot end), ``spare_c3_r2_tie``, ``spare_c4_r2_tie``
     - ``_051588_``, ``_045413_``, ``spare_c4_r3_tie``, ``spare_c5_r3_tie``
   * - Gained a pin, branched
     - ``_013935_`` (write decode), ``_013983_`` (address decode)
     - ``_012506_``, ``_025950_``
   * - New
     - ``peak_clear``, ``peak_clear_n``, ``peak_reset_n``, ``peak_reset``, ``peak_term``
     - the same
   * - Every other net
     - unchanged
     - unchanged

Sign-off's ``frozen`` check counted 13 rerouted nets and no cell added, removed, moved or resized on each part.

The GDS comparison (``make metal-eco-masks``) of revision F against revision E:

.. code-block:: text

   M2 drawing   differs: 35 pieces, 0.426 um2, bounds (81.121,8.244;120.353,60.408)
   V1 drawing   differs: 45 pieces, 0.015 um2, bounds (81.126,8.244;120.348,60.408)
   V2 drawing   differs: 46 pieces, bounds (81.756,57.816;114.57,60.408)
   M3 drawing   differs: 38 pieces, bounds (81.756,57.811;114.57,62.333)
   V3 drawing   differs: 28 pieces          M4 drawing   differs: 19 pieces
   V4 drawing   differs: 10 pieces          M5 drawing   differs:  8 pieces
   V5 drawing   differs:  6 pieces          M6 drawing   differs:  3 pieces, bounds (87.973,60.032;114.515,60.512)
   layers that differ: M2, V1, V2, M3, V3, M4, V4, M5, V5, M6 (M1, V6, M7, V7 to V9, M8, M9 and the base layers equal)
   PASS

So a chip with revision E's base layers takes revision F by ten new masks, V1 to V5 and M2 to M6, all inside the
box from the revision ties (y 8.2 um) to the sequencer (y 63.6 um) and x 81.1 to 120.4 um.

The ECO region before and after, with only the changed nets' wires drawn (``make metal-eco-picture``):

.. image:: revision_f_before.png

.. image:: revision_f_after.png

The ECO's own paths
-------------------

``make metal-eco-paths`` on the sign-off parasitics of revision F, in func: each leg into and out of a taken spare,
its wire delay (arrival difference of the two pins) and the slack of the worst path through it.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12

   * - Leg
     - Wire at SS (ps)
     - Setup slack at SS (ps)
     - Wire at FF (ps)
     - Hold slack at FF (ps)
   * - Write decode ``_059574_`` to the decode NOR2
     - 3.5
     - 323.3
     - 2.9
     - 111.7
   * - Address decode ``_059620_`` to the decode NOR2
     - 1.3
     - 192.5
     - 1.1
     - 155.0
   * - Decode NOR2 to the inverter (``peak_clear``, 22.9 um)
     - 4.8
     - 192.5
     - 3.9
     - 147.0
   * - Decode NOR2 to the NOR2 (``peak_clear``, 21.3 um)
     - 4.6
     - 202.7
     - 3.7
     - 111.7
   * - R's AO21 to the NOR2
     - 1.1
     - 240.7
     - 1.0
     - 93.7
   * - Slot end's AND5 to the AO22
     - 0.8
     - 303.4
     - 0.8
     - 115.1
   * - Inverter to R's four loads
     - 1.7 to 1.8
     - 202.7 to 288.6
     - 1.1 to 1.2
     - 93.7 to 120.3
   * - AO22 to the AND3
     - 0.5
     - 192.5
     - 0.4
     - 115.1

Every leg is far inside the 25 ps budget (4.8 ps at most). The worst path through the spares starts at the beat
register's address bit 6 and ends at ``block_cycles_q[11]`` with +192.5 ps at SS, where revision E had +281 ps
into the peak register; the worst hold through them is +93.7 ps at FF. The sign-off bars stand untouched, since
the block's worst paths lie elsewhere.

Revision F's whole sign-off
---------------------------

``make signoff-revision LEVEL=pimc REVISION=F THREADS=8`` in the working build at commit 906e81b, which holds the revision views
(76 minutes):

.. code-block:: text

   PASS  lock 1 of 1, rebuilt 14 of 14, placement 4 of 4, frozen 11 of 11, design 14 of 14, crossings 14 of 14
   PASS  equiv 6 of 6, bench 16 of 16, gatesim 24 of 24, rtl 7 of 7, coverage 3 of 3, mutants 2 of 2 (27 of 30, 18 of 20)
   PASS  slack 63 of 63, clocks 24 of 24, electrical 19 of 19, routing 6 of 6, lvs 7 of 7, drc 3 of 3, power 4 of 4, ir 2 of 2
   PASS  goals 10 of 10 (cells_added, cells_removed, cells_moved, cells_resized 0; nets_rerouted 13; power_mw 45.954 at most 46.6)
   PASS  faults 6 of 6
   ERROR record 0 of 1: runs/signoff.csv has no row for pimc_revision_f: run once with --record
   SIGNOFF FAIL pimc_revision_f: 31 passed; failed: record

The one failure is the record's missing row. ``signoff run signoff/pimc_revision_f.toml --record -j 8`` at commit
63e6c2c (run 53, 52 minutes) then gave SIGNOFF PASS, 31 passed, with the record's 15 figures written and the
seventh fault included (faults 7 of 7).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Revision E (release 2.3)
     - Revision F
   * - Setup at SS, func and capture
     - +35.2 ps
     - +35.2 ps
   * - Hold at FF, every mode
     - +8.9 ps
     - +8.9 ps
   * - Power at full load (TT)
     - 45.954 mW
     - 45.954 mW
   * - IR drop
     - 0.879%
     - 0.879%
   * - Cells, cell area
     - 50,436 synthesised, 8,315.5 um2
     - the same
   * - Rerouted nets, changed masks
     - 1; V1 and M2
     - 13; V1 to V5 and M2 to M6

The six faults failed the checks that they name: revision E's final layout taken as revision F's (``equiv``),
revision E's synthesised netlist taken as revision F's (``gatesim``, 19 of 24: the config run reads VERSION
0x00050006 at cycle 289, before it reaches the clear, and the TAP, transfer and stress runs read IDCODE
0x55043001), a decode that also clears on a read and one of three address bits
(``bench``), the AO22's A2 left on its group's tie net, and the update gate given the ungated slot end again
(``equiv``). A seventh fault, written after this run because the base's netlist fails on its revision value
before the clear, takes revision E's synthesised netlist with bits 0 and 1 moved and no spare taken. In run 53 it
failed ``gatesim`` in the config run alone, by the peak clear check: ``BLOCK_CYCLES read 3116 at edge 147324,
expected 0 (cleared at edge 147322)``.

Own checks and the rest of ``make signoff-revision``:

.. code-block:: text

   OWNCHECK slvt_share PASS 11.5% SLVT; utilization PASS 53.0% start, 54.4% final
   OWNCHECK chains PASS 16 chains of 554 to 555 flops, 54 spare flops outside them, stitching 2.00%
   OWNCHECK scan_shift PASS 16 chains shift out at their length with tck offsets 0, +-100, +-1000 ps
   OWNCHECK xcheck PASS 5 power-up scenarios, 0 unknown control outputs
   OWNCHECK mbist_netlist PASS 11 macros, done within 2954 core cycles, IDCODE 0x65043001
   OWNCHECK clock_tree PASS clk skew 31.4 ps, insertion 202.1 to 265.0 ps
   floorplan check on revision F's final layout: taken spares: 5, 1479 passed, 0 failed
   taken-spare cases: good layout passes; base layout fails on 5 taken spares and revision_value; 6 of 6 bad inputs fail
   masks PASS (above); masks on revision E's GDS against itself FAIL, as they must
   views: LEF, SDC, pin order, pin table, scan description, MBIST description identical to revision E's;
          Liberty models within 0.01 ps of revision E's (1,106 to 1,866 of about 43,000 values at 0.01);
          spare cell list and revision tie list differ in their taken rows and the two bits
   the ECO's final netlist against its netlist: EQUIVALENT
   the ECO's netlist against the patched RTL: EQUIVALENT; against the base's RTL: NOT-EQUIVALENT
   port paths: 28 of 30 rows within 1.0 ps of revision E's; MISS shift FF scan_en hold -1.4 ps (80.6 to 79.2)
               and setup -1.4 ps (5630.3 to 5628.9)

The two scan_en rows moved because the reference of every port budget, the mean arrival of ``clk`` that the
constraints take from the sign-off helper, came out 1.5 ps earlier at FF in shift (131.0 to 129.5 ps in the
report), while the scan_en tree's own delays stayed to the tenth of a picosecond. The new wires lie beside clock
wires on M4 to M6 in the sequencer's area, so their coupling can shift leaf arrivals by tenths of a picosecond,
but the cause of the mean's shift was not traced further. The figures stay far inside their bars (hold +79.2 ps
against +5). This is a listed miss of the issue's 1 ps floor.

The query of the ECO stage was seen to fail on revision F's own final netlist, where the change is made already
(``FAIL: spare_c4_r2_inv_1 (INVx2_ASAP7_75t_L) has 0 inputs carrying rst``).

pimc8 revision 2
----------------

``make signoff-revision LEVEL=pimc8 THREADS=8 SIGNOFF_FLAGS=--record`` in the working build at commit 906e81b
(82 minutes):

.. code-block:: text

   PASS  lock 1 of 1, rebuilt 15 of 15, placement 4 of 4, frozen 11 of 11, design 14 of 14, crossings 14 of 14
   PASS  equiv 6 of 6, bench 16 of 16, gatesim 24 of 24, rtl 7 of 7, coverage 3 of 3, mutants 2 of 2 (30 of 30, 19 of 20)
   PASS  slack 63 of 63, clocks 24 of 24, electrical 19 of 19, routing 6 of 6, lvs 7 of 7, drc 3 of 3, power 4 of 4, ir 2 of 2
   PASS  goals 10 of 10 (no cell added, removed, moved or resized; nets_rerouted 13; power_mw 57.079 at most 57.14)
   PASS  faults 6 of 6
   N/A   record: 15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pimc8_revision_2: 31 passed; not applicable: antenna, levels, record

The run read the configuration before the seventh fault was added, so it ran six.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 3.0 (revision 1)
     - Revision 2
   * - Setup at SS, func and capture
     - +33.8 ps
     - +33.8 ps
   * - Hold at FF / SS, every mode
     - +10.1 / +24.2 ps
     - +10.1 / +24.2 ps
   * - Power at full load (TT)
     - 57.079 mW
     - 57.079 mW
   * - IR drop (worst rail)
     - 1.112%
     - 1.112%
   * - Wire
     - 394,646 um
     - 394,693 um
   * - Rerouted nets, changed masks
     - none
     - 13; V1 to V5 and M2 to M6

The GDS comparison against release 3.0 found V1 to V5 and M2 to M6 changed and every other layer equal, from x 92.4
to 128.6 um and y 8.2 to 75.1 um. At the ties the router took bit 0's drawn change into its repair: the drawn M2
segment broke a rule (one violation in the router's first pass, none after), and the net's end was routed again
from the tie-low pin at (128.223, 8.253) um through M3 and M4 to its M5 trunk, so near the ties M3 to M5 change
too. Bit 1's via and stub moved as drawn.

The ECO's own paths (``make metal-eco-paths``): every leg's wire delay is 2.6 ps at most at SS. The worst setup
through a spare is +163.5 ps at SS, on the comparison's path through R, the new NOR2 and inverter into the hold
select (``timer_q[0]`` to ``block_cycles_q[5]``), and the decode's worst is +290.0 ps. The worst hold through a
spare is +90.2 ps at FF.

Own checks and the rest of ``make signoff-revision``:

.. code-block:: text

   OWNCHECK slvt_share PASS 10.9% SLVT; utilization PASS 53.9% start, 55.2% final
   OWNCHECK chains PASS 16 chains of 587 to 588 flops, 60 spare flops outside them, stitching 2.25%
   OWNCHECK scan_shift PASS 16 chains shift out at their length with tck offsets 0, +-100, +-1000 ps
   OWNCHECK xcheck PASS 5 power-up scenarios, 0 unknown control outputs
   OWNCHECK mbist_netlist PASS 13 macros, done within 2827 core cycles, IDCODE 0x25038001
   OWNCHECK clock_tree PASS clk skew 19.8 ps, insertion 209.7 to 264.9 ps
   TAP paths reported (ir_to_start hold +69.1 ps at FF the least)
   floorplan check on revision 2's final layout: taken spares: 5, 1572 passed, 0 failed
   taken-spare cases: good layout passes; base layout fails on 5 taken spares and revision_value; 6 of 6 bad inputs fail
   masks PASS; masks on release 3.0's GDS against itself FAIL, as they must
   views: LEF, SDC, pin order, pin table, scan description, MBIST description identical to release 3.0's; Liberty
          models within 0.45 ps (tck's minimum period at FF, 617.35 to 617.80 ps; port arcs within 0.12 ps);
          spare cell list and revision tie list differ in their taken rows and the two bits
   the ECO's final netlist against its netlist: EQUIVALENT
   the ECO's netlist against the patched RTL: EQUIVALENT; against the base's RTL: NOT-EQUIVALENT
   port paths: 14 of 30 rows within 1.0 ps of release 3.0's; every row at SS moved by 2.4 ps, inputs up and
               outputs down (west input +89.5 to +91.9 ps, east output +145.7 to +143.3 ps)

The port rows move together, inputs one way and outputs the other by the same 2.4 ps (1.4 ps at FF in shift for
revision F). The constraints take every port budget from one reference pin, the register clock pin whose arrival
lies nearest the mean arrival of ``clk``. The new wires moved that mean by a fraction of a picosecond, enough for
another register to become the reference, and all budgets follow its arrival. The ports' own paths did not
change. That is the likely cause, since every row of a mode and corner moved by one amount, but the reference
pins of the two runs were not compared. Both revisions miss the 1 ps floor of the port rows, a listed miss, with
every figure far inside its bar.

CI
--

``bash .ci/run`` on a clean clone of commit 63e6c2c beside the locked limits passed in 11 minutes (run 54). It ran
the patched benches of revisions E, F and 2 (16 of 16 each) and proved the peak clear made on each level's placed
netlist equal to the same change on its synthesised netlist (EQUIVALENT on both).

What was not run
----------------

- The release run: ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout beside the locked limits, building
  releases 2.2, 2.3 and 3.0 and both revisions, and ``signoff run --release`` with both new configurations.
- Capture is not simulated, as for every release. Timing in capture is signed off.
- A collision of the clear with a slot that had stalls is not tested: its end edge cannot be predicted from the
  ports, so the bench's exact checks use stall-free slots.
