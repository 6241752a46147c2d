Power breakdown of release 2.0
==============================

Release 2.0 signs off at 54.45 mW in the workload run (mode func, TT corner, the simulator's activity of
``+test=workload``). Before any change for power we split that figure by kind, unit, cell class, clock domain,
register bus and threshold voltage, so that a revision can aim at the causes and the next release can be
compared line by line. All figures come from the sign-off run of ed06559 (release 2.0), which is the design of
the release commit 94c4832, and its layout.

The report is ``scripts/reports/power_breakdown.py``. It reads the sign-off's ``report.json``,
``power/instances.tsv``, ``power/power.tcl`` (for the TT Liberty list) and ``activity/activity.tcl``, and the
routed netlist ``final.v``. It then times the routed netlist at SS in func on the sign-off's ``SS.spef``
(``scripts/reports/power_slack.tcl`` in sta). It stops with a non-zero exit on a missing or empty file, a line it
cannot parse, an instance it cannot classify, or a class total that differs from the sign-off's by more than
0.5%. The command was the following, with the sign-off output and layout of ed06559 in place of ``build/``
and the work folder and CSV outside the checkout::

   python3 scripts/reports/power_breakdown.py --signoff build/signoff/pimc --pnr build/pnr \
     --lib $(LIBERTY_SS) $(LIBERTY_MACROS) --label ed06559

It took 96 s (about 90 s of it in the sta session, one thread, 1.3 GB), so the per-instance slack is exact and no
approximation by endpoint was needed. The timing session reports ``worst slack max 28.4``, the sign-off's
28.376 ps.

Power by kind
-------------

The class sums of ``instances.tsv`` match the sign-off's clock, sequential, combinational and macro figures
to the microwatt. The macro figure holds the Liberty power of the fakerams plus 15.57 mW of specification
figures that the sign-off configuration adds under ``power.macro_mw``. Those are fixed per instance and do not
follow activity.

Sign-off power by kind (TT, func, workload):

=============================  ======  =======  ============
kind                           mW      share %  instances mW
=============================  ======  =======  ============
clock network                  3.577   6.6      3.577
sequential                     11.338  20.8     11.338
combinational                  8.267   15.2     8.267
macros, Liberty                15.698  28.8     15.698
macros, specification figures  15.573  28.6     -
total                          54.453  100.0    -
of which internal              28.664  52.6     28.664
of which switching             8.723   16.0     8.723
of which leakage               1.493   2.7      1.493
=============================  ======  =======  ============

By cell class and unit
----------------------

Clock buffers are grouped by the root of their subtree (the clk or tck port, or the clock gate whose GCLK
they carry). Registers belong to the unit of their name. Logic cells are flat-named, so each is given the unit of
the registers, clock-gate enables or macro inputs that its output reaches first, counted in cell levels; at equal
depth the unit with most of those pins wins. The nine cells that reach only output ports take the unit of their
drivers. Named repair, hold, port and scan-enable buffers are counted by class.

Power by cell class (TT, func, workload):

============================  =====  ===========  ============  ==========  ========
group                         cells  internal mW  switching mW  leakage mW  total mW
============================  =====  ===========  ============  ==========  ========
clock buffers, clk            77     0.434        1.007         0.0021      1.442
clock buffers, g_bw           3      0.002        0.003         0.0002      0.005
clock buffers, g_ws           3      0.002        0.004         0.0002      0.007
clock buffers, tck            7      0.003        0.001         0.0003      0.004
clock buffers, u_engine_gate  151    0.557        1.451         0.0042      2.012
clock buffers, u_line128      1      0.010        0.017         0.0001      0.028
clock buffers, u_line32       1      0.010        0.017         0.0001      0.028
clock buffers, u_line64       1      0.010        0.018         0.0001      0.028
clock buffers, u_spectra      1      0.002        0.003         0.0001      0.005
clock buffers, u_uplink       1      0.001        0.002         0.0001      0.003
clock gates                   12     0.010        0.005         0.0000      0.015
hold buffers                  1622   0.158        0.049         0.0002      0.207
port buffers                  135    0.052        0.082         0.0002      0.135
repair buffers                2309   0.126        0.817         0.0100      0.953
scan-enable tree              309    0.000        0.000         0.0009      0.001
tie cells                     186    0.000        0.000         0.0000      0.000
macro g_bw[0].u_bw            1      0.209        0.005         0.1289      0.343
macro g_bw[1].u_bw            1      0.209        0.007         0.1289      0.345
macro g_bw[2].u_bw            1      0.209        0.004         0.1289      0.342
macro g_ws[0].u_ws            1      0.326        0.004         0.1289      0.459
macro g_ws[1].u_ws            1      0.326        0.004         0.1289      0.459
macro g_ws[2].u_ws            1      0.326        0.011         0.1289      0.466
macro u_line128               1      3.820        0.012         0.1289      3.961
macro u_line32                1      3.820        0.040         0.1289      3.989
macro u_line64                1      3.820        0.009         0.1289      3.958
macro u_spectra               1      0.671        0.029         0.1289      0.829
macro u_uplink                1      0.402        0.017         0.1289      0.548
============================  =====  ===========  ============  ==========  ========

Registers and logic cells by unit (TT, func, workload):

==================  =========  ============  ===========  ========  ========
unit                registers  registers mW  logic cells  logic mW  total mW
==================  =========  ============  ===========  ========  ========
u_dl_port           81         0.101         138          0.005     0.107
u_basis             1219       1.653         6565         0.890     2.543
u_sequencer         632        0.816         2130         0.091     0.907
u_fft               2858       3.825         21284        4.113     7.938
u_weight            3377       4.073         11227        1.693     5.766
u_cancel            385        0.506         1000         0.029     0.535
u_config            228        0.292         426          0.001     0.293
u_mbist             31         0.040         111          0.000     0.040
u_tap               46         0.003         138          0.000     0.003
(top)               2          0.002         1            0.000     0.002
g_bw                3          0.004         765          0.016     0.020
g_ws                3          0.004         495          0.013     0.017
u_engine_gate       0          0.000         1            0.000     0.000
u_line128           2          0.003         135          0.023     0.026
u_line32            2          0.003         107          0.022     0.025
u_line64            2          0.003         145          0.026     0.029
u_mbist_done_sync   2          0.000         2            0.000     0.000
u_mbist_start_sync  2          0.003         2            0.000     0.003
u_reset_sync        2          0.003         4            0.000     0.003
u_spectra           2          0.003         765          0.043     0.046
u_uplink            1          0.001         141          0.006     0.007
total               8880       11.338        45582        6.972     18.309
==================  =========  ============  ===========  ========  ========

Clock gates and ungated registers
---------------------------------

The duty of a gate is its GCLK transitions over the transitions of ``clk`` (2.125e9 a second). The change rate
of a register is its QN transitions per ``clk`` cycle. The clock-pin power of a register is its master's internal
energy per clock transition times its clock-pin transitions. We fit that energy for each master with ten or more
registers by least squares against clock and QN transitions (0.56 fJ a transition for SDFHx1 RVT, 1.20 uW at the
full clock), and take the quietest register of a rarer master. The saving if gated is bits x clock-pin power x
(1 - change rate), so it leaves out the gate itself and the change in the clock tree, and it counts a bit that
reloads the same value as saved. The flag marks a change rate of one cycle in 35 or less (once a sample).

Clock gates, duty and what each one clocks:

=========================  =====  =========  ======  =======  ============  =========
gate                       duty   registers  macros  tree mW  registers mW  macros mW
=========================  =====  =========  ======  =======  ============  =========
g_bw[0].u_bw.u_clock_gate  0.072  0          1       0.002    0.000         0.343
g_bw[1].u_bw.u_clock_gate  0.072  0          1       0.002    0.000         0.345
g_bw[2].u_bw.u_clock_gate  0.072  0          1       0.002    0.000         0.342
g_ws[0].u_ws.u_clock_gate  0.112  0          1       0.002    0.000         0.459
g_ws[1].u_ws.u_clock_gate  0.112  0          1       0.002    0.000         0.459
g_ws[2].u_ws.u_clock_gate  0.112  0          1       0.002    0.000         0.466
u_engine_gate              0.668  6235       0       2.012    7.899         0.000
u_line128.u_clock_gate     0.668  0          1       0.028    0.000         3.961
u_line32.u_clock_gate      0.668  0          1       0.028    0.000         3.989
u_line64.u_clock_gate      0.668  0          1       0.028    0.000         3.958
u_spectra.u_clock_gate     0.233  0          1       0.005    0.000         0.829
u_uplink.u_clock_gate      0.140  0          1       0.003    0.000         0.548
=========================  =====  =========  ======  =======  ============  =========

Registers clocked from the clk root, by unit:

==================  =========  =============  ==================  =================
unit                registers  changes/cycle  saving if gated mW  registers <= 1/35
==================  =========  =============  ==================  =================
u_basis             1219       0.0694         1.368               881
u_sequencer         632        0.0398         0.729               548
u_cancel            385        0.0602         0.439               332
u_config            228        0.0000         0.273               228
u_dl_port           81         0.0357         0.094               73
u_mbist             31         0.0000         0.037               31
g_bw                3          0.0000         0.004               3
g_ws                3          0.0000         0.004               3
u_mbist_start_sync  2          0.0000         0.002               2
u_line128           2          0.0000         0.002               2
u_line32            2          0.0000         0.002               2
u_line64            2          0.0000         0.002               2
u_spectra           2          0.0000         0.002               2
u_reset_sync        2          0.0000         0.002               2
(top)               2          0.0000         0.002               2
u_uplink            1          0.0000         0.001               1
total               2597       0.0523         2.965               2114
==================  =========  =============  ==================  =================

Registers clocked from the clk root, by bus (first 20 of 159 by saving):

========================  ====  =============  ============  ==================  =======
register                  bits  changes/cycle  clock pin uW  saving if gated mW  <= 1/35
========================  ====  =============  ============  ==================  =======
u_sequencer.bw_capture_q  384   0.0262         1.200         0.4485              yes
u_basis.even_basis        192   0.0071         1.200         0.2287              yes
u_basis.product           192   0.0211         1.200         0.2254              yes
u_basis.block_frequency   144   0.0000         1.200         0.1727              yes
u_config.frequency        144   0.0000         1.200         0.1727              yes
u_basis.phase             144   0.0116         1.203         0.1712              yes
u_cancel.hold_word_q      64    0.0008         1.200         0.0767              yes
u_dl_port.beat            64    0.0145         1.200         0.0757              yes
u_cancel.capture_q        64    0.0265         1.200         0.0747              yes
u_cancel.up_wdata         64    0.0272         1.200         0.0747              yes
u_cancel.ul_out_tdata_q   32    0.0256         1.323         0.0413              yes
u_config.rsp_data         32    0.0000         1.200         0.0384              yes
u_sequencer.lag_q         32    0.0021         1.200         0.0383              yes
u_basis.mb                32    0.0057         1.200         0.0382              yes
u_basis.ma                32    0.0057         1.200         0.0382              yes
u_cancel.out_capture_q    32    0.0122         1.200         0.0379              yes
u_cancel.y_q              32    0.0127         1.200         0.0379              yes
u_cancel.sample_q         32    0.0134         1.200         0.0379              yes
u_basis.b2                32    0.0144         1.200         0.0378              yes
u_basis.b3                32    0.0144         1.200         0.0378              yes
========================  ====  =============  ============  ==================  =======

Registers behind u_engine_gate, by bus (first 20 of 109 by saving):

=========================  ====  =============  =====================  ============  ==================  =======
register                   bits  changes/cycle  changes/enabled cycle  clock pin uW  saving if gated mW  <= 1/35
=========================  ====  =============  =====================  ============  ==================  =======
u_weight.stage_q           1051  0.2632         0.3939                 0.801         0.6207              -
u_weight.ws_capture_q      384   0.0243         0.0364                 0.801         0.3002              yes
u_fft.u_stage4.line_re     368   0.2157         0.3229                 0.801         0.2313              -
u_fft.u_stage4.line_im     368   0.2164         0.3239                 0.801         0.2311              -
u_weight.sp_wdata          256   0.0419         0.0627                 0.801         0.1966              -
u_weight.sp_capture_q      256   0.0609         0.0912                 0.801         0.1926              -
u_weight.output_partial_q  184   0.2021         0.3025                 0.801         0.1176              -
u_fft.u_stage5.line_im     184   0.2163         0.3237                 0.801         0.1156              -
u_fft.u_stage5.line_re     184   0.2180         0.3263                 0.801         0.1153              -
u_weight.partial_q         168   0.2094         0.3135                 0.801         0.1064              -
u_weight.accumulated_q     192   0.3122         0.4674                 0.801         0.1058              -
u_weight.ws_wdata          128   0.0776         0.1161                 0.801         0.0946              -
u_weight.error_bin_q       128   0.2161         0.3235                 0.801         0.0804              -
u_weight.output_x_q        96    0.2158         0.3231                 0.801         0.0603              -
u_weight.gradient_x_q      96    0.2285         0.3421                 0.801         0.0593              -
u_fft.u_stage6.line_re     92    0.2167         0.3244                 0.801         0.0577              -
u_fft.u_stage6.line_im     92    0.2174         0.3255                 0.801         0.0577              -
u_weight.output_w_q        88    0.2072         0.3101                 0.802         0.0560              -
u_weight.gradient_e_q      72    0.2932         0.4389                 0.806         0.0410              -
u_fft.u_stage7.line_im     46    0.2170         0.3248                 0.801         0.0289              -
=========================  ====  =============  =====================  ============  ==================  =======

The 48 registers on ``tck`` draw 3 uW and are left out of both tables.

Macro clocks
------------

A macro's clock-on cycles are the duty of its gate, and its cycles in use are the time that its strobes are
high, both scaled to a slot of 4,427 cycles. The strobes are those of the macro models and LEFs, all active high:
``ce_in`` (access) and ``we_in`` (write) on the fakerams, ``ren_in`` (read) and ``wen_in`` (write) on the register
files, which have ``rclk`` and ``wclk`` on one gate. ``we_in`` is not qualified by ``ce_in``, so on the weight
store it is high in more cycles than the macro is accessed. The activity averages the whole run of 79,694 cycles,
which holds 4,440 cycles of reset and sweep before slot 0, so the figures are a little under those of a busy slot.

Macro clocks per slot of 4,427 cycles:

============  ==================  ========  ======  ============  =============================================  ==========
macro         master              clock on  in use  idle clocked  strobes high                                   Liberty mW
============  ==================  ========  ======  ============  =============================================  ==========
g_bw[0].u_bw  fakeram_256x128     320       320     0             access (ce_in) 320, write strobe (we_in) 78    0.343
g_bw[1].u_bw  fakeram_256x128     320       320     0             access (ce_in) 320, write strobe (we_in) 78    0.345
g_bw[2].u_bw  fakeram_256x128     320       320     0             access (ce_in) 320, write strobe (we_in) 78    0.342
g_ws[0].u_ws  fakeram_256x128     498       498     0             access (ce_in) 498, write strobe (we_in) 739   0.459
g_ws[1].u_ws  fakeram_256x128     498       498     0             access (ce_in) 498, write strobe (we_in) 739   0.459
g_ws[2].u_ws  fakeram_256x128     498       498     0             access (ce_in) 498, write strobe (we_in) 739   0.466
u_line128     fakeregfile_128x64  2957      2920    37            read (ren_in) 2920, write (wen_in) 2920        3.961
u_line32      fakeregfile_32x46   2957      2920    37            read (ren_in) 2920, write (wen_in) 2920        3.989
u_line64      fakeregfile_64x64   2957      2920    37            read (ren_in) 2920, write (wen_in) 2920        3.958
u_spectra     fakeram7_64x256     1031      1031    0             access (ce_in) 1031, write strobe (we_in) 437  0.829
u_uplink      fakeram_256x64      619       619     0             access (ce_in) 619, write strobe (we_in) 263   0.548
============  ==================  ========  ======  ============  =============================================  ==========

Threshold voltage and slack
---------------------------

Each standard cell takes the worst setup slack at SS in func over its pins, from sta on the routed netlist with
``SS.spef`` and ``constraints/func.sdc``. Leakage is at TT from ``instances.tsv``. At SS the kit's leakage is
about 7 times larger. The cells with no constrained path are the scan-enable tree, which func holds at 0, and
the tie cells.

Cells by Vt and worst setup slack at SS (func), leakage at TT:

=================  =====  ====  ======  ============  ====  =====  ===========  =====  =====  ===========
worst setup slack  cells  SLVT  SLVT %  SLVT leak uW  LVT   LVT %  LVT leak uW  RVT    RVT %  RVT leak uW
=================  =====  ====  ======  ============  ====  =====  ===========  =====  =====  ===========
< 20 ps            0      0     0.0     0.00          0     0.0    0.00         0      0.0    0.00
20 to 50 ps        1884   613   32.5    6.01          914   48.5   0.89         357    18.9   0.06
50 to 100 ps       13025  2861  22.0    23.53         7055  54.2   6.47         3109   23.9   0.42
> 100 ps           43875  2727  6.2     27.16         6149  14.0   5.14         34999  79.8   4.24
no path            497    0     0.0     0.00          496   99.8   0.93         1      0.2    0.00
=================  =====  ====  ======  ============  ====  =====  ===========  =====  =====  ===========

What the tables show
--------------------

- Macros take 31.27 mW (57%), and half of that is the 15.57 mW of specification figures, which no RTL change
  moves. Of the 15.70 mW of Liberty power, the three engine delay lines (``u_line128``, ``u_line64``,
  ``u_line32``) draw 11.9 mW, almost all of it internal power on ``rclk`` and ``wclk``.
- Every macro gate already follows its strobes: the fakerams are clocked in exactly their access cycles, and the
  delay lines in 2,957 cycles a slot against 2,920 with ``ren_in`` and ``wen_in`` high. Gating cannot save more
  there. Only fewer engine cycles, or delay lines that are not clocked on both pins in every engine cycle, would
  lower the 11.9 mW.
- Registers draw 11.34 mW and the clock tree 3.58 mW, together 27% of the total. The engine gate
  (``u_engine_gate``, duty 0.668) clocks 6,235 registers (7.90 mW) through 151 buffers (2.01 mW). The other
  2,597 registers run on every ``clk`` edge (3.44 mW, with 1.44 mW in the root tree), and 2,114 of them change in
  one cycle in 35 or fewer.
- The ungated registers would save about 3.0 mW if gated, 2.5 mW of it in buses that change once a sample or
  less: ``u_sequencer.bw_capture_q`` (384 bits, 0.45 mW), ``u_basis.even_basis``, ``product`` and ``phase``
  (0.63 mW), ``u_basis.block_frequency`` and ``u_config.frequency`` (288 bits that change only when configured, 0.35 mW), and
  the 64- and 32-bit capture, hold and output registers of ``u_cancel`` and ``u_dl_port``. A gate per unit for
  ``u_basis``, ``u_sequencer``, ``u_cancel`` and ``u_config`` covers most of it, and less of the root tree
  toggles as well.
- Behind the engine gate most buses change in about a third of the enabled cycles, so a finer gate gains little.
  The exceptions are ``u_weight.ws_capture_q`` (384 bits, 0.036 changes an enabled cycle, 0.30 mW),
  ``u_weight.sp_wdata`` and ``sp_capture_q`` (512 bits, 0.39 mW) and ``u_weight.ws_wdata`` (0.09 mW), which
  load only on weight-store and spectra accesses.
- Logic draws 6.97 mW, and 4.11 mW of it is in ``u_fft``, then ``u_weight`` (1.69 mW) and ``u_basis``
  (0.89 mW). Repair buffers add 0.95 mW, mostly switching, and hold buffers 0.21 mW.
- Leakage is 1.49 mW, of which the eleven macros take 1.42 mW. Standard cells leak 75 uW at TT, 57 uW of it in
  the 6,201 SLVT cells (10.5% of the cells). The 2,727 SLVT cells with more than 100 ps of slack leak 27 uW at
  TT (about 0.19 mW at SS), so a swap to LVT or RVT is worth little in the workload's power but more at the slow
  and hot end. No cell is within 20 ps.

Not covered
-----------

The activity comes from a run without cell delays, so glitch power is not in any figure. The gating savings are
estimates from the clock-pin model above, not a power run of a changed netlist. The slack is setup at SS only;
hold and the shift and capture modes were not looked at for the Vt table.
