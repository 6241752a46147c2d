Integration notes
=================

The front-end chip carries eight copies of one flat block, one for each receive path. The block is either the
six-term canceller ``pimc`` or, for radio units whose intermodulation needs the two further fifth-order terms, its
eight-term derivative ``pimc8``. ``pimc`` is a hard block of 236.3 x 159.8 um in ASAP7 with 11 SRAM macros, the
core clock ``clk``, the test clock ``tck``, two resets, an IEEE 1149.1 test access port and 16 scan chains.
``pimc8`` has the same ports, clocks, resets and pin order on a larger outline of 252.7 x 170.6 um with 13 macros,
and the part "Eight-term derivative pimc8" at the end gives what differs for it.

The notes describe release 4.1: revision G of ``pimc``, and in the last part revision 3 of ``pimc8``. Release 4.1
is a second layout of release 4.0's RTL for both parts, on the released floorplans, pin plans, outlines, power
grids and spare groups. Every east-edge port register now stands next to its pin ("Port budgets"). The function,
IDCODE, VERSION, LEF, pin order, pin table and outline are those of release 4.0, and the Liberty models, the DEF,
the netlists and the GDS are new ("Views"). Against releases 2.3 and 3.0 the function differs in two points. A
configuration write to BLOCK_CYCLES clears it ("Revision and metal changes"), and ``ul_out_tvalid`` is low while
``rst_n`` is low ("Resets"). Every figure in these notes comes from run 62 in the table of runs, ``make signoff``
on a clean checkout of commit 44dd4b5, unless its line names another run.

Views
-----

``make handoff`` builds every view from the final database into ``build/handoff/``. The LEF, the nine Liberty
files, the pin order file, the pin table and the spare cell list are also committed under ``handoff/`` and are
refreshed from the same build. Against release 4.0 the Liberty models, the DEF, the netlists, the SPEF, the GDS,
the scan description and the revision tie list are new. The LEF, pin order and pin table are those of releases 1.1
to 4.0 byte for byte, and the spare cell list is release 4.0's byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - View
     - Contents
   * - GDS
     - The routed block merged with the kit's cells and the macros' layouts, filler and decap cells included (the
       block has no metal fill)
   * - DEF
     - The final placement and routing
   * - Netlist
     - Flat Verilog, once without and once with the supply connections (``VDD``, ``VSS``)
   * - SPEF
     - One file each for SS, TT and FF. The kit has one set of extraction rules, so the three carry the same
       parasitics, as in sign-off.
   * - LEF abstract (``handoff/pimc.lef``)
     - Outline, pins as placed (layer and rectangle), obstructions on M1 to M8 over the whole block (M8 holds
       the block's own straps), ``VDD`` and ``VSS`` as pins on their M9 straps
   * - Liberty (``handoff/pimc_MODE_CORNER.lib``, such as ``pimc_func_SS.lib``)
     - Timing model of each mode (``func``, ``shift``, ``capture``) at each corner: port arcs against ``clk``
       and ``tck`` (setup, hold, clock to output) and the clock pins' capacitance
   * - SDC
     - One file for each mode (``func``, ``shift``, ``capture``), every number resolved, so that it reads in a
       timer without the project's scripts
   * - Pin order
     - A CSV file and the table under "Pin order" (``handoff/pins.rst``)
   * - Scan description
     - The 16 chains as a DEF SCANCHAINS section, and each scan cell's clock and inversion
   * - Spare cells (``handoff/pimc_spares.csv``)
     - Each spare cell and revision tie: group, instance, cell, place, orientation and nets
   * - Revision ties (``pimc_revision.csv``)
     - Each revision bit's pair, the cell that drives the bit, its V1 via and whether the via moves straight onto
       the other pin
   * - MBIST description (``pimc_mbist.csv``)
     - Each macro with its collar, fail register, status bit and place, in the fail-bit order of "MBIST and TAP"

The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C). Each Liberty model was written in
a session of its own, with only its corner's libraries loaded and from its mode's SDC without the driving cells.
The shift models carry the scan ports' arcs against ``clk``, ``scan_out[8]`` against ``tck``, and the setup
and hold of ``scan_en`` against both clocks. ``test_mode`` has no arc in any mode, since every mode holds it by
case analysis. The capture models differ from the func ones only in the ``rst_n`` arcs, which the reset bypass
of test mode changes.

Each output pin's capacitance in the Liberty models includes the block's own wire from its port buffer to the pin
(up to 7.5 fF, on ``tdo``), so the chip's timer must keep that pin load on the net it drives. Left out, the
outputs read early. The models carry no arc for the bounds between ``clk`` and ``tck`` (set_max_delay between the
clocks), since the model writer drops such exceptions, and the two reset inputs are bounded by a maximum delay
only. The models do carry the asynchronous clears. Every model has an arc from ``trst_n`` to the fall of ``tdo``,
and the func models have one from ``rst_n`` to the fall of ``ul_out_tvalid`` (the valid's clear, "Resets"), which
is off in test mode. With the clears timed, every func and capture model also gives ``trst_n`` a setup check
against ``clk``, from the TAP's cleared registers to the core's registers. ``trst_n`` stays an asynchronous input
bounded by its maximum delay, and the chip may treat that check as such. The model comparison of ``make
handoff-compare`` does not cover these arcs.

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
     - 214.8 to 271.8 ps
     - 131.3 to 169.2 ps
   * - ``tck``
     - 80.4 to 101.3 ps
     - 49.0 to 61.2 ps

These come from the own clock check (``make ownchecks``) with the extracted parasitics of the sign-off, which puts
the skew at 20.5 ps on ``clk`` and 8.7 ps on ``tck`` at SS. They are the same in func, shift and capture, since the
clock gates pass the clock in every mode.

The port budgets count from the mean arrival of the clock at the block's registers, not from the pin. The
sign-off clock check gives that mean as 242.0 ps at SS and 150.1 ps at FF for ``clk``, and
94.0 and 56.7 ps for ``tck``. A chip register that exchanges data with the block is balanced to
that mean arrival.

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
     - The core: streams, counters, registers, the MBIST state and status, and the hold after MBIST.
       ``ul_out_tvalid`` falls at once. The TAP keeps its state.
   * - ``trst_n``
     - ``tck``
     - 40 ns, with ``tck`` running or stopped
     - The TAP controller, the instruction register, ``tdo`` and the MBIST start bit at once. The core keeps
       its state.

Both resets are asynchronous and active low. In functional mode ``rst_n`` passes a two-stage synchroniser, and
every core register but one has a synchronous reset or none. After the reset the core clears the basis window,
the weight store, the spectra store and the uplink delay line in one 256-cycle sweep, and no input is ready until
the sweep ends. A TREADY can still be high for a few ``clk`` edges after ``rst_n`` falls (interface note,
"Cleaned samples"), and a beat accepted then is lost.

The exception is the valid register of ``ul_out`` (``u_cancel.ul_out_tvalid_q``), which ``rst_n`` clears
asynchronously, so ``ul_out_tvalid`` is low while ``rst_n`` is low, as AXI4-Stream asks of a master. The fall
reaches the pin at most 329 ps after ``rst_n`` falls at its own pin, which is ``rst_n``'s maximum delay of one
``clk`` period less the east output budget. The path takes 192.8 ps at SS and 116.2 ps at FF, timed with the clear
arcs by ``make port-paths``. A beat whose valid is high when ``rst_n`` falls is cut short and is not transferred.
The clear is released while the synchronised reset still holds the register's input low, so the rise of ``rst_n``
cannot change the register and needs no timing against ``clk``. The chip must therefore:

- reset the receiver of ``ul_out`` with the same ``rst_n``, so that the asynchronous fall of the valid meets a
  receiver in reset. A receiver whose reset takes effect only at its own clock edges can capture a changing
  valid in its last edge before the reset, and must discard what it takes there,
- keep ``rst_n`` free of glitches, because a pulse shorter than the minimum above can clear the valid, and drop the
  beat that it carries, without resetting the core.

At power-up both resets are asserted, ``rst_n`` for at least 16 ``clk`` cycles with ``clk`` running and ``trst_n``
for at least 40 ns, and ``trst_n`` falls at least 10 ns before ``rst_n`` rises. ``trst_n`` clears the MBIST start
bit at once, so the cleared level has crossed the start synchroniser before the core leaves reset. The resets may
be released in either order, and ``tck`` may be stopped throughout. From then on either reset can be asserted alone
at any time, in mid-traffic or during MBIST, and neither starts an MBIST run. A ``trst_n`` that falls within 3
``clk`` periods after the falling ``tck`` edge in Update-DR that writes a 1 may cancel that start, and MBIST_STATUS
shows whether the run started.

In test mode (``test_mode`` high) gates bypass the synchroniser and turn the valid's clear off, and the core
reset follows ``rst_n`` directly. The two input-ready registers take it at the next ``clk`` edge and the rest of
the core, the valid included, one edge later. The tester thereby owns the core reset in capture. The shift and
capture constraints bound the path from ``rst_n`` to one ``clk`` period and check no hold on it. In functional
mode ``rst_n`` meets only the synchroniser's first stage and the valid's clear, and the func constraints bound its
wire to both to one ``clk`` period.

Port budgets
------------

A budget is the share of the period that the chip uses outside the block: the input delay before the block's
first register, or the output delay after its last one. It counts from the mean clock arrival at the block's
registers (see "Clocks"). The constraints drive every input with a BUFx4_ASAP7_75t_R, load every output with
5 fF, and take 0 ps as the minimum delay on both sides. Sign-off holds both sides to these budgets.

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
block about 300 ps. The one exception is ``ul_in_tvalid``, which also reaches the input ready register and its
gap counter (``u_cancel.gap_q``) through a gate. Every east-edge port register (the 68 registers that meet an east
port through buffers and inverters alone, the valid's clear flop among them) is placed next to its pin and kept
there. The final floorplan check holds each within 15 um of its pin, and the farthest stands 13.2 um away.

``scan_en`` is timed in shift mode as an input against ``clk``, with the south edge's budget of 4.0 ns (see "Scan
enable"), and held at 0 in func and capture. ``test_mode`` is held constant in every mode, so its budget does
not bind, and the scan protocol gives its timing.

Pin order
---------

The pins follow the plan in the specification's "Pin plan" section. Every bus is contiguous and in bit order,
with bit 0 as its southmost pin on the west and east edges, and its TVALID, TREADY and TUSER pins follow its top
bit. Every pin sits on a track of its layer, two tracks (0.096 um) from its neighbours: M4 on the west and east
edges, M5 on the south edge. The chip can therefore run each bus to the eight copies in one order without
crossings. A copy placed mirrored about the x axis (MX or R180) has bit 0 as its northmost pin instead. The
floorplan check (``make check-floorplan``) holds the placed layout to this plan.

.. list-table::
   :header-rows: 1
   :widths: 10 30 12 48

   * - Edge
     - Group
     - Layer
     - Span (um from the lower left corner)
   * - west
     - ``dl_tdata[0]`` to ``[63]``, ``dl_tuser``, ``dl_tvalid``, ``dl_tready``
     - M4
     - y 63.036 to 69.372
   * - east
     - ``ul_in_tdata[0]`` to ``[31]``, ``ul_in_tvalid``, ``ul_in_tready``
     - M4
     - y 48.492 to 51.660
   * - east
     - ``ul_out_tdata[0]`` to ``[31]``, ``ul_out_tuser``, ``ul_out_tvalid``
     - M4
     - y 53.676 to 56.844
   * - south
     - ``rst_n``, ``test_mode``, ``scan_en``
     - M5
     - x 115.980 to 116.172
   * - south
     - ``clk``
     - M5
     - x 118.140
   * - south
     - ``trst_n``, ``tck``, ``tms``, ``tdi``, ``tdo``
     - M5
     - x 120.156 to 120.540
   * - south
     - ``scan_in[i]`` and ``scan_out[i]``, chain 0 westmost
     - M5
     - a pair every 14.5 um, 2 um wide, from x 8.412 to 227.916

``make handoff`` writes the pin order file and the table below from the final DEF. Each pin has its name,
direction, edge, layer, centre and width, its clock, and its budget in ps and as a share of the period.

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
     - 46.34 mW, of which 28.32 mW in the macros
   * - Full-load power of the chip's eight blocks, TT
     - 370.7 mW
   * - Leakage at TT, in the above
     - 1.49 mW, of which 1.42 mW in the macros
   * - Full-load current from each rail at 0.70 V
     - 66.2 mA
   * - Worst static drop at full load
     - VDD 0.83% (5.8 mV), VSS 0.82% (5.8 mV)
   * - Worst static drop at 1.25 times full load
     - VDD 1.03%, VSS 1.03% (static drop scales with the current)

The figures come from the power and IR checks of the whole sign-off of ``pimc``. The macros' share of
the leakage is summed from the power check's report by instance, and the current and the drop at 1.25 times full
load are scaled from its figures.

The limit is the specification's: 3% per rail at 1.25 times full-load power, the same bar as 2.4% at full load.
These drops are the block's own, from ideal bumps to its cells. The chip's drop from its supply to the bumps
adds to them, so the chip's budget at the bumps is what its total leaves after the block's figure.

Scan
----

Each block has 16 full-scan chains from ``scan_in[i]`` to ``scan_out[i]``, stitched in placement order after global
placement. They hold 8,867 scan flops, 8,833 on ``clk`` and 34 on ``tck``. The spare flops are scan cells but join
no chain ("Spare cells"). The tester drives them as the specification's "Scan protocol" gives: shift at 10 ns with
``tck`` on the edges of ``clk``, capture at 941 ps with ``tck`` low, ``test_mode`` high, ``trst_n`` low and ``tms``
high throughout. In test mode ``rst_n`` is the core reset (see "Resets").

.. list-table::
   :header-rows: 1
   :widths: 30 26 20 24

   * - Chains
     - Flops
     - Clock
     - ``scan_out`` against ``scan_in``
   * - 0 to 4, 6, 7, 9 to 12, 14, 15
     - 554
     - ``clk``
     - Not inverted
   * - 5, 13
     - 555
     - ``clk``
     - Inverted
   * - 8
     - 555 (521, lockup latch, 34)
     - ``clk``, then ``tck``
     - Inverted

Which chain holds 555 flops follows from the stitch and changes with the layout. The scan
description in ``build/handoff/`` is the reference: each chain's ports, length and ordered cells with the
lockup latch, and each cell's clock and inversion.

The library's scan flop (SDFH) has only an inverted output, so every flop inverts the bit that it shifts. A
chain of odd length therefore gives back ``scan_in`` inverted.

Chain 8 passes from ``clk`` to ``tck`` through one lockup latch (``scan_lockup_8_0``, DLLx1_ASAP7_75t_L) on
``clk``. The latch is open while ``clk`` is low, so it holds the last ``clk`` flop's bit through the high phase.
The first cell behind it is a rising-edge ``tck`` flop, which takes the latch's bit at its rising edge. The latch
adds no shift cycle. The ``tck`` part holds the TAP's 32-bit data shift register and both stages of the MBIST
done synchroniser. In capture ``tck`` stays low, so these 34 cells keep the bits that the load put into them.

Chain 8 shifts at its length with ``tck`` late or early against ``clk`` by up to about half the shift period, less
the trees' skew. ``scan_out[8]`` is launched by ``tck``, so its valid window counts from ``tck``'s rising edges,
and the tester strobes it against ``tck``.

These cells are not in the chains:

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - Cells
     - Count
     - Reason
   * - TAP controller state
     - 4
     - Asynchronous reset on ``trst_n``, and no ASAP7 scan flop has one. ``trst_n`` low holds them in
       Test-Logic-Reset during test.
   * - Instruction register and its shift register
     - 8
     - As above. They hold IDCODE during test.
   * - ``tdo`` register
     - 1
     - Falling edge of ``tck`` with an asynchronous reset. ``tdo`` stays low during test.
   * - MBIST start bit
     - 1
     - Falling edge of ``tck`` with an asynchronous reset on ``trst_n``. It stays 0 during test, so the MBIST
       start synchroniser sees a steady 0.
   * - Valid register of ``ul_out`` (``u_cancel.ul_out_tvalid_q``)
     - 1
     - Asynchronous clear from ``rst_n`` (DFFASRHQNx1_ASAP7_75t_L), which no ASAP7 scan flop has. In test
       mode the clear is off and the register takes the core reset through the bypass.
   * - SRAM macros
     - 11
     - Tested by MBIST. Their read data are unknown to a scan pattern.
   * - Latches inside the clock gates
     -
     - Their test enable is ``scan_en``, which holds every gate open in shift.

Scan therefore observes neither the valid register's input gate nor its clear. The tester checks the clear in
functional mode: with ``test_mode`` low and ``rst_n`` low, ``ul_out_tvalid`` must read low.

Scan enable
~~~~~~~~~~~

``scan_en`` drives the SE pins of the 8,867 scan flops and the test enables of the 33 clock gates through a
tree of 309 buffers: a root beside the pin, four branch buffers that each serve four neighbouring chains and
the clock gates over the same quarter of the width, one buffer for each chain, and leaves of 32 flops. Timing
repair leaves the tree as the stitching built it. The shift constraints time ``scan_en`` as an input against
``clk`` at 10 ns, with 4.0 ns of input delay (see "Port budgets"), so the chip must deliver its change within
40% of the shift period after the cycle's start, as the specification's "Scan protocol" gives.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Insertion, root input to SE pins
     - 139.5 to 344.6 ps
     - 105.7 to 238.6 ps
   * - Largest slew in the tree
     - 209.0 ps
     - 202.3 ps
   * - Worst setup, at 10 ns
     - +5,394.7 ps
     -
   * - Worst hold
     -
     - +87.6 ps

The figures come from ``make port-paths`` on the final layout with the sign-off's parasitics. The worst
setup is a ``tck`` register of the data shift register (``u_tap.dr_shift_q[22]``), which takes ``scan_en`` at the
rising edge, as every scan flop does.

A flush test shifts a known sequence with the shift levels and no capture. Each ``scan_out[i]`` then repeats
``scan_in[i]`` L shift cycles late, where L is the chain's length, and inverted on a chain of odd length. The bit
that ``scan_in[i]`` holds for one shift edge is on ``scan_out[i]`` when the tester strobes before the L-th edge
after it. With 0011 repeated, a chain of 554 gives back 0011 and a chain of 555 gives 1100. Before the chain is
filled, ``scan_out[i]`` shows its earlier content, which is unknown after power-up. Chain 8 is 555 cycles late
like the other chains of 555. The own scan shift check (``make ownchecks``) shifted random bits
through all 16 chains of the routed netlist with these levels and found every chain at its length with this
inversion.

MBIST and TAP
-------------

The TAP has a 4-bit instruction register, which captures 0001 in Capture-IR and holds IDCODE after
Test-Logic-Reset. Every register shifts least significant bit first, on ``tdi`` and on ``tdo``.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - IR
     - Instruction
     - Length
     - Data register
   * - 0001
     - IDCODE
     - 32
     - 0x75043001 in revision G, table in "Revision and metal changes"
   * - 1000
     - MBIST_CTRL
     - 1
     - ``[0]`` start level. Captures the present level. Written at the falling edge in Update-DR, and
       cleared in Test-Logic-Reset.
   * - 1001
     - MBIST_STATUS
     - 13
     - Read only. ``[0]`` done, ``[1]`` any fail, ``[12:2]`` fail per macro (table below). Every bit reads 0
       until done.
   * - all others
     - BYPASS
     - 1
     - Captures 0

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - IDCODE bits
     - Field
     - Value
   * - 31:28
     - Version
     - 0x7 in revision G, the revision, from the revision ties
   * - 27:12
     - Part number
     - 0x5043
   * - 11:1
     - Manufacturer
     - 0x000
   * - 0
     - Fixed
     - 1

The manufacturer field reads 0. The part number and manufacturer are fixed in the RTL, so the maker's code
belongs in the chip's own IDCODE.

.. list-table::
   :header-rows: 1
   :widths: 8 38 18 22 14

   * - Status bit
     - Macro instance
     - Store
     - Macro
     - Words x bits
   * - 2
     - ``g_bw[0].u_bw.g_256x128.u_macro``
     - Basis window 0
     - fakeram_256x128
     - 256 x 128
   * - 3
     - ``g_bw[1].u_bw.g_256x128.u_macro``
     - Basis window 1
     - fakeram_256x128
     - 256 x 128
   * - 4
     - ``g_bw[2].u_bw.g_256x128.u_macro``
     - Basis window 2
     - fakeram_256x128
     - 256 x 128
   * - 5
     - ``g_ws[0].u_ws.g_256x128.u_macro``
     - Weight store 0
     - fakeram_256x128
     - 256 x 128
   * - 6
     - ``g_ws[1].u_ws.g_256x128.u_macro``
     - Weight store 1
     - fakeram_256x128
     - 256 x 128
   * - 7
     - ``g_ws[2].u_ws.g_256x128.u_macro``
     - Weight store 2
     - fakeram_256x128
     - 256 x 128
   * - 8
     - ``u_spectra.g_64x256.u_macro``
     - Spectra
     - fakeram7_64x256
     - 64 x 256
   * - 9
     - ``u_uplink.g_256x64.u_macro``
     - Uplink delay
     - fakeram_256x64
     - 256 x 64
   * - 10
     - ``u_line128.g_128x64.u_macro``
     - Engine line 128
     - fakeregfile_128x64
     - 128 x 64
   * - 11
     - ``u_line64.g_64x64.u_macro``
     - Engine line 64
     - fakeregfile_64x64
     - 64 x 64
   * - 12
     - ``u_line32.g_32x46.u_macro``
     - Engine line 32
     - fakeregfile_32x46
     - 32 x 46

MBIST runs March C- on all 11 macros in parallel, one operation a core cycle through the collar in each
wrapper. The elements are up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0) and down(r0) over 256
addresses, with all-zero and all-one words. A macro of fewer words skips the addresses beyond its depth, and
the two-port lines write through their write port and read through their read port. That is 2,560 operations,
and done rises 2,562 core cycles after the core's start edge. No other data background is used.

Running a test
~~~~~~~~~~~~~~

MBIST runs in functional mode: ``test_mode`` and ``scan_en`` low, ``clk`` at 941 ps, ``tck`` at 20 ns or
slower. The falling edge in Update-DR that writes the start must come at least 4 core cycles after ``rst_n``
rises (the synchroniser and the core's reset register) to start a run. An earlier start may start a run or not,
and MBIST_STATUS shows which.

The TAP takes ``tms`` and ``tdi`` at the rising edge of ``tck`` and changes ``tdo`` at the falling edge. The
tester sets ``tms`` and ``tdi`` after a falling edge and reads ``tdo`` at the next rising edge, in the same
vector. Each row below is one or more rising edges, and the state is the one after the row's last edge.

Start, from Test-Logic-Reset (from Run-Test/Idle the first row is left out):

.. list-table::
   :header-rows: 1
   :widths: 8 14 14 22 42

   * - Edges
     - TMS
     - TDI
     - State
     - Note
   * - 1
     - 0
     - 0
     - Run-Test/Idle
     -
   * - 1
     - 1
     - 0
     - Select-DR-Scan
     -
   * - 1
     - 1
     - 0
     - Select-IR-Scan
     -
   * - 1
     - 0
     - 0
     - Capture-IR
     -
   * - 1
     - 0
     - 0
     - Shift-IR
     - The instruction register loads 0001
   * - 4
     - 0, 0, 0, 1
     - 0, 0, 0, 1
     - Exit1-IR
     - MBIST_CTRL (1000). ``tdo`` reads 1, 0, 0, 0.
   * - 1
     - 1
     - 0
     - Update-IR
     - MBIST_CTRL takes effect at the falling edge in this state
   * - 1
     - 0
     - 0
     - Run-Test/Idle
     -
   * - 1
     - 1
     - 0
     - Select-DR-Scan
     -
   * - 1
     - 0
     - 0
     - Capture-DR
     -
   * - 1
     - 0
     - 0
     - Shift-DR
     - Captures the present start level
   * - 1
     - 1
     - 1
     - Exit1-DR
     - Start bit 1. ``tdo`` reads the old level.
   * - 1
     - 1
     - 0
     - Update-DR
     - The start level rises at the falling edge in this state
   * - 1
     - 0
     - 0
     - Run-Test/Idle
     -

The core's start edge follows 3 or 4 core cycles later, after the start level's synchroniser. Done rises 2,562
core cycles after that and reaches MBIST_STATUS through a two-stage synchroniser on ``tck``. The Capture-DR
edge of the status read must therefore come at least 2,566 core cycles and three ``tck`` periods after the
falling edge in Update-DR, 124 ``tck`` periods at 941 ps and 20 ns. The read takes 13 edges from Run-Test/Idle to that
Capture-DR edge, so we wait 111 ``tck`` periods in Run-Test/Idle with ``tms`` low.

Read, from Run-Test/Idle:

.. list-table::
   :header-rows: 1
   :widths: 8 14 14 22 42

   * - Edges
     - TMS
     - TDI
     - State
     - Note
   * - 1
     - 1
     - 0
     - Select-DR-Scan
     -
   * - 1
     - 1
     - 0
     - Select-IR-Scan
     -
   * - 1
     - 0
     - 0
     - Capture-IR
     -
   * - 1
     - 0
     - 0
     - Shift-IR
     -
   * - 4
     - 0, 0, 0, 1
     - 1, 0, 0, 1
     - Exit1-IR
     - MBIST_STATUS (1001)
   * - 1
     - 1
     - 0
     - Update-IR
     -
   * - 1
     - 0
     - 0
     - Run-Test/Idle
     -
   * - 1
     - 1
     - 0
     - Select-DR-Scan
     -
   * - 1
     - 0
     - 0
     - Capture-DR
     -
   * - 1
     - 0
     - 0
     - Shift-DR
     - Captures the status
   * - 13
     - 0 twelve times, then 1
     - 0
     - Exit1-DR
     - ``tdo`` reads status bits 0 to 12
   * - 1
     - 1
     - 0
     - Update-DR
     -
   * - 1
     - 0
     - 0
     - Run-Test/Idle
     -

A block that passes reads 1 (done), then twelve zeros. A failing macro sets its bit and bit 1. If done reads
0, the tester repeats the data register part of the read from Select-DR-Scan, without loading the instruction
again. IDCODE is read the same way with 32 shifts, and needs no instruction load after Test-Logic-Reset.

The own MBIST check (``make ownchecks``) starts a run the same way on the final netlist in a four-state
simulation and polls the status until done. It saw done within 2,954 core cycles of the start, the
polling interval included, against the specification's 50,000, and read IDCODE 0x75043001.

Streams during and after MBIST
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the start both TREADY fall within a few core cycles and stay low until the next ``rst_n``. Cleaned samples
and a pending read response can still leave up to 7 ``clk`` periods after the falling ``tck`` edge in Update-DR,
with their values; after that nothing leaves until ``rst_n``. No stall is raised. After the run the macros hold March data and the status stays
readable until ``rst_n``. The block then needs a core reset and its 256-cycle clear sweep before it takes
samples again. A second run needs ``rst_n`` and a new rising edge of the start bit (0, then 1), because a level
that stays high across ``rst_n`` starts nothing.

Deviations from IEEE 1149.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface note ("Test access port") gives one: ``tdo`` is driven low outside Shift-IR and Shift-DR, because
the block has no output-enable port. The instruction register and MBIST_CTRL update on the falling edge of
``tck`` in Update-IR and Update-DR, as the standard names, since release 1.2. Release 1.1 updated them on the
rising edge that leaves those states.

The block also has no boundary-scan register, so EXTEST and SAMPLE/PRELOAD belong to the chip's own TAP. The
chip's TAP link must therefore:

- keep each block's controller in step with the chip's ``tms``, and stop or deselect a block's ``tck`` only
  after the falling edge in Update-IR or Update-DR, where the block updates, as the standard expects,
- select each block's ``tdo`` through a multiplexer or chain it into the next ``tdi``, never join it to another
  driver, and enable the chip's TDO pad from the chip's own controller,
- hold each block's ``trst_n`` low at power-up and in the scan modes, whatever the chip's own TAP does, and run
  the blocks' ``tck`` at 20 ns or slower outside shift.

Revision and metal changes
--------------------------

Every release reports its revision in IDCODE bits 31:28 and in VERSION bits 19:16, from one source. Releases 1.0
to 2.1 held the value as a constant that no revision changed, so they all read 1 and cannot be told apart by a
test program. From revision D the value comes from tie cells that a metal-only change can rewire: 4 in revision
D, 5 in revision E and 7 in revision G.

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 18 18 24

   * - Release
     - Revision
     - Commit
     - IDCODE
     - VERSION
     - Change
   * - 1.0
     - A
     - e712de2
     - 0x15043001
     - 0x00010006
     - First release
   * - 1.1
     - A
     - f2cea8e
     - 0x15043001
     - 0x00010006
     - Pin plan, views
   * - 1.2
     - A, ECO
     - 60f28e4
     - 0x15043001
     - 0x00010006
     - TAP update edge by a functional ECO
   * - 2.0
     - B
     - 94c4832
     - 0x15043001
     - 0x00010006
     - TAP update registers in the RTL
   * - 2.1
     - C
     - bed0ec6
     - 0x15043001
     - 0x00010006
     - Power
   * - 2.2
     - D
     - in the README
     - 0x45043001
     - 0x00040006
     - Revision ties, spare cells
   * - 2.3
     - E
     - in the README
     - 0x55043001
     - 0x00050006
     - Revision value by a metal change of 2.2
   * - not released
     - F
     - 7433a2f
     - 0x65043001
     - 0x00060006
     - BLOCK_CYCLES cleared by a write, by a metal change of 2.3 with spare cells
   * - 4.0
     - G
     - in the README
     - 0x75043001
     - 0x00070006
     - BLOCK_CYCLES cleared by a write and ``ul_out_tvalid`` low in reset, a new layout from the RTL
   * - 4.1
     - G
     - in the README
     - 0x75043001
     - 0x00070006
     - A second layout of 4.0's RTL, every east port register next to its pin

Between releases 2.2 and 2.3 only the V1 and M2 masks differ, inside the outline of bit 0's tie pair, so a chip
made with release 2.2's base layers takes revision E with those two masks. Releases 4.0 and 4.1 are two layouts
of revision G. A chip takes every mask of one of them, and both read the same IDCODE and VERSION.

Revision G differs in function from revision E in two points. A configuration write to BLOCK_CYCLES (0x06) clears
it, with its data ignored, so software that measures the peak over a window writes 0x06 at its start and reads
0x06 at its end (interface note, "Peak clear"). Revisions D and E ignore that write, and VERSION bits 19:16 tell
them apart. ``ul_out_tvalid`` is low while ``rst_n`` is low ("Resets"). The pins and the other registers are
unchanged.

Revision F
~~~~~~~~~~

Revision F made the same peak clear by a metal-only change of release 2.3 with five spare cells. It was drawn and
signed off in the working build but not released, and revision G carries the clear in its RTL. Its ECO, patches and
sign-off configuration run at commit 7433a2f, and its spare cell and revision tie lists stay under
``handoff/revision_f/``.

Changing a revision bit in metal
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bit i has a tie-high cell ``u_revision.g_bit[i].u_tie_high`` and a tie-low cell ``u_tie_low`` side by side,
fixed in one row at y 8.100 um, from x 119.718 to 121.014 um, north of the TAP pins. The bit's net is on one of
them and the other output is unloaded. The revision tie list ``pimc_revision.csv`` in ``build/handoff/`` gives each
pair with its net and V1 via.

.. list-table::
   :header-rows: 1
   :widths: 10 14 36 40

   * - Bit
     - Revision G
     - Its net is on
     - V1 via on the pin (um)
   * - 0
     - 1
     - ``g_bit[0].u_tie_high``
     - (119.853, 8.325)
   * - 1
     - 1
     - ``g_bit[1].u_tie_high``
     - (120.177, 8.181)
   * - 2
     - 1
     - ``g_bit[2].u_tie_high``
     - (120.501, 8.325)
   * - 3
     - 0
     - ``g_bit[3].u_tie_low``
     - (120.987, 8.289)

To change bit i, the net's V1 via and M2 stub on the old cell's output pin are removed and drawn on the other
cell's pin, 0.162 um away, with the M2 or M3 segment that joins them to the rest of the net. No cell is moved or
changed. The RTL change is the parameter ``VALUE`` of ``pimc_revision``. ``make revision-change
REVISION_BITS=i`` makes such a change in a copy of the synthesised netlist and proves it equal to the RTL with bit
i changed, and unequal to the RTL as it is. ``make revision-change-final`` adds the proof that the same change on
the final netlist equals the change on the synthesised one.

Bits 1 and 3 move by a straight via. The vias of bits 0 and 2 sit at y 8.325 um on their tie-high pins, above the
top of the tie-low pin (8.300 um), so a change of either needs the via lower on the new pin and a jog in M2, drawn
and checked on its own.

Spare cells
~~~~~~~~~~~

Groups of spare cells lie on a grid of 10 x 7 tiles over the core, one group in each tile that has room outside
the macros' halos and the 8 um strips along their pin edges. Each group holds two ``NAND2x1``, two ``NOR2x1``,
one ``AOI22x1``, one ``AO22x1``, two ``INVx2``, two ``BUFx2`` and one ``SDFHx1`` scan flop, all LVT, and one
``TIELOx1``. Every input is tied low through the group's tie cell (net ``spare_c<column>_r<row>_tie``), every
output is unloaded, and the cells are fixed and named ``spare_c<column>_r<row>_<cell>``. Every place where a
standard cell can stand lies within 25 um of a group, a wire that costs at most 25 ps at SS from an LVT x1 cell.

Revision G holds 54 groups in 54 of the 70 tiles (the other 16 lie under the north macros, between the macros of a
pair or beside the uplink delay macro): 648 cells, 70.1 um\ :sup:`2` of the block's 8,366.4 um\ :sup:`2` of cells,
and 0.63 uW of leakage at TT. No row site is more than 23.8 um from a group, and every spare is free. The hand-off
view ``pimc_spares.csv`` lists each spare cell and revision tie with its place, orientation and nets.

A metal ECO takes a spare as follows:

1. Pick the nearest group with the cell needed, by query of the ``spare`` names. One leg of 25 um from an LVT x1
   cell costs about 24 ps at SS, and a gate put into a path at full reach about 70 to 90 ps, so take a spare only
   into a path with that slack.
2. Take the spare's inputs off the tie net and wire them to the function's nets, and wire its output to the
   loads. Destroy and reroute the wires of every net that loses a pin, the function's nets that lose a load
   included, since a via left on a pin that has moved to another net is a short. A net that only gains a pin
   keeps its wires and gets a branch, because routing it whole again can move a neighbour's wire. A group has no
   tie-high: an input that needs a 1 is shorted to another input of the gate or takes a 1 from a function net.
3. For the flop, wire its clock pin to the nearest leaf net of the clock that it needs, on M4 and above as the
   tree is routed. A flop that retimes a clock gate's enable takes the gate's input clock, not a leaf below the
   gate. The flop has no reset, so it is unknown after power-up until its clock runs.
4. To keep the flop in scan, wire SE to ``scan_en`` and put it in a chain of 554 flops, so that the chains
   stay within one flop of each other. The chain then inverts (555 flops), and the scan description and the
   chain table in "Scan" change. A flop left out of scan loses more than its own faults, since the logic that it
   feeds loses a controllable input.
5. Keep the fill cells and run no placement step. Route the touched nets only, with every other net held, and let
   them reach any signal layer from M1 to M7, because the detailed router leaves a global route that is held to the
   lower layers. Sign off with the frozen check holding the base layers (the same cells in the same places, fill
   included) to the release's layout. Take as the synthesis netlist the release's synthesised netlist with the same
   change made in it, proved against the changed RTL. A resynthesis of the changed RTL is no such netlist, since a
   changed constant can remap the whole block.

Estimates and what is not delivered
-----------------------------------

The kit gives the SRAM macros a typical Liberty view only. Every timing figure on a path into or out of a macro
(setup at SS, hold at SS and FF, and the 218 ps read access) uses that view with a 10% derate in place of the
cells' 5%, and is an estimate. No port arc of the block's Liberty passes through a macro. The macro power in
the power and IR figures is the typical Liberty power, raised for each macro to at least the specification's
figure, and is an estimate as well.

Not delivered:

- Scan patterns, a fault list or a test coverage figure. No capture has been simulated, since the own scan
  check shifts only.
- The power of shift, capture and MBIST, and any dynamic IR drop. The drop above is static, at full-load
  average power.
- Parasitics for more than one set of extraction rules, an antenna check (the kit's technology LEF has no
  antenna rules) and LVS with device extraction (LVS traces the metal to the cells' pins).
- A metal ECO stage for revision G's layout. The stage that drew revisions E and F (``make metal-eco``) runs at
  commit 7433a2f on release 2.3's layout and is not part of this build.
- The block with four terms, which needs a floorplan of its own. The eight-term block is ``pimc8``, below.

Eight-term derivative pimc8
---------------------------

``pimc8`` is the canceller at eight basis terms, hardened as a flat block of its own in ASAP7 at 1.0625 GHz and
specified in the "Eight-term derivative specification". It has the ports, port names and widths, clocks, resets,
modes and pin order by edge of ``pimc``, 13 SRAM macros and the cell name ``pimc8``, so the views of both blocks
can sit in one library. The notes above hold for ``pimc8`` except where this part says otherwise. This part
describes its revision 3, released in release 4.0 and laid out again for release 4.1 beside revision G of ``pimc``,
built from the same RTL, with the same two changes of function. Revision 1 was released in release 3.0.

The figures in this part come from run 62, which built both blocks from their sources and gave SIGNOFF PASS for
``pimc8`` (28 passed). Each table names the part of that run that gave it, either the whole sign-off of
``pimc8`` (``signoff/pimc8.toml``), the own checks, the port path and TAP path reports that the run made on
``pimc8``'s final layout with the sign-off's parasitics, or the integration trial.

Views of pimc8
~~~~~~~~~~~~~~

``make handoff LEVEL=pimc8`` builds the six-term block's set of views for ``pimc8`` into ``build/pimc8/handoff/``
from its final database. The LEF (``pimc8.lef``), the nine Liberty models (``pimc8_MODE_CORNER.lib``, such as
``pimc8_func_SS.lib``), the pin order (``pimc8_pins.csv``) and the pin table (``pins.rst``) are committed under
``handoff/pimc8/``. Two views are the derivative's own: the MBIST description ``pimc8_mbist.csv`` and the revision
tie list ``pimc8_revision.csv``. The spare cell list, the MBIST description and the revision tie list are
committed with them. Against release 4.0 the Liberty models, the revision tie list, the DEF, the netlists, the
SPEF, the GDS and the scan description are new. The LEF, pin order, pin table, spare cell list and MBIST
description are release 4.0's byte for byte. The largest output pin capacitance in the models is 10.4 fF, on ``tdo``.

Both blocks' views can be read together. ``make handoff-integration`` reads the kit's LEF, both blocks' LEF and
their func models at SS, TT and FF into one timing session, links a small top that holds one block of each kind,
places both on one die in a placement database, and checks the names and pins. It fails where a cell, pin or
module name clashes, where a final netlist defines a module that the other also defines, or where a model's pins,
directions and bus widths differ from its LEF or from its netlist's top ports. On the views of both blocks in run
62 it printed:

.. code-block:: text

   pimc: 176 pins in 5 buses and 16 single pins, modules pimc
   pimc8: 176 pins in 5 buses and 16 single pins, modules pimc8
   session: instance u_pimc pimc BLOCK pimc_func_SS/pimc,pimc_func_TT/pimc,pimc_func_FF/pimc
   session: instance u_pimc8 pimc8 BLOCK pimc8_func_SS/pimc8,pimc8_func_TT/pimc8,pimc8_func_FF/pimc8
   HANDOFF integration PASS 2 blocks (pimc, pimc8) with 6 models and 644 masters in one session, 2 instances linked and placed; no cell, pin or module name clashes, and every model's pins match its LEF and netlist

Each final netlist defines its top module alone, with the kit's cells and macros as leaves, so the two netlists can
be read into one session. The session's slacks through the models (setup +123.7 ps at SS, hold -20.4 ps at SS on
``tms``) come from ideal clocks at the block pins, whereas the port budgets count from the mean arrival inside each
block ("Port budgets"), so they are not a check. Its self-test sees the check fail on a ``pimc8`` abstract with
``scan_en`` renamed and on a ``pimc8`` netlist that also defines ``pimc``.

Outline and pins
~~~~~~~~~~~~~~~~

Both blocks have the same 176 signal pins on the same edges, in the same order, on the same layers and two
tracks (0.096 um) apart within a group. ``pimc8`` is not a drop-in footprint, though. Its die is
252.720 x 170.640 um against 236.304 x 159.840 um, 16.416 um wider and 10.800 um taller, and most groups sit
elsewhere on their edge. The chip needs a site and bus routes of their own for ``pimc8``, and each bus still
reaches the eight copies in one order without crossings.

.. list-table::
   :header-rows: 1
   :widths: 8 36 8 24 24

   * - Edge
     - Group
     - Layer
     - ``pimc`` (um)
     - ``pimc8`` (um)
   * - west
     - ``dl_tdata[0]`` to ``[63]``, ``dl_tuser``, ``dl_tvalid``, ``dl_tready``
     - M4
     - y 63.036 to 69.372
     - y 73.836 to 80.172
   * - east
     - ``ul_in_tdata[0]`` to ``[31]``, ``ul_in_tvalid``, ``ul_in_tready``
     - M4
     - y 48.492 to 51.660
     - y 48.492 to 51.660
   * - east
     - ``ul_out_tdata[0]`` to ``[31]``, ``ul_out_tuser``, ``ul_out_tvalid``
     - M4
     - y 53.676 to 56.844
     - y 53.676 to 56.844
   * - south
     - ``scan_in[i]`` and ``scan_out[i]``, chain 0 westmost
     - M5
     - x 8.412 to 227.916, a pair every 14.5 um
     - x 8.940 to 243.804, a pair every 15.5 um
   * - south
     - ``rst_n``
     - M5
     - x 115.980
     - x 124.188
   * - south
     - ``test_mode``, ``scan_en``
     - M5
     - x 116.076 to 116.172
     - x 124.284 to 124.380
   * - south
     - ``clk``
     - M5
     - x 118.140
     - x 126.348
   * - south
     - ``trst_n``, ``tck``, ``tms``, ``tdi``, ``tdo`` (TAP)
     - M5
     - x 120.156 to 120.540
     - x 128.364 to 128.748

A span runs from the first to the last pin centre of the group, in um from the die's lower left corner. Both
columns were read from the final DEFs of run 62. The LEF, pin order and pin table of ``pimc`` are those of
releases 1.1 to 4.0 byte for byte, and those of ``pimc8`` are those of releases 3.0 and 4.0. The east groups keep
their height above the south edge, and the west group's top pin keeps its distance of 90.468 um below the north
edge, under the end macro of the north row. On the south edge ``clk`` stays within 0.012 um of the die's vertical
centre line, with the test controls west of it and the TAP east of it, and the 16 scan pairs spread over the wider
edge. A copy placed mirrored has bit 0 as its northmost
pin, as in "Pin order". The pin table ``handoff/pimc8/pins.rst`` gives every pin with its budget.

Power of pimc8
~~~~~~~~~~~~~~

The supply, the grid and its layers are the six-term block's ("Power"). Full load is ``pimc8``'s own workload
run, eight terms adapting and both streams at line rate, with each macro at no less than the specification's
figure. The bump array at a 50 um pitch from the lower left corner puts 15 sites on the larger die at the same
centres as on ``pimc`` (table in "Power"), so each bump feeds a larger area. The north edge of the die lies
45.6 um beyond the last row of bump centres (34.8 um on ``pimc``), over the north macro row. Sign-off feeds each
bump at three points along every M9 strap of its rail under the pad, 78 points on ``VDD`` and 66 on ``VSS``
(``[power]`` in ``signoff/pimc8.toml``). Where the chip's bumps fall elsewhere, the drop must be analysed again
with the real sites.

.. list-table::
   :header-rows: 1
   :widths: 40 32 28

   * - Figure
     - ``pimc8``
     - ``pimc``
   * - Full-load power, TT
     - 57.21 mW, of which 35.46 mW in the macros
     - 46.34 mW
   * - Full-load power of the chip's eight blocks, TT
     - 457.7 mW
     - 370.7 mW
   * - Leakage at TT, in the above
     - 1.76 mW, of which 1.68 mW in the macros
     - 1.49 mW
   * - Full-load current from each rail at 0.70 V
     - 81.7 mA
     - 66.2 mA
   * - Worst static drop at full load
     - ``VDD`` 1.06% (7.5 mV), ``VSS`` 1.04% (7.3 mV)
     - ``VDD`` 0.83%, ``VSS`` 0.82%
   * - Worst static drop at 1.25 times full load
     - ``VDD`` 1.33%, ``VSS`` 1.30%
     - ``VDD`` 1.03%, ``VSS`` 1.03%

The ``pimc8`` figures come from the power and IR checks of the whole sign-off of ``pimc8`` in run 62, and the
``pimc`` figures from "Power". The macros' share of the leakage is summed from that power check's report by
instance, and the current and the drop at 1.25 times full load are scaled from its figures. Both rails stay under
the specification's 3% at 1.25 times full load. On ``pimc8`` the worst rail is ``VDD``, near the middle of the core
(x 120.2 um, y 57.0 um).

Clocks and port budgets of pimc8
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The constraints of each mode name only ports, clocks and library cells, so they serve ``pimc8`` unchanged. The
clocks, the uncertainties and derates ("Clocks") and the port budgets ("Port budgets") are therefore the six-term
block's. Each budget counts from the mean clock arrival at the block's own registers:

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure (ps)
     - ``pimc8`` SS
     - ``pimc8`` FF
     - ``pimc`` SS
     - ``pimc`` FF
   * - ``clk`` insertion, pin to register clock pins
     - 207.3 to 267.9
     - 126.5 to 176.3
     - 214.8 to 271.8
     - 131.3 to 169.2
   * - ``tck`` insertion, pin to register clock pins
     - 91.6 to 111.4
     - 55.4 to 67.1
     - 80.4 to 101.3
     - 49.0 to 61.2
   * - ``clk`` mean arrival at the registers
     - 236.4
     - 145.7
     - 242.0
     - 150.1
   * - ``tck`` mean arrival at the registers
     - 103.7
     - 62.4
     - 94.0
     - 56.7

The insertion ranges come from the own clock check of run 62 with the sign-off's extracted parasitics, and are the
same in func, shift and capture. The mean arrivals come from the clock check of the whole sign-off in the same run.
The same checks on ``pimc`` gave its columns, as in "Clocks". The own check puts the ``clk`` skew of ``pimc8`` at
26.1 ps at SS (30.5 ps at FF) and its ``tck`` skew at 5.6 ps. In func the 175 port registers on ``clk`` lie within
13.6 ps of the mean at SS (sign-off's limit 47.05 ps). A chip register that exchanges data with ``pimc8`` is
balanced to its mean arrival, which lies 5.6 ps earlier than ``pimc``'s at SS and 4.4 ps earlier at FF.

Every port path of ``pimc8`` meets its budget. The worst path of each edge in func at SS:

.. list-table::
   :header-rows: 1
   :widths: 8 16 46 30

   * - Edge
     - ``pimc8`` in, out (ps)
     - Worst ports of ``pimc8``
     - ``pimc`` in, out (ps)
   * - west
     - +128.0, +348.4
     - ``dl_tvalid`` into the ``dl_tready`` register, ``dl_tready``
     - +180.9, +418.8
   * - east
     - +79.2, +196.3
     - ``ul_in_tvalid``, ``ul_in_tready``
     - +83.0, +170.1
   * - south
     - +317.5, +341.3
     - ``scan_in[15]``, ``scan_out[1]``
     - +318.1, +306.7

These come from ``make port-paths`` on each level in run 62. Capture gives the same figures as func. The same
report times the path from ``rst_n`` through the valid's clear to ``ul_out_tvalid`` ("Resets") at 199.1 ps at SS
and 119.9 ps at FF on ``pimc8``, within the 329 ps that ``pimc`` also meets. As on ``pimc``, the 68 east-edge port
registers of ``pimc8`` are placed next to their pins, and the final floorplan check found the farthest 13.1 um from
its pin.

Identification and registers of pimc8
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

What can be observed at the ports, registers and TAP of ``pimc8`` is ``pimc``'s apart from a few values. The
interface note gives them all in its section "Eight-term derivative", and the main ones are below.

.. list-table::
   :header-rows: 1
   :widths: 28 26 46

   * - Item
     - ``pimc`` (revision G)
     - ``pimc8`` (revision 3)
   * - IDCODE
     - 0x75043001
     - 0x35038001: version 3, part number 0x5038, manufacturer 0x000, fixed 1
   * - VERSION (0x01)
     - 0x00070006
     - 0x00030008: revision 3, NUM_TERMS 8
   * - NCO_FREQ[k]
     - 0x10 to 0x15 (0x16 and 0x17 read 0 and ignore writes)
     - 0x10 to 0x17
   * - Slot length
     - 3,200 cycles
     - 3,712 cycles
   * - Lag limit
     - 40 samples
     - 24 samples
   * - MBIST_STATUS
     - 13 bits
     - 15 bits (table in "MBIST of pimc8")
   * - Scan chains
     - 554 or 555 flops
     - 587 or 588 flops

The part number tells the two blocks apart, since each numbers its revisions on its own. A test program therefore
reads the whole IDCODE, not the version field alone. Revision 1 of ``pimc8`` reads 0x15038001 and 0x00010008. In
run 62 the own MBIST check read IDCODE 0x35038001 through the TAP on the final netlist, and the sign-off's revision
bench read both values.

MBIST of pimc8
~~~~~~~~~~~~~~

MBIST runs the six-term block's March C- sequence over 256 addresses on all 13 macros in parallel, so a run takes
as long as on ``pimc``. The start, the wait and the status read are those of "Running a test", except that
MBIST_STATUS is 15 bits long. The read therefore shifts 15 times in Shift-DR (``tms`` 0 fourteen times, then 1),
and ``tdo`` gives status bits 0 to 14. A block that passes reads 1 (done), then fourteen zeros. In run 62 the own
MBIST check on the final netlist saw done within 2,827 core cycles of the start, polling included, with all 13
macros passing, against the specification's 50,000.

.. list-table::
   :header-rows: 1
   :widths: 8 40 18 20 14

   * - Status bit
     - Macro instance
     - Store
     - Macro
     - Words x bits
   * - 0
     - Done
     -
     -
     -
   * - 1
     - Any fail
     -
     -
     -
   * - 2 to 5
     - ``u_core.g_bw[0..3].u_bw.g_256x128.u_macro``
     - Basis window 0 to 3
     - fakeram_256x128
     - 256 x 128
   * - 6 to 9
     - ``u_core.g_ws[0..3].u_ws.g_256x128.u_macro``
     - Weight store 0 to 3
     - fakeram_256x128
     - 256 x 128
   * - 10
     - ``u_core.u_spectra.g_64x256.u_macro``
     - Spectra
     - fakeram7_64x256
     - 64 x 256
   * - 11
     - ``u_core.u_uplink.g_256x64.u_macro``
     - Uplink delay
     - fakeram_256x64
     - 256 x 64
   * - 12
     - ``u_core.u_line128.g_128x64.u_macro``
     - Engine line 128
     - fakeregfile_128x64
     - 128 x 64
   * - 13
     - ``u_core.u_line64.g_64x64.u_macro``
     - Engine line 64
     - fakeregfile_64x64
     - 64 x 64
   * - 14
     - ``u_core.u_line32.g_32x46.u_macro``
     - Engine line 32
     - fakeregfile_32x46
     - 32 x 46

The instances are those of the final layout. ``pimc8_mbist.csv`` carries the same map for the tester.

Scan of pimc8
~~~~~~~~~~~~~

The 9,401 scan flops of ``pimc8``, 9,367 on ``clk`` and 34 on ``tck``, form 16 chains stitched in placement
order, and its 60 spare flops join none. The test mode sequence is the six-term block's. The levels, the shift
and capture protocol, the core reset in test mode, the scan enable's timing and the cells left out of the chains
are as given in "Scan", "Scan enable" and "Resets", with 13 macros left out instead of 11. The valid register of
``ul_out`` (``u_core.u_cancel.ul_out_tvalid_q``) is left out as on ``pimc``, and the tester checks its clear in
functional mode in the same way.

.. list-table::
   :header-rows: 1
   :widths: 30 26 20 24

   * - Chains
     - Flops
     - Clock
     - ``scan_out`` against ``scan_in``
   * - 1, 4, 6, 9, 12 to 15
     - 588
     - ``clk``
     - Not inverted
   * - 0, 2, 3, 5, 7, 10, 11
     - 587
     - ``clk``
     - Inverted
   * - 8
     - 588 (554, lockup latch, 34)
     - ``clk``, then ``tck``
     - Not inverted

The chains are those of the final layout of run 62, and the scan description in ``build/pimc8/handoff/`` is the
reference. Which chains hold 587 flops follows from the stitch. A pattern loads and unloads in 588 shift cycles,
and a chain of 587 takes one padding bit first. In a flush test with 0011 repeated, a chain of 588 gives back 0011
and a chain of 587 gives 1100.

Chain 8 passes from ``clk`` to ``tck`` through the lockup latch ``scan_lockup_8_0`` (DLLx1_ASAP7_75t_L), as on
``pimc``. Its 34 ``tck`` cells are the TAP's 32-bit data shift register and both stages of the MBIST done
synchroniser, but the chain ends on the synchroniser's second stage
(``u_core.u_mbist_done_sync.sync_stage_q[1]``), where ``pimc``'s ends on a TAP data register (design review D6).
``scan_out[8]`` is launched by ``tck`` on both blocks, so the tester strobes it against ``tck`` as before.

The own checks of run 62 found 16 chains of 587 to 588 flops with the stitching at 2.10% of the signal wire, and
shifted random bits through every chain of the final netlist at its length with the inversion above, with ``tck``
up to 1,000 ps early or late against ``clk``. The TAP path report of the same run gave the shift hold from the
lockup latch into ``tck`` at FF as +5,071.5 ps (+5,093.5 ps on ``pimc``).

``scan_en`` drives 9,401 SE pins and the test enables of 37 clock gates through a tree of 325 buffers. In run 62,
``make port-paths LEVEL=pimc8`` gave an insertion of 138.9 to 364.7 ps at SS (104.7 to 264.4 ps at FF), a largest
slew of 252.5 ps at SS, a worst setup of +5,387.4 ps at SS in shift and a worst hold of +100.9 ps at FF.

Revision ties of pimc8
~~~~~~~~~~~~~~~~~~~~~~

``pimc8`` reports its revision in IDCODE bits 31:28 and VERSION bits 19:16 from four tie pairs of its own, under
the rules of "Changing a revision bit in metal". Each bit i has ``u_core.u_revision.g_bit[i].u_tie_high`` and
``u_tie_low`` side by side, fixed in one row at y 8.100 um from x 127.926 to 129.222 um, north of the TAP pins.
``pimc8_revision.csv`` lists them with their places and nets.

.. list-table::
   :header-rows: 1
   :widths: 10 14 36 40

   * - Bit
     - Revision 3
     - Its net is on
     - V1 via on the pin (um)
   * - 0
     - 1
     - ``g_bit[0].u_tie_high``
     - (128.061, 8.289)
   * - 1
     - 1
     - ``g_bit[1].u_tie_high``
     - (128.385, 8.217)
   * - 2
     - 0
     - ``g_bit[2].u_tie_low``
     - (128.871, 8.253)
   * - 3
     - 0
     - ``g_bit[3].u_tie_low``
     - (129.195, 8.253)

A metal change can move every bit, either way. Each via sits on its cell's output bar on an M2 track that both bars
of the pair cross, so the via and its M2 stub move 0.162 um sideways onto the other cell's bar in a straight line.
Unlike bits 0 and 2 of ``pimc``, no bit needs a jog, because the floorplan blocks M2 on the two tracks that cross
only one bar (y 8.145 and 8.325 um) over the whole row, and blocks V1 over each pin's tab beside its bar, where a
via would not move straight (design review D7). The floorplan check's rule ``revision_via`` holds the straight move
on the final layout. The vias in the table are those of ``pimc8_revision.csv`` from run 62.

The RTL change of a metal revision of ``pimc8`` is
``DERIVATIVE_REVISION`` in ``pimc8``, never ``VALUE`` of ``pimc_revision``, which is the six-term part's. ``make
revision-change LEVEL=pimc8`` and ``make revision-change-placed LEVEL=pimc8`` prove such a change on the
synthesised and placed netlists.

The derivative has 60 groups of spare cells (720 cells) on a grid of 12 x 8 tiles, every one of them free in
revision 3, and the final floorplan check of run 62 found every row site within 22.5 um of a group. The steps of
"Spare cells" apply, with a spare flop put into a chain of 587 flops to keep the chains within one flop.

Revision 2 of pimc8
~~~~~~~~~~~~~~~~~~~

Revision 2 made the peak clear of revision F in ``pimc8`` by a metal-only change of release 3.0 with five spare
cells, and read IDCODE 0x25038001 and VERSION 0x00020008. It was drawn and signed off in the working build but not
released, and revision 3 carries the clear in its RTL. Its ECO, patches and sign-off configuration run at commit
7433a2f, and its spare cell and revision tie lists stay under ``handoff/pimc8/revision_2/``.

Estimates and what is not delivered for pimc8
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

As for ``pimc``, the SRAM macros have a typical Liberty view only. Every timing figure on a path into or out of a
macro uses that view with a 10% derate and is an estimate, and the macro power in the power and IR figures of
``pimc8`` is the typical Liberty power, raised for each macro to at least the specification's figure, and is an
estimate as well. No port arc passes through a macro.

Not delivered for ``pimc8``:

- A metal ECO stage in revision 3's build. The stage takes the level's names, bits and base layout (design review
  D9, closed) and drew revision 2 on release 3.0's layout, but it runs at commit 7433a2f and is not part of this
  build.
- Everything that "Estimates and what is not delivered" lists for ``pimc``: scan patterns and a coverage figure,
  the power of shift, capture and MBIST and any dynamic IR drop, parasitics for more than one set of extraction
  rules, an antenna check and LVS with device extraction.
