Closure of pimc8 at margin
==========================

``pimc8`` is held to release 2.2's bars at least: setup at SS of +20 ps or more in func and capture, hold at FF
of +5 ps or more in every mode, every port path met, IR under 2.4%, SLVT under 35%, chains within one flop,
stitching under 3%, and MBIST on all 13 macros within 50,000 cycles on the final netlist. The first pass met every
one of them (``runs/first_pass_pimc8.rst``). This record traces the one figure that was worse than at six terms
and the guard of the revision vias.

West input path
---------------

The worst west input at SS in func and capture is ``dl_tvalid`` into the downlink port's ready register, +89.5 ps
at eight terms against +134.5 ps at six (first pass and release 2.3, ``make port-paths``). We read both paths on
sign-off's parasitics with ``sta`` on each final netlist, the positions from the final DEFs, and the same path on
the placed, clock-tree and global-route databases of each level (the clean-checkout builds of aea8378, whose
final DEFs and netlists equal the working builds').

.. list-table::
   :header-rows: 1

   * - Segment
     - ``pimc8``
     - ``pimc``
     - Change
   * - Pin, port buffer and accept AND
     - 57.6 ps, AND2x2 at the pin
     - 67.7 ps, 24.2 um of wire to an AND2x4
     - -10.1 ps
   * - Accept net to the first gate of the cone
     - 105.4 ps, INVx1, BUFx3 (fanout 7), BUFx3 (fanout 12)
     - 55.7 ps, one INVx2 on 92.7 um of wire
     - +49.7 ps
   * - Cone of four gates (x 117 to 133 um)
     - 160.3 ps, three LVT gates and one SLVT
     - 146.6 ps, all SLVT
     - +13.7 ps
   * - Last buffer and wire to D
     - 53.4 ps
     - 61.0 ps
     - -7.6 ps
   * - Port to D
     - 376.7 ps
     - 331.0 ps
     - +45.7 ps

The clocks give back 0.7 ps net (launch mean 6.6 ps later, the register's clock 8.1 ps later, setup 0.8 ps
more), so the whole loss is in the data path. The geometry is the same at both sizes: the nets on the path add up
to about 230 um against 236 um, and the pin lies 121.7 um from the cone against 121.2 um. The cone sits where its
other inputs are, around the gap counter, the sample index and the term-pass count. The logic is the same too: both
cones have the same 19 start points and the same depth, the lead compare is two bits at either size, and the
accept signal and its inverse each drive 66 loads, mostly the 64 enables of the beat register.

.. list-table::
   :header-rows: 1

   * - Port to D, by stage
     - ``pimc8``
     - ``pimc``
     - Change
   * - Placed (placement parasitics, ideal clock)
     - 365.7 ps
     - 378.8 ps
     - -13.1 ps
   * - After the clock tree stage
     - 404.3 ps
     - 350.7 ps
     - +53.6 ps
   * - After global route
     - 394.4 ps
     - 334.7 ps
     - +59.7 ps
   * - Sign-off parasitics
     - 376.7 ps
     - 331.0 ps
     - +45.7 ps

At placement the derivative's west input is the better of the two (+127.8 ps against +113.7 ps). The loss comes in
the clock tree stage's setup repair. At eight terms it rebuilt the buffer tree of the accept net (514 buffers
removed, 185 inserted and 7,076 cells resized over the block), hung the cone's first gate on the deepest buffer and
left the cone in LVT. At six terms the same step with the same settings only resized (6,020 cells), turning the
accept AND into AND2x4 and the cone into SLVT, which took 58.7 ps off the path. The tree is deeper at eight terms
because the beat register is spread out: bits 24 to 31 and 41 to 62 sit up the first macro channel and bits 0 to
23 and 32 to 39 further east, where at six terms all 64 bits lie within x 26 to 65 um. The register follows the
basis generator, which reads it, into the north channels.

We made no change. Pin span and order, a region or a placement hint act at placement, where this path has no
shortfall, and the clock tree stage's repair would rebuild the tree after any of them. With 89.5 ps of slack the
path lies far above repair's setup margin of 10 ps, so repair has no reason to protect it. The path meets its 40%
budget, and the record keeps the figure for a later revision of the flow.

Revision vias on the tie pins
-----------------------------

Each tie cell's output pin is a bar with a tab beside it (design review D7). A V1 via on a tab passes a check of
its track, and moved 0.162 um for a metal change it lands beside the other cell's bar. The first layout had all
four vias on the bars by chance, and two of them (bits 1 and 3) sat on the tracks of their tabs.

A trial route of the first pass's global-route database with V1 blocked over the bars put all four vias on their
tabs with no router violation, so the router takes an open tab. With V1 blocked beside the bars instead, the same
trial put all four on the bars. The floorplan now creates that blockage over each pin's M1 beside its bar, 16
boxes on the eight tie cells, when the level guards its tie row (``pimc8`` only):

.. code-block:: text

   [INFO FLW-0038] V1 blocked beside the output bars of 8 revision tie cells, 16 boxes

The floorplan check had a gap of its own. Its rule ``revision_via`` took a via as on the pin only where the cut
lay inside one shape of the pin, and on a tab's track the cut sticks out of the tab by 2 nm, so a layout with a
second via on a tab passed 1,566 of 1,566. The rule now counts a cut that touches the pin, and the self-test's new
case ``final_via_tab`` moves bit 0's final via and the end of its M2 wire onto its tab and fails on that rule
alone:

.. code-block:: text

   MISS revision_via/bit0: VIA12 at (128.025, 8.181) on u_core.u_revision.g_bit[0].u_tie_high/H has no L pin 0.162 um east (its M1 spans y 8.127 to 8.300 at x 128.187)
   12 of 12 bad inputs fail as they should

``make gds LEVEL=pimc8`` with the blockage kept the placement and the tree, and rerouted only the three tie-low
nets. The router left no violation, the flow's final slacks stayed at +25.8 ps setup and +8.4 ps hold, and the four
vias stand on the bars at x 0.135 um into their cells, on the tracks at 0.189 (bit 0), 0.153 (bits 1 and 3) and
0.117 um (bit 2). The six-term block's floorplan and placement are byte-identical, since its level does not guard
the tie row.
