Sign-off pass
=============

Two more whole runs followed the first (``signoff_first.rst``), each on a layout rebuilt from a clean checkout
with ``make gds``.

The second run (commit 5ffa0bb, layout of d1883fd) passed 27 checks and failed one.
``electrical/port_buffers`` found ``rst_n`` and ``trst_n`` meeting logic with no buffer. The clock-tree stage
had inserted both buffers, and timing repair then removed them. Those paths are bounded only by a
``set_max_delay``. Every port buffer is now dont_touch (commit 3293331).

The third run, on commit 3293331, took 29 minutes and gave SIGNOFF PASS. It was made with ``--record``, which
wrote ``runs/signoff.csv``.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 33 s
   PASS  size         2 of 2 items passed, 44 s
   PASS  structure    7 of 7 items passed, 52 s
   PASS  grid         7 of 7 items passed, 58 s
   PASS  design       14 of 14 items passed, 73 s
   PASS  lvs          7 of 7 items passed, 231 s
   PASS  crossings    11 of 11 items passed, 334 s
   PASS  equiv        6 of 6 items passed, 411 s
   PASS  electrical   19 of 19 items passed, 582 s
   PASS  parasitics   3 of 3 items passed, 585 s
   PASS  slack        63 of 63 items passed, 587 s
   PASS  corners      14 of 14 items passed, 587 s
   PASS  coverage     5 of 5 items passed, 606 s
   PASS  bench        13 of 13 items passed, 711 s
   PASS  power        4 of 4 items passed, 835 s
   PASS  rtl          7 of 7 items passed, 914 s
   PASS  routing      6 of 6 items passed, 929 s
   PASS  ir           2 of 2 items passed, 1070 s
   PASS  macros       27 of 27 items passed, 1206 s
   PASS  gatesim      18 of 18 items passed, 1277 s
   PASS  clocks       24 of 24 items passed, 1347 s
   PASS  constrained  26 of 26 items passed, 1347 s
   PASS  exceptions   3 of 3 items passed, 1348 s
   PASS  sdc          30 of 30 items passed, 1348 s
   PASS  drc          3 of 3 items passed, 1562 s
   PASS  mutants      2 of 2 items passed, 1708 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pimc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of the third run
------------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func, capture
     - +40.8 ps
     - +132.2 ps
     - +165.9 ps
     - +26.7 ps
     - +16.8 ps
     - +10.0 ps
   * - shift
     - +1,824.7 ps
     - +1,876.9 ps
     - +1,906.1 ps
     - +26.7 ps
     - +16.8 ps
     - +10.0 ps

- Static IR drop at the workload's 38.6 mW: VDD 1.23% (8.61 mV), VSS 0.99% (6.96 mV), against 2.4%.
- Clock: skew 24.2 ps, insertion 219 ps at SS, clock-pin slew 39.6 ps at TT (limit 60), port register skew
  13.2 ps.
- Deck: 0 violations, 0 router violations, LVS clean. ASAP7 has no device extraction, so LVS traces metal to
  the cells' pins.
- Size: 53,950 cells after synthesis, 58,763 placed cells, 55.1% utilization of a 232.0 x 155.5 um core.
  The die is 236.3 x 159.8 um.
- Mutants: 90% overall, 80% in control logic. Coverage: 100% of lines and branches.

The project's own checks (``make ownchecks``) on the same layout, with the sign-off run's parasitics:

.. code-block:: text

   OWNCHECK chains PASS 16 chains of 554 to 555 flops, stitching 2.00% of signal wire (routed, limit 3%)
   OWNCHECK clock_tree PASS clk skew 23.9 ps, insertion 191.3 to 248.9 ps (worst func slow), tck skew 2.8 ps, insertion 61.5 to 73.6 ps (worst func slow); no clock-path slew limit in the SDC; extracted; shift mode not measured here (clock gates held open by scan_en)
   OWNCHECK mbist_netlist PASS 11 macros, done within 2954 core cycles (limit 50000), all pass, IDCODE 0x15043001
   OWNCHECK scan_shift PASS 16 chains of 554 to 555 flops (8866 in all) shift out at their length
   OWNCHECK slvt_share PASS 9.4% SLVT (5512 of 58763 cells, limit 35%)
   OWNCHECK utilization PASS starting 53.6% (target 54 +- 1), final 54.7% of 36078 um2 core
   OWNCHECK xcheck PASS 0 unknown control outputs over 2000 clk and 93 tck cycles after reset, 2 read responses

Not measured by either: the clock tree in shift mode by the own check, because the timer passes no rising
edge through a clock gate whose test enable is held at 1 (the sign-off clock check covers shift). Antenna
rules do not exist in the ASAP7 technology LEF, so the antenna check is not applicable. Every figure on paths
into or out of the SRAM macros rests on their typical-only views and is an estimate.
