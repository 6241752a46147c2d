Functional ECO: TAP update edge
===============================

Release 1.2 moves the TAP's instruction register and the MBIST_CTRL update stage to the falling edge of ``tck``
in Update-IR and Update-DR, as IEEE 1149.1 names them, by an ECO on the routed layout of release 1.1. The RTL and
bench changes stand as patches in ``eco/``. ``make functional-eco`` applies them to a copy of the sources,
synthesises the copy with the base's script, derives the change list at the border of ``u_tap`` and edits a copy
of the base's final database (specification, "Functional ECO: TAP update edge").

Change list
-----------

From ``make functional-eco`` (``build/functional_eco/pnr/changes.log``). The new synthesis differs from the
base's everywhere in names and sizes (52,494 cells against 53,961, and a 1 ps margin on the estimate against a
45 ps miss), so the list is found register by register at the module's border. The 46 registers of ``u_tap``,
one border register (``u_mbist_start_sync.sync_first_q``) and the port ``tdo`` were compared by clock edge and
by the functions of data, clear and preset inputs on 4,096 random vectors:

.. code-block:: text

   pimc_tap (u_tap): 46 registers and 1 border registers compared, 5 changed; 5 cells removed, 5 added, 3 scan inputs rewired
     u_tap.ir_q[0]$_DFFE_PN1P_ (DFFASRHQNx1_ASAP7_75t_R) -> u_tap.ir_q[0]$_DFFE_NN1P_ (DFFASRHQNx1_ASAP7_75t_R): clock
     u_tap.ir_q[1]$_DFFE_PN0P_ (DFFASRHQNx1_ASAP7_75t_R) -> u_tap.ir_q[1]$_DFFE_NN0P_ (DFFASRHQNx1_ASAP7_75t_R): clock
     u_tap.ir_q[2]$_DFFE_PN0P_ (DFFASRHQNx1_ASAP7_75t_R) -> u_tap.ir_q[2]$_DFFE_NN0P_ (DFFASRHQNx1_ASAP7_75t_R): clock
     u_tap.ir_q[3]$_DFFE_PN0P_ (DFFASRHQNx1_ASAP7_75t_R) -> u_tap.ir_q[3]$_DFFE_NN0P_ (DFFASRHQNx1_ASAP7_75t_R): clock
     u_tap.start_q$_DFFE_PP_ (SDFHx1_ASAP7_75t_R) -> u_tap.start_q$_DFFE_NP_ (DFFLQNx1_ASAP7_75t_R): clock

The four instruction flops keep their cell and site and take the inverted ``tck`` net of ``tdo_q``
(``_011731_``). The start bit becomes SDFLx1, the scan twin of the synthesised DFFLQNx1, in its old site, and
moves to the head of chain 8's ``tck`` part, behind ``scan_lockup_8_0``. Three scan inputs were rewired. The
change list's self-test (``make functional-eco-selftest``) shows it refusing a new netlist whose change reaches a
border register or a register's input cone.

Frozen figures
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - ECO
   * - ``cells_removed``
     - at most 5
     - 5
   * - ``cells_added``
     - at most 5
     - 5
   * - ``cells_moved``
     - at most 0
     - 0
   * - ``nets_rerouted``
     - at most 6
     - 6

The goals were committed (3200f1b) before the first ECO run and were not changed after it. The six rerouted
nets are ``clknet_leaf_1_tck``, ``_011731_``, ``_034661_`` (the start bit's data), ``_008841_`` (its output),
``scan_lockup_8_0_q`` and ``_008676_``. The ECO stage's own comparison of the DEFs (``make
functional-eco-compare``) gives the same six, with 17 nets reconnected: the instruction flops' data, set, reset
and output nets keep their wires, because the same cell stands in the same site. The router reported no
violation, and the ECO stage takes about 1.5 minutes on 8 threads.

.. image:: eco_tap_update.png
   :width: 60%

The picture (``make functional-eco-picture``) shows the six rerouted nets over the cells around the new
registers. The long wire runs south to the inverter of ``tdo_q``'s clock.

Timing of the update paths
--------------------------

``make tap-paths`` times the paths into and out of the update registers in func and shift, setup at SS and hold
at FF, on each layout with its sign-off parasitics (the base's from the clean run of f5451f3, the ECO's from
its first whole sign-off, on the same layout). Worst slack of each group in ps; a dash is a group with no timed path.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - Paths
     - func setup SS, 1.1
     - func setup SS, 1.2
     - shift hold FF, 1.1
     - shift hold FF, 1.2
   * - ``state_q`` into ``ir_q``
     - +19,515.9
     - +9,525.3
     - +73.8
     - +5,066.0
   * - ``state_q`` into ``start_q``
     - +19,550.8
     - +9,547.7
     - +75.9
     - +5,072.9
   * - ``ir_q`` into the data shift register
     - +19,391.2
     - +9,375.0
     - +77.9
     - +5,078.3
   * - ``ir_q`` into ``start_q``
     - +19,604.1
     - +19,579.2
     - +71.7
     - +69.8
   * - ``start_q`` into the data shift register
     - +19,704.9
     - +9,693.4
     - +22.3
     - +5,027.0
   * - ``start_q`` into the start synchroniser
     - +509.3
     - +505.6
     - +57.2
     - +5,058.3
   * - lockup latch into the first ``tck`` cell
     - +862.1 (``dr_shift_q[31]``)
     - +854.8 (``start_q``)
     - +5,030.6 (``dr_shift_q[31]``)
     - +19.4 (``start_q``)

In shift at SS the same groups keep at least 4,375 ps of setup (``ir_q`` into the data shift register), and in
func at FF at least 69.8 ps of hold (``ir_q`` into ``start_q``'s enable, a path from falling edge to falling
edge). The half-cycle paths trade setup for hold, as planned. Into the start synchroniser func has only the
941 ps bound across the two clocks. The one path that lost margin is the lockup latch into ``start_q``, whose
hold at FF in shift includes the 50 ps of ``tck`` lag that the shift constraints now allow (design review R15).

Worst slack by mode
-------------------

From the whole sign-off of each configuration in ``make signoff`` on a clean checkout of f5451f3, in ps. Each
figure is the worst over the setup, output and recovery checks, or over the hold and output hold checks.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS, 1.1
     - Setup SS, 1.2
     - Setup TT / FF, 1.2
     - Hold SS / TT / FF, 1.1 and 1.2
   * - func
     - +37.6
     - +37.6
     - +141.8 / +174.3
     - +26.0 / +16.5 / +9.5
   * - shift
     - +830.9
     - +531.2
     - +635.4 / +690.4
     - +26.0 / +16.5 / +9.5
   * - capture
     - +37.6
     - +37.6
     - +141.8 / +174.3
     - +26.0 / +16.5 / +9.5

Only shift setup moved: its worst path is now ``scan_en`` into the start bit's SE pin, which takes it at the
falling edge 5 ns into the cycle against the 4 ns of input delay (design review R17). Release 1.1's worst was
``tdo`` at +830.9 ps, which stays. No exception was added. The wire grew by 12 um (374,449 to 374,461 um), and
power, IR drop, die and cell area are release 1.1's: VDD 1.09% and VSS 1.01% at 54.28 mW. ``tck`` insertion in
the own clock check moved from 70.3 to 86.2 ps at SS to 72.8 to 87.9 ps, and from 43.4 to 53.4 ps at FF to 45.5
to 54.2 ps, as the instruction flops now hang behind ``tdo_q``'s inverter. ``clk`` keeps 185.4 to 237.5 ps at SS.

What failed on the way
----------------------

- The first edit stopped on the scan enable tree's dont-touch (``ODB-0372``, disconnecting the old start bit's
  SE pin). The stage now lifts dont-touch on the nets it edits and sets it again.
- The new instances were first created with plain bus brackets, where the base's names are escaped, so the DEF
  named the old and new registers differently. The stage now escapes them.
- Writing the scan description by tracing the edited netlist stopped at chain 8's tail (``FLW-0071``): ten
  hold buffers lie between its last flop and ``scan_out[8]``, beyond the tracer's depth of eight. The change list
  now writes the description from the base's, with the changed links; the hand-off's scan check holds it to the
  netlist.
- ``test=transfer`` failed on the patched RTL, because its reset windows were timed from the old update edge
  (verification note, "Bench of the functional ECO"). Its reference moved to Exit1-DR.
- The unknown-output check failed on the ECO's netlist (20,530 unknown outputs), because ``rst_n`` rose before
  the first falling ``tck`` edge cleared the start bit. The power-up order is now specified and applied
  (design review R16).
- The sign-off command's ``equiv`` left 150 registers of the twiddle products undecided between the ECO's final
  netlist and the new synthesis (``patience = 4`` changed nothing). The project's equivalence checker proved the
  two netlists equal in 1.5 minutes, and failed (no answer, exit 2) on a copy of the final netlist with the data
  inputs of two twiddle registers swapped. It first failed (no relation found within its budget) when asked to
  prove the final netlist against the patched RTL with the base's synthesis stages as hints.
- The first whole sign-off of the ECO (commit 4630a89) failed ``exceptions``, because the shift constraints were
  edited while it ran, and ``record``, which had no row for the ECO yet. The run of f5451f3 passed both.
- The review found the lockup latch into the start bit (R15); the 50 ps ``tck`` lag limit answers it.

What was not run
----------------

- No simulation with delays: the 50 ps limit rests on the sign-off's hold check in shift, and the scan shift
  check runs without delays, in which any ``tck`` lag breaks chain 8.
- Capture is not simulated, as before.
- The hand-off's scan cell list of the first ECO build gave the start bit as rising; it was built again, not
  compared with a tester's view.
