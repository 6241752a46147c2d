First full pass of pimc8
========================

The eight-term derivative ran from its first synthesis through scan insertion, placement, clock tree, routing,
fill and GDS with the flow of commit 9ab72ad (``make gds LEVEL=pimc8``, 3 minutes 56 s on eight threads), and
then through the sign-off command in every mode and corner. The RTL is that of d68d66e, which was frozen after
this pass. The placement and global route are recorded in ``runs/placement_pimc8.rst``.

Flow
----

.. code-block:: text

   [INFO FLW-0080] after global route: setup WNS 18.2 ps, TNS 0.0 ps; hold WNS -21.8 ps, TNS -619.4 ps; 63180 instances
   [INFO FLW-0080] after repair on global routes: setup WNS 21.9 ps, TNS 0.0 ps; hold WNS 10.1 ps, TNS 0.0 ps; 64332 instances
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0080] final: setup WNS 25.8 ps, TNS 0.0 ps; hold WNS 8.4 ps, TNS 0.0 ps; 158911 instances, cell area 22952 um2
   [INFO FLW-0081] clk    register    9382     246.4     258.2     266.0      53.2

The router finished with no violation and the antenna check found none. The clock reaches the 9,382 registers of
``clk`` between 246.4 and 266.0 ps at SS in the flow's timing, and the 16 macro clock pins between 248.2 and
265.6 ps, so the macros at both ends of the 250 um row see the registers' clock.

Sign-off
--------

The layout's checks ran first (``signoff run signoff/pimc8.toml --only`` without the bench's groups, 24 minutes on
four jobs), then the whole run once the eight-term bench passed (``signoff run signoff/pimc8.toml -j 4``,
36 minutes).

.. code-block:: text

   FAIL  crossings    9 of 14 items passed, 160 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry: u_core.u_mbist_done_sync.sync_stage_q[1] (tck) to scan_out[8] (clk)
   ...
   PASS  slack        63 of 63 items passed, 1143 s
   PASS  mutants      2 of 2 items passed, 2141 s
           note: survivor 95 (control): rtl/pimc_sequencer.sv:321: u_core.u_sequencer.term_done_q[5] stuck at 0
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for pimc8: run once with --record, and commit it
   SIGNOFF FAIL pimc8 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Two checks failed, neither on the design:

- Crossings. Chain 8 carries the 34 registers of ``tck`` after its lockup latch, and placement order put the MBIST
  done synchroniser's second stage last, where the six-term block has a TAP data register. The path from it to
  ``scan_out[8]`` is used in shift mode only, where both clocks are timed together, so the two test-only entries of
  the configuration name the synchroniser for ``pimc8`` (design review D6). The crossings check then passed
  14 of 14 items (``--only crossings``).
- Record. ``runs/signoff.csv`` had no rows for ``pimc8`` yet. The first run with ``--record`` writes them.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pimc8``
     - ``pimc`` (release 2.3)
   * - Setup at SS, func and capture
     - +33.8 ps
     - +35.2 ps
   * - Setup at SS, shift
     - +832.2 ps
     - +840.1 ps
   * - Hold at SS and FF
     - +24.2 and +10.1 ps
     - +23.1 and +8.9 ps
   * - Power at full load (workload, TT)
     - 57.08 mW, 35.49 mW of it in the macros, leakage 1.76 mW
     - 45.95 mW, 28.31 mW in the macros, leakage 1.50 mW
   * - Static IR drop, worst rail
     - 1.11% (7.78 mV)
     - 0.88%
   * - Clock skew, slew at the clock pins
     - 18.3 ps, 38.8 ps
     - 27.5 ps, 41.1 ps
   * - Cells after synthesis, placed
     - 52,389 and 59,163
     - 50,431 and 56,273
   * - Wire
     - 394,645 um
     - 358,786 um
   * - Die
     - 43,124 um2
     - 37,771 um2
   * - Utilization
     - 55.6%
     - 54.8%
   * - Excepted and timed endpoints
     - 196 of 71,150
     - 188 of 66,568

The worst setup paths at SS are the transform engine's twiddle multipliers (``u_fft.u_twiddle2``,
``u_twiddle4``, ``u_twiddle6``, +33.8 to +35.8 ps), as at six terms. No path that eight terms create comes near:
the basis generator's phase paths, which were 4.1 ps short after placement's electrical repair, closed in its
setup repair, and nothing in the sequencer or the weight unit is among the worst paths, so the pass called for no
RTL change.

Bench, coverage and mutants at eight terms passed (lines and branches 100% by the bench alone, mutants 30 of 30 and
19 of 20). The one survivor is bit 5 of the sequencer's count of term passes, of which only bits 1 and 0 are read
(the downlink's lead limit), so no port shows it.

Own checks
----------

``make ownchecks LEVEL=pimc8`` on the final layout, with sign-off's parasitics, passed 7 of 7:

.. code-block:: text

   OWNCHECK slvt_share PASS 10.9% SLVT (6394 of 58443 cells, limit 35%); 720 spare cells apart, 10.8% with them
   OWNCHECK utilization PASS fixed outline 248.400 x 166.320 um, starting 53.9% (from 53.5 to 55), final 55.2% of 41314 um2 core
   OWNCHECK chains PASS 16 chains of 587 to 588 flops, 60 spare flops outside them, stitching 2.25% of signal wire (routed, limit 3%)
   OWNCHECK scan_shift PASS 16 chains of 587 to 588 flops (9402 in all) shift out at their length with tck offsets 0 ps, +100 ps, -100 ps, +1000 ps, -1000 ps
   OWNCHECK xcheck PASS 5 power-up scenarios: ... 0 unknown control outputs ...
   OWNCHECK mbist_netlist PASS 13 macros, done within 2827 core cycles (limit 50000), all pass, IDCODE 0x15038001
   OWNCHECK clock_tree PASS clk skew 19.8 ps, insertion 209.7 to 264.9 ps (worst func slow), tck skew 8.9 ps

``make tap-paths LEVEL=pimc8`` passed, with the shift hold from the lockup latch into ``tck`` at FF at +5,080.0 ps
against the bar of 1,000 ps. ``make check-floorplan-final LEVEL=pimc8`` passed 1,566 rules, the four revision vias
on the tie pins' bars. ``make port-paths LEVEL=pimc8`` gives the worst port path of each edge in func at SS:

.. list-table::
   :header-rows: 1

   * - Edge
     - ``pimc8`` in, out
     - ``pimc`` (release 2.3) in, out
   * - West
     - +89.5, +357.9 ps
     - +134.5, +392.8 ps
   * - East
     - +79.5, +145.7 ps
     - +82.0, +160.5 ps
   * - South
     - +302.7, +183.5 ps
     - +322.2, +151.7 ps

The west input has 45 ps less than at six terms (``dl_tvalid`` into the downlink port's ready register), and its
cause was not traced. Every port path meets its budget.

Continuous integration
----------------------

``make -k ci`` on a clean clone of 7e55ea9 ran both levels side by side, the six-term block on eight threads and
``pimc8`` on seven, and passed in 9 minutes 16 s, against about 25 minutes for the two levels in series that design
review D4 foresaw.

Whole sign-off from a clean checkout
------------------------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean checkout of aea8378 rebuilt release 2.2's layout,
revision E's metal ECO on it and ``pimc8`` from their sources, and signed off all three in 112 minutes. The
``pimc8`` layout came out byte-identical to the one above (final DEF and synthesised netlist), and the six-term
netlist to release 2.2's.

.. code-block:: text

   SIGNOFF PASS pimc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pimc_metal_eco: 30 passed; not applicable: lock, antenna, levels, record
   SIGNOFF PASS pimc8: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The checkout stood outside the work tree, where no copy of the locked limits lies beside it, so ``lock`` had
nothing to compare there. It passed in the working tree's runs (2 of 2). ``record`` wrote ``pimc8``'s first rows
into ``runs/signoff.csv``; the six-term rows came out unchanged. The own checks passed 7 of 7 on each layout, the
TAP path reports passed, the final floorplan checks passed (1,474 rules on each six-term layout, 1,566 on
``pimc8``), and so did revision E's mask, view and proof steps.

Not run
-------

- No hand-off views of ``pimc8`` were built: they come with its release.
