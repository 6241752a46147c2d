First synthesis of pimc8
========================

The eight-term derivative was synthesised from the RTL of d68d66e with the block's own script at the slow corner
(``make synth LEVEL=pimc8``, 12 s on four threads). The same run of the six-term block (``make synth``) gave
release 2.2's netlist byte for byte (sha256 c1e85202...), so the parameters that give ``pimc8`` its part number
and revision leave the six-term elaboration as it was.

.. code-block:: text

   [FLOW-040] 52402 cells, 9416 of them registers, area 21200.0; the clock of 941 ps is met with 1 ps to spare
   [FLOW-046] the latest path runs from u_core.u_basis.step[1]$_SDFFE_PP0P_/QN to u_core.u_basis.rotation_re[8]$_DFF_P_/D

Cells by unit
-------------

From the second run of each level, which keeps the modules apart (``build/*/synth/by_unit/units.txt``); its
totals count the macros and lie about 4,000 cells above the flat ones.

.. list-table::
   :header-rows: 1

   * - Unit
     - ``pimc``
     - ``pimc8``
   * - Transform engine
     - 25,825
     - 25,581
   * - Weight unit
     - 13,037
     - 13,170
   * - Basis generator
     - 7,378
     - 8,327
   * - Sequencer
     - 2,123
     - 2,344
   * - Cancellation
     - 1,207
     - 1,171
   * - Configuration and downlink port
     - 1,314
     - 1,504
   * - Memory wrappers and collars, MBIST, TAP and the rest
     - 3,628
     - 4,295
   * - Total
     - 54,512
     - 56,392
   * - Flat netlist, standard cells
     - 50,431
     - 52,389

The plan's estimate was about 58,000 cells, taking a pair of terms at about 8,000. The engine, the weight unit and
the spectra store serve every term in turn, so the further pair adds two macros with their collars, two products
and rotations in the basis program, two oscillators and two frequency registers: 1,958 standard cells (3.9%). The
SLVT share is 14.2% (7,422 cells), against 13.9% at six terms and the specification's 35%.

Outline
-------

The floorplan script counts every flop as its scan flop (``make floorplan LEVEL=pimc8``):

.. code-block:: text

   [INFO FLW-0010] standard cells after scan 8086 um2 (9402 scan flops), macros 14111 um2
   [INFO FLW-0014] utilization gives a core of 248.400 x 166.320 um; the fixed outline is 248.400 x 166.320 um, at 53.7%
   [INFO FLW-0013] core 248.400 x 166.320 um, die 252.720 x 170.640 um
   [INFO FLW-0018] north row channels 28.652 um wide

At 54% the 22,197 um2 of cells and macros need 41,106 um2 of core, which at 1.5 : 1 is 248.31 x 165.54 um. The
width rounds up to 575 steps of 0.432 um and the height to 77 steps of 2.16 um (a whole number of rows and of M4
tracks), so the core is 248.400 x 166.320 um and, with a margin of 2.16 um, the die 252.720 x 170.640 um
(43,124 um2). The eight 256x128 macros take 133.76 um of the width, which leaves four channels of 28.62 to 28.67 um
(D2). The outline is fixed in ``flow/levels/pimc8.tcl`` from here on, and was frozen with the RTL.
