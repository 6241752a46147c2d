Integration notes
=================

The front-end chip carries eight copies of the flat block ``pimc``, one for each receive path. Each copy is a
hard block of 236.3 x 159.8 um in ASAP7 (layout of commit 3293331) with 11 SRAM macros, the core clock
``clk``, the test clock ``tck``, two resets, an IEEE 1149.1 test access port and 16 scan chains. Figures that
the final run will set are written as markers below, with the value of the signed-off layout (commit 3293331)
where one exists.

Views
-----

``make handoff`` builds every view from the final database into ``build/handoff/``. The LEF, the three Liberty
files, the pin order file and the pin table are also committed under ``handoff/`` and are refreshed from the
same build.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - View
     - Contents
   * - GDS
     - The routed block merged with the kit's cells and the macros' layouts, metal fill included
   * - DEF
     - The final placement and routing
   * - Netlist
     - Flat Verilog, once without and once with the supply connections (``VDD``, ``VSS``)
   * - SPEF
     - One file each for SS, TT and FF. The kit has one set of extraction rules, so the three carry the same
       parasitics, as in sign-off.
   * - LEF abstract (``handoff/pimc.lef``)
     - Outline, pins as placed (layer and rectangle), obstructions on M1 to M7, ``VDD`` and ``VSS`` as pins on
       their M9 straps
   * - Liberty (``handoff/pimc_SS.lib``, ``handoff/pimc_TT.lib``, ``handoff/pimc_FF.lib``)
     - Timing model in functional mode: port arcs against ``clk`` and ``tck`` (setup, hold, clock to output)
       and the clock pins' capacitance
   * - SDC
     - One file for each mode (``func``, ``shift``, ``capture``), every number resolved, so that it reads in a
       timer without the project's scripts
   * - Pin order
     - A CSV file and the table under "Pin order" (``handoff/pins.rst``)
   * - Scan description
     - The 16 chains as a DEF SCANCHAINS section, and each scan cell's clock and inversion

The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C). The Liberty models cover the
functional mode only. The shift and capture modes are timed at chip level on the netlist, with its SPEF and the
mode's SDC.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift
     - capture
   * - ``clk``
     - 941 ps (1.0625 GHz)
     - 10 ns (100 MHz)
     - 941 ps
   * - ``tck``
     - 20 ns (50 MHz) or slower, asynchronous to ``clk``
     - 10 ns, on the edges of ``clk``
     - Held low (20 ns in the constraints)

The two clocks are asynchronous except in shift, where the tester drives ``tck`` with the waveform of ``clk``
(specification, "Scan protocol"). The chip must therefore be able to switch each block's ``tck`` to the scan
clock in its scan modes.

Every mode's constraints take 28 ps of setup and 8 ps of hold uncertainty on both clocks, 5% derates on cells
and wires, and a 50% duty cycle. The jitter of the chip's clocks at the block's pins must fit in that
uncertainty. The clock gates and the shift lockup latch work on the low phase of ``clk``, and ``tdo`` leaves on
the falling edge of ``tck``, so both clocks should arrive close to a 50% duty cycle.

Each clock has its own tree from its pin, and the macros' clock pins hang on the register tree of ``clk``. For
the chip's clock balancing, the insertion delay from the pin to the register clock pins is:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - FF
   * - ``clk``
     - |FIGURE: clk insertion delay at SS, shortest to longest (3293331: 191.3 to 248.9 ps)|
     - |FIGURE: clk insertion delay at FF, shortest to longest|
   * - ``tck``
     - |FIGURE: tck insertion delay at SS, shortest to longest (3293331: 61.5 to 73.6 ps)|
     - |FIGURE: tck insertion delay at FF, shortest to longest|

The port budgets count from the mean arrival of the clock at the block's registers,
|FIGURE: mean clk arrival at the registers at SS and FF|, not from the pin. A chip register that exchanges data
with the block is balanced to that mean arrival.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 10 8 22 60

   * - Reset
     - Domain
     - Minimum low
     - What it resets
   * - ``rst_n``
     - ``clk``
     - 16 ``clk`` cycles
     - The core: streams, counters, registers, the MBIST state and status, and the hold after MBIST. The TAP
       keeps its state.
   * - ``trst_n``
     - ``tck``
     - 2 ``tck`` periods (40 ns), with ``tck`` running
     - The TAP controller and instruction register at once, and the MBIST start bit at the next ``tck`` edge
       in Test-Logic-Reset. The core keeps its state.

Both resets are asynchronous and active low. In functional mode ``rst_n`` passes a two-stage synchroniser, and
every core register has a synchronous reset or none. After the reset the core clears the basis window, the
weight store, the spectra store and the uplink delay line in one 256-cycle sweep, and no input is ready until
the sweep ends. A TREADY can still be high for a few ``clk`` edges after ``rst_n`` falls (interface note,
"Cleaned samples"), and a beat accepted then is lost.

At power-up both resets are asserted together with both clocks running, so that a ``tck`` edge in
Test-Logic-Reset clears the MBIST start bit before the core leaves reset. From then on either reset can be
asserted alone at any time, in mid-traffic or during MBIST, and neither starts an MBIST run.

In test mode (``test_mode`` high) gates bypass the synchroniser, and the core reset follows ``rst_n`` directly.
The two input-ready registers take it at the next ``clk`` edge and the rest of the core one edge later. The
tester thereby owns the core reset in capture. The shift and capture constraints bound the path from ``rst_n``
to one ``clk`` period and check no hold on it. In functional mode ``rst_n`` meets only the synchroniser's first
stage.

Port budgets
------------

A budget is the share of the period that the chip uses outside the block: the input delay before the block's
first register, or the output delay after its last one. It counts from the mean clock arrival at the block's
registers (see "Clocks"). The constraints drive every input with a BUFx4_ASAP7_75t_R, load every output with
5 fF, and take 0 ps as the minimum delay on both sides.

.. list-table::
   :header-rows: 1
   :widths: 8 42 8 10 16 16

   * - Edge
     - Ports
     - Clock
     - Share
     - func, capture
     - shift
   * - west
     - ``dl_tdata[63:0]``, ``dl_tuser``, ``dl_tvalid`` (in), ``dl_tready`` (out)
     - ``clk``
     - 40%
     - 376 ps
     - 4.0 ns
   * - east
     - ``ul_in_tdata[31:0]``, ``ul_in_tvalid`` (in), ``ul_in_tready``, ``ul_out_tdata[31:0]``,
       ``ul_out_tuser``, ``ul_out_tvalid`` (out)
     - ``clk``
     - 65%
     - 612 ps
     - 6.5 ns
   * - south
     - ``tms``, ``tdi`` (in), ``tdo`` (out)
     - ``tck``
     - 40%
     - 8.0 ns
     - 4.0 ns
   * - south
     - ``scan_in[15:0]``, ``scan_en``, ``test_mode`` (in), ``scan_out[15:0]`` (out)
     - ``clk``
     - 40%
     - 376 ps
     - 4.0 ns
   * - south
     - ``rst_n`` (in), maximum delay to its loads
     -
     - one ``clk`` period
     - 941 ps
     - 10 ns
   * - south
     - ``trst_n`` (in), maximum delay to the TAP registers
     -
     - half a ``tck`` period
     - 10 ns
     - 5 ns

Every port but the two clocks meets a buffer beside its pin, which timing repair keeps. On the east edge that
buffer and a register are all that stand between the pin and the core, because the channel filters leave the
block about 300 ps. ``scan_en`` and ``test_mode`` are held constant in every mode's constraints, so their
budget does not bind. The scan protocol gives their timing.

Pin order
---------

``make handoff`` writes the pin order file and the table below from the final DEF. Each pin has its name,
direction, edge, layer, centre and width, its clock, and its budget in ps and as a share of the period. The
west and east pins are on M4, the south pins on M5.

.. include:: ../handoff/pins.rst

Power
-----

The block has one supply, ``VDD`` and ``VSS``, at 0.70 V (TT). The grid has M1 and M2 rails, straps on M5 to
M7, and straps on M8 and M9 that carry power only. The M9 straps run north to south, 1.6 um wide, ``VDD`` and
``VSS`` alternating 1.0 um apart with each net repeating every 5.2 um. They are the supply pins of the LEF, and
the chip's bumps land on them.

For sign-off we assumed the chip's bump array at a 50 um pitch from the block's lower left corner, with a 16 um
bump on every site and ``VDD`` and ``VSS`` in a checkerboard. That gives 15 sites over the block.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Rail
     - Bump centres (um from the block's lower left corner)
   * - ``VDD``
     - (25, 25), (25, 125), (75, 75), (125, 25), (125, 125), (175, 75), (225, 25), (225, 125)
   * - ``VSS``
     - (25, 75), (75, 25), (75, 125), (125, 75), (175, 25), (175, 125), (225, 75)

Sign-off feeds each bump at three points along every M9 strap of its rail under the pad, at the ideal supply
voltage. Where the chip's bumps fall elsewhere, the block's drop must be analysed again with the real sites.

Full load is the testbench's workload run: six terms adapting and both streams at line rate. Each macro counts
at no less than the specification's figure (2.5 mW for a 256x128 or 64x256 macro, 1.5 mW for the others).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Full-load power, TT
     - |FIGURE: full-load power at TT (commit 0cfdf9f on the layout of 3293331: 54.2 mW)|
   * - Full-load current from each rail at 0.70 V
     - |FIGURE: full-load current at 0.70 V (54.2 mW: 77 mA)|
   * - Worst static drop at full load
     - |FIGURE: worst static IR drop per rail at full load (0cfdf9f: VDD 1.27%, VSS 1.03%)|
   * - Worst static drop at 1.25 times full load
     - |FIGURE: worst static IR drop per rail at 1.25 times full load (0cfdf9f: VDD 1.58%)|

The limit is the specification's: 3% per rail at 1.25 times full-load power, the same bar as 2.4% at full load.
These drops are the block's own, from ideal bumps to its cells. The chip's drop from its supply to the bumps
adds to them, so the chip's budget at the bumps is what its total leaves after the block's figure.
