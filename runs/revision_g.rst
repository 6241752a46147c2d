Revision G and pimc8 revision 3
===============================

Revision G of the six-term block and revision 3 of ``pimc8`` are a new layout of both parts from one RTL. The RTL
holds revision F's peak clear and one new change: ``ul_out_tvalid`` is low while ``rst_n`` is low.

The fault
---------

In revision F (and in every release before it) the output register's valid took only the core reset ``rst``,
which reaches it at the fourth rising edge after ``rst_n`` falls (two synchroniser stages and the register
``rst``). A cleaned sample or read response due in the first three edges left with ``rst_n`` low, which the
AXI4-Stream protocol forbids for a master in reset. The bench's new checks in ``test=reset`` (commit ba516bd),
run on the RTL before the change (c68352f's parent, with revision G's values and the peak clear), failed at both
levels with eight violations:

.. code-block:: text

   ERROR cycle 101498: ul_out_tvalid 1 just after rst_n fell after edge 101498, for cleaned sample 44 due at
         edge 101498 with rst_n falling after edge 101498 (offset 0) (user 0 data 0x00b3009c)
   ERROR cycle 111347: ul_out_tvalid 1 at edge 111347, edge 1 with rst_n low, for cleaned sample 44 due at edge
         111347 with rst_n falling after edge 111346 (offset 1) (user 0 data 0xf9b8fddc)
   ...   offsets 2 and 3 for the cleaned sample, and 0 to 3 for a read response (user 1, data 0x00070006)
   test=reset               BENCH FAIL

Offsets 4 and more passed, as the core reset then holds the register.

The fix
-------

The valid bit has an asynchronous clear from ``rst_n`` OR ``test_mode`` (commit c68352f), keeps its synchronous
reset and next state, and maps to ``DFFASRHQNx1``, which has no scan twin, so it stays out of the chains as the
TAP's start bit does. The clear is released while ``rst`` still holds the bit's input at 0. A flop with a clear
fed from the south edge's ``rst_n`` pin at the east output cannot be drawn from the spare groups, which hold only
scan flops without a reset, so both parts were laid out again. With the fix the same runs pass at both levels:

.. code-block:: text

   ul_out_tvalid checked at 3864 edges after 14 falls of rst_n, 224 of them with rst_n low
   checked 2065 cleaned samples and 8 read responses over 38 slots (0 skipped) in 190368 cycles
   test=reset               BENCH PASS

An independent review of the change (design review G1 to G8) found that the valid now falls asynchronously at
the east output, which the timing left out because clear arcs are off by default. The port path report now times
the path from ``rst_n`` through the clear to the port with clear arcs on, against ``rst_n``'s maximum delay less
the output budget. Its other findings changed the documents: the receiver on the same reset, a glitch-free
``rst_n``, the scan loss and a functional tester check, and the edge counts of the fault.

Runs
----

- Run 55, the working build at ee17309 and ba516bd: both levels synthesised (51,097 and 52,141 cells), routed with
  no router violation, and checked by parts of the sign-off in folders of their own (``--only``): structure,
  crossings, equivalence, RTL, timing, electrical, constraints, gate simulation, coverage and mutants all passed on
  ``pimc`` and the same layout checks and gate simulation on ``pimc8``. The first try of the new checks as a
  thirteenth bench run failed the design check (``bench/runs: 13 runs (at most 12)``), so they joined
  ``test=reset``.
- Run 56, ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean checkout of 17f8999 beside the locked
  limits, in 108 minutes, exit 0. Its final DEFs of both levels equal the working build's byte for byte.
- Run 57, ``bash .ci/run`` on a clean clone of d92161b beside the locked limits: passed in 14 minutes.
- Runs 58 and 59, ``signoff run signoff/pimc.toml --release -j 8`` and the same for ``pimc8`` in the checkout of
  run 56 at a49e5a4, the release commit, whose design files are those of 17f8999 (32 and 36 minutes):

  .. code-block:: text

     PASS  record       17 of 17 items passed
     SIGNOFF PASS pimc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     PASS  record       17 of 17 items passed
     SIGNOFF PASS pimc8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Verdicts
--------

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record THREADS=8 (17f8999, beside the locked limits)

   pimc, signoff/pimc.toml:
   PASS  lock         2 of 2 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  crossings    15 of 15 items passed
   PASS  slack        63 of 63 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pimc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks 7 passed, 0 failed (mbist_netlist: 11 macros, done within 2954 core cycles, IDCODE 0x75043001)
   TAPPATHS PASS shift hold from the lockup latch into tck at FF 5087.0 ps, bar 1000 ps
   floorplan check on the final layout 1474 passed, 0 failed, revision ties read 7
   HANDOFF liberty_func_SS PASS 340 figures of 171 ports compared, largest arc difference -0.69 ps

   pimc8, signoff/pimc8.toml:
   PASS  lock         2 of 2 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        63 of 63 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS pimc8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks 7 passed, 0 failed (mbist_netlist: 13 macros, done within 2827 core cycles, IDCODE 0x35038001)
   TAPPATHS PASS shift hold from the lockup latch into tck at FF 5094.8 ps, bar 1000 ps
   floorplan check on the final layout 1566 passed, 0 failed, revision ties read 3
   HANDOFF liberty_capture_SS PASS 340 figures of 171 ports compared, largest arc difference -1.00 ps

   HANDOFF integration PASS 2 blocks (pimc, pimc8) with 6 models and 644 masters in one session, 2 instances
   linked and placed; no cell, pin or module name clashes, and every model's pins match its LEF and netlist
   2 of 2 bad inputs fail as they should

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 2.3 (revision E, run 35)
     - Revision G (run 56)
     - ``pimc8`` revision 3 (run 56)
   * - Cells after synthesis
     - 50,431
     - 51,086
     - 52,128
   * - Setup at SS, func and capture
     - +35.2 ps
     - +35.7 ps
     - +27.7 ps (3.0: +33.8)
   * - Hold at SS, FF
     - +23.1, +8.9 ps
     - +23.6, +7.8 ps
     - +23.4, +8.4 ps
   * - Power at full load (TT), leakage
     - 45.95, 1.50 mW
     - 46.08, 1.49 mW
     - 57.25, 1.76 mW
   * - IR drop VDD, VSS
     - 0.88%, 0.75%
     - 0.89%, 0.84%
     - 1.13%, 1.11%
   * - Port paths at SS, func: west in/out
     - +134.5, +392.8 ps
     - +137.2, +351.1 ps
     - +130.6, +347.3 ps
   * - East in/out
     - +82.0, +160.5 ps
     - +57.9, +151.2 ps
     - +72.2, +160.0 ps
   * - South in/out
     - +322.2, +151.7 ps
     - +314.4, +170.6 ps
     - +312.5, +199.8 ps
   * - ``rst_n`` to ``ul_out_tvalid`` (clear arcs on), SS and FF
     - no such path
     - 254.7 ps (+74.6 ps), 134.4 ps
     - 245.3 ps (+84.0 ps), 132.8 ps
   * - SLVT share
     - 11.5%
     - 10.1%
     - 10.8%
   * - Scan flops, chains
     - 8,868, 554 to 555
     - 8,867, 554 to 555
     - 9,401, 587 to 588

Port paths
----------

Two six-term port paths miss the project's own floors of release 2.1, though both keep the locked budgets:

.. code-block:: text

   func SS west output setup_slack_ps 351.1 u_dl_port.dl_tready$_SDFF_PP0_/QN to dl_tready   (2.1: +378.6)
     QN of SDFHx1 88.0 ps into 4.7 fF, load_slew3376 BUFx6f, _064009_ INVx4, port_out_buffer_64 BUFx4
   func SS east input  setup_slack_ps 57.9 ul_in_tvalid to u_cancel.gap_q[2]$_SDFFE_PP0P_/D   (floor +60)
     port buffer 46.0, NAND2 34.0, AND2 27.4, AND3 31.4, INV 7.4, OA211 35.9 ps; capture clock 220.1 ps
     against the mean arrival of 260.2 ps

The output path sizing stage already took the two cells after the ``dl_tready`` register to BUFx6f and INVx4, and
keeps registers as they are, so the register's x1 drive stays. The east input's gates have slews under the
stage's 50 ps, and the stage sizes output paths only. Sizing the port registers and the input paths' cells is
the next fix; it needs a new layout run, so this record lists both as misses.

Hand-off views
--------------

The LEF, ``pimc_pins.csv`` and ``pins.rst`` of both parts are byte for byte those of releases 2.2 to 3.0
(``cmp`` against the committed files), so both parts stay pin-compatible. The nine Liberty models differ in
every timing arc (the layouts are new), the spare cell lists in their net names, and the revision tie lists in
the bits. The six-term tie list reads revision 7 with bits 0 and 3 movable by a straight via. Bits 1 and 2 now sit
on their tie-high cells, whose vias lie on the M2 track that crosses only one pin of a pair, so a metal change of
them would need a drawn jog, as bit 2 did in release 2.2. ``pimc8``'s guard keeps every bit straight
(``HANDOFF revision PASS 4 bits read revision 3; bits 0, 1, 2, 3 of 4 move by a straight via``).

Not run or not checked
----------------------

- The new reset checks at other phases of ``rst_n`` against the clock, at other lengths, and in test mode.
- Capture, which is not simulated, and so the scan loss around the valid flop.
- The Liberty models carry no ``rst_n`` to ``ul_out_tvalid`` arc, since the model writer leaves clear arcs out.
