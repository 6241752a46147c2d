First floorplan and placement
=============================

The floorplan and placement stages ran on the full synthesis netlist with the committed constraints of the three
modes, first at 50,613 cells and 8,033 registers, and again at 54,598 cells and 8,878 registers after the RTL
changed. The figures below are from the second netlist. Slack is at the slow corner with placement parasitics
and ideal clocks, so hold is shown only for reference until the clock tree is built.

Outline
-------

The outline follows from 54% utilization over standard cells after scan insertion plus macros, at 1.5 : 1.

.. code-block:: text

   [INFO FLW-0010] standard cells after scan 8078 um2 (8865 scan flops), macros 11302 um2
   [INFO FLW-0013] core 232.416 x 155.520 um, die 236.736 x 159.840 um
   [INFO FLW-0004] 11 macros placed legally

The six 256x128 macros take 84 um of the 156 um core height, which leaves 71 um of rows under them. The spectra
macro (46.8 um tall) and the uplink delay therefore sit flush with the south edge. The three engine lines first
stood 16 um apart, and the floorplan check found row pieces between them too short for taps (under
14 um plus two keep-outs). We widened their spacing to 20 um and moved the row west where the spectra macro
came closer than that.

Constraint check
----------------

The first placement stopped at the constraint check with one unconstrained endpoint, the first stage of the
reset synchronizer. Its only path starts at ``rst_n``, which has a ``set_max_delay`` and no input delay, and
the timer lists such an endpoint as unconstrained although the path is timed (slack 855 ps). Sign-off's early
run accepts it ("timed by set_max_delay alone, with no port budget: rst_n, trst_n"). The check now passes an
endpoint that has a finite slack and lists it in the report, and still fails one that has none. With the
``set_max_delay`` removed from a copy of the SDC it fails as before.

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - worst setup slack (ps)
     - TNS (ps)
     - instances
   * - global placement and scan stitching
     - +7.4
     - 0.0
     - 62,602
   * - electrical repair
     - +2.8
     - 0.0
     - 62,798
   * - one setup repair pass (func)
     - +32.6
     - 0.0
     - 62,489

On the first netlist the same steps went from -160.7 ps (TNS -265.9 ps) to +37.5 ps.

.. list-table::
   :header-rows: 1

   * - mode
     - worst setup slack (ps)
     - TNS (ps)
     - worst hold slack (ps)
   * - func
     - +32.6
     - 0.0
     - -8.5
   * - shift
     - +1817.6
     - 0.0
     - -8.5
   * - capture
     - +32.6
     - 0.0
     - -8.5

The hold misses run from ``scan_in`` ports with a zero minimum input delay to the first flops, and are left to
hold repair behind the clock tree. Cells without taps number 57,372, of which 6.8% are SLVT, 27.4% LVT and
65.8% RVT. Utilization over the core, taps and macros included, is 54.6%. The global placer ended at an overflow
of 0.0994, with its routing estimate at 0.950 of the target in the top 1% of tiles.

The floorplan stage took 2 s and placement 23 s on four threads. On the first netlist the sign-off early run on
the placed DEF passed placement (taps), constrained, exceptions and sdc in 2 min.

Not checked
-----------

Routing, the clock tree and hold repair were not run. The macro keep-outs and pin channels have not been
judged by a router yet.
