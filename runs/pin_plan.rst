Pin plan and scan enable
========================

In release 1.0 the pin placer chose every port's place at the floorplan, from the edge constraints alone. It
put ``ul_in_tdata`` in the order of the names as strings (bit 0, then 10 to 18, then 1) and ``dl_tdata`` and
``ul_out_tdata`` in no order, and left the TAP, ``clk``, ``rst_n``, ``scan_en`` and ``test_mode`` where it
happened to. The chip carries eight copies, so each bus would have crossed itself in the chip's routing. The
same release held ``scan_en`` by case analysis in every mode, so its tree to the 8,866 scan flops and the 12
clock gates was never timed.

Pin plan
--------

``flow/floorplan.tcl`` now places every port by query from the plan in ``flow/settings.tcl`` and no longer
calls the pin placer. Each group is contiguous on one layer, two tracks apart, with bit 0 southmost on the
west and east edges. The specification's "Pin plan" section gives the table and the reasons. The floorplan
check holds the placed DEF to the plan (1,005 checks pass on the layout below), and its self-test fails on a
DEF with ``dl_tdata[5]`` and ``dl_tdata[6]`` swapped:

.. code-block:: text

   MISS pin_order/dl_tdata[5]: 0.192 um north of dl_tdata[4], wanted 0.096 um north
   MISS pin_order/dl_tdata[6]: 0.096 um south of dl_tdata[5], wanted 0.096 um north

The downlink moved from a spread of y 60.2 to 120.4 um to a block of y 63.0 to 69.4 um under the basis window.
The uplink input and output stayed above the uplink delay macro (y 48.5 to 56.9 um, against 46.3 to 67.8 um).
``clk`` moved from x 102.5 to 118.1 um, the middle of the south edge, and the TAP and test controls now stand on
either side of it.

Port paths
----------

``make port-paths`` reports the worst setup path from each edge's inputs and to its outputs at SS, on the
sign-off parasitics. Before is the layout of release 1.0 (commit e712de2, parasitics of its sign-off); after
is the layout of commit 43d7e01, whose flow is that of release 1.1 (parasitics of ``make signoff-timing``).
Both rows are func mode. Capture gives the same paths.

.. list-table::
   :header-rows: 1
   :widths: 10 10 14 14 52

   * - Edge
     - Direction
     - Before (ps)
     - After (ps)
     - Worst path after
   * - west
     - input
     - +133.4
     - +128.0
     - ``dl_tvalid`` to ``u_dl_port.dl_tready``
   * - west
     - output
     - +336.6
     - +313.5
     - ``u_dl_port.dl_tready`` to ``dl_tready``
   * - east
     - input
     - +73.2
     - +76.4
     - ``ul_in_tvalid`` to ``u_cancel.gap_q[0]``
   * - east
     - output
     - +130.7
     - +114.3
     - ``u_cancel.ready_q`` to ``ul_in_tready``
   * - south
     - input
     - +319.8
     - +333.4
     - ``scan_in[1]`` to ``u_fft.u_twiddle4.real_low[17]``
   * - south
     - output
     - +144.7
     - +123.2
     - ``u_tap.dr_shift_q[20]`` to ``scan_out[8]``

The east edge leaves 329 ps of the 941 ps period to the block, and its worst input path uses 169 ps of it:

.. code-block:: text

                      228.1  228.1   clock network delay (propagated)
                      611.7  839.7 v input external delay
     1    0.7   15.2    1.5  841.3 v ul_in_tvalid (in)
     2   11.2   37.7   43.2  884.5 v port_in_buffer4384/Y (BUFx4_ASAP7_75t_L)
     2    3.3   20.0   39.4  923.9 v _068970_/Y (AND2x2_ASAP7_75t_SL)
     3    1.9   27.6   40.2  964.1 v _081981_/Y (OR4x1_ASAP7_75t_SL)
     3    1.5   22.8   16.0  980.1 ^ _081982_/Y (INVx1_ASAP7_75t_SL)
     1    0.6   19.1   28.7 1008.8 ^ _081983_/Y (AO33x2_ASAP7_75t_SL)
                            1085.2   data required time
                              76.4   slack (MET)

Every port path closes on the new pins, with at least 76 ps at SS.

Scan enable
-----------

``constraints/shift.sdc`` no longer holds ``scan_en`` at 1. It is timed there as an input against ``clk`` at
10 ns with the south edge's 40%, as the specification's "Scan protocol" drives it. The other modes hold it at 0.
Three layouts took the tree to its present form.

1. With only the SDC and the pin plan changed, the tree met timing and the limits, but it was no longer the
   tree that the stitching builds. The placer's timing-driven repair had buffered the port's 8,866 loads with
   inverter pairs before the stitching ran, and timing repair then resized the leaves and chained
   rebuffers through them: 539 buffers, insertion 148 to 1,018 ps at SS. Release 1.0's tree was the same
   (509 buffers, 76 to 1,068 ps).
2. We kept the port net from the placer's repair and set the stitched tree dont-touch: a root by the port,
   one buffer for each chain and leaves of 32 flops. The root's net reached all 16 chain buffers and the 12
   clock gates across the die, and the sign-off's electrical check failed in every mode and corner:

   .. code-block:: text

      fail slew/shift/SS: 21 pins over; worst g_ws[2].u_ws.u_clock_gate.u_icg/SE 0.4342 ns (at most 0.32)

3. Four branch buffers now sit between the root and the chain buffers, each for four neighbouring chains and
   the clock gates over the same quarter of the width. The chain buffers are BUFx12f. ``make signoff-timing``
   passed slack, electrical and clocks (setup +37.6 ps, hold +9.5 ps).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (shift mode)
     - Release 1.0
     - Layout 1
     - Layout 3
   * - Buffers in the tree
     - 509
     - 539
     - 309
   * - Insertion at SS, root input to SE pins
     - 76 to 1,068 ps
     - 148 to 1,018 ps
     - 123 to 308 ps
   * - Insertion at FF
     - 38 to 528 ps
     - 74 to 506 ps
     - 90 to 209 ps
   * - Largest slew at SS
     - 178.6 ps
     - 172.2 ps
     - 170.5 ps (``g_bw[0]`` clock gate SE)
   * - Worst setup at SS
     - +4,804.4 ps
     - +4,840.2 ps
     - +5,459.5 ps
   * - Worst hold at FF
     - +4.2 ps
     - +29.8 ps
     - +74.3 ps

Release 1.0's column times its layout with the new shift constraints. The slew limit is the library's 320 ps.
With ``scan_en`` free in shift, the clock gates pass the clock there, and the own clock check now measures
shift mode too.

Not checked here: the ``scan_en`` transition in a simulation of capture, since no capture is simulated.
