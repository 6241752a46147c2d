Eight-term derivative specification
===================================

``pimc8`` is the PIM canceller at eight basis terms, for radio units whose intermodulation needs the two further
fifth-order terms x0\ :sup:`2` x1\* \|x1\|\ :sup:`2` and x1\ :sup:`2` x0\* \|x0\|\ :sup:`2`. It is the RTL of the
six-term block ``pimc`` at ``NUM_TERMS`` = 8 with a part number and a revision of its own, hardened as a separate
flat block in ASAP7 at 1.0625 GHz. Its cell name differs from the six-term block's, so the views of both blocks
can sit in one library.

Everything in the "PIM canceller specification" holds for ``pimc8`` with K = 8, except the six-term block's
outline, floorplan and sizes, which this document replaces, and its revisions and ECOs, which belong to the
six-term part. The ports, port names and widths, clocks, modes, resets, number formats, fixed latencies, pin order
by edge and the FIGURE lines of the workload run are the six-term block's, and the interface note holds for it
with the values of its section "Eight-term derivative". This document gives what the derivative changes or adds.
Both parts are built from the same RTL, revision G of the six-term block and revision 3 of the derivative.

Main numbers
------------

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 42

   * - Quantity
     - ``pimc``
     - ``pimc8``
     - Derivation
   * - Basis terms
     - 6
     - 8
     - p6 and p7 added, "Basis generator"
   * - Macros
     - 11
     - 13
     - One 256x128 more in the basis window and one in the weight store for each further pair of terms
   * - Macro area
     - 11,302 um\ :sup:`2`
     - 14,111 um\ :sup:`2`
     - "Memories"
   * - Products a sample
     - 18
     - 22
     - Of the 32-cycle program
   * - Slot length, T_SLOT
     - 3,200 cycles
     - 3,712 cycles
     - (K + 6) x 256 + 128, against 4,096 cycles for 128 samples at the fastest spacing and 4,427 at line rate
   * - BLOCK_CYCLES
     - 3,092 to 3,120
     - 3,604 to 3,632
     - 256 (K + 6) + 20 plus at most 28 stall cycles
   * - End of the term passes
     - 1,536 cycles
     - 2,048 cycles
     - 256 x K after the slot start, where the lead-limit count T takes the slot
   * - Lag limit, LAG_MAX
     - 40 samples
     - 24 samples
     - 40 + 8 x (6 - K), "Schedule"
   * - Cleaned-sample delay
     - 8,820 + P_OUT
     - 8,820 + P_OUT
     - 255 samples at line rate, limit 8,854
   * - IDCODE
     - 0x75043001 (revision G)
     - 0x35038001
     - Revision 3 and part number 0x5038, "Identification and revisions"
   * - VERSION
     - 0x00070006
     - 0x00030008
     - Revision 3 and NUM_TERMS 8
   * - MBIST_STATUS
     - 13 bits
     - 15 bits
     - Done, any fail and one bit a macro
   * - Standard cells after synthesis
     - 50,431
     - 52,389
     - "Size"
   * - Scan flops
     - 8,868
     - 9,402
     - "Test"
   * - Die
     - 236.304 x 159.840 um
     - 252.720 x 170.640 um
     - "Outline"

Shared RTL
----------

The derivative needs more than ``NUM_TERMS``. The part number was a constant in the TAP and the revision value the
default of the revision unit, so ``pimc`` at eight terms would have read IDCODE 0x45043001, revision D of the
six-term part, and VERSION 0x00040008 (finding D1). Values of its own mean a change to ``rtl/``, and revision E's
layout is drawn on the synthesised netlist of that RTL. A single changed constant redrew the whole netlist before
(50,431 to 51,715 cells, "PIM canceller specification", "The ECO's netlist").

We therefore added parameters only where their defaults keep the six-term elaboration:

.. list-table::
   :header-rows: 1
   :widths: 20 26 30 24

   * - Module
     - Parameter
     - Default, used by ``pimc``
     - ``pimc8``
   * - ``pimc``
     - ``PART_NUMBER``
     - 16'h5043
     - 16'h5038
   * - ``pimc``
     - ``DERIVATIVE_REVISION``
     - -1
     - 1
   * - ``pimc_tap``
     - ``PART_NUMBER``
     - 16'h5043
     - From ``pimc``
   * - ``pimc_revision``
     - ``DERIVATIVE_VALUE``
     - -1, which takes the unit's own ``VALUE``
     - From ``pimc``

``pimc8`` (``rtl/pimc8.sv``) instantiates ``pimc`` as ``u_core`` with ``NUM_TERMS`` = 8 and these values and adds
no logic. With the parameters in, ``make synth`` gives release 2.2's six-term netlist byte for byte (sha256
c1e85202c4fc06127ee6d3199553941349d1db2b5250a43d98096a77ca1d5672), so ``rtl/`` was changed in place and the
derivative needs no patch. Had synthesis moved a single cell, ``rtl/`` would have stayed as frozen and the
derivative's changes would have been a patch that make applies to a copy, as ``eco/`` does for revision E. From
revision G both levels are built anew from ``rtl/``, and CI compares each level's synthesised netlist with the
hash of the one its layout was built from (``make release-netlist``, against ``tests/cases/netlist/LEVEL.sha256``),
so that a later change to ``rtl/`` that redraws a netlist fails there, and the self-test (``make
release-netlist-selftest``) must see the comparison fail on a copy changed in one word.

A fault that only eight terms reach is fixed in logic that only eight terms elaborate. A fault that the six-term
block has as well is listed with its failing case for a revision of the six-term block, and is not fixed here.

The canceller sits one level down in ``pimc8``, so the layout scripts and the sign-off configuration name its
instances under ``u_core`` (the revision ties are ``u_core.u_revision.g_bit[i].u_tie_high`` and ``u_tie_low``).

Identification and revisions
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Register
     - Bits
     - ``pimc8``
   * - IDCODE (TAP)
     - 31:28
     - ``version``, 3
   * - IDCODE (TAP)
     - 27:0
     - 0x5038001: part number 0x5038, manufacturer 0x000, fixed 1
   * - VERSION (address 0x01)
     - 31:20
     - 0
   * - VERSION (address 0x01)
     - 19:16
     - ``version``, 3
   * - VERSION (address 0x01)
     - 15:0
     - ``NUM_TERMS``, 8

``pimc8`` therefore reads IDCODE 0x35038001 and VERSION 0x00030008, its revision C. The part number tells the two
products apart, so each numbers its revisions on its own. The derivative's first release is its revision A and
reads 1. A later
revision reads its letter's place in the alphabet, as the six-term block does (B reads 2, C reads 3), up to 15 in
the 4-bit field. The value comes from the derivative's own four tie pairs under the rules of the specification's
"Revision D: revision value and spare cells". A metal-only revision of ``pimc8`` moves its own pairs, and its RTL
change is ``DERIVATIVE_REVISION`` in ``pimc8``, never ``VALUE`` of ``pimc_revision``, which is the six-term part's.

Each bit's move may go either way. The derivative's revision B (1 to 2), for example, moves bit 0 from its tie-high
cell to its tie-low cell and bit 1 from its tie-low cell to its tie-high cell. The proofs of a revision change take
the level ("Verification"), and so does the metal ECO stage that draws a change on a routed layout
(``flow/metal_eco.tcl``, finding D9), which drew revision 2 on release 3.0's layout. Revision 3 is a new layout
from the RTL, so the stage and its make rules are not part of its build.

Function at eight terms
-----------------------

Basis generator
~~~~~~~~~~~~~~~

The shared multiplier issues one operation a step from a fixed program. At eight terms the two further products
take steps 12 and 13, and the rotations follow from step 14:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Steps
     - Operations
   * - 0 to 3
     - a2, b2, ma, mb
   * - 4 to 7
     - p0, p1, a3, b3
   * - 8 to 11
     - p4, p5, p2, p3
   * - 12, 13
     - p6 = cm(p0, mb), p7 = cm(p1, ma)
   * - 14 to 21
     - u0 to u7, each term's product rotated by its oscillator

That is 22 of the 32 steps (18 at six terms, whose rotations take steps 12 to 17). A result is written three
steps after its issue, so u7 is written at step 24, inside the 32 cycles before the next sample can arrive. p6 and
p7 are written at steps 15 and 16, before u6 and u7 read them at steps 20 and 21. Terms 6 and 7 have their own
phase accumulators and the registers NCO_FREQ[6] and NCO_FREQ[7].

Schedule
~~~~~~~~

The slot has 14 frames: term frames 0 to 7, fill frames 8 and 9, the inverse pass in frame 10, zeros in 11, the
error pass in 12 and zeros in 13. T_SLOT is 14 x 256 + 128 = 3,712 cycles, and the engine runs 3,604 advancing
cycles plus the stalls. The stalls come only from the inverse and error traffic, so their bound (28) and the 108
cycles allowed for them in T_SLOT stay the six-term block's. The 128 samples of a block take at least 4,096 cycles
at the fastest accepted spacing, 384 cycles more than T_SLOT (896 at six terms), so the slots keep up with both
streams at their fastest.

The lag limit follows as in the specification's "Skipped slots". The error pass reads e(n, 0) at most
(K + 4) x 256 + 128 + C0 + 24 = 3,229 cycles after the slot start, 512 cycles later than at six terms. At the
fastest uplink spacing of 32 cycles that is 16 samples, so the lag L that the bound allows falls from 43 to 27
(2,717 < 32 x (128 - L) at six terms, 3,229 < 32 x (128 - L) at eight), and LAG_MAX = 40 + 8 x (6 - 8) = 24 keeps
the same three samples of margin. The inverse pass moves by the same 512 cycles while the skip rule admits 16
samples less lag, so the margin from each e(n, j) write to the output of sample 128n + j is the six-term block's at
its own limit.

The line clock windows keep their rule, and each is open 512 steps a slot longer, for the two further term frames:
2,968 steps for the 128-word line, 2,776 for the 64-word line and 2,680 for the 32-word line.

Memories
~~~~~~~~

The basis window and the weight store have four fakeram_256x128 each. Macro 3 of the basis window holds terms 6
and 7, and macro 3 of the weight store the weights and bins of terms 6 and 7. Words and addresses are the six-term
block's. The other five macros do not change.

.. list-table::
   :header-rows: 1
   :widths: 30 20 12 18 20

   * - Macro
     - Size (um)
     - Count
     - Area (um\ :sup:`2`)
     - Signal pins each
   * - fakeram_256x128
     - 16.720 x 84.000
     - 8
     - 11,235.84
     - 267
   * - fakeram7_64x256
     - 33.250 x 46.800
     - 1
     - 1,556.10
     - 521
   * - fakeram_256x64
     - 16.720 x 42.000
     - 1
     - 702.24
     - 139
   * - fakeregfile_128x64
     - 8.360 x 33.600
     - 1
     - 280.90
     - 210
   * - fakeregfile_64x64
     - 8.360 x 28.000
     - 1
     - 234.08
     - 208
   * - fakeregfile_32x46
     - 6.080 x 16.800
     - 1
     - 102.14
     - 152
   * - Total
     -
     - 13
     - 14,111.30
     -

Sizes and pin counts are from the kit's LEF files. A 256x128 has 128 data inputs, 128 data outputs, 8 address
pins, write enable, chip enable and clock on one vertical edge.

MBIST and TAP
~~~~~~~~~~~~~

MBIST runs March C- on all 13 macros in parallel on one 256-address sequence, so a run takes as long as at six
terms, about 2,600 core cycles, within the limit of 50,000. MBIST_STATUS is K + 7 = 15 bits long and shifts at
that length:

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Status bit
     - Content
     - Instance
   * - 0
     - Done
     -
   * - 1
     - Any fail
     -
   * - 2 to 5
     - Basis window 0 to 3
     - ``u_core.g_bw[0..3].u_bw``
   * - 6 to 9
     - Weight store 0 to 3
     - ``u_core.g_ws[0..3].u_ws``
   * - 10
     - Spectra
     - ``u_core.u_spectra``
   * - 11
     - Uplink delay
     - ``u_core.u_uplink``
   * - 12, 13, 14
     - Delay lines 128, 64 and 32
     - ``u_core.u_line128``, ``u_line64``, ``u_line32``

Status bit b + 2 is ``bist_fail[b]`` in ``pimc``, so the fail-bit order follows the instances in the RTL.

Size
----

The first synthesis of ``pimc8`` (``make synth LEVEL=pimc8``) gives 52,402 cells, of which 13 are macros and
9,416 registers. The six-term block in the same run of the same RTL (``make synth``) gives 50,442 cells, of which
11 are macros and 8,882 registers. The rows below come from the second synthesis of each level, which keeps the
modules apart. Its totals count the macros and lie about 4,000 cells above the flat ones.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Unit
     - ``pimc``
     - ``pimc8``
     - Change
   * - Transform engine
     - 25,825
     - 25,581
     - -244
   * - Basis generator
     - 7,378
     - 8,327
     - +949
   * - Weight unit
     - 13,037
     - 13,170
     - +133
   * - Cancellation
     - 1,207
     - 1,171
     - -36
   * - Configuration and downlink port
     - 1,314
     - 1,504
     - +190
   * - Sequencer
     - 2,123
     - 2,344
     - +221
   * - MBIST, collars and wrappers with their macros
     - 2,998
     - 3,522
     - +524
   * - TAP
     - 202
     - 216
     - +14
   * - Top-level glue, synchronisers and revision ties
     - 428
     - 557
     - +129
   * - Total
     - 54,512
     - 56,392
     - +1,880

The plan estimated about 58,000 cells, taking a pair of terms at about 8,000. The transform engine, the weight
unit and the spectra store serve every term in turn, so a further pair adds two macros with their collars, two
products and rotations in the program, two oscillators and two frequency registers, and no datapath. The flat
count grows by 1,958 standard cells (3.9%), and the outline is set from it. The specification's cell ceiling
for ``pimc8`` was corrected from 116,000 to 105,000, twice the first synthesis as for the six-term block.

.. list-table::
   :header-rows: 1

   * - Threshold flavour
     - ``pimc``
     - ``pimc8``
   * - LVT
     - 11,375 (22.6%)
     - 11,676 (22.3%)
   * - RVT
     - 32,069 (63.6%)
     - 33,291 (63.5%)
   * - SLVT
     - 6,987 (13.9%)
     - 7,422 (14.2%)

The SLVT share is well under the specification's 35%.

Outline
-------

The outline follows the specification's rule: 54% starting utilization at 1.5 : 1, counting standard cells after
scan insertion and the macros. The floorplan script gives the cell area with every flop counted as its scan flop
(``make floorplan LEVEL=pimc8``, messages FLW-0010 and FLW-0014).

.. list-table::
   :header-rows: 1
   :widths: 44 24 32

   * - Quantity
     - Value
     - Derivation
   * - Standard cells after scan insertion
     - 8,086 um\ :sup:`2`
     - 9,402 scan flops (7,758 um\ :sup:`2` at six terms)
   * - Macros
     - 14,111 um\ :sup:`2`
     - "Memories"
   * - Core area at 54%
     - 41,106 um\ :sup:`2`
     - 22,197 / 0.54
   * - Core width
     - 248.400 um
     - sqrt(1.5 x 41,106) = 248.31, up to 575 steps of 0.432 um
   * - Core height
     - 166.320 um
     - 41,106 / 248.31 = 165.54, up to 77 steps of 2.16 um
   * - Core
     - 41,314 um\ :sup:`2`
     - 53.7% starting utilization, 53.9% with the spare cells
   * - Die
     - 252.720 x 170.640 um
     - Core margin of 2.16 um on each side, 43,124 um\ :sup:`2`

The height step of 2.16 um is a whole number of rows (0.27 um) and of M4 tracks (0.048 um), so that macros flush
with the north edge keep their pins on track. The width step of 0.432 um is eight placement sites and nine M5
tracks. The level's settings fix this outline, and later netlists of the derivative keep it. The plan's die of
about 258 x 173 um rested on its cell estimate.

The floorplan check (rule ``utilization_start``) and the own utilization check accept a starting utilization from
the level's ``UTILIZATION_START_LOWEST`` to 55%. The six-term block's floor of 52.5% would pass ``pimc8`` without a
whole unit. It starts at 53.92% ((8,086 + 77.9 + 14,111.3) / 41,313.9 um\ :sup:`2`), and would start at 53.39%
without its cancellation unit (217.7 um\ :sup:`2`, 0.53% of the core) and at 52.86% without its sequencer
(436.5 um\ :sup:`2`). ``flow/levels/pimc8.tcl`` therefore sets 53.5% (finding D5). The floorplan check's
self-test removes the weight unit's cells (50.9% at the start), and no case removes the cancellation unit alone.

Floorplan
---------

North macro row
~~~~~~~~~~~~~~~

Eight 256x128 macros are 133.76 um wide, and the six-term row form, with a 25 um channel at every pin edge and
the two outer ones included, would need 8 x 16.72 + 5 x 25 = 259 um. Two bands of 84 um macros do not fit a core
166.32 um high at all. The derivative therefore has one north row, flush with the north core edge, with the end
macros backed onto the west and east core edges (finding D2). Pins are on one vertical edge of each macro, west in
R0 and east in MY. From the west the row is bw0 MY, bw1 R0, bw2 MY, bw3 R0, ws0 MY, ws1 R0, ws2 MY and ws3 R0, so
four channels serve all eight pin edges, each between two macros whose pin edges face each other::

   bw0 | C1 | bw1 bw2 | C2 | bw3 ws0 | C3 | ws1 ws2 | C4 | ws3

The basis window is in the west half and the weight store in the east half, with the mixed pair bw3 and ws0
back to back in the middle of the core (their shared edge at x 126.352 um). No macro is turned by 90 degrees.

The channels share what the macros leave: (248.4 - 8 x 16.72) / 4 = 28.66 um. The floorplan puts bw0 on the west
core edge and rounds the west edge of each macro after a channel, and of ws3, to the 0.048 um grid. The other macro
of each back-to-back pair follows its partner at 16.72 um, which is not a whole number of grid steps, so bw2, ws0
and ws2 stand off that grid. ws3 is rounded down, so it stands 0.032 um inside the east core edge, and the channels
are 28.652 um on average, from 28.62 to 28.67 um each. Positions are from the die's lower left corner (``make
floorplan LEVEL=pimc8``, ``2_floorplan.def``).

.. list-table::
   :header-rows: 1
   :widths: 12 30 20 16 22

   * - Channel
     - Between
     - x (um)
     - Width (um)
     - Macro pins
   * - C1
     - bw0 (pins east), bw1 (pins west)
     - 18.880 to 47.520
     - 28.640
     - 534
   * - C2
     - bw2, bw3
     - 80.960 to 109.632
     - 28.672
     - 534
   * - C3
     - ws0, ws1
     - 143.072 to 171.744
     - 28.672
     - 534
   * - C4
     - ws2, ws3
     - 205.184 to 233.808
     - 28.624
     - 534

Each channel carries 2 x 267 = 534 macro pins, as the two inner channels of the six-term block do, and is 3.6 um
wider than their 25.02 um. The six-term block's outer channels are 40.85 and 40.77 um wide with 267 pins each,
and the derivative has none. Spare groups keep 8 um from each pin edge, which leaves a band of about 12.6 um in
the middle of each channel (9.0 um between the six-term pairs). The basis generator works in C1 and C2 and the
weight unit in C3 and C4, as in the six-term block.

Other macros
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 26 24 26

   * - Macro
     - x (um)
     - y (um)
     - Rule
   * - North row
     - 2.160 to 250.528
     - 84.480 to 168.480
     - Flush with the north edge, as above
   * - Uplink delay
     - 233.840 to 250.560
     - 2.160 to 44.160
     - Flush with the south and east edges, pins west
   * - Spectra
     - 182.256 to 215.506
     - 2.160 to 48.960
     - Flush with the south edge under the east weight pair, pins west toward the weight unit, about 18.3 um
       west of the uplink delay so that the rows between them keep their taps
   * - Delay lines 128, 64, 32
     - 94.944, 123.312, 151.680 (west edges)
     - Tops at about 59.5
     - In a row in the middle of the core, 20 um apart, pins west

The spectra macro and the delay lines are rounded down to the 0.048 um grid. The uplink delay macro is flush with
the east core edge instead, so it stands off that grid at x 233.840 um, as the six-term block's does at 217.424 um.

The downlink port and the basis generator are in the west, the weight unit and cancellation in the east, the
engine between them, and the TAP and MBIST controller by the south edge, as in the six-term block.

Pin plan
~~~~~~~~

The groups, their order, layers and pitch are the six-term block's (specification, "Pin plan"). Only their
places follow the new outline and the end macros.

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 26 44

   * - Edge
     - Group
     - Layer
     - Span (um)
     - Position
   * - West
     - Downlink
     - M4
     - y 73.836 to 80.172
     - Below the end macro bw0, ending two halos (4.32 um) under the north row
   * - East
     - Uplink in
     - M4
     - y 48.492 to 51.660
     - Below ws3, starting two halos above the uplink delay macro
   * - East
     - Uplink out
     - M4
     - y 53.676 to 56.844
     - 2 um north of the uplink input
   * - South
     - Scan
     - M5
     - x 8.940 to 243.804
     - Pair i about x = 2.16 + 15.525 (i + 0.5), in 1 um west and out 1 um east
   * - South
     - Test controls
     - M5
     - x 124.188 to 124.380
     - Ends 2 um west of ``clk``
   * - South
     - Clock
     - M5
     - x 126.348
     - The middle of the core
   * - South
     - TAP
     - M5
     - x 128.364 to 128.748
     - Starts 2 um east of ``clk``

The test controls, the clock and the TAP share the 13.5 um gap between the scan pairs of chains 7 and 8. The
spans are those of the floorplan run above, and the floorplan check holds them.

Power
-----

The grid is the six-term block's, layer for layer, with the same widths and pitches (run record "Power grid
sizing by IR estimate"). Full load is the derivative's own workload: eight terms adapting and both streams at
line rate. Each 256x128 and 64x256 macro counts at 2.5 mW at least and each smaller one at 1.5 mW, as the
specification gives, so the macro floor rises from 23.5 to 28.5 mW. The bar is 2.4% per rail at that workload's
power, the specification's 3% at 1.25 times full load.

The bump array at 50 um from the block's lower left corner puts 15 sites on the die, five columns and three rows,
as on the six-term die (8 on ``VDD`` and 7 on ``VSS``). Each bump therefore feeds 14% more area and a larger load,
and the north edge of the die lies 45.6 um beyond the last bump row (34.8 um at six terms), over the north macro
row. We keep the six-term budget by layer:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Part of the path
     - Budget
     - Layers
   * - Bumps through the M9 and M8 straps to M7
     - 1.0%
     - M9, M8, V8, V7
   * - M7 down to M2
     - 0.9%
     - M7 to M5, V6 to V2
   * - Rails and their vias
     - 0.5%
     - M2, M1, V1
   * - Total
     - 2.4%
     -

The grid is checked by an IR estimate on the placed floorplan before routing (``make ir-estimate LEVEL=pimc8``),
with the method of the six-term block: typical corner, an input activity of 0.2 and a default activity of 0.15
until the netlist's workload activity exists, each macro at the larger of its Liberty power and its figure, each
clock gate's switching power spread over its sinks, and the bumps as 16 um pads on M9. The figure and any change
of the grid stand in the derivative's run record. A change goes into the level's own settings, so that the
six-term layout rebuilds unchanged. Sign-off's ``ir`` check on the routed block is the measure.

Test
----

The 9,402 scan flops are 9,368 on ``clk`` and 34 on ``tck``. As 10 x 588 + 6 x 587 they fill the 16 chains within
one flop of each other, stitched in placement order. The first placement (``make place
LEVEL=pimc8``) gave chains of 587 to 588 flops with one lockup latch, where chain 8 passes from the ``clk`` tree to
its 34 ``tck`` registers, and put the stitching at about 2.45% of the signal wirelength, under 3%. The spare flops
join no chain.

The stitching leaves each chain's last flop to placement. In the first layout chain 8 ends on the done
synchroniser's second stage (``u_core.u_mbist_done_sync.sync_stage_q[1]``), not on a TAP data register as in the
six-term block. That is a legal chain end, so the stitching stays as it is, and the two crossing entries of
``signoff/pimc8.toml`` for the path from ``tck`` to ``scan_out[8]`` name that synchroniser (finding D6).

A pattern loads and unloads in 588 shift cycles (555 at six terms), and a chain of 587 takes one padding bit
first. The scan protocol is otherwise the specification's. MBIST covers all 13 macros within 50,000 cycles ("MBIST
and TAP").

Spare cells and revision ties
-----------------------------

Spare groups and revision ties follow the specification's "Revision D: revision value and spare cells": the same
group of 12 cells, the 25 um reach, the 8 um strip along every macro pin edge, and one row of four tie pairs 8 um
north of the TAP pins. Only the grid and the tie row's place are the derivative's own.

The spare tiles are about the six-term tile (23.2 x 22.2 um). Eleven columns, the nearest count, left a row site in
channel C2 26.3 um from its nearest group in a floorplan run, so the grid has 12 columns and 8 rows, tiles of
20.70 x 20.79 um. The floorplan sets the group count. It placed 60 groups (720 cells, 77.9 um\ :sup:`2`), left 36
tiles without a free place under the north row and the south macros, and reached every row site within 22.4 um
(``make floorplan LEVEL=pimc8``, FLW-0026 to FLW-0028).

The eight tie cells stand at x 127.926 to 129.222 um in the row at y 8.100 um, above the TAP pins, with bit 0 on its
tie-high cell and bits 1 to 3 on their tie-low cells for revision 1, and bits 0 and 1 on their tie-high cells for
revision 3.

Each bit's V1 via must be able to move from one cell's pin to the other's in a straight line. Release 2.3 found
that bit 2 of the six-term block would need a drawn jog, because its via sat on the M2 track at y 0.225 um in the
row (8.325 um), which crosses the tie-high output pin but not the tie-low one. In the kit's LEF the TIEHIx1 output
is an M1 bar at x 0.126 to 0.144 um and y 0.070 to 0.243 um, and the TIELOx1 output a bar at x 0.126 to 0.144 um
and y 0.027 to 0.200 um. Abutted side by side in one row, the two bars are 0.162 um apart and overlap in y from
0.070 to 0.200 um, which holds the M2 tracks at 0.081, 0.117, 0.153 and 0.189 um. The tracks at 0.045 and
0.225 um cross only one of them. In a flipped row the bars trade places and the overlap stays.

The derivative's floorplan therefore blocks M2 on those two tracks over the whole tie row (x 127.926 to 129.222 um,
y 8.145 and 8.325 um). The guard limits only the via's track. Each output pin also has a tab on a track that both
bars cross (TIELOx1 at x 0.067 to 0.144 um and y 0.182 to 0.200 um on the 0.189 um track, TIEHIx1 at x 0.067 to
0.144 um and y 0.070 to 0.088 um on the 0.081 um track), and a V1 via on a tab off the bar, moved 0.162 um, lands
beside the other pin's bar and not on it (finding D7). The router takes a tab where it is open and the bar is not.
In a trial detailed route on the global routes of the layout at commit aea8378, with V1 blocked over the four
loaded bars, all four vias went onto their tabs with no router violation.

The floorplan therefore also blocks V1 over each tie pin's M1 beside its bar. The boxes are taken from the placed
pins' shapes, two for each cell (the tab, and a short end piece that lies on a guarded track already), 16 in all
(FLW-0038). A via then reaches the pin only on its bar, and stays off the tab's own track there too, because a cut
on the bar at that height would abut the box. The first layout built with the blockage (``make gds LEVEL=pimc8``)
routed with no router violation. Its four vias sit on the bars, on the tracks at 0.189 um (bit 0), 0.153 um (bits 1
and 3) and 0.117 um (bit 2). Only the three tie-low nets were routed differently from the layout at commit aea8378,
and the final setup and hold slacks of the flow stayed at +25.8 and +8.4 ps.

The floorplan check's rule ``revision_via`` holds the move on the final layout: each bit's V1 via, moved 0.162 um
toward the other cell, must lie inside that cell's output pin in x and y. A via counts as on its pin where its cut
touches the pin's M1 at all. A cut on a tab's track sticks out of the tab by 2 nm, so such a via lies inside no
single shape of the pin and is still held to the move. The self-test case ``final_via_tab`` moves bit 0's final via
and the end of its M2 wire onto the pin's tab, and the check fails on ``revision_via`` and no other rule. The check
does not look for the V1 blockage itself, so a layout built without it is held by ``revision_via`` alone.

Constraints and flow
--------------------

The six-term block's SDC of each mode serves ``pimc8`` unchanged, because it names ports, clocks and library cells
only. One flow builds either level: ``LEVEL=pimc8`` builds the derivative into ``build/pimc8/`` from the same
sources, constraints and scripts, and the level's own outline, north row, spare grid and revision tie settings stand
in ``flow/levels/pimc8.tcl``. A script change for the derivative must leave the six-term layout as it builds now.
The sign-off configuration is ``signoff/pimc8.toml`` with its own locked limits, which hold the outline from the
derivative's RTL freeze as a goal and a ceiling of 105,000 cells. ``make handoff LEVEL=pimc8`` writes the
six-term block's set of hand-off views under the cell name ``pimc8``, with an MBIST description and a revision tie
list of its own, and the integration notes describe them.

The port registers of the east edge are placed beside their pins as at six terms, and the port path floors of
``pimc8`` stand in ``flow/levels/pimc8.tcl``: the worst setup slack of each edge and direction at SS in func and
capture within 10 ps of release 3.0's, the derivative's first (west +89.5 and +357.9 ps, east +79.5 and +145.7,
south +302.7 and +183.5, inputs then outputs), and the east input at +60 ps or more, so 79.5, 347.9, 69.5, 135.7,
292.7 and 173.5 ps. The six-term block's floors, from release 2.1, would have put release 3.0's west input
(+89.5 ps) 37 ps under its floor.

Verification
------------

- The bench runs at eight terms with its constants derived from the term count (slot length, macro count, fault
  list in fail-bit order, part number), and at six terms as before (finding D3). The lag runs are made at 24 and
  25 samples of lag, and the fault runs on each of the 13 macros. No slot start depends on the slot length, so
  ``test=config`` ends with a read of BLOCK_CYCLES 5 cycles after T_SLOT has passed from slot 0's start, which
  fails at either size with a slot 512 cycles short.
- IDCODE 0x35038001 and VERSION 0x00030008 are read on the final netlist of ``pimc8``, with MBIST passing on all
  13 macros.
- CI compares each level's synthesised netlist's hash with the released one's (``make release-netlist``), and its
  self-test sees the comparison fail on a netlist changed in one word (``make release-netlist-selftest``, finding
  D1).
- The floorplan check runs on the placed and final layouts of ``pimc8``: north row and channels, pin plan, chains,
  starting utilization of at least 53.5%, spare grid, tie pairs, the M2 blockage over them and, on the final
  layout, each revision via's straight move onto the other pin, also from a tab, and every east-edge port
  register within 15 um of its pin.
- ``make revision-change LEVEL=pimc8`` moves all four revision bits on the synthesised netlist and proves it equal
  to the RTL with the value 14 and different from the RTL with 1. CI runs ``make revision-change-placed
  LEVEL=pimc8``, which proves the same change on the placed netlist equal to the synthesised one's (finding D8).
- CI runs each level's bench, synthesis, global placement, early check and proof as parallel make jobs with the
  threads split, within about 20 minutes in all (finding D4).

The figures in this document come from the runs named beside them. The timing, routing, IR and sign-off results
of the derivative's layout stand in its run records.

RTL freeze
----------

The first full pass of ``pimc8`` (scan, clock tree, routing, GDS and the whole sign-off in every mode) called for no
RTL change. No fault was found that only eight terms reach, and no path that eight terms create is long: the
worst setup paths at placement and sign-off are the transform engine's twiddle multipliers, as at six terms. The
derivative's RTL is therefore frozen as it stands at commit d68d66e, where ``rtl/pimc8.sv`` and the parameters of
``pimc``, ``pimc_tap`` and ``pimc_revision`` came in, together with the outline:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Core
     - 248.400 x 166.320 um, 41,313.89 um\ :sup:`2`
   * - Die
     - 252.720 x 170.640 um, 43,124.14 um\ :sup:`2`
   * - Sign-off goal
     - ``die_area_um2`` at most 43,125

