Release 1.2
===========

Release 1.2 of ``pimc`` is commit 60f28e4. It moves the TAP's instruction register and MBIST_CTRL update to
the falling edge of ``tck`` in Update-IR and Update-DR by a functional ECO on the routed layout of release 1.1
(``runs/eco_tap_update.rst``). The RTL in ``rtl/`` and the base's stage scripts are those of release 1.1; the RTL
and bench changes are the patches in ``eco/``.

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit f5451f3 built the base layout, the ECO's
layout and the hand-off views of both, then ran the whole sign-off of each configuration and the own checks on
each layout, the equivalence of the ECO's netlists and the change list's self-test (112 minutes with four
threads). The recorded figures went into ``runs/signoff.csv``, and the documents that quote them were brought up
to date, as commit 60f28e4. The checkout then moved to that commit, and ``signoff run --release -j 4``
judged each configuration at the release bars, with the record compared.

Verdicts
--------

.. code-block:: text

   make signoff (f5451f3), base:
   SIGNOFF PASS pimc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   7 passed, 0 failed                      (own checks on the base layout)
   figures: synth_cells=53950 die_area_um2=37771 cell_area_um2=8389.6 wire_length_um=3.7445e+05 power_mw=54.284 setup_slack_ns=0.037578 hold_slack_ns=0.009537

   make signoff (f5451f3), ECO:
   OPEN  equiv        5 of 6 items passed
           error registers: 150 of 8890 registers' next states are undecided: u_fft.u_twiddle2.imaginary_high[10], ...
   PASS  frozen       7 of 7 items passed
   PASS  goals        7 of 7 items passed
   PASS  faults       1 of 1 items passed
   SIGNOFF OPEN pimc_eco (not signed off): 30 passed; open: equiv; not applicable: antenna, levels, record
   7 passed, 0 failed                      (own checks on the ECO's layout)
   Verdict: EQUIVALENT (exit 0) ...        (make functional-eco-equivalence)
   2 refused, 0 missed                     (make functional-eco-selftest)
   figures: synth_cells=52483 die_area_um2=37771 cell_area_um2=8389.6 wire_length_um=3.7446e+05 power_mw=54.284 setup_slack_ns=0.037578 hold_slack_ns=0.009537
   cells_added=5 cells_removed=5 cells_moved=0 nets_rerouted=6

   signoff run signoff/pimc.toml --release (60f28e4), 40 minutes:
   PASS  rebuilt      12 of 12 items passed, 2 s
   PASS  mutants      2 of 2 items passed, 2383 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pimc: 30 passed; not applicable: frozen, antenna, levels, faults

   signoff run signoff/pimc_eco.toml --release (60f28e4), 44 minutes:
   PASS  rebuilt      12 of 12 items passed, 2 s
   PASS  frozen       7 of 7 items passed, 180 s
   ERROR equiv        5 of 6 items passed, 1487 s
   PASS  faults       1 of 1 items passed, 92 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL pimc_eco (not signed off): 31 passed; failed: equiv; not applicable: antenna, levels

The base gives the figures of release 1.1's record: the same setup and hold slack, die, cell area, wire length
and power, and the own checks give the same figures as on release 1.1's layout. Its layout is the same byte for
byte as before the ECO's work began, also with the 50 ps ``tck`` lag in the shift constraints.

The ECO's one open item is ``equiv``, listed in ``signoff/pending`` as a fault of the tool: the command's prover
stops at its conflict limit on 150 registers of the twiddle products, between the ECO's final netlist, whose
logic is release 1.1's synthesis, and the new synthesis of the patched RTL, which builds those products in
another structure. ``patience = 4`` changed neither the limit nor the verdict. ``make functional-eco-equivalence``
proves the two netlists equal with the project's own equivalence checker in its place, and the command's rtl
check compares the final netlist with the patched RTL. The release bars take no pending row, so the ECO's release
run failed on that item alone, with its other 31 checks passing and its record equal to the figures above.

What changed
------------

- The TAP's instruction register and the MBIST start bit update on the falling edge of ``tck`` (5 registers
  removed and added in the same sites, 6 nets rerouted, no cell moved).
- Chain 8 holds the start bit, now a falling-edge scan flop, right behind its lockup latch. The chip must bring
  ``tck`` no later than 50 ps after ``clk`` to the pins in shift, and the shift constraints check that.
- At power-up ``rst_n`` must rise at least 3 ``clk`` periods after ``trst_n``.
- ``handoff/`` holds the ECO'd block's views. The LEF, pin order and pin table are release 1.1's byte for byte,
  and the nine models change in the ``tck`` arcs.

What it cost
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (base)
     - Release 1.2 (ECO)
   * - Setup at SS, func and capture
     - +37.6 ps
     - +37.6 ps
   * - Setup at SS, shift
     - +830.9 ps (``tdo``)
     - +531.2 ps (``scan_en`` into the start bit)
   * - Hold at FF, every mode
     - +9.5 ps
     - +9.5 ps
   * - Hold at FF, lockup latch into the first ``tck`` cell of chain 8
     - +5,030.6 ps
     - +19.4 ps, with 50 ps of ``tck`` lag
   * - Wire
     - 374,449 um
     - 374,461 um
   * - Cells
     - 58,030 placed
     - 58,030 placed (5 removed, 5 added)
   * - IR drop, VDD and VSS
     - 1.09%, 1.01%
     - 1.09%, 1.01%
   * - Power (workload)
     - 54.28 mW
     - 54.28 mW
   * - ``tck`` insertion at SS
     - 70.3 to 86.2 ps
     - 72.8 to 87.9 ps
