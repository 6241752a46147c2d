First whole sign-off
====================

The first whole run of the sign-off command (``signoff run signoff/pimc.toml -j 4``) was made on a clean
checkout of commit b9a3021, rebuilt with ``make gds`` in 4 minutes. The run took 30 minutes. Every layout,
timing, power and deck check passed. Five checks failed on the design itself.

.. code-block:: text

   OPEN  structure  fail loop: 2 combinational loops not listed under [[allow]] what = "loop": (_063330_), (_063332_)
                    fail drivers: 2 nets with drivers that can fight: dl_tready, ul_in_tready
   OPEN  equiv      fail outputs: 2 of 37 outputs differ from the synthesised netlist: dl_tready, ul_in_tready
   OPEN  crossings  fail unlisted/func: u_tap.dr_shift_q[0] (tck) to scan_out[8] (clk)
                    fail reset/rst_n: rst_n to rst: stage 1 of 2 (rst) must feed one flip-flop of its own clock ...
   OPEN  electrical fail port_buffers: 2 ports meet logic with no buffer or pad between: rst_n, trst_n

Causes and fixes
----------------

- Output port buffers. The clock-tree stage moved each output port to a new net behind its buffer and left
  the logic on the net that carries the port's name. A netlist written from the DEF joins a net to the port of
  the same name, so the buffer's output met its own input. The port now keeps its net and the logic moves to
  the new one. The loops, the fighting drivers and both equivalence misses came from this alone.
- Reset bypass. Synthesis mapped the test-mode bypass ``test_mode ? !rst_n : !synchronised`` to an AO222 that
  also carries the consensus term (rst_n and the synchronised reset). Case analysis on test_mode cannot
  remove that term, so rst_n reached the core around its synchroniser. The bypass is now written as two AND
  gates and an OR in a module that synthesis keeps whole, which maps to one AO32 without the term.
- TAP to scan_out. Chain 8 ends on the TAP's data registers, which are clocked by tck, while scan_out is timed
  against clk. The path is used only in shift mode, where both clocks are timed together, and it is listed as
  a test-only crossing.
- Reset port buffers. The port buffer step skipped nets that the database marks as resets. It now skips only
  clock and supply nets.

Figures of the run
------------------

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
     - +36.2 ps
     - +126.9 ps
     - +170.2 ps
     - +24.4 ps
     - +15.7 ps
     - +10.0 ps
   * - shift
     - +1,828 ps
     - +1,879 ps
     - +1,908 ps
     - +24.4 ps
     - +15.7 ps
     - +10.0 ps

Clock skew 14.2 ps, insertion 230 ps at SS, clock-pin slew 38.9 ps at TT. Workload power 38.8 mW, IR drop
1.21% (8.4 mV) against 2.4%. Zero router violations and zero deck violations. Coverage 100% of lines and
branches, mutants 90% overall and 80% in control logic, gate-level bench runs passing from random and all-ones
starts. The figures rest on the kit's typical-only SRAM views, so the paths into and out of the macros are
estimates.
