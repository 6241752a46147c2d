Power grid sizing by IR estimate
================================

The grid was sized by static IR analysis on the placed floorplan, before routing, against the specification's
2.4% at the workload's power. Power is taken at the typical corner with an input activity of 0.2 and a default activity
of 0.15, since no workload activity exists before the netlist simulates. Each macro counts at the larger of its
Liberty power and the specification's figure (2.5 mW for a 256x128 or 64x256 macro, 1.5 mW for the others). The kit's
Liberty gives more than the figure for every macro (3.0 mW for the fakerams and 5.9 mW for each engine line),
since the estimate takes every macro clock as running in every cycle. The block draws 66.9 mW, 41.8 mW of it in
the macros. It is fed at 15 bumps on a 50 um array, VDD and VSS in a checkerboard, each a 16 um pad on M9. The
chip's bump array is not placed yet, so we align it to the block's lower left corner, first bump at (25, 25) um.

Causes and fixes
----------------

The first grid (M6 at 5.4 um, M7 at 10.8 um, M8 and M9 straps 1.6 um wide every 10 um, and an M5 pair every
2.7 um over the macros) dropped 4.5% on VSS. The worst pins were the engine lines' supplies. Each line draws
5.9 mW through horizontal M4 bars, which only two or three M5 pairs crossed. An M5 pair every 1.08 um over every
macro, M6 every 2.7 um and M7 every 5.4 um brought the drop to 1.55%. M8 and M9 at 1.0 um spacing then took
the spreading from the bumps down to 0.44%.

The first estimate on the full netlist read 14.8%, all at one cell. Before the clock tree each clock gate drives
its whole gated net, so the engine clock gate carried the switching power of about 5,000 clock pins in one row.
The estimate now leaves each gate its own internal and leakage power and spreads the switching power of its net
over the sinks, as the tree's buffers will.

On the current netlist (54,598 cells):

.. code-block:: text

   [INFO FLW-0060] VDD worst static drop 10.06 mV, 1.44% of 0.70 V
   [INFO FLW-0060] VSS worst static drop 9.54 mV, 1.36% of 0.70 V
   [INFO FLW-0063] VDD drop below the M9 straps 0.98%, so 0.46% from the bumps into M9 and M8
   [INFO FLW-0063] VSS drop below the M9 straps 0.79%, so 0.57% from the bumps into M9 and M8
   [INFO FLW-0061] power 66.9 mW, of which macros 41.8 mW as analyzed; 8 bumps a rail

The grid trials ran on the first netlist (50,613 cells, 65.1 mW), each with the same placement.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD drop
     - VSS drop
     - bumps into M9 and M8 (VDD / VSS)
   * - first grid
     - 3.64%
     - 4.48%
     - 0.52% / 0.82%
   * - M5 pairs every 1.08 um over macros
     - 2.40%
     - 2.97%
     - 0.54% / 0.80%
   * - and M6 every 2.7 um, M7 every 5.4 um
     - 1.50%
     - 1.55%
     - 0.55% / 0.55%
   * - and M8 and M9 every 5.2 um (chosen)
     - 1.35%
     - 1.40%
     - 0.44% / 0.43%

Chosen grid
-----------

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - VDD to VSS spacing (um)
     - pitch (um)
   * - M1, M2
     - 0.018
     - rails
     - 0.27
   * - M5 (core)
     - 0.12
     - 0.072
     - 5.4
   * - M5 (over macros)
     - 0.12
     - 0.072
     - 1.08
   * - M6
     - 0.288
     - 0.096
     - 2.7
   * - M7
     - 0.544
     - 0.48
     - 5.4
   * - M8, M9
     - 1.6
     - 1.0
     - 5.2

M6 and M7 give about a fifth of their tracks to the grid. M8 and M9 carry no signals.

Bumps
-----

VDD at (25, 25), (25, 125), (75, 75), (125, 25), (125, 125), (175, 75), (225, 25) and (225, 125) um; VSS at
(25, 75), (75, 25), (75, 125), (125, 75), (175, 25), (175, 125) and (225, 75) um. For sign-off's
``power.sources`` each bump becomes three points on every M9 strap of its net under the pad
(``build/pnr/reports/ir_power_sources.toml``).

Not checked
-----------

The drop is split only at the top straps. The budget by layer in the specification (Floorplan and power), 1.0%
from the bumps to M7, 0.9% from M7 to M2 and 0.5% in the rails, could not be checked layer by layer, since the analysis reports voltages at cell pins alone;
below M9 the drop is 0.98% against the 1.4% that the last two budgets allow together. The worst pins sit at a row
end beside the 32x46 line, where the core M5 straps stop 1 um from the macro. The power comes from an assumed
activity and ideal clocks. At the 100 mW that the specification expects, the same grid would drop about 2.2%, which leaves little margin.
