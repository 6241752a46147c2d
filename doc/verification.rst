Verification
============

The top-level testbench (``tb/pimc_tb.sv``) drives the block through its ports alone and predicts every
output beat from the bit-exact reference model. It was written from the specification and the interface note,
not from the RTL. Each run starts with both resets asserted, and from then on the bench checks in every cycle:

- each cleaned sample on ``ul_out``, bit for bit, in exactly the cycle that P_OUT gives,
- each read response, in the first free cycle from R_LAT on, against the register value that the model holds,
- both TREADY signals against every rule of the interface note, including the lead limit and the holds after
  reset, during the clear sweep and after an MBIST start,
- the slot schedule, which the bench derives from the acceptance cycles it saw with the start and skip rules
  of the specification, so that each skipped block leaves uncancelled,
- the TAP's IDCODE, BYPASS, Capture-IR value and MBIST status, and ``tdo`` only changing while ``tck`` is low.

A run passes when its last line is ``BENCH PASS``. A watchdog ends a run that hangs with ``BENCH FAIL``. The
bench uses no DPI, writes no files and does not reach inside the design. The one way in is a read fault: our
macro models read it from the bench's package ``pimc_fault_pkg`` (an instance name, a bit and a level) and hold
that read-data bit of that macro at 0 or 1. Without a fault set, the models behave as before.

Runs
----

Each run is named by its plusargs. The figures in the last column come from the run itself, as printed by
``tb/run_bench.sh`` on the current RTL.

.. list-table::
   :header-rows: 1
   :widths: 16 56 28

   * - Run
     - Stimulus and checks
     - Result
   * - ``test=workload``
     - Both streams at line rate for 16 blocks, adaptation on with MU_M = 3 and MU_S = 2. Prints the slowest
       block and the longest cleaned-sample delay, and requires the cleaned power to fall by 10 dB.
     - 2,048 samples checked; ``block_cycles`` 3,116, ``latency_cycles`` 8,824; power from -28.1 to
       -40.4 dBFS
   * - ``test=lag``
     - Downlink three blocks ahead against a stopped uplink (lead limit), then the downlink at the lag limit
       and one block just beyond it with the uplink at its 32-cycle spacing. In a second epoch the deciding
       uplink beat of each slot lands exactly U_UL cycles before the start (skipped) or one cycle later (run).
       STATUS, its write-1 clear and SLOT_COUNT are read.
     - 2,591 samples; 2 slots skipped, both as predicted; 7 decisions within one cycle of the count
   * - ``test=reset``
     - ``rst_n`` at its minimum length in the middle of a slot, twice inside the clear sweep, and in test mode,
       with beats offered in every cycle around each release. Then, after both resets, ``rst_n`` falls in each
       of the eight edges up to a cleaned sample's output edge and in each of the six up to a read response's,
       with the uplink stopped for the responses. ``ul_out_tvalid`` must be 0 just after each fall, at every
       edge while ``rst_n`` is low, and at every edge after the rise until a TREADY is high again.
     - 2,065 samples over 38 slots; ``ul_out_tvalid`` checked at 3,864 edges after 14 falls, 224 of them with
       ``rst_n`` low
   * - ``test=stall``
     - Uplink with random spacing of 32 to 39 cycles, then a spacing of 33 that walks the sample-side accesses
       one cycle a sample across the inverse and error passes, then the fastest spacing. Over the last 32
       blocks the first sample of each block comes 0, 1 and up to 31 cycles later than the fastest spacing
       allows, so the uplink takes every phase against the slot start. BLOCK_CYCLES is read at the end.
     - 5,760 samples over 46 slots; BLOCK_CYCLES 3,120
   * - ``test=config``
     - Every register read, every address written with all ones, back-to-back beats, write then read of one
       register, reads timed to meet a cleaned sample, settings changed at and inside block boundaries, and
       full-scale tones that drive the transform into saturation. A second epoch writes the settings of each
       block in the middle of the block before, with MU_S = 0 among them, so that only stream order gives
       the right step.
     - 3,328 samples and 88 responses; 15 responses waited for a sample
   * - ``test=tap``
     - IDCODE, BYPASS, scans with a pause and empty scans, then MBIST over live traffic, ``trst_n`` alone after
       the run, ``rst_n`` alone, a second run and ``rst_n`` with the start level still high. The bench polls
       the done bit every six ``tck`` periods and fails a run that ends too soon for March C- over 256 words.
     - Done seen 2,784 cycles after Update-DR, no fail bit
   * - ``test=transfer``
     - ``rst_n`` at minimum length asserted 0 to 40 core cycles after the falling ``tck`` edge in Exit1-DR
       that precedes the start level's update, then ``trst_n`` at minimum length 14 to 34 cycles after it,
       then both resets together. The windows run from 21 cycles before the update edge to 19 after it. While a
       start may be pending, a lost cleaned sample counts as the start of a run, which must then end and pass.
     - A run starts for ``rst_n`` offsets 0 to 4 (after the reset) and ``trst_n`` offsets 22 to 34, and each
       passes. ``trst_n`` offset 21 falls 0.05 periods after the update edge, where either outcome is allowed
   * - ``test=tap_update``
     - Writes 1 to MBIST_CTRL from Run-Test/Idle, gives the falling ``tck`` edge in Update-DR and holds ``tck``
       low for 300 ``clk`` cycles. Both TREADY must be high at that edge, low by the fifth ``clk`` edge after
       it and low to the end of the hold. ``tck`` then runs again, the run must end with no fail bit, and after
       ``rst_n`` both streams run and two blocks are cancelled.
     - Both TREADY low from the fourth ``clk`` edge, 3.95 periods after the falling edge; done 2,688 cycles
       after it
   * - ``test=tap_reset``
     - With ``tck`` stopped low, ``trst_n`` alone at its minimum length in mid-traffic, during an MBIST run and
       after a finished run. After each the controller leaves Test-Logic-Reset at the first rising edge, so
       that no falling edge comes in that state, and MBIST_CTRL is read back by a data scan. It must read 0,
       traffic and the MBIST status must be as the specification gives, and no run may start.
     - MBIST_CTRL reads 0 each time; done 2,688 cycles after the start of the run cut by ``trst_n``
   * - ``test=mbist_fault``
     - After a fault-free MBIST run, a stuck-at-0 and then a stuck-at-1 read-data bit on each of the 11 macros
       in turn, each in a run of its own after ``rst_n``, started through the TAP as in ``test=tap`` and from
       the same phase of ``tck`` against ``clk``. Each run must set exactly that macro's fail bit and the
       overall fail bit, and finish in the fault-free run's cycle count. The block then cancels two blocks
       again.
     - 22 fault runs; each flags only its macro, done 2,784 cycles after Update-DR as without a fault
   * - ``test=stress +seed=1``, ``+seed=2``
     - Twelve rounds of random stream modes, full-scale samples, and minimum-length resets alone and together
       over background TAP scans. BLOCK_CYCLES is read at the end.
     - 1,055 and 696 samples; BLOCK_CYCLES 3,118 in both

We run the bench with ``tb/run_bench.sh`` (all runs, or those named, such as ``lag`` or ``stress:2``), which
builds it in ``build/bench`` or in ``$BENCH_DIR``. The twelve runs take 4.5 s together on the simulator, after a
build of about 60 s (commit ed06559).

``test=mbist_fault`` was seen to fail on a bad input: in a copy of the bench that expected the next macro's
fail bit, the first fault run stopped with ``reports status ...0111, expected ...1011``.

TAP update edge and start bit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 added ``test=tap_update`` and moved ``test=transfer``'s reference to Exit1-DR, and revision B added
``test=tap_reset``. Each fails on the release before its change. ``test=tap_update`` fails on the RTL of release
1.1, which starts nothing while ``tck`` is held low:

.. code-block:: text

   ERROR cycle 647: dl_tready still high 5 clk edges after the falling tck edge in Update-DR, tck held low
   ERROR cycle 647: ul_in_tready still high 5 clk edges after the falling tck edge in Update-DR, tck held low
   BENCH FAIL

``test=tap_reset`` fails on the RTL of release 1.2, whose start bit only a falling ``tck`` edge in
Test-Logic-Reset clears:

.. code-block:: text

   ERROR cycle 19366: MBIST_CTRL reads 1 after trst_n during an MBIST run, expected 0

The RTL holds an assertion that the rising ``tck`` edge that leaves Update-IR already sees the new instruction,
since no port shows the instruction before the next scan. Every run that scans an instruction exercises it.
Added alone to the RTL of release 1.1, it stops ``test=tap`` at the first Update-IR:

.. code-block:: text

   [1014000] %Error: pimc_tap.sv:112: Assertion failed in pimc_tb.dut.u_tap: 'assert' failed.

With release 1.2's RTL, ``test=transfer`` failed until its reference moved: at ``trst_n`` offset 14 an uplink beat
was accepted a cycle before the now earlier start and dropped, as the specification allows, but the bench saw
the start only through TREADY. With revision B's RTL it failed again until a lost cleaned sample counted as a
start: at ``trst_n`` offset 21 the cut start level still passed the synchroniser, and the run dropped a sample
before either TREADY fell.

Clock gates of revision C
~~~~~~~~~~~~~~~~~~~~~~~~~

Revision C changes no function, so the bench and the reference model are those of release 2.0 and every run
passes unchanged on the RTL and on the synthesised and final netlists. A gate that opens too rarely loses a load,
which the bench sees. A gate that opens too often changes no value, so ``tb/pimc_gate_checks.sv`` binds a check
into each unit that owns a new gate. Each check holds its gate open in every cycle that loads the gate's
registers and closed in every other cycle after the first reset. The weight pipeline's check tracks each bin
through the nine stages itself, and each delay line's check counts advancing cycles from the slot start and
places the pass frames' writes and reads at its stage, independently of the sequencer's decode. The checks run
as a second bench of the same twelve runs (``[[extra_bench]]``), because the design check refuses a bench in
``design.json`` that reaches into the design. Sign-off runs that bench in its coverage and mutant checks, but not
at a release, and the gate-level runs do not load it.

Every check was seen to fire on a copy of the RTL in which a plusarg forces one gate open or shut: 34 open and
shut cases for the gates of C1 to C4 and 14 for C6, each in the workload run, and the three checks of the
cancellation unit again in all twelve runs once they had moved into the unit, for example:

.. code-block:: text

   [23000] u_config.u_register_check.POWER: configuration register gate open in a cycle that loads none of its registers
   [4184000] g_line[0].FUNCTION: line 128 clock closed while its stage writes or reads a pass word (position 1)
   [4180000] u_sequencer.u_capture0_check.FUNCTION: basis window 0 capture gate closed in a cycle that loads its registers
   pimc_tb.dut.u_cancel.u_output_check.POWER: uplink output capture gate open in a cycle that loads none of its registers

Without the checks, the bench alone passes with any gate of C1 to C4 forced open (the four read captures aside)
and with the reset dropped from the configuration and phase gates. The line windows were probed by their margin: with the
windows five steps narrower on each side the bench still passes, six steps narrower fails every run, and eight
narrower fails every run with a wrong cleaned sample.

The checks of the cancellation unit's output and pass captures and of its inverse output count from the unit's
own request and valid signals, not from the macro's pins, because a check bound into the top also bound into the
flat netlist of the mutant runs, whose bench then did not build. The inverse output check compares the gate with
its own enable, so it guards only against a later change of that wiring.

Coverage stays at 100% of lines and branches by the bench alone, with no exclusion. The first RTL of the
revision left three branches that the gates had made unreachable (a load condition inside a block that its gate
already implied, in the basis generator's intermediate bank and the uplink pass capture). They were removed
from the RTL. Mutants: 27 of 30 over all modules and 18 of 20 in control logic, the same five survivors as
release 2.0. One drawn mutant fell in the new logic (the issue term of the phase gate's enable stuck at 0) and
was caught.

Mutants
-------

The sign-off mutant check draws 30 mutants over all modules and 20 in control logic. A mutant counts as
caught when a run fails or hangs. Besides the default draw we ran five more with other seeds, because the
default draw had passed its bar with no margin.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Draw
     - All, before
     - Control, before
     - All, after
     - Control, after
   * - default
     - 26 of 30
     - 17 of 20
     - 26 of 30
     - 17 of 20
   * - seed 2
     - 22 of 30 (fail)
     - 19 of 20
     - 26 of 30
     - 19 of 20
   * - seed 3
     - not run
     - not run
     - 27 of 30
     - 20 of 20
   * - seed 4
     - not run
     - not run
     - 27 of 30
     - 19 of 20
   * - default, commit 58b1190
     - 27 of 30
     - 16 of 20
     - 27 of 30
     - 17 of 20
   * - seed 5
     - 28 of 30
     - 18 of 20
     - 28 of 30
     - 18 of 20
   * - seed 6
     - 28 of 30
     - 20 of 20
     - 28 of 30
     - 20 of 20
   * - default, commit 2a1661d
     - 27 of 30
     - 17 of 20
     - 27 of 30
     - 18 of 20
   * - seed 5, commit 2a1661d
     - 28 of 30
     - 18 of 20
     - 29 of 30
     - 17 of 20
   * - seed 6, commit 2a1661d
     - 28 of 30
     - 20 of 20
     - 28 of 30
     - 20 of 20

The bars are 26 of 30 and 14 of 20. "Before" is the bench as it stood, "after" is the bench with the checks
below. The runs were ``signoff run signoff/pimc.toml --only lock,design,bench,mutants -j 4`` for the default
draw and ``--only mutants -j 4 --seed N`` for the others. The default draw and seeds 2 to 4 were recorded at
commit 1ab1750.

Seeds 5 and 6 were run at commit 58b1190, whose RTL and bench had not changed since commit d1883fd, and again
with the phase sweep below, with the same figures (``--only mutants -j 4 --seed N``). Neither draw left a
survivor that a check at the ports can catch. At commit 58b1190 the default draw gave 27 of 30 and 16 of 20 in
two runs (``signoff run signoff/pimc.toml --only lock,design,bench,coverage,mutants -j 4``, then
``--only mutants -j 4``). The RTL change of commit d1883fd had moved the draw, which then held one survivor not
seen before. With the phase sweep that catches it, the first of these commands gave 27 of 30 and 17 of 20.

At commit 2a1661d, "before" is the bench of commit 8e991dc and "after" adds ``test=mbist_fault`` with the
macro models that take a read fault. The default draw caught the spectra collar mutant, and seed 5 the
32-word line's. The draws also changed, because the own macro models of the two fakerams let the mutant check
keep mutants that it had set aside by rule with the kit's models. Seed 5 then drew one such control mutant that
survives (below). The commands were ``--only lock,design,bench,coverage,mutants -j 4`` for the default draw
and ``--only mutants -j 4 --seed N`` for the others.

Revision B's RTL (commit 3968141) moved the default draw. In ``make signoff`` on commit ed06559 it gave 27 of 30
and 18 of 20, with 100% of lines (971) and branches (464) covered and no exclusion. Its five survivors are all in
the table below: the butterfly's saturation sign, the lost reset of ``error_valid_q``, one bit of the first
twiddle's low clamp, the reset value of ``ul_out_tuser`` (now drawn on the ``if (rst)`` of line 235) and the
repeated grant of ``pimc_sequencer.sv:407``. None changes a specified output.

The seed 2 draw showed four gaps and the seed 4 draw one more, each now closed by a check of specified
behaviour:

- The block table's MU_S was loaded in every cycle (``pimc_config.sv:110``). No run had changed the step
  between a block's first sample and its slot start with a difference large enough to reach the output. The
  second epoch of ``test=config`` does this in every block.
- A rounding constant for MU_S = 0 was wrong (``pimc_weight.sv:227``). No run adapted with MU_S = 0. The same
  epoch now does.
- The basis unit's completion came one cycle early (``pimc_basis.sv:396``). Every skip decision had been kept
  away from the deciding cycle. The second epoch of ``test=lag`` puts the deciding beat on that cycle and one
  cycle after it.
- The MBIST down elements stopped after one address (``pimc_mbist.sv:73``). The bench only bounded the run
  from above. It now fails a run whose done bit shows sooner than 2,560 cycles of March C- plus two ``tck``
  periods (the start level's update and the done synchroniser) after Update-DR. The seed 4 draw then showed
  a last element cut to one address (``pimc_mbist.sv:75``), 255 cycles short, which the old polling of the
  whole status register every 18 ``tck`` periods could not resolve. The bench now polls the done bit alone.

At commit 58b1190 the default draw showed one more gap. The inverse pass's uplink reads also came on even
steps (``pimc_sequencer.sv:380``). Most of these fall on write steps, but the two at the start of the inverse
window are real reads, and a sample-side access in one of them corrupts cleaned samples. When the uplink
decides, a slot starts U_UL cycles after the last uplink sample of its block, so every slot of a run at one
spacing meets the passes in the same phase, and no run had met this one. ``test=stall`` now steps the uplink
through all 32 phases, one slot each. With the change made by hand in a copy of the RTL, that run fails with
1,401 wrong cleaned samples.

We also tightened two windows to the specification's figures, and ``test=stall`` and ``test=stress`` now read
BLOCK_CYCLES at their end. BLOCK_CYCLES must read 0 or between
256 (K + 6) + 20 and that plus 28 stall cycles (3,092 to 3,120), where the bench had allowed up to T_SLOT.
The downlink must be ready within 16 cycles of a slot's term passes ending, where the bench had waited for the
end of the slot.

Survivors
~~~~~~~~~

Apart from the two collar mutants, no survivor below changes a specified output. The collar mutants change
the MBIST status only for a macro that returns a wrong word, and ``test=mbist_fault`` now catches both (commit
2a1661d). The RTL is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Mutant
     - Why no test can catch it
   * - ``pimc_dl_port.sv:61``, reset of ``cfg_valid`` lost
     - ``cfg_valid`` differs only after a beat that was accepted in the first cycle of core reset, and it is
       then high for one cycle while reset is still asserted. Every register that it feeds resets with
       priority, and ``rsp_data`` is loaded again by any later read before it is sent. The reset lasts at
       least 16 cycles.
   * - ``pimc_weight.sv:325``, reset of ``error_valid_q`` lost
     - The register copies the sequencer's strobe, which is itself reset, and the engine clock runs during
       reset. It is low one cycle into any reset, and the spectra write data that it steers resets with
       priority.
   * - ``pimc_fft_butterfly.sv:22``, saturation sign of stage 3 (two draws)
     - Engine inputs are 16 bits. After two stages and the first twiddle a component is at most
       2\ :sup:`17` x 1.42, so a stage 3 difference stays below 2\ :sup:`19` and never saturates.
   * - ``pimc_fft_twiddle.sv:28``, one bit of the low clamp of the first twiddle
     - The input of the first twiddle is at most 2\ :sup:`17` in each component, so its output never comes
       near -2\ :sup:`22`, where the mutated bit could change the comparison.
   * - ``pimc_sram_sp.sv:52``, spectra macro out of range for MBIST
     - The spectra macro then takes no March accesses and its collar never compares. The status is still a
       pass, the run length is the same, and the sweep after ``rst_n`` clears the macro. Only a faulty macro
       shows the difference. Caught by ``test=mbist_fault``.
   * - ``pimc_cancel.sv:234``, reset value of ``ul_out_tuser``
     - ``ul_out_tuser`` is high during reset while ``ul_out_tvalid`` is low. The interface note gives TUSER
       no meaning while TVALID is low, and the first cycle after reset loads the register again.
   * - ``pimc_sequencer.sv:407``, grant repeated in the cycle after a grant
     - The basis window is written twice, with the same address and data, because the generator's next
       result is more than ten cycles away. A grant never takes the cycle of an engine read.
   * - ``pimc_weight.sv:317``, ``valid`` of the weight write taken from the next stage
     - The valid bits of stages 6 and 7 differ only at the first and the last bin of the term passes, and
       there stage 6 holds an even position, so the load condition does not change.
   * - ``pimc_clock_gate.sv:9``, spectra macro's clock gate always enabled
     - The gate saves power only. The macro sees ``ce_in`` low in the extra cycles, and its read data are
       captured only in the cycle after a read.
   * - Sequencer ``control_q[2]`` not reset
     - The register keeps a stale pass code through reset, which can load one engine input word at the first
       advancing step of the next slot. That word enters before the slot's first frame, so it leaves with the
       outputs of the frame before, which nothing uses.
   * - ``pimc_sequencer.sv:451``, weight store read during a stall
     - Stalls come only from the inverse and error passes' uplink accesses, which start more than 500 steps
       after the last weight store read of the term passes.
   * - ``pimc_sequencer.sv:222``, start allowed while a slot is busy
     - Each stream delivers a block in at least 128 x 32 = 4,096 cycles, so the next block is never complete
       before the running slot's T_SLOT of 3,200 cycles has passed. The condition is redundant within the
       stream rules.
   * - ``pimc_fft_twiddle.sv:97``, bit 3 of the low partial product forced high
     - The high partial product enters shifted by eight bits, so bit 3 of the sum is bit 3 of the low
       product. Setting it where it is low adds 8 without a carry and leaves bits 14 and up unchanged.
   * - ``pimc_weight.sv:134``, spectra read captured in every cycle without a write
     - The spectra macro's clock is gated off while ``ce_in`` is low, so its output keeps the last read word.
       In the term passes each spectra write is followed at once by the next read, so the old word that a
       write returns is never taken.
   * - ``pimc_config.sv:151``, response value taken in every cycle
     - The value then comes from the cycle before the response leaves, not from R_LAT. That differs only for a
       response that waited for a cleaned sample, and only if the register changed in that one cycle. The
       writable registers cannot change while a response is pending, because the downlink is not ready, and
       the specification does not fix the cycle in which STATUS, SLOT_COUNT or BLOCK_CYCLES take a new value.
   * - ``pimc_basis.sv:143``, operand strobe of the basis multiplier always set
     - An idle step has all fields zero, which is the code of a2 = cm(x0, x0), so a2 is written with x0
       squared after each program ends. Nothing reads it before step 0 of the next sample computes it again.
       At six terms the two unused steps inside the program carry a result code that no register takes.
   * - ``pimc_sram_tp.sv:45``, line 32's clock gate always enabled
     - The two-port model changes nothing on an edge without ``ren_in`` or ``wen_in``, and the gate saves
       power only.
   * - ``pimc_clock_gate.sv:9``, test enable of the engine's clock gate inverted
     - The engine and weight unit are then clocked between slots as well. There the engine waits for its
       advance enable and the weight unit's pipeline holds only invalid entries, so the gate saves power
       only.

For the last three mutants in the table we also made each change by hand in a copy of the RTL. All nine runs
passed on each copy, and the twiddle's rounded output never changed in about 265,000 nonzero words.

The survivors of seeds 5 and 6 are these.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Mutant
     - Why no test can catch it
   * - ``pimc_sram_tp.sv:118``, mismatch of the 32-word line's collar never flagged (seed 5)
     - The line's fail bit then never rises. Like the spectra mutant above, it shows only for a macro that
       returns a wrong word. Caught by ``test=mbist_fault``.
   * - ``pimc_sram_sp.sv:63``, MBIST chip enable of the spectra macro held high while in range (seed 5,
       commit 2a1661d)
     - During MBIST the macro is then enabled in every cycle with an address below 64, not only in the
       controller's access cycles. The extra cycles are reads, since the write enable still comes from the
       controller, and the collar compares only the words of the controller's own reads, so the status and run
       length do not change. Outside MBIST the collar passes the functional enable.
   * - ``pimc_fft_butterfly.sv:22``, saturation sign of stage 5 (seed 5)
     - After four unscaled stages and two twiddles an engine word has a magnitude of at most
       16 x 2\ :sup:`15` x 1.415, under 742,000. A stage 5 difference therefore stays below 1.49 x 10\ :sup:`6`
       in each component and never reaches the clamp at 2\ :sup:`22`.
   * - ``pimc_sequencer.sv:546``, error strobe of the weight unit always set (seed 5)
     - The weight unit then loads error bins into its spectra write register whenever its lane code is 3,
       outside the error pass as well. Every spectra write takes the word that was loaded at the edge just
       before it, so a stray load never reaches the macro. During the clear sweep the lane code is 2 and the
       register keeps its reset value of zero. A monitor in a copy of the bench found no spectra write after a
       stray load in 63,644 writes over the nine runs.
   * - ``pimc_sequencer.sv:309``, bit 9 of the reset value of the term-pass count (seed 5)
     - Only bits 1:0 of the count are used, by the downlink port's lead limit.
   * - ``pimc_fft_twiddle.sv:88``, bit 3 of the third twiddle's low real product inverted (seed 6)
     - Bits 7:0 of the rounded sum are those of the low product, because the high product enters shifted by
       eight bits and the rounding constant is 2\ :sup:`13`. Inverting bit 3 adds or removes 8 without a carry
       or borrow, so bits 14 and up do not change.
   * - ``pimc_fft_twiddle.sv:25``, bit 8 of the third twiddle's upper clamp compare forced high (seed 6)
     - The compare changes only for a sum from 2\ :sup:`22` - 256 to 2\ :sup:`22` - 1. After six unscaled
       stages an engine word has a magnitude of at most 64 x 2\ :sup:`15` x 1.415, under 2.97 x 10\ :sup:`6`,
       and the twiddle raises it by at most 0.005%.

Coverage
--------

The sign-off coverage check runs every bench run on the RTL and counts lines and branches, with a module's
instances counted once.

.. list-table::
   :header-rows: 1

   * - Run
     - Lines
     - Branches
   * - Bench as it stood, no exclusion
     - 958 of 962 (99.6%)
     - 459 of 461 (99.6%)
   * - Bench after, with the exclusion below
     - 958 of 958 (100%)
     - 457 of 457 (100%)
   * - Bench with the phase sweep, RTL of commit d1883fd, with the exclusion
     - 959 of 959 (100%)
     - 455 of 455 (100%)
   * - Bench with ``test=mbist_fault``, commit 2a1661d, no exclusion
     - 963 of 963 (100%)
     - 459 of 459 (100%)

The first two were ``signoff run signoff/pimc.toml --only coverage -j 4``, the third came from the run with
``--only lock,design,bench,coverage,mutants -j 4`` that gave the mutant figures above, and so did the fourth.
Until commit 2a1661d the sign-off configuration excluded the mismatch branch of the MBIST collar in
``pimc_sram_sp`` and ``pimc_sram_tp``, which a macro reaches only by returning a wrong word. ``test=mbist_fault``
reaches it on every macro, so there is no exclusion now.

Revision value of revision D
----------------------------

The bench and the reference model take revision D's values: IDCODE 0x45043001 and VERSION 0x00040006, from the
model's revision value 4. The twelve runs are unchanged, and ``test=tap`` and ``test=config`` read the new
values. The unit benches of the test logic and the basis generator drive the units' revision input with 4.

A bench of its own (``tb/pimc_revision_tb.sv``) checks that IDCODE bits 31:28 and VERSION bits 19:16 come from
one source. It reads both at the built value, then forces the revision unit's output through a module bound into
the unit to each value from 0 to 15, and at the end releases it. At each value IDCODE must read exactly
``{v, 0x5043001}`` and VERSION ``{12'b0, v, 16'd6}``, and the design must hold exactly one revision unit. It runs in
``tb/run_bench.sh`` (run ``revision``), in ``make revision-bench`` in four states, and in sign-off as a second
bench. It failed on three copies of the RTL that the twelve runs pass: VERSION reading a constant 4, IDCODE fed
by a second revision unit, and VERSION bits 0 and 1 swapped. In the mutant runs the design is a flat netlist
with no revision unit to bind into, and the bench then checks the built value alone.

The force acts on the unit's output, so it does not test the tie cells. That the layout's tie pairs set the value
is proved by ``make revision-change``: all four bit nets are moved to the other cell of their pairs in a copy of
the netlist, which must be proved equal to the RTL with value 0xB and different from the RTL with value 4. On the
synthesised netlist of commit 13c2e81 it was proved both ways three times, in about a minute each. A fourth run
ended undecided when its 600 s ran out, since the search is bounded by wall time, so CI does not run it.
``make revision-change-layout`` proves the same change on a layout's netlist equal to the change on the
synthesised one (12 s on the placed netlist), and CI runs it on the placed netlist. It failed, with a proof of
difference, on a placed netlist in which bit 3 was left on its old cell.

Revision E
----------

Revision E's source changes stand as patches in ``eco/`` (specification, "Revision E: metal-only change"), which
make applies to a copy of ``rtl/``, ``tb/``, ``model/``, ``scripts/`` and the files that the checks read. They were
written from the specification by an engineer who did not write the ECO stage, and a search of the sources for
revision D's values found two that the plan had not listed: the VERSION response of the four-state check
(``xcheck``), which would have failed on the ECO's netlist, and an IDCODE constant that the netlist bench names
but does not compare.

- The twelve runs pass on the patched copy (``make metal-eco-bench``, in CI). With the bench and model patched
  but the RTL left at revision D, five of them fail: ``test=config`` reads VERSION 0x00040006 where it expects
  0x00050006, ``test=tap`` and ``test=transfer`` read IDCODE 0x45043001, and both ``test=stress`` runs shift out
  the old IDCODE.
- The revision bench reads IDCODE 0x55043001 and VERSION 0x00050006 as built on the patched copy, and fails on
  the unpatched RTL (IDCODE reads 45043001, expected 55043001).
- The ECO's sign-off runs the benches, coverage, mutants and the gate simulations on the patched copy and on the
  ECO's netlists, and the own checks run the patched checks on the ECO's final netlist (``make
  metal-eco-ownchecks``): ``mbist_netlist`` must read IDCODE 0x55043001.
- The patched floorplan check must read 5 from the revision ties of the ECO's final layout, and fails on release
  2.2's final layout with exactly one miss, ``revision_value`` (``make metal-eco-check-floorplan-selftest``).
- The ECO's netlist is proved equal to the patched RTL and different from revision D's RTL (``make
  metal-eco-proof``), and the ECO's final netlist equal to it with registers paired by name (``make
  metal-eco-equivalence``).
- Two faults of the ECO's configuration must fail sign-off: release 2.2's final DEF taken as the ECO's fails
  ``equiv``, and the ECO's DEF with the old V1 via kept beside the new one fails ``routing``.
- The GDS comparison (``make metal-eco-masks``) must find V1 and M2 changed inside the pair's outline and every
  other layer equal, and fails on two equal files (``make metal-eco-masks-selftest``).

Peak clear
----------

The peak clear (specification, "Revision F: peak clear by metal", and in the RTL from revision G) is tested from
the ports at the end of run ``test=config``. The checks were written from the interface note ("Peak clear") by an
engineer who did not write the ECO stage, first as a patch of the bench for revision F's ECO.

- The response check knows the edge a of every accepted write to 0x06. A read of 0x06 accepted at edge r must
  return the longest slot that ended at an edge from a + 2 to r, or 0, exactly where every slot that can end in
  that window has a known length, and by the old ranges otherwise.
- The peak is read after several slots, and then written back at 0x05, 0x07, 0x16, 0x86, 0x04, 0x02, 0x0e, 0x26
  and 0x46, every single-bit neighbour of 0x06. Two reads of 0x06 must still return the peak.
- A clear with a read two edges behind it returns 0, and so does a read 300 cycles later.
- Four slots run with no uplink beat during their passes, so that each is exactly 3,092 cycles long at six
  terms and 3,604 at eight, and its end edge e is known. A read at e - 1 returns 0 and a later one the length. A
  clear at a = e returns 0, and so does the collision, a clear at a = e - 1, read at a + 2 and 400 cycles later.
  A clear at a = e - 2 with a read at e returns the length. The clears carry data 0, all ones and random values.

In the sign-off command's bench runs on scratch copies of revision F's patched sources, both levels passed all
twelve runs, and on the RTL without the clear each failed in ``test=config`` alone, by the new checks. Coverage of the patched
six-term RTL was 967 of 967 lines and 447 of 447 branches. The sign-off's mutant draws (three draws, 150
mutants) put none on the new lines, so 14 mutants of the new lines were made by hand at each level and all were
caught: a read that clears, each address bit left out of the decode, no clear, a clear one edge late, a clear
lasting two edges, and the slot end winning over the clear, written two ways. The slot end winning is caught only
by the collision case, and the late and long clears only by the read at a + 2.

Revision F's ECO, which runs at commit 7433a2f, had its own checks: the patched floorplan check counted the five
taken spares and held their connections, and ``tests/cases/floorplan/taken_spares.sh`` built its cases from the
base's final layout with the ECO's change list. The good case passed, and the base's layout, a taken spare moved
two rows, an input left open, a new net without loads, the AO22's B1 untied and an untaken spare loaded each
failed on their own rule alone. Those cases are not part of revision G's build.


The floorplan check (``make check-floorplan``) reads the placed DEF, the scan description beside it and the
flow's settings, and holds the spare groups and revision pairs to the specification ("Revision D: revision value
and spare cells"). Tiles are counted from 0, columns from the west and rows from the south, over the core of
the placed rows and macros.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Rule
     - Holds
   * - ``spare_count``
     - A tile holds exactly one group if it has room for one, and none otherwise. Room is a place of the group's
       width (4.806 um) wholly inside the tile, on one row and on the site grid, clear of taps, macro halos and
       pin strips. All of these are in the DEF, so the count is exact, and a tile whose middle lies under a
       macro still needs a group where such a place is left.
   * - ``spare_mix``, ``spare_fixed``
     - The twelve cells of the mix (``_ASAP7_75t_L``), each FIXED.
   * - ``spare_tile``, ``spare_row``
     - Every cell inside the group's own tile, all in one row, abutted in the order of the mix.
   * - ``spare_keep_out``
     - No cell in a macro's halo, nor in the 8 um strip outside a macro edge with signal pins, over that
       edge's length.
   * - ``spare_reach``
     - Every row site within 25 um (Manhattan) of a group's centre. The farthest site of each row piece is
       found exactly, not by sampling.
   * - ``spare_tie``, ``spare_output``
     - Every input, the flop's clock, data, scan input and scan enable included, on the group's tie net. That
       net is driven by the group's tie-low cell and reaches no pin outside the group. No output drives a pin.
   * - ``spare_chain``
     - No spare in any chain of the scan description.
   * - ``revision_cells``, ``revision_pair``, ``revision_row``
     - Both tie cells of each bit, FIXED and abutted with the tie-high to the west, and the eight in one row in
       the order high 0, low 0, high 1 and so on.
   * - ``revision_net``
     - Each bit's net on exactly one cell of its pair, and the other cell's output unloaded.

The tie-low cell of a group is ``spare_c<column>_r<row>_tielo``, because its net is ``spare_c<column>_r<row>_tie``
and a netlist cannot give an instance and a net the same name.

The self-test (``make check-floorplan-selftest``) runs fifteen bad layouts, one for each fault: a NAND2 in place
of a NOR2, a group missing from a tile with room, a group over its tile's border, a group in a pin strip, an
untied scan enable, a loaded output, a spare flop in a chain, a spare flop left PLACED, a tie cell a site away
from its group, a row piece beyond reach, a revision pair split, a tie-high cell missing, two revision pairs
swapped, and a bit net on neither and on both cells. They are written by ``tests/cases/floorplan/generate_spare_cases.py``
from one small good layout, which has release 2.1's macros, a band of rows and eight groups. Each case must
add its own misses to the good layout's and no other, and the test regenerates the cases to show that the
committed files are the generator's. The spare flop listed in a chain is still tied, so that case also breaks
the chain's trace.

Port registers and port path floors
-----------------------------------

Two own checks hold the ports of both levels. Neither is a sign-off check; both run in ``make signoff`` on the
final layout, and their self-tests run in CI.

- The floorplan check's rule ``port_register_reach`` takes every signal pin of the edges in
  ``PORT_REGISTER_EDGES`` (the east edge) and follows it through buffers and inverters alone: from an input to
  every register whose data pin it reaches, from an output back to the register that drives it. Each such
  register must stand within ``PORT_REGISTER_REACH`` (15 um) of its pin, register centre to pin centre in x plus
  y, and a port that meets no register so (``port_register``) fails as well. It runs on the placed and the final
  layout (``make check-floorplan``, ``make check-floorplan-final``).
- The port path report (``make port-paths``) holds the worst setup slack of each edge and direction at SS in func
  and capture to the level's ``PORT_PATH_FLOORS``, and the path from ``rst_n`` through the valid's clear to
  ``ul_out_tvalid`` to its budget (slack 0 or more at SS and FF), and exits 1 on a miss. A missing figure is a
  miss. ``--floors-of`` applies the same test to a table that the report wrote earlier.

On release 4.0's layouts (run 56) both fail, as they should: the floorplan check finds 37 east port registers of
the six-term block 15.9 to 110.0 um from their pins (52 of ``pimc8``'s, up to 113.9 um), on the placed layout as
on the final one, and the report's tables miss four floors of the six-term block (the west output +351.1 ps
against +368.6 and the east input +57.9 against +60, in func and capture) and two of ``pimc8`` (the west output
+347.3 against +347.9).

The self-tests:

- ``make check-floorplan-selftest`` moves the output valid's register 100 um west on the placed layout and wants
  the miss ``port_register_reach/ul_out_tvalid`` alone (``tests/cases/floorplan/port_register_case.py``; in
  ``pimc8``'s test, the case ``port_register_far``).
- ``make port-paths-selftest`` (``tests/cases/port_paths/run.sh``) wants release 4.0's tables to fail on exactly
  the floors above, a trial layout's table to fail on its clear path alone (-160.7 ps at SS, the flow then not
  timing clear arcs), a table without the func row of the east input to fail on that row, and a table with each
  figure raised to its floor to pass.

Open points
-----------

- A beat can be accepted in the first cycle of core reset, because TREADY is a register that falls one cycle
  after the reset it follows. In functional mode the synchroniser adds two more cycles after ``rst_n`` falls.
  Such beats are lost. The interface note does not bound this window, and the bench allows six cycles from
  ``rst_n`` falling.
- A macro fault is modelled as one read-data bit held at 0 or 1 in the macro models. Coupling, address
  decoder and write faults are not modelled, and the March C- elements are checked against those only by the
  run length.
- The release of the lead limit is checked within 16 cycles of the end of the term passes, and BLOCK_CYCLES
  only against the specification's range. Neither is checked to the cycle.
- The gate checks are not loaded in the gate-level runs or at a release. The capture checks of the basis window
  and weight store make one check per macro from the unit's own macro count, at either size. A skip and a STATUS
  clear in the same cycle are specified (the skip wins) but no run aims at that cycle.
- The slowest slot in ``test=stall`` takes 3,120 cycles, exactly the specification's bound (28 stall cycles),
  in the phase sweep. The bound holds in every run, with no margin.

Eight-term derivative
---------------------

The same bench and reference model verify the eight-term derivative ``pimc8`` ("Eight-term derivative
specification"). Its design description, ``designs/pimc8.json``, gives the bench the define ``PIMC8``, which
instantiates ``pimc8`` as ``dut`` and sets the bench's term count K to 8. Without the define the bench
instantiates ``pimc`` at six terms, as ``design.json`` has it. We chose a define because the design check refuses
a bench that overrides parameters or reaches inside the design.

Constants
~~~~~~~~~

Every constant of the bench that depends on the size is derived from K:

.. list-table::
   :header-rows: 1
   :widths: 30 34 18 18

   * - Constant
     - Rule
     - Six terms
     - Eight terms
   * - Slot length T_SLOT
     - (K + 6) x 256 + 128
     - 3,200
     - 3,712
   * - Lag limit LAG_MAX
     - 40 + 8 x (6 - K)
     - 40
     - 24
   * - End of the term passes
     - 256 x K after the slot start
     - 1,536
     - 2,048
   * - BLOCK_CYCLES
     - 256 (K + 6) + 20 plus at most 28
     - 3,092 to 3,120
     - 3,604 to 3,632
   * - Macros, MBIST_STATUS bits
     - K + 5, K + 7
     - 11, 13
     - 13, 15
   * - IDCODE
     - revision, part number, 0x001
     - 0x75043001
     - 0x35038001
   * - VERSION
     - revision, K
     - 0x00070006
     - 0x00030008

The fault list of ``test=mbist_fault`` is built in fail-bit order: basis window 0 to K/2 - 1, weight store 0 to
K/2 - 1, spectra, uplink delay, and the delay lines of 128, 64 and 32 words. We checked this order against the
interface note and the RTL, where status bit b + 2 is ``bist_fail[b]`` and the instances take their bits in that
order. The fourth basis window and weight store macros of the derivative hold their fault on bits 93 and 38. The
other macros keep their bits, so the six-term runs are unchanged.

The reference model gives the part from the term count. ``part_number`` and ``part_revision`` return 0x5043 and
``REVISION`` at six terms, and 0x5038 and 3 at eight. ``REVISION`` is the six-term block's own (7, revision G),
and the model's VERSION takes the same value as the bench's IDCODE. The model's unit bench expects VERSION
0x00070006 and 0x00030008.

Both streams need at least 128 x 32 = 4,096 cycles for a block, more than T_SLOT at either size, so no slot start
that the bench predicts depends on T_SLOT. With T_SLOT left at 3,200 at eight terms, all twelve runs passed. The
bench also judges BLOCK_CYCLES and SLOT_COUNT reads by T_SLOT, so ``test=config`` now ends with a third epoch that
reads BLOCK_CYCLES T_SLOT + 5 cycles after slot 0 starts (3,719 cycles at eight terms, 3,205 at six), when slot 0's
length must be there. With T_SLOT 512 cycles short, that read fails at either size, and the other eleven runs
still pass at eight terms:

.. code-block:: text

   ERROR cycle 141611: BLOCK_CYCLES read 0, expected 0 or 3604..3632 (previous read 0, 1 slots ended)

Other benches
~~~~~~~~~~~~~

The clock gate assertions had a check for each of the three capture gates of the basis window and of the weight
store. A module bound into the sequencer and into the weight unit now generates one check for each macro from the
unit's own macro count, so the derivative's fourth macros are checked too. With the checks pointed at another
macro's gate, both fired at eight terms:

.. code-block:: text

   ... u_core.u_sequencer.u_capture_check.g_macro[0].u_check.FUNCTION: basis window capture gate closed in a cycle that loads its registers
   ... u_core.u_weight.u_capture_check.g_macro[0].u_check.FUNCTION: weight store capture gate closed in a cycle that loads its registers

The revision bench takes the same define and then expects revision 3, part number 0x5038 and eight terms. Its
bound module finds the revision unit at ``u_core.u_revision`` by its module name. It reads IDCODE 0x35038001 and
VERSION 0x00030008 as built and follows every forced value. ``signoff/pimc8.toml`` runs the clock gate assertions
and the revision bench as extra benches with the define, as ``signoff/pimc.toml`` does for the six-term block.
``LEVEL=pimc8 tb/run_bench.sh`` builds and runs the twelve runs and the revision bench with the defines of
``designs/pimc8.json``. ``make revision-bench`` builds the six-term block only, and we ran the revision bench at
eight terms in four states by hand, with the simulator's define option, where it passed.

Results
~~~~~~~

All twelve runs pass at both sizes in ``LEVEL=pimc8 tb/run_bench.sh`` and ``tb/run_bench.sh``, with and without
the clock gate assertions. At six terms every run prints what it printed before these changes, but for the added
epoch of ``test=config``.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Run
     - Six terms
     - Eight terms
   * - ``test=workload``
     - 2,048 samples; ``block_cycles`` 3,116, ``latency_cycles`` 8,824
     - 2,048 samples; ``block_cycles`` 3,628, ``latency_cycles`` 8,824; power from -27.9 to -43.1 dBFS
   * - ``test=lag``
     - 2,591 samples, 2 slots skipped as predicted
     - 2,575 samples; slots run at a lag of 24, skipped at 25, and the boundary epoch as at six terms
   * - ``test=stall``
     - BLOCK_CYCLES 3,120
     - BLOCK_CYCLES 3,632
   * - ``test=config``
     - 3,456 samples, 90 responses
     - 3,456 samples, 90 responses
   * - ``test=mbist_fault``
     - 22 fault runs, done after 2,784 cycles
     - 26 fault runs on the 13 macros, each flags only its macro, done after 2,784 cycles
   * - ``test=stress``, seeds 1 and 2
     - BLOCK_CYCLES 3,120 and 3,118
     - BLOCK_CYCLES 3,630 in both

At eight terms the downlink lead is released 2,050 cycles after slot 0 starts (1,538 at six), ``test=transfer``
starts a run for the same ``rst_n`` and ``trst_n`` offsets as at six terms, and both figures stay within the
specification's 4,427 and 8,854 cycles. The sign-off bench check (``signoff run signoff/pimc8.toml --only
lock,design,bench -j 4``) gave ``bench_block_cycles`` 3,628 and ``bench_latency_cycles`` 8,824, with the twelve runs
taking 5.4 s of simulation together against the 40 s rule (4.3 s for the six-term block in the run below).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Check
     - ``pimc``
     - ``pimc8``
   * - Lines covered by the bench alone
     - 967 of 967 (100%)
     - 967 of 967 (100%)
   * - Branches covered by the bench alone
     - 447 of 447 (100%)
     - 447 of 447 (100%)
   * - Mutants, all modules
     - 27 of 30
     - 30 of 30
   * - Mutants, control logic
     - 18 of 20
     - 19 of 20

The figures come from ``signoff run signoff/pimc8.toml --only lock,design,bench,coverage,mutants -j 4`` and the
same command with ``signoff/pimc.toml``, with no exclusion. The six-term draw leaves the five survivors of release
2.3 (the butterfly's saturation sign, the lost reset of ``error_valid_q``, one bit of a twiddle's low clamp, the
reset value of ``ul_out_tuser`` and the repeated grant), all in the table of "Survivors". The one survivor of the
eight-term draw is bit 5 of the term-pass count stuck at 0 (``pimc_sequencer.sv:321``). It is an equivalent
mutant. The count's one reader is the downlink port's lead limit, which takes bits 1:0, so bits 15:2 have no
reader, and synthesis keeps only ``term_done_q[1:0]`` at either size. No test can see it, and the RTL and the
draw stay as they are.

Revision E's bench patch changes the six-term values only. Its hunk in the revision bench got the new context of
the define, and makes the same change as before. We applied the patches to a copy with the rule of ``make
metal-eco-sources`` and ran the ECO's configuration's bench check on that copy. All twelve runs passed, and the
revision bench read 0x55043001 for ``pimc`` and 0x15038001 for ``pimc8`` on it. ``make metal-eco-bench`` itself was
not run for this note.

Own checks on the eight-term derivative
---------------------------------------

Every own check takes the level from ``LEVEL`` (``make check-floorplan LEVEL=pimc8``, ``make ownchecks
LEVEL=pimc8`` and so on). For ``pimc8`` it reads the layout in ``build/pimc8/pnr/``, the settings of
``flow/levels/pimc8.tcl`` through ``flow/settings.tcl``, and the netlist's top module ``pimc8``, which holds the
canceller as ``u_core``. The six-term block's checks give the verdicts and figures that they gave before, and its
utilization check runs again. It had no outline once the outline moved into ``flow/levels/pimc.tcl``, and now
reads 53.0% at the start and 54.4% on the final layout.

The floorplan check holds ``pimc8`` to the rules of the six-term block with the level's own settings. The rules
below are new or read the level. The edge, back, channel and port rules apply to a north row without end
channels, and the guard and via rules where the level guards its tie row (``REVISION_TIE_ACCESS_GUARD``).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Rule
     - Holds
   * - ``north_row_count``, ``north_row_pairs``, ``north_row_order``
     - Eight 256x128 macros flush with the north edge, MY first and then alternating, the basis window in the
       west half and the weight store in the east half.
   * - ``north_row_edge``
     - bw0's west edge and ws3's east edge less than one macro grid step (0.048 um) from the core's edges.
   * - ``north_row_backs``, ``north_row_channels``
     - The pairs back to back, and four pin channels whose widths differ by at most two grid steps.
   * - ``north_row_ports``
     - No west or east port above the south edge of the end macro on its side, less one halo.
   * - ``utilization_start``
     - Standard cells and macros over the core, without taps, fill and the cells that placement, the clock tree
       and repair add (SOURCE TIMING in the DEF), from the level's lowest (53.5% for ``pimc8``, 52.5% for the
       six-term block) to 55%. It reads about the same on every layout of one netlist.
   * - ``revision_value``
     - The ties read the revision of the level's RTL: ``pimc8``'s ``DERIVATIVE_REVISION`` (3), or for the six-term
       block the revision unit's ``VALUE`` (7), which must also equal the released revision in the check
       (``revision_rtl``).
   * - ``revision_guard``
     - Each M2 track of the tie row that crosses only one output pin of a pair (a V1 cut on it lies inside one pin's
       M1 and not the other's) is blocked over the whole row. The tracks are found from the DEF's tracks and the
       cells' pins, and are those at 0.045 and 0.225 um up the row.
   * - ``revision_via``
     - On a routed layout, each bit's V1 via on its tie pin has the other cell's output pin straight beside it:
       the cut moved by the pair's pitch (0.162 um east or west, at the same y) lies inside that pin's M1. On a
       placed layout the check says that the rule waits for the final layout.

Run by hand on the six-term final layout, which has no guard, the last two rules flag both unguarded tracks and
bit 2's via at y 8.325 um, the jog that the metal change of revision E noted. They are therefore bound to the
guard setting.

The own checks of the final layout (``scripts/signoff/run_all.sh``) take the level's layout folder, the top
``pimc8`` and the outline of ``flow/levels/pimc8.tcl``. The netlist bench instantiates the top that the checks
define, MBIST expects 13 macros in the fail-bit order bw0 to bw3, ws0 to ws3, spectra, uplink, line128, line64
and line32 with IDCODE 0x35038001, and the four-state check expects the read responses 0x50494D43 and
0x00030008. The TAP path report takes the top and the core's instance path (``u_core.``), the port path report
the top. Their make targets take the level's parasitics, ``build/signoff/pimc8/parasitics``.

First layout
~~~~~~~~~~~~

The first routed layout of ``pimc8`` (``make gds LEVEL=pimc8`` at commit 9ab72ad) passes every own check.
Sign-off has not run on it, so the clock tree, TAP and port path figures rest on the flow's own extraction
(``final.spef``, given for SS, TT and FF through ``SIGNOFF_PARASITICS``, ``TAP_PATHS_PARASITICS`` and
``PORT_PATHS_PARASITICS``). The whole sign-off run renews them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command (``LEVEL=pimc8``)
     - Result
   * - ``make check-floorplan``
     - 1,562 passed, 0 failed: utilization 54.8% (54.0% at the start), four channels of 28.624 to 28.672 um,
       chains of 587 to 588, 60 spare groups with every row site within 22.5 um, ties read 1, guard on the
       tracks at 0.045 and 0.225 um
   * - ``make check-floorplan-final``
     - 1,566 passed, 0 failed: utilization 55.6% (54.0% at the start), the four vias on the tracks at 0.189 um
       (bits 0, 1 and 3) and 0.153 um (bit 2)
   * - ``make check-floorplan-selftest``
     - 11 of 11 bad layouts fail on their own rules
   * - ``make ownchecks``
     - 7 passed: SLVT 10.9% (6,394 of 58,443 cells), starting utilization 53.9% and final 55.2% on the fixed
       outline, 16 chains of 587 to 588 flops with stitching at 2.25% of the signal wire, all 9,402 flops
       shifting at their length with ``tck`` up to 1,000 ps early or late, no unknown control output in the five
       power-up scenarios, MBIST passing on 13 macros within 2,827 cycles with IDCODE 0x15038001, ``clk`` skew
       19.6 ps and ``tck`` skew 9.1 ps
   * - ``make ownchecks-selftest``
     - 5 of 5 bad inputs fail
   * - ``make tap-paths``
     - PASS, shift hold from the lockup latch into ``tck`` at FF +5,081.5 ps
   * - ``make port-paths``
     - func at SS: west +84.4 ps in and +357.0 ps out, east +75.1 and +146.6 ps, south +298.7 and +180.1 ps

The first runs found two faults of the floorplan check and none of the layout. Two abutted macros, bw1 and bw2,
read as overlapping, because 47.52 + 16.72 rounds above 64.24 in floating point, and ws3's 0.032 um gap to the
east core edge, which the 0.048 um macro grid leaves, read as a row piece too short for taps. Boxes are now
compared with a tolerance, and a gap narrower than one site counts as closed.

The floorplan self-test of ``pimc8`` (``tests/cases/floorplan/pimc8/``) writes its cases from the built placed
layout, one fault each, and wants each case's own misses and no other rule: bw1 mirrored, ws3 0.96 um off the east
edge, the bw1 and bw2 pair opened, ``dl_tready`` beside bw0, the weight unit's named cells missing, a spare group
missing, bit 1's tie-low cell missing, bit 0 moved to its tie-low cell (the ties read 2), the guard of the 0.225 um
track missing, and a V1 via of bit 0 on the 0.225 um track, added to the placed layout. Where the final layout has
been built, bit 0's via on it is moved to the 0.225 um track as well, and must fail ``revision_via/bit0`` alone.
The own checks' self-test (``LEVEL=pimc8``) runs a stuck uplink macro on the final netlist (MBIST fails on
``uplink``, the 13-macro map), the six-term final netlist given the name ``pimc8`` (IDCODE reads 0x75043001 and the
VERSION response 0x00070006), and two small cases under the top ``pimc8``.

Open points of these checks:

- ``pimc8``'s lowest starting utilization of 53.5% fails a netlist without its whole cancellation unit by only
  0.06%, and no self-test case removes that unit alone (the weight unit's case reads 50.9%).
- The clock tree, TAP path and port path figures above are on the flow's extraction. With
  ``build/signoff/pimc8/parasitics`` missing, ``make ownchecks LEVEL=pimc8`` fails its clock tree check until sign-off
  has run.
