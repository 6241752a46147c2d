Interface
=========

The block has two AXI4-Stream inputs and one AXI4-Stream output on the core clock, an IEEE 1149.1 test access
port on its own clock, and the scan ports. This note gives everything that can be observed at the ports and
in the registers. The numbers that the testbench needs are given here once.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 12 58

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - south
     - Core clock, 1.0625 GHz (941 ps) in the functional and capture modes, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - south
     - Core reset, asynchronous, active low, synchronised inside. It also clears ``ul_out_tvalid`` at once
   * - ``dl_tdata``
     - in
     - 64
     - west
     - Downlink sample (``[15:0]`` x0 I, ``[31:16]`` x0 Q, ``[47:32]`` x1 I, ``[63:48]`` x1 Q) or configuration beat
   * - ``dl_tuser``
     - in
     - 1
     - west
     - High for a configuration beat
   * - ``dl_tvalid``
     - in
     - 1
     - west
     - Beat offered
   * - ``dl_tready``
     - out
     - 1
     - west
     - Beat accepted in a cycle where both are high; driven by a register
   * - ``ul_in_tdata``
     - in
     - 32
     - east
     - Uplink sample (``[15:0]`` I, ``[31:16]`` Q)
   * - ``ul_in_tvalid``
     - in
     - 1
     - east
     - Sample offered
   * - ``ul_in_tready``
     - out
     - 1
     - east
     - Driven by a register
   * - ``ul_out_tdata``
     - out
     - 32
     - east
     - Cleaned sample (``[15:0]`` I, ``[31:16]`` Q) or read response data
   * - ``ul_out_tuser``
     - out
     - 1
     - east
     - High for a read response
   * - ``ul_out_tvalid``
     - out
     - 1
     - east
     - Beat present. There is no TREADY: the receiver takes every beat.
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``
     - in
     - 1
     - south
     - Test access port, ``trst_n`` asynchronous and active low
   * - ``tdo``
     - out
     - 1
     - south
     - Test data out, changes on the falling edge of ``tck``
   * - ``scan_in``
     - in
     - 16
     - south
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - south
     - Scan chain outputs (low in the RTL, connected when the chains are stitched)
   * - ``scan_en``
     - in
     - 1
     - south
     - Scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - south
     - High in both scan modes. It hands the core reset directly to ``rst_n``.

Every east-edge port meets a register next to its pin with no logic in between, because the channel filters
leave only about 300 ps inside the block.

Streams
-------

A beat is accepted at the rising clock edge where TVALID and TREADY are both high. This is the beat's
acceptance cycle, and every latency below counts from it.

Downlink samples and uplink samples are each accepted at most once every 32 cycles. After a sample beat is
accepted, that stream's TREADY is low for the next 31 cycles. The line rate of 30.72 Msps is one sample every
34.59 cycles, so a stream may run up to 8% faster than line rate.

``dl_tready`` is low in these cases, and high otherwise:

- while the core is in reset or the clear sweep after reset runs (256 cycles after the synchronised reset ends),
- from the start of an MBIST run until the next ``rst_n``,
- for 31 cycles after an accepted sample beat, and for 1 cycle after an accepted configuration beat,
- while a read response is pending (with the response loaded into the output register at edge q,
  ``dl_tready`` is high from q + 1, and the next downlink beat can be accepted from q + 2),
- while the next downlink sample would pass the lead limit. Sample i belongs to block b = floor(i / 128), and
  may be accepted only if b <= T + 2, where T counts the slots whose term-pass input has ended (256 x K
  cycles after the slot start) or that were skipped (at the decision). The downlink can therefore lead the
  uplink by two blocks. Configuration beats wait too, so no register can be read or written until the uplink
  lets the slot two blocks behind finish its term passes. A slot that started at edge S is counted in T at edge
  S + 256 x K (a skipped slot at the edge at which it is skipped), and a beat held by the lead limit can be
  accepted from two edges after that.

``ul_in_tready`` is low while the core is in reset or the sweep runs, from an MBIST start until the next
``rst_n``, and for 31 cycles after an accepted beat. Nothing else holds the uplink back. When the downlink lags
by more than the lag limit, blocks are skipped (see the specification) and their samples leave uncancelled.

Cleaned samples
---------------

Every TREADY condition takes effect one cycle after the event that causes it, because TREADY is a register.
After ``rst_n`` falls, a TREADY can stay high up to the third rising clock edge. The core's own registers take
the reset from the fourth edge on, one edge after both TREADY are low, so no beat is accepted at an edge where
the logic behind the port is in reset. A beat accepted in those three edges is lost with the rest of the
core's state. ``ul_out_tvalid`` is low while ``rst_n`` is low, and can first be high at a rising edge after
``rst_n`` is high again, as AXI4-Stream requires of a master. It falls asynchronously, at most 329 ps after
``rst_n`` falls at its pin (the east output budget within ``rst_n``'s maximum delay of one period), so the
receiver must take the same reset, as AXI4-Stream's one reset for master and slave has it. A cleaned sample or
read response that was due while ``rst_n`` is low does not leave, and one whose valid is high when ``rst_n``
falls is cut short and is not transferred. In test mode the tester's reset reaches the output register through
the bypass, and ``ul_out_tvalid`` is low from the second rising edge after ``rst_n`` falls.

Uplink samples are counted from 0 after reset. Accepting sample s (s >= 255) makes cleaned sample s - 255 appear
on ``ul_out`` exactly P_OUT cycles later, with ``ul_out_tvalid`` high and ``ul_out_tuser`` low. Samples 0 to 254
produce no beat. While ``ul_out_tvalid`` is low, ``ul_out_tdata`` and ``ul_out_tuser`` carry no meaning. At
line rate a cleaned sample therefore leaves 255 x 34.59 + P_OUT cycles after it arrived.

.. list-table::
   :header-rows: 1

   * - Constant
     - Value
     - Meaning
   * - P_OUT
     - 4 edges
     - Uplink acceptance to the cleaned output beat
   * - R_LAT
     - 1 edge
     - Read beat acceptance to the register values that the response carries. The response can leave on
       ``ul_out`` from two edges after acceptance.

Configuration
-------------

A downlink beat with ``dl_tuser`` high is a configuration beat. It shares the downlink's order with the
samples, so a setting takes effect at a known sample.

.. list-table::
   :header-rows: 1

   * - Bits of ``dl_tdata``
     - Field
   * - 63
     - 1 for a write, 0 for a read
   * - 62:40
     - Reserved, write 0
   * - 39:32
     - Register address
   * - 31:0
     - Write data (ignored for a read)

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 12 14 48

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x50494D43
     - Block identifier
   * - 0x01
     - VERSION
     - RO
     - 0x00070006
     - ``[15:0]`` NUM_TERMS, ``[19:16]`` revision (7 for revision G, 6 for revision F, 5 for revision E, 4 for
       revision D), ``[31:20]`` 0
   * - 0x02
     - CONTROL
     - RW
     - 0
     - ``[0]`` ADAPT_EN, weight adaptation on
   * - 0x03
     - STEP
     - RW
     - 0
     - ``[3:0]`` MU_M, ``[8:4]`` MU_S. The step is MU_M x 2^-MU_S.
   * - 0x04
     - STATUS
     - RO, write 1 to clear
     - 0
     - ``[0]`` SKIPPED, sticky. A slot skipped at edge D sets it at D + 1, so a read accepted at D does not show
       it and one accepted at D + 1 does. A write of 1 accepted at edge a clears it at a + 1 unless it is set at
       that edge.
   * - 0x05
     - SLOT_COUNT
     - RO
     - 0
     - ``[15:0]`` slots run, ``[31:16]`` slots skipped, each wrapping. A slot is counted at its start edge, a
       skipped slot at the edge at which it is skipped, so a read accepted at that edge shows it.
   * - 0x06
     - BLOCK_CYCLES
     - RO (write to clear from revision F)
     - 0
     - ``[15:0]`` longest slot since reset or since the last clearing write, from slot start to the last E(n)
       write, in cycles
   * - 0x10 + k
     - NCO_FREQ[k]
     - RW
     - 0
     - ``[23:0]`` phase increment of term k's oscillator per sample, k < NUM_TERMS

Unused bits read 0 and ignore writes. An address that is not in the table reads 0 and ignores writes.

The values of CONTROL, STEP and NCO_FREQ that apply to block b are the ones written by configuration beats
accepted before downlink sample 128b, the block's first sample. The basis generator uses block b's oscillator
increments for samples 128b to 128b + 127, and slot n adapts with block n's ADAPT_EN and step.

Reads
~~~~~

A read returns the register's value R_LAT cycles after the read beat was accepted. The response is sent on
``ul_out`` in the first cycle from then on that carries no cleaned sample, with ``ul_out_tvalid`` and
``ul_out_tuser`` high and the value on ``ul_out_tdata``. One response can be pending. ``dl_tready`` stays low
while it is, so a second read waits on the stream until the first response has been sent.

Peak clear
~~~~~~~~~~

From revision F of the six-term block and revision 2 of ``pimc8`` on, a configuration write to BLOCK_CYCLES (0x06)
clears it, so that software can measure the longest slot over a window of its own choosing without a reset. The
write's data is ignored. A read of 0x06 clears nothing, and a write to any other address leaves BLOCK_CYCLES as
it is. Earlier revisions ignore the write, as the register table says of a read-only register.

Edges are counted as in the fixed latencies of the specification. A slot that starts with its timer at 1 after
edge s and takes V cycles ends at edge s + V, the edge at which the register would load V. The write beat accepted
at edge a clears the register at edge a + 1, and the register holds 0 from then until a slot ends:

- A slot that ends at edge a or earlier was counted before the clear and is gone after it.
- A slot that ends at edge a + 1, in the clearing write's own cycle, is not counted. The clear wins, and the
  register holds 0 after that edge.
- A slot that ends at edge a + 2 or later is the first of the new window, and the register takes its length.

A read beat accepted at edge r after the write (r >= a + 2, since beats are accepted one every two cycles)
returns 0 unless a slot ended at an edge from a + 2 to r, in which case it returns the longest of those slots.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Configuration write during a block
     - Takes effect at the first sample of the next downlink block (stream order), never inside a block.
       The slot of the block in flight keeps the values of its own first sample.
   * - Back-to-back configuration beats
     - Accepted one every two cycles. Writes apply in stream order.
   * - Read while a response is pending
     - Not accepted until the pending response has been sent. No response is lost or reordered.
   * - Write then read of one register, back to back
     - The read returns the written value. BLOCK_CYCLES from revision F on returns 0, or the length of a slot that
       ended after the write, as "Peak clear" states.
   * - Read response and cleaned sample due in one cycle
     - The cleaned sample goes first, and the response takes the next cycle without a sample. Cleaned samples
       are never delayed.
   * - MBIST start during traffic
     - Both TREADY fall within a few cycles of the start and stay low until the next ``rst_n``. Cleaned samples
       and a pending read response can still leave up to 7 ``clk`` periods after the falling ``tck`` edge in
       Update-DR, with their values; after that nothing leaves until ``rst_n``. No stall is raised, and the run
       passes. After ``rst_n`` the clear sweep removes the March
       data, and the block starts from its reset state.
   * - Uplink sample-side accesses and the engine on the uplink delay macro
     - The sample side owns the macro in two fixed cycles after each uplink acceptance (output read and
       input write). An inverse-pass or error-pass access that falls in such a cycle waits: the transform
       pipeline stalls for that cycle. Two sample-side accesses in consecutive cycles cost two stall cycles.
       Samples 0 to 254 make only the write, in cycle a + 3.
       Outputs are bit-exact whatever the phase.
   * - Downlink more than two blocks ahead
     - ``dl_tready`` is low until the slot two blocks behind has finished its term passes. Configuration beats
       wait too, so no register can be read or written until the uplink lets the slot two blocks behind finish
       its term passes.
   * - Downlink later than the lag limit
     - The slot is skipped, its 128 samples leave uncancelled (the error field equals the uplink sample), STATUS
       SKIPPED is set, the skip count rises, and the next slot does not adapt.
   * - A write of 1 to STATUS accepted at the edge at which a slot is skipped
     - The skip wins: SKIPPED stays set, so no skip goes unseen.
   * - Slot end and a write to BLOCK_CYCLES in one cycle (from revision F, ``pimc8`` revision 2)
     - The clear wins: that slot is not counted, and BLOCK_CYCLES reads 0 until a later slot ends.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR loads 0001.

.. list-table::
   :header-rows: 1
   :widths: 14 20 10 56

   * - IR
     - Instruction
     - Length
     - Data register
   * - 0001
     - IDCODE
     - 32
     - 0x75043001 (0x45043001 in revision D, 0x55043001 in revision E, 0x65043001 in revision F), selected in Test-Logic-Reset. Bits 31:28 hold the revision, the same value as VERSION bits 19:16. The manufacturer field reads 0x000, so the chip reports its maker in its own IDCODE.
   * - 1000
     - MBIST_CTRL
     - 1
     - Start level. A rising edge of this bit, seen in the core clock domain, starts one MBIST run.
   * - 1001
     - MBIST_STATUS
     - 13
     - Read only. ``[0]`` done, ``[1]`` any fail, ``[12:2]`` fail per macro in the order basis window 0 to 2,
       weight store 0 to 2, spectra, uplink delay, delay line 128, 64 and 32
   * - 1111 and all others
     - BYPASS
     - 1
     -

The instruction register and MBIST_CTRL update on the falling edge of ``tck`` in Update-IR and Update-DR, as
the standard names (release 1.1 updated them on the rising edge that leaves those states). One point differs
from IEEE 1149.1: ``tdo`` is driven low outside the shift states, because the block has no output-enable port.

A rise of the MBIST_CTRL bit from 0 to 1, written at least 4 ``clk`` periods after ``rst_n`` rises, starts
MBIST from the falling edge of ``tck`` in Update-DR, with no further ``tck`` edge. ``dl_tready`` and
``ul_in_tready`` are low no later than 5 ``clk`` periods after that edge: two synchroniser stages, the start edge
register and the ready register, and one period for the phase between the clocks. A 1 written over a 1 starts
nothing.

``trst_n`` low resets the controller to Test-Logic-Reset, the instruction register to IDCODE, ``tdo`` to 0 and
the MBIST_CTRL bit to 0 at once, with ``tck`` running or stopped, and leaves the core as it is. It must be low
for at least 40 ns. After it rises, ``tms`` must be high at every rising ``tck`` edge that comes within half a
``tck`` period of the rise. A read of MBIST_CTRL after ``trst_n`` gives 0, also when the controller leaves
Test-Logic-Reset at the first rising edge that it may. A ``trst_n`` that falls within 3 ``clk`` periods after the
falling ``tck`` edge in Update-DR that writes a 1 may cancel that start: the run then starts or not, and
MBIST_STATUS shows which. At power-up both resets are asserted, with ``trst_n`` falling at least 10 ns before
``rst_n`` rises. They may be released in either order, with ``tck`` running or stopped.

The status bits are held stable from the end of a run until ``rst_n``. Done crosses to ``tck`` through a
two-stage synchroniser, and the fail bits are read once done is seen.

Scan
----

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]`` while ``scan_en`` and ``test_mode`` are high. The
chains are stitched in placement order, and their order and lengths are delivered with the layout as the scan
description. Every flop inverts the bit that it shifts, because the library's scan flop has only an inverted
output, so a chain of odd length gives back its data inverted.

Eight-term derivative
---------------------

The eight-term derivative ``pimc8`` has the ports, streams, configuration packet, registers, TAP instructions and
scan of the block, with the rules of this note, and the values below. Everything else that can be observed is
the same. The derivative is specified in the "Eight-term derivative specification".

.. list-table::
   :header-rows: 1
   :widths: 28 26 46

   * - Item
     - ``pimc``
     - ``pimc8``
   * - IDCODE
     - 0x75043001 (revision G)
     - 0x35038001: revision 3, part number 0x5038, manufacturer 0x000, fixed 1 (revision 1 0x15038001, revision 2
       0x25038001)
   * - VERSION (0x01)
     - 0x00070006 (revision G)
     - 0x00030008: revision 3, NUM_TERMS 8 (revision 1 0x00010008, revision 2 0x00020008)
   * - NCO_FREQ[k]
     - 0x10 to 0x15 (0x16 and 0x17 read 0 and ignore writes)
     - 0x10 to 0x17
   * - Slot length
     - 3,200 cycles
     - 3,712 cycles
   * - BLOCK_CYCLES, stalls included
     - 3,092 to 3,120
     - 3,604 to 3,632
   * - Slot counted by T for the lead limit
     - 1,536 cycles after its start
     - 2,048 cycles after its start
   * - Lag limit
     - 40 samples
     - 24 samples
   * - MBIST_STATUS
     - 13 bits
     - 15 bits: ``[0]`` done, ``[1]`` any fail, ``[14:2]`` fail per macro in the order basis window 0 to 3, weight
       store 0 to 3, spectra, uplink delay, delay line 128, 64 and 32
   * - Scan chains
     - 554 or 555 flops
     - 587 or 588 flops

The revisions of ``pimc8`` are numbered on their own from 1, its revision A, so the IDCODE's part number, not the
revision, tells the two blocks apart. A slot whose start finds the uplink more than 24 samples ahead is skipped,
with the outcome given under "Where requests meet". The cleaned-sample delay, P_OUT, R_LAT, the lead limit of two
blocks and the MBIST run length are the block's.
