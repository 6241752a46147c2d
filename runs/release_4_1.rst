Revision G, second layout: port registers and port paths
========================================================

Release 4.0's layouts of revision G and ``pimc8`` revision 3 met every sign-off bar but gave away two things that
the six-term block held before. The west output (``dl_tready``) and the east input (``ul_in_tvalid``) fell under
the project's own floors, and the new valid flop stood 110 um from its pin, beside the reset synchroniser. The RTL,
pins, LEF and outlines stay as they are, and both parts are laid out again with the port registers at their pins
and a sizing step that takes the port paths to their floors.

The fault
---------

Nothing in the flow held a port register at its pin, and nothing failed on a port path under its floor. We added
both checks first (commit 5ab0f65) and ran them on release 4.0's layouts (run 56, the same final DEFs as the
working build at ba516bd):

.. code-block:: text

   python3 scripts/check_floorplan.py <run 56>/final.def --level pimc
   port registers: 68 on the east edge, the farthest 110.0 um from its pin
   MISS port_register_reach/ul_in_tready: u_cancel.ready_q$_SDFFE_PP0P_ stands 85.9 um from its pin, more than 15 um
   MISS port_register_reach/ul_in_tvalid: u_cancel.in_valid_q$_DFF_P_ stands 84.8 um from its pin, more than 15 um
   MISS port_register_reach/ul_out_tdata[1]: u_cancel.ul_out_tdata_q[1]$_SDFF_PP0_ stands 84.4 um from its pin, ...
   MISS port_register_reach/ul_out_tvalid: u_cancel.ul_out_tvalid_q$_DFF_PP0_ stands 110.0 um from its pin, ...
   1574 passed, 37 failed                                  (pimc8: 1651 passed, 52 failed, up to 113.9 um)

   python3 scripts/reports/port_paths.py --top pimc --floors-of <run 56 table>
   PORTPATH FLOOR FAIL func SS west output +351.1 ps, floor +368.6 ps (u_dl_port.dl_tready$_SDFF_PP0_/QN to dl_tready)
   PORTPATH FLOOR FAIL func SS east input +57.9 ps, floor +60.0 ps (ul_in_tvalid to u_cancel.gap_q[2]$_SDFFE_PP0P_/D)
   PORTPATH FLOORS FAIL 4 under their floors               (pimc8: 2, the west output +347.3 against +347.9)

The placed layouts fail the floorplan rule the same way. Of the 68 east port registers of the six-term block, 37
stood 15.9 to 110.0 um from their pins, all 32 output data registers among them. The ``dl_tready`` register is an
x1 scan flop that the output sizing kept, since it sized no register, and the east input's five gates had slews
under the 50 ps at which that step looked, and it looked at outputs only.

The fix
-------

- Placement (``flow/place_port_registers.tcl``): the 68 registers that meet an east port through buffers and
  inverters alone are put on sites in three columns 1.5 to 10 um from the core edge, on every other row level
  with the pins, before global placement. They stay fixed while the placer runs, are released to the first
  legalization and fixed again after it.
- Clear arcs are timed in every layout stage, because the path from ``rst_n`` through the valid's clear now runs
  from the south edge to the east edge.
- The sizing step on the routed block becomes a port path sizing step (``flow/route_port_paths.tcl``): a port
  within 20 ps of its floor has every cell of its worst path sized, its register included, for up to four rounds.
- Global routing reads the constraints again on its routes, so that its repairs count the port budgets from a
  register near the routed tree's mean arrival.
- The input hold repair passes by the pins of dont_touch cells.

Trials
------

Run 61 covers the trial layouts in the working build at THREADS=8 that led to the fix. The port path figures are
``make port-paths`` on the router's parasitics (trials 1 and 2) or on ``signoff run --only slack``'s (trial 6).

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Trial
     - What it showed
   * - 1, port registers placed
     - Every east port register within 13.7 um of its pin, but the clear path took 490.0 ps at SS against 329
       (eleven small buffers that the flow never timed, since clear arcs were off), and ``pimc8``'s east input
       fell to +30.5 ps through two hold buffers.
   * - 2, clear arcs timed
     - Clear path +90.0 and +91.6 ps at SS. ``pimc8``'s east input +68.2 ps, 1.3 ps under its floor: the sizing
       step had sized one endpoint's path, and another endpoint was then worst.
   * - 3 and 4, rounds, and the parasitics read before the constraints in the sizing step
     - Read before the parasitics, the constraints put the six-term east input at +80 ps or more in the sizing
       step, where the report gave +68.4, so the step left it alone. With the order turned it sized it. Repair in
       the clock tree stage had moved ``pimc8``'s ``ready_q`` 28.6 um from its pin, which the floorplan check
       failed.
   * - 5, port registers fixed after legalization
     - Every register within 13.2 um. Global routing stopped on a hold buffer before a dont_touch port buffer in
       the six-term block, and ``pimc8``'s sign-off slack check missed hold by 3.6 ps at FF (``dl_tdata[15]`` to
       ``u_core.u_dl_port.beat[15]``, shift and capture).
   * - 6, constraints read again on the global routes
     - ``signoff run --only slack``: pimc setup +33.2 ps, hold +9.9 ps; ``pimc8`` +32.4 and +9.4 ps. Every floor
       met, the thinnest ``pimc8``'s west output at +348.4 ps against +347.9.

Runs
----

- Run 61, the trials above.
- Run 62, ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean checkout of 44dd4b5 beside the locked
  limits, in 120 minutes, exit 0. Its layouts reproduce trial 6 exactly (the same stage figures and slacks).
- Run 63, ``bash .ci/run`` on a clean clone of 44dd4b5 beside the locked limits: passed in 14 minutes, with the
  port path floors' self-test and the port register case of both floorplan self-tests.
- Runs 64 and 65, ``signoff run signoff/pimc.toml --release -j 7`` and the same for ``pimc8`` in the checkout of
  run 62 at bfee0f4, the release commit, whose design files are those of 44dd4b5, side by side with run 66 (53 and
  56 minutes):

  .. code-block:: text

     PASS  record       17 of 17 items passed
     SIGNOFF PASS pimc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     PASS  record       17 of 17 items passed
     SIGNOFF PASS pimc8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

- Run 66, ``bash .ci/run`` on a clean clone of bfee0f4 beside the locked limits: passed in 28 minutes, beside runs
  64 and 65 on the same machine.

Verdicts
--------

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record THREADS=8 (44dd4b5, beside the locked limits)

   pimc, signoff/pimc.toml:
   SIGNOFF PASS pimc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks 7 passed, 0 failed (mbist_netlist: 11 macros, done within 2954 core cycles, IDCODE 0x75043001)
   TAPPATHS PASS shift hold from the lockup latch into tck at FF 5093.5 ps, bar 1000 ps
   PORTPATH FLOOR PASS func SS west output +418.8 ps, floor +368.6 ps (u_dl_port.dl_tready$_SDFF_PP0_/QN to dl_tready)
   PORTPATH FLOOR PASS func SS east input +83.0 ps, floor +60.0 ps (ul_in_tvalid to u_cancel.gap_q[1]$_SDFFE_PP0P_/D)
   PORTPATH FLOOR PASS func SS rst_n clear +136.5 ps, floor +0.0 ps (rst_n to ul_out_tvalid)
   PORTPATH FLOORS PASS 0 under their floors
   port registers: 68 on the east edge, the farthest 13.2 um from its pin
   floorplan check on the final layout 1611 passed, 0 failed
   HANDOFF liberty_func_SS PASS 340 figures of 171 ports compared, largest arc difference +0.43 ps

   pimc8, signoff/pimc8.toml:
   SIGNOFF PASS pimc8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks 7 passed, 0 failed (mbist_netlist: 13 macros, done within 2827 core cycles, IDCODE 0x35038001)
   TAPPATHS PASS shift hold from the lockup latch into tck at FF 5071.5 ps, bar 1000 ps
   PORTPATH FLOOR PASS func SS west output +348.4 ps, floor +347.9 ps (u_core.u_dl_port.dl_tready$_SDFF_PP0_/QN to dl_tready)
   PORTPATH FLOOR PASS func SS east input +79.2 ps, floor +69.5 ps (ul_in_tvalid to u_core.u_cancel.in_valid_q$_DFF_P_/D)
   PORTPATH FLOOR PASS func SS rst_n clear +130.3 ps, floor +0.0 ps (rst_n to ul_out_tvalid)
   PORTPATH FLOORS PASS 0 under their floors
   port registers: 68 on the east edge, the farthest 13.1 um from its pin
   floorplan check on the final layout 1703 passed, 0 failed

   HANDOFF integration PASS 2 blocks (pimc, pimc8) with 6 models and 644 masters in one session, 2 instances
   linked and placed; no cell, pin or module name clashes, and every model's pins match its LEF and netlist
   2 of 2 bad inputs fail as they should

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - Release 4.0, pimc (run 56)
     - Release 4.1, pimc (run 62)
     - Release 4.0, ``pimc8``
     - Release 4.1, ``pimc8``
   * - Setup at SS, func and capture
     - +35.7 ps
     - +33.2 ps
     - +27.7 ps
     - +32.4 ps
   * - Hold at SS, FF
     - +23.6, +7.8 ps
     - +25.4, +9.9 ps
     - +23.4, +8.4 ps
     - +24.8, +9.4 ps
   * - Port paths at SS, func: west in/out
     - +137.2, +351.1 ps
     - +180.9, +418.8 ps
     - +130.6, +347.3 ps
     - +128.0, +348.4 ps
   * - East in/out
     - +57.9, +151.2 ps
     - +83.0, +170.1 ps
     - +72.2, +160.0 ps
     - +79.2, +196.3 ps
   * - South in/out
     - +314.4, +170.6 ps
     - +318.1, +306.7 ps
     - +312.5, +199.8 ps
     - +317.5, +341.3 ps
   * - ``rst_n`` through the clear to ``ul_out_tvalid``, slack at SS, FF
     - +74.6, +194.9 ps
     - +136.5, +213.2 ps
     - +84.0, +196.5 ps
     - +130.3, +209.4 ps
   * - Farthest east port register from its pin
     - 110.0 um
     - 13.2 um
     - 113.9 um
     - 13.1 um
   * - Power at full load (TT), leakage
     - 46.08, 1.49 mW
     - 46.34, 1.49 mW
     - 57.25, 1.76 mW
     - 57.21, 1.76 mW
   * - IR drop VDD, VSS
     - 0.89%, 0.84%
     - 0.83%, 0.82%
     - 1.13%, 1.11%
     - 1.06%, 1.04%
   * - SLVT share
     - 10.1%
     - 7.7%
     - 10.8%
     - 10.6%
   * - Placed cells, stitching
     - 56,936, 2.00%
     - 56,949, 2.16%
     - 58,834, 2.02%
     - 58,766, 2.10%

The six-term block's power rose by 0.26 mW, still under its bar of 46.6 mW. The east outputs gain 19 to 36 ps
with their registers at the pins, and the worst east output is now ``ul_in_tready`` in both parts.

Not run or not checked
----------------------

- ``pimc8``'s west output meets its floor by 0.5 ps. The port path sizing kept the ``dl_tready`` register at x1 in
  ``pimc8``: no larger size met all of the step's conditions (a gain over 1 ps, hold at the register's output at
  the margin, the block's worst setup slack kept). Which condition stopped it was not traced.
- The flow's own view of hold after the port path sizing reads -3.9 ps for ``pimc8`` where sign-off reads +9.4 ps
  at FF, since the two extract differently and the flow reads both corners at once. Sign-off is the judge, and the
  flow does not stop on its own view.
- With the clears timed in every layout stage, the hand-off sessions time them too. The Liberty models now carry
  the arc from ``rst_n`` to the fall of ``ul_out_tvalid``, which release 4.0's lacked, and the func and capture
  models give ``trst_n`` a setup check against ``clk``. The model comparison covers neither.
- The reset checks and capture simulation are as release 4.0 left them (``runs/revision_g.rst``).
