Hand-off views
==============

Chip integration places eight ``pimc`` blocks on the front-end chip. It routes to them by their LEF abstract, times
them by their Liberty models and constraints, and tests them through the scan description. ``make handoff``
writes these views into ``build/handoff/`` from the final database, and checks each one on the way. The figures
below come from the routed block that passed sign-off at commit 3293331, built with the scripts of commit 7116af4
(the pin table's layout is that of 2213c5d):

.. code-block:: text

   make handoff PNR_DIR=COPY HANDOFF_DIR=OUT -o COPY/6_final.odb -o COPY/final.def -o COPY/final.gds
   make handoff-compare PNR_DIR=COPY HANDOFF_DIR=OUT -o COPY/6_final.odb -o COPY/final.def -o COPY/final.gds

``COPY`` holds a copy of that run's ``build/pnr``. The ``-o`` options keep make from rebuilding the layout, whose
scripts are newer than the copy.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - files
     - written by
     - checked in ``make handoff``
   * - GDS, DEF
     - ``pimc.gds``, ``pimc.def``
     - copies of ``final.gds`` and ``final.def``
     - none
   * - netlist
     - ``pimc.v``, ``pimc_pg.v`` (with supplies)
     - ``flow/handoff_netlist.tcl``
     - none; ``pimc.v`` equals ``final.v``
   * - abstract
     - ``pimc.lef``
     - ``flow/handoff_lef.tcl``
     - read back with the technology LEF, pins against the DEF
   * - parasitics
     - ``pimc_SS.spef``, ``_TT``, ``_FF``
     - ``flow/handoff_spef.tcl``
     - none
   * - constraints
     - ``pimc_func.sdc``, ``_shift``, ``_capture``
     - ``flow/handoff_sdc.tcl``
     - read back in a fresh session, same worst slacks
   * - timing models
     - ``pimc_SS.lib``, ``_TT``, ``_FF``
     - ``flow/handoff_liberty.tcl``
     - against flat timing by ``make handoff-compare``
   * - pin order
     - ``pimc_pins.csv``, ``pins.rst``
     - ``scripts/handoff/pin_order.py``
     - none
   * - scan chains
     - ``pimc_scan.def``, ``pimc_scan_cells.csv``
     - ``flow/handoff_scan.tcl``
     - against the netlist and the shift check's description

The abstract, the three models, the pin order and ``pins.rst`` are committed under ``handoff/``. The scan
description (584 kB of DEF and 676 kB of CSV) is over the 300 kB that we commit, so it stays in the build.

Two builds into separate folders gave equal files, except the ``*DATE`` line of the SPEF. A whole ``make handoff``
took 60 to 83 s with four threads, ``make handoff-compare`` 8 s for the three corners.

Parasitics
----------

The place-and-route tool's own extraction gave 10.6% more capacitance than sign-off's on the same layout (63.40
against 57.33 pF over 64,145 nets). We therefore extract as sign-off does: OpenROAD reads the final DEF, sets the
cut resistances that sign-off sets (V1 to V3 17.2 ohm, V4 and V5 11.8, V6 and V7 8.2, V8 and V9 6.3) and extracts
with the platform's rules. The result equals sign-off's ``parasitics/SS.spef`` of the 3293331 run line for line,
but for ``*DATE``. ASAP7 has one set of extraction rules, which sign-off uses for SS, TT and FF, so the TT and FF
files are copies of the SS file.

Abstract
--------

The abstract keeps the size and pins of the tool's abstract, and VDD and VSS as pins on their 45 and 46 M9
straps. Every routing layer below M9 is blocked over the die. That is M1 to M7 for the signals and also M8,
whose straps would otherwise meet the chip's. Read back with the technology LEF in a fresh session:

.. code-block:: text

   HANDOFF lef PASS 178 pins equal to the DEF's, 0 different; blocked M1 M2 M3 M4 M5 M6 M7 M8

All 178 pins (176 signals, VDD and VSS) have the same layer and rectangles as in the final DEF.

Timing models against flat timing
---------------------------------

Each model is written in a session of its own at one corner, from ``pimc_func.sdc`` without its driving cells.
``scripts/handoff/compare_liberty.py`` times the routed block flat in the same tool at the same corner, with the
same SPEF and constraints, but with every port delay set to zero against its clock. It then reads each figure in
the model's terms. An input's setup is its data arrival plus the register's setup less the capture clock's
latency, and its hold the reverse. An output's delay counts from the launching edge at the clock port. The model
is read at an ideal clock and input slew, and at the constraints' 5 fF load. Its delay arcs get the constraints'
5% derates, as a chip timer puts them on the model. The setup and hold arcs already hold them.

.. list-table::
   :header-rows: 1

   * - figure
     - ports
     - SS, largest model - flat
     - TT
     - FF
   * - setup against ``clk`` or ``tck``
     - 117
     - -0.01 ps (``ul_in_tdata[14]``)
     - -0.01 ps (``dl_tdata[46]``)
     - +0.00 ps (``dl_tdata[41]``)
   * - hold against ``clk`` or ``tck``
     - 117
     - -0.00 ps (``dl_tvalid``)
     - +0.00 ps (``tdi``)
     - -0.00 ps (``ul_in_tdata[4]``)
   * - clock to output, late
     - 52
     - -0.58 ps (``ul_out_tuser``)
     - +0.44 ps (``scan_out[4]``)
     - +0.28 ps (``scan_out[0]``)
   * - clock to output, early
     - 52
     - -0.66 ps (``ul_out_tdata[7]``)
     - -0.44 ps (``ul_out_tdata[7]``)
     - -0.39 ps (``scan_out[15]``)
   * - ``clk`` and ``tck`` pin capacitance
     - 2
     - 0.00 fF (11.11 and 8.35 fF)
     - 0.00 fF
     - 0.00 fF

.. code-block:: text

   rising_edge            51 ports, largest difference -0.58 ps at ul_out_tuser (flat 353.87, model 353.29)
   rising_edge:early      51 ports, largest difference -0.66 ps at ul_out_tdata[7] (flat 292.72, model 292.06)
   HANDOFF liberty_SS PASS 340 figures of 171 ports compared, largest arc difference -0.66 ps at ul_out_tdata[7] rising_edge:early
   HANDOFF liberty_FF PASS 340 figures of 171 ports compared, largest arc difference -0.39 ps at scan_out[15] rising_edge:early

The check fails on a difference over 1 ps or 1%. The clock-to-output rows count ``tdo`` (against the falling
edge of ``tck``) with the 51 outputs on ``clk``.

The first comparison read the output tables at the 5 fF load alone. It found the models up to 58 ps fast at the
east outputs (``ul_out_tdata[15]``: 314.3 against 372.1 ps). The model states the block's own wire to an output
pin as the pin's capacitance (17.55 fF at ``ul_out_tdata[15]``, 0.20 fF at ``dl_tready``) and indexes its tables
by the whole net. Read at the 5 fF load plus that capacitance, the models agree as above. A chip timer must add
an output pin's own capacitance to its net, as OpenSTA does. Otherwise it reads these outputs too early.

Constraints
-----------

Each mode's SDC is written on the final database with the built tree and the routed parasitics, so that port
budgets count from a reference register near the mean clock arrival. It is then read back in a fresh session at
both corners. No message came from the reads, and the worst setup and hold slack of each of the six scenes equals
the writing session's:

.. code-block:: text

   [INFO FLW-0112] constraints of modes func shift capture read back clean; worst slacks of 6 scenes as written

OpenSTA, given the hand-off netlist, SPEF and SS libraries, read each file with no message about it. It gave func
setup +40.78 ps and hold +26.73 ps at SS, which are sign-off's func SS figures of the 3293331 run (40.779 and
26.732 ps). Shift gave +824.73 ps setup, since ``tck`` runs at 10 ns in shift from commit 3c6afcf on.

The writing session holds both corners in one session and reads hold in shift and capture at FF as -6.08 ps. That
is not a sign-off figure: the same capture file alone at FF gives +10.02 ps, as sign-off's +10.0.

Scan chains and pin order
-------------------------

The chains are traced through the final database from each ``scan_in`` to its ``scan_out``, through the buffers
and inverters that repair put on the links:

.. code-block:: text

   HANDOFF scan PASS 16 chains of 554 to 555 flops and 1 lockup latch agree with the netlist and the layout's description

Every chain equals, cell by cell, the chain that the own shift check traces in ``pimc.v`` and the description
that it simulates (``scan_chains.json`` of the placement). The lockup latch ``scan_lockup_8_0`` stands in chain 8
between ``u_line32.bist_fail`` on ``clk`` and the TAP's data registers on ``tck``. Chains 4 and 10 hold 555 flops
and shift out inverted; the rest hold 554.

The pin order lists 176 signal pins: 67 on the west edge and 68 on the east edge, on M4, and 41 on the south
edge, on M5. Budgets are the func constraints' external delays: 40% of ``clk`` on the west edge and at the scan
and test ports, 65% on the east edge and 40% of ``tck`` at the TAP. The shift and capture files give every port
the same share of their own period.

Bad inputs
----------

``make handoff-selftest`` runs each check on a bad input: a scan description with two flops of chain 3 swapped,
an abstract with ``scan_in[3]`` moved by 0.096 um, a model output 23 ps faster than its flat figure, and
constraints that source a file and name a missing port. All four fail for the planted cause.

With the six ``[[rebuilt]]`` entries in a temporary copy of the configuration, ``signoff run --only rebuilt``
passed six of six between the committed views and a second build.

On the signed-off layout
------------------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 0462f66 built the layout again (with
``tck`` at 10 ns in shift, so its repair differs from 3293331's) and then ``make handoff``. The built abstract,
models and pin order equal the committed ones (sign-off's ``rebuilt``, 6 of 6), and the layout and models equal
those of a second clean build of commit ada6d68 byte for byte. ``make handoff-compare`` on that build:

.. code-block:: text

   HANDOFF lef PASS 178 pins equal to the DEF's, 0 different; blocked M1 M2 M3 M4 M5 M6 M7 M8
   [INFO FLW-0112] constraints of modes func shift capture read back clean; worst slacks of 6 scenes as written
   HANDOFF liberty_SS PASS 340 figures of 171 ports compared, largest arc difference -0.52 ps at ul_out_tdata[12] rising_edge
   HANDOFF liberty_TT PASS 340 figures of 171 ports compared, largest arc difference +0.43 ps at scan_out[4] rising_edge
   HANDOFF liberty_FF PASS 340 figures of 171 ports compared, largest arc difference +0.29 ps at scan_out[0] rising_edge

Setup and hold of the inputs agree within 0.01 ps at every corner, and the clock pin loads exactly.

Models of every mode (release 1.1)
----------------------------------

Release 1.1 adds models of the shift and capture modes beside the func ones, nine files named
``pimc_MODE_CORNER.lib``. Each is written in a session of its own, with only its corner's libraries loaded, from
its mode's written SDC less the driving cells, and ``make handoff-compare`` compares each with flat timing of its
own mode. Two changes to the comparison came with them. The flat side now reads the capture edge from the timer's
path end and ties an input to its capturing clock and an output to its launching clock: ``scan_en`` reaches the
TAP's data registers on ``tck``, whose setup (92 ps) exceeds that tree's latency (41 ps), and ``scan_out[8]``
leaves from ``tck`` in shift. And a model arc without a flat path now fails where the port has a budget, where
before it was only listed. The comparison was seen to fail on four bad inputs: the shift model against the
capture constraints, the capture model against the shift constraints, the shift model under the capture name,
and a copy of the shift model with its ``scan_en`` hold tables raised by 5 ps.

On the layout of release 1.1, built by ``make signoff`` on a clean checkout of commit ae5f47c, then ``make handoff-compare``:

.. code-block:: text

   HANDOFF liberty_func_SS PASS 340 figures of 171 ports compared, largest arc difference -0.75 ps at ul_out_tdata[5] rising_edge:early
   HANDOFF liberty_func_TT PASS 340 figures of 171 ports compared, largest arc difference -0.59 ps at ul_out_tdata[5] rising_edge:early
   HANDOFF liberty_func_FF PASS 340 figures of 171 ports compared, largest arc difference -0.34 ps at scan_out[15] rising_edge:early
   HANDOFF liberty_shift_SS PASS 346 figures of 173 ports compared, largest arc difference -0.75 ps at ul_out_tdata[5] rising_edge:early
   HANDOFF liberty_shift_TT PASS 346 figures of 173 ports compared, largest arc difference -0.59 ps at ul_out_tdata[5] rising_edge:early
   HANDOFF liberty_shift_FF PASS 346 figures of 173 ports compared, largest arc difference -0.34 ps at scan_out[15] rising_edge:early
   HANDOFF liberty_capture_SS PASS 340 figures of 171 ports compared, largest arc difference -0.75 ps at ul_out_tdata[5] rising_edge:early
   HANDOFF liberty_capture_TT PASS 340 figures of 171 ports compared, largest arc difference -0.59 ps at ul_out_tdata[5] rising_edge:early
   HANDOFF liberty_capture_FF PASS 340 figures of 171 ports compared, largest arc difference -0.34 ps at scan_out[15] rising_edge:early

Setup and hold of the inputs agree within 0.01 ps in every mode and at every corner. The shift models carry
setup and hold arcs for ``scan_en`` against ``clk`` and against ``tck``, the scan inputs against ``clk`` and
``scan_out[8]`` against ``tck``. ``test_mode`` has no arc in any mode, since every mode holds it by case analysis.
The capture models differ from the func ones only in the ``rst_n`` arc. A model takes 4 s to write.

Not compared
------------

- Model arcs without a flat figure: the clock tree paths, minimum pulse width and period of ``clk`` and ``tck``,
  the ``rst_n`` and ``trst_n`` arcs (bounded by a maximum delay, not a budget) and the falling-edge setup of
  ``trst_n``.
- The models at other table points than an ideal slew and the 5 fF load. The flat side runs in the same timer
  as the model; sign-off's timer was checked only through the constraints above.
- The model leaves out exceptions with ``-to`` or ``-through`` (the timer says so), that is the bounds between
  ``clk`` and ``tck``. Paths across the two clocks may therefore read too tight at the chip.
- The arc of ``scan_out[8]`` against ``tck`` in func and capture. The constraints time that port against
  ``clk``, and its path from ``tck`` falls under the exception between the two clocks.
- The abstract was compared with the DEF, not with the GDS. ``pimc_pg.v`` was not put through LVS, and the
  netlists were not simulated here (``pimc.v`` equals the ``final.v`` that the own checks simulate).

Release 1.2
-----------

``handoff/`` now holds the views of the ECO'd block, built by ``make functional-eco-handoff`` from its final
database. Release 1.1's views moved to ``handoff/release_1_1/``, where the base configuration holds ``make
handoff``'s views of the base layout equal to them. Against release 1.1, the LEF, the pin order and the pin table
are equal byte for byte (``cmp`` found no difference). The nine models change in the ``tck`` arcs: the minimum
period of ``tck`` rises from 771.7 to 1,312.9 ps at SS in func, because the new half-cycle paths count twice, and
the shift models gain the start bit's falling-edge setup and hold arcs of ``scan_en``.

The comparison with flat timing first failed on the ECO's shift models. The flat side took each input's worst
path to a clock, which for ``scan_en`` against ``tck`` was the start bit's falling-edge check in setup and a
rising-edge flop's in hold, so two model arcs had no flat figure. It also kept the 50 ps of ``tck`` lag that the
shift constraints add between the two clocks, which the model leaves to the chip's own clock skew (50.00 ps at
``scan_en`` hold against ``tck``). The flat side now takes each edge of each clock apart, places a hold check from
the required time, since the timer times the start bit's hold from the next launching edge, and takes uncertainty
between two clocks off as it does a clock's own. ``make handoff-compare`` and ``make
functional-eco-handoff-compare`` then gave:

.. code-block:: text

   release 1.1 (base layout)  all 9 PASS; shift models 346 figures of 173 ports, largest arc difference -0.75 ps
   release 1.2 (ECO layout)   all 9 PASS; shift models 348 figures of 173 ports, largest arc difference -0.75 ps
   HANDOFF liberty_shift_SS PASS 348 figures of 173 ports compared, largest arc difference -0.75 ps at ul_out_tdata[5] rising_edge:early

``make handoff-selftest`` still shows the checks failing on all 7 bad inputs. The hand-off's scan check also
compares each flop's clock and edge with the layout's scan description now. It failed on the ECO's first cell
list, which gave the start bit as rising, and passes since the list takes a falling-edge scan flop's edge from
its cell.

Release 2.0
-----------

``handoff/`` holds the views of revision B, built by ``make handoff`` from its final database, and the base
configuration holds them equal to the built ones. Release 1.1's and 1.2's views stay at their commits. The LEF,
the pin order and the pin table are equal byte for byte to both earlier releases' (``cmp`` found no difference).
``make handoff-compare`` on the layout of commit ed06559 gave:

.. code-block:: text

   HANDOFF liberty_func_SS PASS 340 figures of 171 ports compared, largest arc difference -0.65 ps at ul_out_tdata[6] rising_edge
   HANDOFF liberty_shift_SS PASS 346 figures of 173 ports compared, largest arc difference -0.65 ps at ul_out_tdata[6] rising_edge
   HANDOFF liberty_capture_FF PASS 340 figures of 171 ports compared, largest arc difference +0.41 ps at scan_out[13] rising_edge
   all 9 PASS

The shift models again have 346 figures, since the start bit's falling-edge arcs of ``scan_en`` are gone. The arcs
that changed against release 1.2, and why, are listed in the release record (``runs/release_2_0.rst``).

Release 2.1
-----------

``handoff/`` holds the views of revision C, built by ``make handoff`` from its final database, and ``[[rebuilt]]``
holds them equal to the built ones. The LEF, the pin order and the pin table are equal byte for byte to release
2.0's (``cmp`` found no difference). ``make handoff-compare`` on the layout of commit cc0dc95 first failed the SS
models of func and capture with 220 misses, all hold arcs of inputs read as falling-edge arcs: the comparison
took a hold check's capture edge from the required time rounded to the nearest half period, and the mean clock
insertion at SS is now 238 ps, over a quarter of the period. With the edge taken as the last one at least a
quarter period before the required time it gave:

.. code-block:: text

   HANDOFF liberty_func_SS PASS 340 figures of 171 ports compared, largest arc difference +0.44 ps at scan_out[5] rising_edge
   HANDOFF liberty_func_TT PASS 340 figures of 171 ports compared, largest arc difference +0.49 ps at scan_out[13] rising_edge
   HANDOFF liberty_shift_SS PASS 346 figures of 173 ports compared, largest arc difference +0.44 ps at scan_out[5] rising_edge
   all 9 PASS

The arcs that changed against release 2.0, and why, are listed in the release record (``runs/release_2_1.rst``).

Release 2.2
-----------

``handoff/`` holds the views of revision D, built by ``make handoff`` from the layout of commit d9e5a33, which the
clean checkout of 471b428 rebuilt equal (``rebuilt`` 13 of 13). The new view ``pimc_spares.csv`` lists the 648
spare cells and the 8 revision ties with their places and nets. The LEF, the pin order and the pin table are equal
byte for byte to release 2.1's (``cmp`` found no difference). Each model was written in a session of its own, with
one corner's libraries loaded, as before. ``make handoff-compare`` on that layout gave:

.. code-block:: text

   HANDOFF liberty_func_SS PASS 340 figures of 171 ports compared, largest arc difference -0.71 ps at ul_out_tdata[30] rising_edge
   HANDOFF liberty_shift_SS PASS 346 figures of 173 ports compared, largest arc difference +0.79 ps at scan_out[8] rising_edge
   HANDOFF liberty_capture_FF PASS 340 figures of 171 ports compared, largest arc difference +0.42 ps at scan_out[7] rising_edge
   all 9 PASS

The arcs that changed against release 2.1, and why, are listed in the release record (``runs/release_2_2.rst``).
