First clock tree and route
===========================

The clock tree, routing and finishing stages ran on the second synthesis netlist (54,598 cells) from the placed
database, and sign-off's slack, electrical and clocks checks ran on the result. Setup is repaired at the slow
corner and hold at the slow and fast corners, in all three modes at once. The stages took 60 s (clock tree and
repair), 43 s (global route and repair), 24 s (detailed route and extraction) and 16 s (fill and outputs) on
eight threads. The GDS merge took 45 s and the sign-off timing checks about 8 minutes.

Engine lines off the M4 tracks
------------------------------

The first detailed route stopped before routing anything, because 570 pins of the three engine lines had no
access point. The register files have their pins on M4 on a 0.048 um grid from their origin. The floorplan snaps
the row of engine lines to the 0.27 um row grid and then aligns their tops, so the three origins (y = 21.06,
26.66 and 37.86 um) fell between M4 tracks. Snapping the row to 2.16 um (a multiple of both grids) and each
line's origin down to 0.048 um put every pin on a track. The six 256x128 macros, the spectra and the uplink
delay were already on the grid. This fix was made in a scratch copy of the floorplan script and has to land
there before the flow can route the committed placement.

Pin access at the 128x64 line
-----------------------------

With the lines on track, the router stopped making progress at 427 violations, all within 0.1 um of the west
edge of the 128x64 line: 174 metal spacing and 74 shorts on M4, 48 end-of-line keep-outs on M4 and 46 on M5, and
the rest on V5 and M6. The router reached each pin by a via to M5 and M6, and gave the tiny M4 pin a patch for
minimum area that ran east into the macro's own M4 supply bars, which start 0.024 um from the pins. In the
128x64 view several pins end exactly where a bar begins, so shorts and end-of-line faults followed; the 64x64
and 32x46 views have their pins elsewhere. Almost all of the loads lie west of the lines, so the route stage now
keeps M5 out of a strip along the pin edge of each register file (0.04 um outside, 0.10 um inside). Every pin is
then reached on M4 from the west, and the detailed route closed with no violation:

.. code-block:: text

   [INFO FLW-0084] 0 router violations left

Letting wires leave the tracks instead left 295 violations, and keeping vias inside the pins 417, so neither
was kept.

Sign-off timing
---------------

The first routed layout met setup and hold in the func and capture modes, but sign-off found two hold misses
in shift and 61 unbuffered ports:

.. code-block:: text

   fail hold/shift/SS: -0.089259 ns (at least 0), u_tap.start_q$_DFFE_PP_/QN to u_mbist_start_sync.sync_first_q$_DFF_P_/D
   fail output_hold/shift/FF: -0.035251 ns (at least 0), u_tap.dr_shift_q[0]$_DFFE_PP_/QN to scan_out[8]
   fail port_buffers: 61 ports meet logic with no buffer or pad between: dl_tdata[0], dl_tdata[10], ...

In shift the tester runs ``tck`` in step with ``clk``, and the tck tree (70 ps) is 150 ps earlier than the clk
tree (225 ps), so the paths from the TAP's registers into the core and to ``scan_out[8]`` miss hold there. The flow
had repaired only the func mode. It now reads all three modes, each with a slow and a fast scene, and repairs
hold in all of them together. Before the tree, every port whose net does not meet a single buffer or inverter
gets a buffer of its own next to the pin (132 ports).

Results
-------

Sign-off figures (extracted, 5% OCV, macros on their typical views):

.. list-table::
   :header-rows: 1

   * - figure
     - first route
     - with port buffers and repair in every mode
   * - setup slack, func and capture, SS
     - +32.5 ps
     - +26.9 ps
   * - hold slack, func and capture, FF
     - +7.4 ps
     - +9.4 ps
   * - hold slack, shift, SS
     - -89.3 ps
     - +19.0 ps
   * - output hold, shift, FF
     - -35.3 ps
     - met
   * - ports without a buffer
     - 61
     - 0
   * - clock latency / skew / port register skew
     - 224 / 22.6 / 11.7 ps
     - 208 / 22.1 / 10.3 ps
   * - clock pin slew at typical
     - 40.3 ps
     - 40.9 ps

In the second run every item of slack, electrical and clocks passed; each group failed only because its pending
row is still listed. The clk tree has 227 SLVT buffers, 6 levels and 11,650 um of wire. Its 8,842 register pins
arrive between 209 and 236 ps at SS by the flow's estimate, and the 14 macro clock pins, each behind its own
clock gate, between 217 and 228 ps. The tree builder balanced the gates' insertion delay, so the macros needed
no separate handling. Hold repair added 1,151 buffers after the tree and 436 on global routes, many of them for
the 50 ps hold of the macro inputs. Global routing ended with 3 gcell edges over the adjusted capacity, all with
free tracks. The routed layout has 383,119 um of signal wire and 582,945 vias, and 87,762 fill cells (decaps and
fillers) with no router violation after fill. Cell area with macros is 19,981 um2 (55.3% of the core).

A repair round on the routed database (``flow/eco.tcl``) was tried on a copy: it added 260 hold buffers toward
the 10 ps margin, routed them clean and raised hold slack from 8.4 to 12.7 ps by the flow's extraction. It was
not needed and its result is not used.

Not checked
-----------

These figures come from a placement made with the corrected floorplan in a scratch folder, not from the
committed floorplan. Sign-off ran only slack, electrical and clocks. Routing, antenna, DRC and LVS, IR drop,
power, equivalence of the final netlist and gate-level simulation were not run on this layout. The GDS merge
checks only that every standard cell has a layout; the macros stay empty cells.
