Closure against the full limits
===============================

The block passed a whole sign-off on commit 3293331. We then closed it against the outline goal that the
specification's limits gained at RTL freeze, took the IR analysis at the specification's macro power, timed
shift as the tester runs it, showed that MBIST catches a faulty macro, widened the mutant margin, and moved the
last tool names into the tool layer. The RTL did not change.

The figures after each change come from the whole sign-off run on commit 0462f66, made by ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout (layout, hand-off views, ``signoff run signoff/pimc.toml -j 4
--record``, then ``make ownchecks``). The figures before come from the run on 3293331
(the record of the passing sign-off).

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - item
     - before (3293331)
     - after (0462f66)
   * - outline goal
     - no goal on the die area
     - ``die_area_um2`` 37,771 um2, goal at most 37,800
   * - IR drop at full load
     - VDD 1.23%, VSS 0.99% at 38.6 mW, macros at their Liberty power
     - VDD 1.27%, VSS 1.04% at 54.17 mW, each macro at least at the specification's 2.5 or
       1.5 mW
   * - ``tck`` in shift
     - 20 ns, asynchronous to ``clk``
     - 10 ns on ``clk``'s edges, as the gate-level scan check drives it
   * - worst shift path on ``tck``
     - ``tdo`` at +1,817 ps against a 20 ns period
     - ``tdo`` at +817 ps against 10 ns; lockup latch into the TAP's data register at +4,717 ps
   * - MBIST against a faulty macro
     - no run with a faulty macro; the collar mismatch branch excluded from coverage
     - ``test=mbist_fault``: a stuck-at-0 and a stuck-at-1 read bit on each of the 11 macros, each flagged on its own fail bit alone, done in the fault-free 2,784 cycles; no coverage exclusion (963 of 963 lines, 459 of 459 branches)
   * - mutants, default draw
     - 26 of 30 (90%), 17 of 20 in control logic (80%)
     - 27 of 30 (90%), 18 of 20 in control logic (90%)
   * - mutants, seeds 5 and 6
     - not drawn
     - seed 5: 29 of 30, 17 of 20; seed 6: 28 of 30, 20 of 20 (commit 2a1661d)
   * - tool names outside ``tools/``
     - the equivalence target named after its checker, and the simulator's name in the model's unit bench
     - ``make equivalence``; the unit bench takes the simulator command from the tool layer

Timing by mode and corner
-------------------------

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func, capture
     - +32.3 ps
     - +135.5 ps
     - +168.4 ps
     - +26.3 ps
     - +17.0 ps
     - +10.3 ps
   * - shift
     - +817.3 ps
     - +871.0 ps
     - +901.2 ps
     - +26.3 ps
     - +17.0 ps
     - +10.3 ps

On 3293331 func and capture read +40.8 ps setup at SS and +10.0 ps hold at FF, and shift +1,824.7 ps setup at
SS. Shift setup is now set by ``tdo``, which leaves on the falling edge of ``tck`` and has 40% of a 10 ns
period, where it had 40% of 20 ns before. The lockup latch ``scan_lockup_8_0`` into the TAP's data register
keeps +4.7 ns.

Setup in func and capture is 8.5 ps lower than on 3293331. The layout changed because the flow repairs all
three modes and shift now runs ``tck`` at 10 ns, so hold repair in shift placed a few buffers differently.

Five worst setup paths at SS, func
----------------------------------

All five lie in the fourth twiddle multiplier of the transform engine (``pimc_fft_twiddle``, instance
``u_fft.u_twiddle4``), where the registered sine and cosine multiply the stage's output.

.. list-table::
   :header-rows: 1
   :widths: 30 30 10 30

   * - start
     - end
     - slack
     - what limits it
   * - ``u_twiddle4.sine[1][3]``
     - ``u_twiddle4.real_low[25]``
     - +32.3 ps
     - two products by the coefficients' low bytes and their sum in one cycle: 25 gates, 8 of them
       full-adder stages
   * - ``u_twiddle4.sine[1][3]``
     - ``u_twiddle4.real_low[22]``
     - +34.0 ps
     - the same sum, a lower bit
   * - ``u_twiddle4.cosine[1][15]``
     - ``u_twiddle4.imaginary_high[31]``
     - +34.2 ps
     - the high products' difference, sign bit
   * - ``u_twiddle4.sine[1][3]``
     - ``u_twiddle4.real_low[29]``
     - +34.2 ps
     - as the first
   * - ``u_twiddle4.sine[1][3]``
     - ``u_twiddle4.real_low[27]``
     - +35.5 ps
     - as the first

On the worst path the launching register's clock arrives 38.9 ps after the capturing register's, and 20.8 ps
of that comes back as reconvergence pessimism, so the tree costs it about 18 ps. The products are already split
into high and low halves. Were more margin needed, the next step would be a register between the partial
products and the final adder, not a change of the tree.

Five worst hold paths at FF, func
---------------------------------

Each is a scan link: the previous flop's QN drives the next flop's scan input by wire, and the timer checks hold
on SI in every mode.

.. list-table::
   :header-rows: 1
   :widths: 32 32 10 26

   * - start
     - end
     - slack
     - what limits it
   * - ``u_fft.u_stage2.out_im[13]``
     - ``u_fft.u_stage2.out_im[2]`` (SI)
     - +10.3 ps
     - scan link, no buffer; clock-to-QN against hold at FF
   * - ``u_fft.u_stage2.out_im[10]``
     - ``u_fft.input_im[12]`` (SI)
     - +10.4 ps
     - the same
   * - ``u_cancel.ul_out_tdata_q[6]``
     - ``u_cancel.ul_out_tdata_q[11]`` (SI)
     - +10.6 ps
     - the same
   * - ``u_basis.multiplier_a[1][10]``
     - ``u_basis.even_basis[3][8]`` (SI)
     - +10.9 ps
     - the same
   * - ``u_weight.stage_q[4][24]``
     - ``u_weight.stage_q[3][33]`` (SI)
     - +10.9 ps
     - the same

The flow repairs hold to a 10 ps margin, so these links sit at that margin. The first path of the report that
is not a scan link is ``tms`` into the TAP controller, at +15.2 ps.

Verdict and own checks
----------------------

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_block_cycles=3116 bench_latency_cycles=8824 synth_cells=53950 die_area_um2=37771 core_area_um2=36078 cell_area_um2=8432 wire_length_um=3.7105e+05 power_mw=54.174 period_ns=0.941 setup_slack_ns=0.032349 hold_slack_ns=0.010296 ...
   SIGNOFF PASS pimc: 29 passed; not applicable: frozen, antenna, levels, faults, record

   OWNCHECK slvt_share PASS 9.2% SLVT (5429 of 58798 cells, limit 35%)
   OWNCHECK utilization PASS starting 53.6% (target 54 +- 1), final 54.7% of 36078 um2 core
   OWNCHECK chains PASS 16 chains of 554 to 555 flops, stitching 1.98% of signal wire (routed, limit 3%)
   OWNCHECK scan_shift PASS 16 chains of 554 to 555 flops (8866 in all) shift out at their length
   OWNCHECK xcheck PASS 0 unknown control outputs over 2000 clk and 93 tck cycles after reset, 2 read responses
   OWNCHECK mbist_netlist PASS 11 macros, done within 2954 core cycles (limit 50000), all pass, IDCODE 0x15043001
   OWNCHECK clock_tree PASS clk skew 22.7 ps, insertion 191.6 to 248.1 ps (worst func slow), tck skew 3.1 ps, insertion 61.8 to 74.1 ps (worst func slow); ...

``record`` was not compared because the run wrote the new figures. The whole ``make signoff`` took 45 minutes
with four threads, of which the sign-off command took 32. DRC found 0 violations of the deck and the router 0,
LVS 0 opens and 0 shorts over 64,341 nets.

Not run
-------

- The own clock check measures func and capture only. In shift the timer passes no rising edge through a clock
  gate whose test enable is held at 1, so shift's tree is covered by the sign-off clock check alone.
- Every figure on a path into or out of an SRAM macro, and the macro power, rests on typical-only views and is
  an estimate.
- The gate-level scan check simulates shift only; capture is covered by the capture constraints alone, and
  ``scan_en`` is held constant in every mode, so its own transition is not timed.
- Mutant draws other than the default, 5 and 6 were not rerun at commit 2a1661d.
