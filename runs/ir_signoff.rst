IR drop at the specification's macro power
==========================================

The first sign-off took each SRAM macro at its Liberty power in the workload run. Those views are
typical-only, and six of the eight large macros draw well under a milliwatt there, while the specification
takes 2.5 mW for each 256x128 or 64x256 macro and 1.5 mW for each smaller one in the IR analysis. We now add the
difference to each macro master under ``power.macro_mw`` in the sign-off configuration, so that every instance
counts at least at the specification's figure.

Macro power
-----------

Liberty power per instance, from ``power/instances.tsv`` of the whole run on commit 3293331 (workload run, TT):

==================  =========  ====================  ==============  ==================
master              instances  Liberty (mW)          specification   added per instance
==================  =========  ====================  ==============  ==================
fakeram_256x128     6          0.343 to 0.467        2.5 mW          2.158 mW
fakeram7_64x256     1          0.829                 2.5 mW          1.672 mW
fakeram_256x64      1          0.547                 1.5 mW          0.953 mW
fakeregfile_128x64  1          3.960                 1.5 mW          none
fakeregfile_64x64   1          3.959                 1.5 mW          none
fakeregfile_32x46   1          3.991                 1.5 mW          none
==================  =========  ====================  ==============  ==================

Each addition is the figure less the lowest Liberty power among that master's instances, so the busier weight
store instances count slightly above 2.5 mW. The register files already exceed 1.5 mW. In all 15.57 mW is
added.

Result
------

Both runs are on the same routed layout (commit 3293331). The second is
``signoff run signoff/pimc.toml --only power,ir -j 4`` on commit 0cfdf9f, which adds only the macro figures::

   PASS  power        4 of 4 items passed, 284 s
   PASS  ir           2 of 2 items passed, 460 s
   drop/VDD  1.2663 % (at most 2.4), 8.86 mV at clkbuf_0__010143_ (104.004, 52.65)
   drop/VSS  1.0263 % (at most 2.4), 7.18 mV at clkbuf_0__010143_ (104.004, 52.38)

===============================  ===================  ======================
figure                           Liberty macro power  specification's power
===============================  ===================  ======================
total power (workload, TT)       38.6 mW              54.18 mW
macro power                      15.7 mW              31.28 mW
VDD drop                         1.23 % (8.61 mV)     1.27 % (8.86 mV)
VSS drop                         0.99 % (6.96 mV)     1.03 % (7.18 mV)
margin to 2.4 %                  1.17 points          1.13 points
VDD drop at 1.25 x this power    1.54 %               1.58 % (limit 3 %)
===============================  ===================  ======================

The drop barely moves although the power grows by 40%. The added power sits in the macros, whose M4 supply
pins are joined by the macro grid's M5 pairs at 1.08 um pitch, so their current reaches the M6 to M9 mesh in a
short path. The worst pins on both rails are the same in both runs: the clock root buffer
``clkbuf_0__010143_`` and the fill and end cells beside it, in the rows at x = 103 to 105 um, y = 52.4 to
52.7 um, on M1, where the rows end at a macro's edge. There the M1 and M2 rails reach the M5 straps on one side
only, and the root buffer draws the largest switching current of any cell. With 1.13 points left we change no
strap. Should the drop grow, the fix is local (the root buffer a few rows away from the macro edge, or an M5
strap pair at the row ends), not more straps everywhere.

Not run
-------

The drop is static, at the workload's average power, from a simulation without cell delays, so glitch power
is left out. The macro figures are the specification's estimates, and the register files' Liberty power
(typical-only) is taken as it is.
