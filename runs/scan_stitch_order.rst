Scan chain order
================

The scan flops are stitched into 16 chains after global placement. Chain i takes the i-th sixteenth of the
flops from west to east, and runs up and down its stripe in four columns, so that it starts at ``scan_in[i]``
and ends at ``scan_out[i]`` on the south edge. The 35 flops on ``tck`` (the TAP data registers) all fell in one
stripe and sit at the end of chain 8, behind one lockup latch. The requirement is that stitching stays under 3%
of the signal wire length.

Cause
-----

On the first netlist (8,020 scan flops), the column order alone added 12,660 um from each QN pin to the next SI
pin, 3.9% of the placer's 322,507 um. The measure also overstated the added wire, because an SI pin joins a QN net that already
runs to its loads, and a router connects it to the nearest point of that net rather than to the QN pin.

Fix
---

Within each chain we now shorten the path by two-opt on nearby stretches, then move single flops to where their
link to the QN net's bounding box costs least. The stitch is measured the same way, from each SI pin to the box
of the net that drives it, against the half-perimeter length of all signal nets.

On the current netlist (8,865 scan flops):

.. code-block:: text

   [INFO FLW-0031] 8865 scan flops in domains clk:rise 8830 tck:rise 35
   [INFO FLW-0034] 16 chains, 1 lockup latches, 305 scan enable buffers
   [INFO FLW-0037] scan stitching adds about 9116 um of wire, 2.7% of the 339776 um of signal nets
   [INFO FLW-0035] chain lengths 554 to 555

The table is from the first netlist.

.. list-table::
   :header-rows: 1

   * - order
     - added wire (um)
     - share of signal wire
   * - columns, pin to pin
     - 12,660
     - 3.9%
   * - columns, to the net's box
     - 10,838
     - 3.4%
   * - columns, two-opt and single moves, to the net's box
     - 8,146
     - 2.4%

The scan description (``build/pnr/scan_chains.json``) is written at the end of placement from the final netlist.
Each link is traced through the buffers and inverters that repair put on it, and each cell's entry states
whether the bit at its scan input is inverted from ``scan_in``. No chain ends on a synchronizer's first stage.

Not checked
-----------

The 2.7% is a placement estimate, close to the 3% target, and the routed share has not been measured. Under
plain OpenROAD, whose placer spreads the flops differently, the same scripts gave 9,903 um, 3.3% of 303,984 um,
with the TAP's flops split over two chains and two lockup latches; that is over the target. No simulation has shifted data
through the chains yet.

Second ordering
---------------

The estimate above measured each link to the next flop's QN pin instead of its SI pin and left clock nets out
of the signal total, so it read 2.7% where the chain check read 3.35% on the detailed-placed DEF. The ordering
was rewritten: the die is cut into 16 stripes of equal flop count, each chain is ordered inside its stripe by a
cheapest-successor path improved by segment moves and reversals (a link costs what the SI pin adds to the
driving net's box), and neighbouring chains then trade flops where that shortens the total. The 35 ``tck``
flops stay together at the end of chain 8 behind one DLLx1.

.. list-table::
   :header-rows: 1

   * - Figure (same floorplan database)
     - Before
     - After
   * - Stitching share, detailed-placed DEF (chain check)
     - 3.35% (11,536 of 344,335 um)
     - 2.23% (7,596 of 340,956 um)
   * - Chain lengths, lockup latches
     - 554 to 555, 1
     - 554 to 555, 1
   * - Setup WNS at placement, func and capture
     - +32.6 ps
     - +31.2 ps
   * - Placement step on 4 threads
     - 19 s
     - 45 s

An incremental global placement after stitching brought the share to 1.97% in a trial, but was not taken into
the flow, because it was not run through repair and routing. Equivalence of the re-stitched netlist was not
run in the trial.
