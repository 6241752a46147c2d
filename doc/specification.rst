PIM canceller specification
===========================

The block cancels passive intermodulation (PIM) on one uplink path of an FDD radio unit. It forms third- and
fifth-order products of the two downlink carriers, filters them with an adaptive filter in the frequency
domain, and subtracts the estimate from the uplink samples. The front-end chip carries eight copies, one for
each receive path. This document specifies one copy: the flat block ``pimc`` in ASAP7 at 1.0625 GHz.

The filter is an overlap-save filter on blocks of 128 samples with 256-point transforms. Each basis term has one
complex weight per bin, and the weights adapt by unconstrained block LMS with a configured step. The number of
terms, ``NUM_TERMS`` (even, 4 to 8), sets the size. This specification and the floorplan are for six terms.
The ports, the configuration packet and the registers are specified in the interface note.

The eight-term derivative ``pimc8`` is specified in its own document, the "Eight-term derivative specification",
which refers to this one for everything that it keeps.

Main numbers
------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Core clock
     - 1062.5 MHz, 941 ps
     - Slow corner (SS, 0.63 V, 100 C) with 5% OCV, 28 ps setup and 8 ps hold uncertainty
   * - Line rate
     - 30.72 Msps
     - 34.59 cycles a sample
   * - Block
     - 128 samples
     - 4,427 cycles at line rate
   * - Slot length, T_SLOT
     - (K + 6) x 256 + 128 cycles
     - 3,200 at six terms, below the 4,427 that a block lasts
   * - Cleaned-sample delay
     - 255 samples plus P_OUT
     - 8,820 + P_OUT cycles at line rate, limit 8,854
   * - Lag limit, LAG_MAX
     - 40 + 8 x (6 - K) samples
     - 40 at six terms, see "Skipped slots"
   * - Lead limit
     - 2 blocks
     - The basis window holds four blocks
   * - Sample spacing
     - at least 32 cycles on each stream
     - The shared multiplier's program is 32 cycles long
   * - Macros
     - 11 at six terms
     - Table in "Memories"

K stands for ``NUM_TERMS`` below.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Unit
     - Module
     - Function
   * - Downlink port
     - ``pimc_dl_port``
     - Downlink stream slave. Splits configuration beats from samples, and applies the ready rules.
   * - Basis generator
     - ``pimc_basis``
     - Forms K products a sample on one pipelined complex multiplier, rotates each to the uplink centre with
       its own oscillator, and writes the basis window.
   * - Sequencer
     - ``pimc_sequencer``
     - Starts and skips slots, runs the frames, owns every functional macro address, raises the stall, runs
       the clear sweep, and gates idle clocks.
   * - Transform engine
     - ``pimc_fft``
     - Streaming radix-2\ :sup:`2` single-delay-feedback FFT, 256 points. An inverse transform is the same
       pass on conjugated data.
   * - Weight unit
     - ``pimc_weight``
     - Updates every weight from the previous block's basis and error bins, and accumulates the cancellation
       spectrum.
   * - Cancellation
     - ``pimc_cancel``
     - Uplink input, uplink delay line, error forming, cleaned-sample output and read-response merge.
   * - Configuration
     - ``pimc_config``
     - Registers, stream-ordered block settings, read responses.
   * - MBIST
     - ``pimc_mbist``
     - March C- over all macros at speed through their collars.
   * - Test access port
     - ``pimc_tap``
     - IEEE 1149.1 controller, IDCODE, BYPASS, MBIST control and status.
   * - Wrappers
     - ``pimc_sram_sp``, ``pimc_sram_tp``, ``pimc_clock_gate``, ``pimc_sync``, ``pimc_reset_sync``
     - Every macro (with its MBIST collar and clock gate), clock gate and synchroniser sits behind one of
       these.

Data enters on the west edge and leaves on the east edge. The downlink port and basis generator are in the
west, the transform engine in the middle, the weight unit and cancellation in the east, and the TAP and MBIST
controller by the south edge.

Number formats
--------------

All samples are complex, with each component in two's complement. We use these operations, each on integers
of unlimited width, with ``>>>`` an arithmetic shift right (a floor division by a power of two):

- sat\ *w*\ (v) clamps v to [-2\ :sup:`w-1`, 2\ :sup:`w-1` - 1], applied to each component.
- conj(a) = (a.re, sat16(-a.im)) for 16-bit values.
- cm(a, b), the product of two 16-bit values with 2\ :sup:`15` as 1.0:

  - re = sat16((a.re b.re - a.im b.im + 2\ :sup:`14`) >>> 15)
  - im = sat16((a.re b.im + a.im b.re + 2\ :sup:`14`) >>> 15)

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width a component
     - Rounding and saturation
   * - Stream samples d, x0, x1, cleaned e
     - 16
     - e = sat16(d - y)
   * - Basis samples u
     - 16
     - cm at every product and rotation
   * - Engine words
     - 23
     - sat23 at stages 1 to 7, rounding halves at stage 8, sat23 at the twiddles
   * - Basis bins X
     - 12
     - sat12((o + 64) >>> 7)
   * - Weights W
     - 20
     - sat20 after each update
   * - Cancellation spectrum Y
     - 16
     - sat16 at each accumulation
   * - Inverse output y
     - 16
     - sat16 of the engine output's conjugate
   * - Error bins E
     - 16
     - sat16((o + 4) >>> 3)

Basis generator
---------------

For each downlink sample the generator takes x0 = (``dl_tdata[15:0]``, ``dl_tdata[31:16]``) and
x1 = (``dl_tdata[47:32]``, ``dl_tdata[63:48]``) and forms these products in order:

.. list-table::
   :header-rows: 1

   * - Step
     - Product
     - Term
   * - a2, b2
     - cm(x0, x0), cm(x1, x1)
     -
   * - p0
     - cm(a2, conj(x1))
     - x0\ :sup:`2` x1\*
   * - p1
     - cm(b2, conj(x0))
     - x1\ :sup:`2` x0\*
   * - a3, b3
     - cm(a2, x0), cm(b2, x1)
     -
   * - p2
     - cm(a3, conj(b2))
     - x0\ :sup:`3` x1\*\ :sup:`2`
   * - p3
     - cm(b3, conj(a2))
     - x1\ :sup:`3` x0\*\ :sup:`2`
   * - ma, mb
     - cm(x0, conj(x0)), cm(x1, conj(x1))
     - \|x0\|\ :sup:`2`, \|x1\|\ :sup:`2`, kept complex: the imaginary part is 0 except when an imaginary
       input is -32768, where conj saturates
   * - p4
     - cm(p0, ma)
     - x0\ :sup:`2` x1\* \|x0\|\ :sup:`2`
   * - p5
     - cm(p1, mb)
     - x1\ :sup:`2` x0\* \|x1\|\ :sup:`2`
   * - p6, p7 (eight terms)
     - cm(p0, mb), cm(p1, ma)
     - x0\ :sup:`2` x1\* \|x1\|\ :sup:`2`, x1\ :sup:`2` x0\* \|x0\|\ :sup:`2`

Four terms use p0 to p3, six use p0 to p5. Term k's basis sample is u_k = cm(p_k, rot_k). Each term has a
24-bit phase accumulator, cleared by reset and advanced after every sample by the term's NCO_FREQ value for that
sample's block. The rotation takes the top ten bits of the phase, idx = phase[23:14]:

- sin10(idx): with q = idx[9:8] and r = idx[7:0], it is S[r], S[256 - r], -S[r] and -S[256 - r] for q = 0 to 3,
  where S[i] = round(32767 sin(2 pi i / 1024)) for i = 0 to 256 (round half away from zero).
- cos10(idx) = sin10((idx + 256) mod 1024), and rot = (cos10(idx), sin10(idx)).

At six terms that is 18 products a sample, all on one complex multiplier of four 16 x 16 multipliers,
pipelined and run from a fixed 32-cycle program. Eight terms need 22.

Transform engine
----------------

The engine is a streaming radix-2\ :sup:`2` single-delay-feedback FFT of 256 points on 23-bit words. Inputs of
16 bits are sign-extended. Its results equal this in-place algorithm on x[0..255], with stages s = 1 to 8 and
span h = 256 >> s:

1. For every block start b (a multiple of 2h) and i = 0 to h - 1, with a = x[b+i] and c = x[b+i+h]:
   stages 1 to 7 set x[b+i] = sat23(a + c) and x[b+i+h] = sat23(a - c). Stage 8 sets
   x[b+i] = sat23((a + c + 1) >>> 1) and x[b+i+h] = sat23((a - c + 1) >>> 1). The clamp matters only for
   a - c = 2\ :sup:`23` - 1, whose half rounds up to 2\ :sup:`22`.
2. In the odd stages, for i >= h/2, x[b+i+h] is multiplied by -j: (re, im) becomes (im, sat23(-re)).
3. After stages 2, 4 and 6 every position q is multiplied by a twiddle. With sub-block size g = 64, 16 and 4,
   m = floor(q / g) mod 4 and i = q mod g, the exponent is k = (i x bitrev2(m) x 64 / g) mod 256, where
   bitrev2 maps 0, 1, 2, 3 to 0, 2, 1, 3. With C = round(16384 cos(2 pi k / 256)) and
   S = round(16384 sin(2 pi k / 256)):

   - re = sat23((x.re C + x.im S + 2\ :sup:`13`) >>> 14)
   - im = sat23((x.im C - x.re S + 2\ :sup:`13`) >>> 14)

Output position p holds bin bitrev8(p). The engine therefore computes the DFT scaled by one half, with the
other stages unscaled. The growth of seven bits from a 16-bit input fits the 23-bit word, so saturation inside
the engine is reached only by inputs far beyond the stored formats' range. The twiddle tables and the quarter
sine are generated into ``rtl/pimc_tables_pkg.sv`` by ``scripts/gen_tables.py``.

Scaling by pass type
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pass
     - Engine input at position t
     - Conversion of the output o at position p
   * - Term k
     - u_k(128(n - 1) + t)
     - X_k(n)[p] = sat12((o + 64) >>> 7), the DFT / 256
   * - Inverse
     - conj(Y(n)[t]), natural bin order
     - y(bitrev8(p)) = (sat16(o.re), sat16(-o.im))
   * - Error
     - 0 for t < 128, e(n, t - 128) for t >= 128
     - E(n)[p] = sat16((o + 4) >>> 3), the DFT / 16

With Y held as the DFT of the wanted output divided by 128, the inverse pass returns the time samples
themselves. The weights carry the factor 2\ :sup:`17` (see "Weight unit"), so a weight of 2\ :sup:`17` is a
gain of one from basis to uplink and the 20-bit weight reaches a gain of 4.

Delay lines
~~~~~~~~~~~

The delays of 128, 64 and 32 words are the two-port macros fakeregfile_128x64, fakeregfile_64x64 and
fakeregfile_32x46. A word occupies bits 45:0 (re in 22:0, im in 45:23), and bits 63:46 of the wider lines are
written as zero. The delays of 16 words and below are registers. Each line writes and reads once in every
advancing cycle.

Block schedule
--------------

Blocks and slots
~~~~~~~~~~~~~~~~

Block n holds uplink samples 128n to 128n + 127 and the basis samples of the same indices. Slot n processes
block n. It may start in the first cycle in which all of these hold:

- uplink sample 128n + 127 was accepted at least U_UL cycles before,
- basis block n is complete, which is G_BASIS cycles after downlink sample 128n + 127 was accepted,
- slot n - 1 has ended (T_SLOT cycles after its start) or was skipped.

Frames
~~~~~~

A slot is a fixed sequence of engine frames of 256 advancing cycles each. The first frame starts C0 cycles after
the slot starts, and frames follow back to back.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Frame
     - Input
     - Output (leaves during the next frame)
   * - 0 to K - 1
     - Term k's window, blocks n - 1 and n
     - Weight unit: update and accumulation
   * - K, K + 1
     - Zeros
     - Term K - 1's bins leave in frame K
   * - K + 2
     - conj(Y(n)) in natural bin order
     - Cancellation: e = d - y on the odd positions
   * - K + 3
     - Zeros
     -
   * - K + 4
     - 128 zeros, then e(n) in natural order
     - Spectra store: E(n) written and Y cleared
   * - K + 5
     - Zeros
     -

Two fill frames stand before the inverse pass because it reads bin b at input position b, while term K - 1's
bin b leaves at output position bitrev8(b), L_FFT cycles after its frame started. The margin is
3 x 256 + b - bitrev8(b) - L_FFT = 498 + b - bitrev8(b) cycles less the weight unit's pipeline, smallest at
b = 15 (273, and 257 once the spectra store's read-modify-write is counted). With one fill frame it would be
negative.

The slot occupies T_SLOT cycles. The error frame's last output leaves 14 cycles after frame K + 5 ends, so the
engine runs (K + 6) x 256 + 20 advancing cycles and the stalls, and then idles until T_SLOT. Its counters are
restarted at the beginning of every slot, which keeps each slot's frames aligned to the slot start. The error pass runs in slot n, not at the start of slot n + 1, because from about 35 cycles
after slot n + 1 would start, each arriving uplink sample overwrites the oldest delay-line word, which holds
e(n) (finding R1).

Block n's error sets block n + 1's weights. The first sample of block n leaves when uplink sample 128n + 255 is
accepted, more than 1,000 cycles after e(n) is written.

Stalls
~~~~~~

The uplink delay macro serves the sample side in two fixed cycles after each uplink acceptance in cycle a: the
read of the oldest word for output in cycle a + 2 and the write of the new sample in cycle a + 3. Samples 0 to
254 make only the write, in cycle a + 3. When an inverse-pass or error-pass access falls in one of
those cycles, the sequencer stalls the transform pipeline (engine, weight unit, sequencer counters and error
former) by clock enables. Macros and the registers that capture their read data are not stopped by a stall: a
read capture's clock gate opens in the cycle after every read of its macro, stalled or not, and in no other cycle.
The stall holds the address side in cycle c and the read capture in cycle c + 1, so a read in flight is kept in
a one-word hold register. Term passes never stall. At most 14 uplink samples arrive during the inverse and
error traffic (9 in the inverse window and 5 in the error window), each costing at most two stall cycles, so a
slot sees at most 28 stall cycles (18 in the inverse window and 10 in the error window), and 108 are allowed for
in T_SLOT. BLOCK_CYCLES is 256 (K + 6) + 20 plus the stalls, 3,092 to 3,120 at six terms.

Skipped slots
~~~~~~~~~~~~~

When slot n starts, let A be the number of uplink samples accepted at least U_UL cycles before. If
A - (128n + 128) > LAG_MAX, slot n is skipped. It runs no frames. Its samples keep their error field equal to
the uplink sample, so they leave uncancelled. STATUS SKIPPED and the skip count are set, T (the lead-limit
count) counts the slot, and slot n + 1 does not adapt because E(n) does not exist. Slot n + 1 is then
considered from the next cycle on.

The limit follows from the error pass. It reads e(n, 0) (K + 4) x 256 + 128 + C0 cycles plus at most 24 stall
cycles after the start, and uplink sample 128n + 256 overwrites that word no earlier than 32 x (128 - lag)
cycles after the start. At six terms the read comes at most 2,717 cycles after the start, and
2,717 < 32 x (128 - lag) allows a lag of up to 43, so LAG_MAX = 40 keeps three samples of margin. The inverse pass
writes e(n, j) at most (K + 3) x 256 + 255 plus the pipelines after the start, well before sample 128n + j leaves.

Weight unit
-----------

In term pass k of slot n, for every engine position p (one bin a cycle):

1. Read W and X_k(n - 1) from the weight store, and E(n - 1) and Y from the spectra store. E is taken as zero
   if slot n's ADAPT_EN is 0 or slot n - 1 was skipped.
2. g = conj(X_k(n - 1)) E, that is g.re = X.re E.re + X.im E.im and g.im = X.re E.im - X.im E.re.
3. W' = sat20(W + ((MU_M g + R) >>> MU_S)) with R = 2\ :sup:`MU_S - 1` for MU_S > 0 and 0 otherwise.
4. v = W' X_k(n) with the new bin, and Y' = sat16(Y + ((v + 2\ :sup:`15`) >>> 16)).
5. Write (W', X_k(n)) back and write Y' with E unchanged.

The step is mu = MU_M x 2\ :sup:`-MU_S`. The usable range depends on the basis power. With carriers of 6,500
LSB rms per component the testbench's workload converges at MU_M = 3 and MU_S = 2 (about 1 dB a block), and
with carriers of 8,192 LSB rms the model's own scenario converges at MU_M = 9 and MU_S = 6 and diverges above a
step of about 0.35. A step of 2\ :sup:`-10` or less gives no visible fall within 16 blocks.

Cancellation
------------

The uplink delay line holds 256 samples at address s mod 256. Accepting sample s writes (d, d) there, so a
sample's error field equals the sample until its slot writes it, and reads the word at (s + 1) mod 256, the
oldest, whose error field leaves as cleaned sample s - 255. Samples 0 to 254 make only the write, in cycle a + 3.

In the inverse pass, odd position p carries time t = bitrev8(p) in 128 to 255. For j = t - 128 and s = 128n + j
the cancellation reads the word at s mod 256 and writes back (d, e) with e = sat16(d - y). Reads and writes
alternate, 256 accesses in 256 cycles. The error pass reads the 128 error fields of block n in natural order.

The output register carries a cleaned sample in the cycle its output read completes, and a pending read
response in any other cycle.

Fixed latencies
~~~~~~~~~~~~~~~

Each latency counts rising clock edges from the edge that accepts the beat (edge a) to the edge whose
result is meant, so an output with latency 4 is driven by the register loaded at edge a + 4.

.. list-table::
   :header-rows: 1

   * - Constant
     - Edges
     - From, to
   * - P_OUT
     - 4
     - Uplink acceptance to the cleaned output beat
   * - U_UL
     - 2
     - Uplink acceptance to the sequencer's count
   * - G_BASIS
     - 48
     - Downlink acceptance of a block's last sample to the block being complete
   * - R_LAT
     - 1
     - Read beat acceptance to the cycle whose register values the response carries. The response is offered
       one cycle later and leaves on ``ul_out`` one cycle after the output register takes it
   * - C0
     - 5
     - Slot start to the first engine frame
   * - L_FFT
     - 270
     - Engine input position 0 to output position 0, in advancing cycles

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 40 20

   * - Store
     - Macro
     - Count
     - Word
     - Address
   * - Basis window
     - fakeram_256x128
     - K / 2
     - Macro m holds terms 2m and 2m + 1: [31:0] term 2m even sample, [63:32] term 2m odd sample,
       [95:64] and [127:96] the same for term 2m + 1. Each sample has re in [15:0] and im in [31:16].
     - (i >> 1) mod 256 for samples i and i + 1
   * - Weight store
     - fakeram_256x128
     - K / 2
     - Two engine positions of one term. Even p: [19:0] W.re, [39:20] W.im, [51:40] X.re, [63:52] X.im.
       Odd p: the same 64 bits higher.
     - (k & 1) x 128 + (p >> 1)
   * - Spectra
     - fakeram7_64x256
     - 1
     - Four positions. Position p with p mod 4 = i at [64i + 63 : 64i]: [15:0] E.re, [31:16] E.im,
       [47:32] Y.re, [63:48] Y.im
     - p >> 2
   * - Uplink delay
     - fakeram_256x64
     - 1
     - [15:0] d.re, [31:16] d.im, [47:32] e.re, [63:48] e.im
     - s mod 256
   * - Engine lines
     - fakeregfile_128x64, fakeregfile_64x64, fakeregfile_32x46
     - 1 each
     - [22:0] re, [45:23] im
     - Engine's own

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Store
     - Port use in a slot
   * - Basis window
     - The engine reads one word every two cycles in the term passes. The generator writes one word every two
       samples in the other cycles, and is granted within two cycles.
   * - Weight store
     - One read and one write every two cycles throughout the term passes.
   * - Spectra
     - Term passes read and write one word every four cycles. The inverse pass reads one word a cycle. The
       error pass writes one word every four cycles.
   * - Uplink delay
     - Two sample-side accesses a sample (samples 0 to 254 make only the write, in cycle a + 3). The inverse pass reads and writes on alternate cycles for 256
       cycles, and the error pass reads 128 words.
   * - Engine lines
     - One read and one write every advancing cycle.

No single-port macro is written and read in one cycle. A fakeram's read data is valid only in the cycle after
the read, so it goes straight into a register. Each further pair of terms adds one macro to the basis window
and one to the weight store.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func
     - shift
     - capture
   * - ``clk``
     - ``clk``
     - 941 ps
     - 10 ns
     - 941 ps
   * - ``tck``
     - ``tck``
     - 20 ns
     - 10 ns, on ``clk``'s edges
     - 20 ns

The specification's limit on ``tck`` is 20 ns in every mode, and shift runs it faster, in step with ``clk`` (see
the scan protocol below). Outside shift the clocks are asynchronous. Two signals cross between them: the MBIST start level (TAP to core,
through ``pimc_sync``) and the MBIST done bit (core to TAP, through ``pimc_sync``, with the fail bits held stable
and read once done is seen).

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Timed
   * - func
     - 0
     - 0
     - Datapath, MBIST at speed, TAP at 50 MHz
   * - shift
     - 1
     - 1, timed as an input
     - Scan chains at 100 MHz on both clocks, and the change of ``scan_en``
   * - capture
     - 1
     - 0
     - At-speed capture at 941 ps

Clock gates are ICG cells behind ``pimc_clock_gate`` with their test enable on ``scan_en``. They serve power
only: the engine and weight unit between slots, each macro's clock outside the cycles that use it, MBIST and the
sweep, and from revision C the register groups listed in "Revision C: power". Their enables come from
registers, directly or through a few gates of decode, and every gate that clocks a register with a synchronous
reset is open in reset. The engine gate's enable register is set by the reset, so the engine gate is open from
the second cycle of ``rst_n``.

Resets
~~~~~~

``rst_n`` is the core reset. It passes through a two-stage synchroniser, and every core register but one has a
synchronous reset or none, because no ASAP7 scan flop has an asynchronous reset. The exception is the valid of
``ul_out``, which ``rst_n`` clears at once ("Revision G: output valid in reset"). In test mode the synchroniser
is bypassed so that the tester owns the reset. ``rst_n`` must be free of glitches: a pulse shorter than the minimum
below can clear the output valid, and drop the beat that it carries, without resetting the core. ``rst_n`` must be held low for at least 16 clock cycles, which
covers the two synchroniser stages, the registered reset distribution and the MBIST start synchroniser's two
stages with margin. On its own it resets the whole core (streams, counters, registers, MBIST state and the hold
after MBIST) and leaves the TAP as it is. After the synchronised reset ends, the sequencer clears the basis
window, the weight store, the spectra store and the uplink delay line in one 256-cycle sweep, all in parallel.
No input is ready until the sweep ends, so block -1 reads as zeros in slot 0 (finding R2).

``trst_n`` resets the TAP controller, the instruction register, ``tdo`` and the MBIST start bit asynchronously,
with ``tck`` running or stopped. Test-Logic-Reset also clears the start bit at a falling ``tck`` edge. The data
shift register is loaded at the next Capture-DR, so it needs no reset of its own. ``trst_n`` must be held low for
at least 40 ns. On its own it does not touch the core. A running MBIST finishes, and the falling start level
starts nothing (see "Revision B: TAP update registers").

MBIST and TAP
-------------

MBIST runs March C- on all macros in parallel at speed, through a collar in each wrapper: a 2:1 multiplexer on
every macro input and a comparator on the read data with a sticky fail flag. One 256-address sequence serves
every macro, and a macro ignores addresses beyond its depth. The elements are up(w0), up(r0, w1), up(r1, w0),
down(r0, w1), down(r1, w0) and down(r0), with all-zero and all-one words. The two-port lines write through their
write port and read through their read port, one operation a cycle.

The core starts a run on the rising edge of the synchronised start level. While the core is in reset, the edge
register follows the synchronised level, so neither reset alone starts a run and a falling edge starts nothing
(finding R4). From the start both inputs are not ready, no stall is raised, and the sequencer stays idle
(finding R8). The macros then hold March data, so the inputs stay not ready until the next ``rst_n``.

The TAP's instructions and registers are listed in the interface note. A run takes about 2,600 core cycles, and
with the TAP accesses well under the 50,000-cycle limit.

Scan protocol
-------------

The tester shifts the 16 chains at 100 MHz and captures at the core clock's period. Chain 8 ends on the 34
registers of the ``tck`` domain (the TAP's data shift register and the MBIST done synchroniser), behind a lockup
latch.
In shift the tester therefore drives ``tck`` with the waveform of ``clk``, so that both clocks rise on the same
edges and chain 8 shifts as one chain. TAP accesses in functional mode keep the 20 ns period.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Signal
     - Shift
     - Capture
   * - ``clk``
     - 10 ns period, rising at the start of the cycle and falling at 5 ns
     - One rising edge, or two 941 ps apart (launch and capture). Low otherwise.
   * - ``tck``
     - The waveform of ``clk``, on the same edges
     - Low
   * - ``test_mode``
     - 1
     - 1
   * - ``scan_en``
     - 1
     - 0
   * - ``rst_n``
     - 1
     - The pattern's value, steady through the capture edges
   * - ``trst_n``
     - 0
     - 0
   * - ``tms``
     - 1
     - 1
   * - ``scan_in``
     - Changes within 4 ns after each rising edge
     - Steady
   * - ``scan_out``
     - Valid from 6 ns after each rising edge up to the next one, of ``tck`` for ``scan_out[8]``
     - Not read

The 4 ns and 6 ns are the shift mode's port budget of 40% of the period. ``trst_n`` low holds the TAP
controller, its instruction register, ``tdo`` and the MBIST start bit, which are not scanned, in their reset
state. ``tms`` stays
high so that the controller also stays in Test-Logic-Reset should ``trst_n`` rise. ``tck`` stays low through
capture, because the capture constraints treat it as the 20 ns TAP clock, asynchronous to ``clk``, and check no
hold between the two. The registers of the ``tck`` domain therefore keep the bits that the load put into them
and act only as sources in the capture.

A pattern runs in this order:

1. Load. With ``scan_en`` high, 555 shift cycles fill every chain. A chain of 554 flops takes one padding bit
   first.
2. Both clocks stop low after the last shift edge. ``scan_en`` falls, and ``rst_n`` takes the pattern's value.
3. Capture. One ``clk`` edge for a stuck-at pattern, or two edges 941 ps apart for a transition pattern.
4. Both clocks stop low again, and ``scan_en`` rises.
5. Unload. 555 shift cycles bring the captured bits out on ``scan_out`` and load the next pattern.

The tester drives ``scan_en`` on the cycles of the shift rate, as it drives ``scan_in``. It changes within 4 ns
after the start of a cycle in which neither clock pulses, one whole cycle after the last shift edge, and the next
edge of either clock comes at the start of a later cycle. The shift constraints therefore time ``scan_en`` as an
input against ``clk`` at 10 ns with the south edge's budget: the setup check at SS is made against the edge one
period after the cycle starts, and the hold check at FF against an edge at the cycle's start. Both are stricter
than the protocol, which puts no edge at the start of that cycle. The func and capture constraints hold
``scan_en`` at 0. ``rst_n`` changes under the same rule as ``scan_en``, and its path is bounded by one ``clk``
period. Every other input stays steady from the last load edge to the first unload edge.

A chain of odd length gives back its bits inverted, because the library's scan flop has only an inverted
output.

Revision B: TAP update registers
--------------------------------

Release 2.0 is revision B of the block. It takes release 1.2's update edge into the RTL and removes the two
integration rules that release 1.2's ECO left behind (design review R15 and R16). Both came from one cause:
the MBIST_CTRL update stage (``u_tap.start_q``) was a scan flop with no asynchronous clear, so only a ``tck``
edge in Test-Logic-Reset could clear it, and in chain 8 it took its bit on the same falling edge that opened the
lockup latch in front of it.

What changes against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Release 1.2
     - Revision B
   * - ``u_tap.ir_q``
     - Falling edge of ``tck``, cleared to IDCODE by ``trst_n``, not scanned (ECO)
     - The same, in the RTL
   * - ``u_tap.start_q``
     - Falling-edge scan flop (SDFLx1) in chain 8, cleared at a falling edge in Test-Logic-Reset
     - Falling-edge flop with an asynchronous clear on ``trst_n`` (DFFASRHQNx1 on the inverted ``tck``, as
       ``ir_q``), also cleared at a falling edge in Test-Logic-Reset, not scanned
   * - Chain 8
     - Lockup latch, then ``start_q``, then 34 rising-edge ``tck`` flops
     - Lockup latch, then the 34 rising-edge ``tck`` flops
   * - Shift constraints
     - 50 ps of ``tck`` lag added to the hold uncertainty from ``clk`` to ``tck``
     - 8 ps, as every other clock pair
   * - Power-up
     - Both clocks running, ``rst_n`` at least 3 ``clk`` periods after ``trst_n``
     - Either clock may be parked during ``trst_n``; the resets are released in either order

The controller, ``ir_shift_q``, the data shift register, the MBIST done synchroniser and ``tdo`` are as in
release 1.2. The block is synthesised, placed and routed again from the new RTL with release 1.1's floorplan,
macro places, pin plan, power grid and outline, so the LEF abstract and the pin order do not change.

The start bit
~~~~~~~~~~~~~

``start_q`` loads ``dr_shift_q[0]`` at the falling edge of ``tck`` in Update-DR when the instruction is
MBIST_CTRL, and loads 0 at the falling edge in Test-Logic-Reset. ``trst_n`` low clears it at once. ASAP7 has no
scan flop with an asynchronous clear, so the bit leaves the chains, as the instruction register did. During scan
``trst_n`` is low, so the bit stays 0 through shift and capture and the MBIST start synchroniser sees a steady 0.

When ``trst_n`` rises the controller is in Test-Logic-Reset, where the bit's next value is 0 whatever it holds. A
rise of ``trst_n`` close to a falling ``tck`` edge therefore leaves the bit at 0, and its recovery and removal
need no margin of their own. Static timing bounds the path from ``trst_n`` to every TAP register to half a
``tck`` period, as before.

What ``trst_n`` alone does
~~~~~~~~~~~~~~~~~~~~~~~~~~

``trst_n`` low puts the controller in Test-Logic-Reset, the instruction register to IDCODE, ``tdo`` low and the
start bit to 0, all at once and with ``tck`` running or stopped. The core keeps its state.

- In mid-traffic the start bit is already 0, so the core sees nothing and traffic goes on.
- During an MBIST run the start level falls. The core's start edge register sees a falling edge, which starts
  nothing, and the run goes on to done. The status stays readable until the next ``rst_n``. A 1 written to
  MBIST_CTRL before that ``rst_n`` starts nothing, during the reset or after it, because the edge register
  follows the level while the core is in reset. A second run needs a write of 0 and then 1 at least 4 ``clk``
  periods after ``rst_n`` rises, as before.
- Within about two ``clk`` periods after the falling ``tck`` edge in Update-DR that writes a 1, ``trst_n`` cuts
  the start level short, and the start synchroniser may or may not see it. The run then starts or not, and
  MBIST_STATUS shows which. From then on the level has passed the synchroniser and the run goes on.
- After MBIST has finished, with the start bit still 1, ``trst_n`` clears the bit. A read of MBIST_CTRL after
  ``trst_n`` ends gives 0 even when the controller leaves Test-Logic-Reset at the first rising ``tck`` edge, so
  that no falling edge ever occurs in that state.
- In the first ``tck`` cycles after ``trst_n`` rises, the controller follows ``tms`` from the first rising edge
  that comes at least half a ``tck`` period after the rise. ``tms`` must be high at any edge closer to the rise.
  The start bit is 0 and stays 0 until an Update-DR with MBIST_CTRL writes it.
- In the first ``clk`` cycles after ``trst_n`` rises, nothing changes in the core. The start level fell with
  ``trst_n``, and the core ignores a fall.

Chains after restitching
~~~~~~~~~~~~~~~~~~~~~~~~

The chains are stitched again from the new netlist with the same rules, so they hold one flop fewer than in
release 1.2 and stay within one flop of each other. Chain 8 still ends on the ``tck`` part behind one lockup
latch on ``clk``, which is open while ``clk`` is low. The first cell behind the latch is a rising-edge flop again,
as in release 1.1. In shift it takes the latch's bit at its rising edge. If ``tck`` lags ``clk``, the latch holds
that bit through ``clk``'s high phase, and if ``tck`` leads ``clk``, the open latch already shows it. Chain 8
therefore shifts at its length for any offset between the two clocks of less than half a shift period, less the
clock trees' skew. The hold from the lockup latch into that flop in shift has about half a shift period of
margin. Other paths from ``clk`` to ``tck`` end on D pins, which ``scan_en`` cuts off in shift.

``scan_out[8]`` is launched by ``tck``, so its window in the scan protocol counts from ``tck``'s rising edges. With
``tck`` ahead of ``clk`` by some amount, that window ends earlier by the same amount, and the tester strobes
chain 8 against ``tck``.

What the chip no longer has to do
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Keep ``tck`` within 50 ps after ``clk`` at the pins in shift (R15). ``tck`` must still be driven with the
  waveform of ``clk`` in shift, and the two clocks' skew at the pins enters the timing as an ordinary clock skew.
- Run ``tck`` at power-up and release ``rst_n`` at least 3 ``clk`` periods after ``trst_n`` (R16).

At power-up the chip must assert both resets, hold ``rst_n`` low for at least 16 ``clk`` cycles with ``clk``
running and ``trst_n`` low for at least 40 ns, and let ``trst_n`` fall at least 10 ns before ``rst_n`` rises, so
that the cleared start level has passed the start synchroniser before the core leaves reset. The resets may then
be released in either order, and ``tck`` may be stopped.

Verification
~~~~~~~~~~~~

- The bench run ``tap_reset`` writes the start bit to 1, asserts ``trst_n`` alone with ``tck`` stopped, leaves
  Test-Logic-Reset at the first rising edge after the release, and reads MBIST_CTRL back as 0. It fails on
  release 1.2's RTL.
- The four-state check of the final netlist powers the block up with ``tck`` stopped and with ``tck`` running,
  releasing the resets in each order, and then passes traffic. It fails on release 1.2's final netlist.
- The scan shift check shifts every chain with ``tck`` at 0, 100 and 1,000 ps after and before ``clk``. It fails
  on release 1.2's final netlist with ``tck`` 100 ps late.
- The runs ``tap_update`` and ``transfer`` of release 1.2 and the assertion on the update edge of the
  instruction stay in the bench and the RTL.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit d1883fd through release 1.2. The freeze was lifted for exactly two changes to
``pimc_tap``: release 1.2's update edge (commit 50a55ef) and the start bit's asynchronous clear (commit 3968141),
for the 1.2 change and for findings R15 and R16. The RTL is frozen again at commit 3968141.

Release 1.2 made the update-edge change as an ECO on release 1.1's routed layout, with the RTL and bench changes
as patches. Its run record is "Functional ECO: TAP update edge", and its sources and sign-off configuration stay at its
commit.

Revision C: power
-----------------

Release 2.1 is revision C of the block. It takes power out of the full-load workload without changing the
function, the ports, the outline or any target, so it replaces release 2.0 in the chip as it stands. The eight
copies on the front-end chip multiply every milliwatt by eight.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Release 2.0 draws 54.45 mW in the workload at the typical corner (sign-off run of release 2.0). The record
"Power of release 2.0" breaks it down by kind, unit and cell class, and gives the duty of every clock gate and
the data rate of the registers behind none. The causes that this revision works on are these:

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Item
     - Power
     - Cause
   * - Engine delay lines, three register files
     - 11.91 mW
     - Each draws 3.82 mW of clock-pin power, because its clock runs whenever the engine's does (66.8% of all
       cycles), also through the fill frames and the pipeline fill and drain, when the line holds no word of a
       pass
   * - Weight unit registers behind the engine gate
     - 4.07 mW
     - The nine-stage pipeline (2,732 flops) runs with the engine, about 40% of its cycles carry no bin. The
       read captures (640 flops) load in 9 to 13% of the engine's cycles
   * - Basis generator registers on the free clock
     - 1.61 mW
     - The result banks, frequencies and phases (864 flops) load once a sample or a block, one cycle in 35
       or fewer. The multiplier pipeline (321 flops) is busy 18 to 20 cycles in 35
   * - Configuration registers on the free clock
     - 0.29 mW
     - Written only by configuration packets, a few times a second
   * - Macro leakage and the fakeram figures
     - 17.0 mW
     - Fixed by the macros and by the specification's figures; gating does not change what is counted

Standard-cell leakage is 0.07 mW at the typical corner, 0.13% of the total.

Measures
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 30 12 36

   * - Measure
     - What changes
     - Estimate
     - Timing, scan, MBIST and reset
   * - C1 Line clock windows
     - The sequencer opens each line's clock gate only from the first word of a pass frame at that line's
       stage to the read of the last one, four or five steps either side
     - 3.0 mW
     - Enable from a register; the gate stays in the macro wrapper with MBIST's enable beside it, so MBIST and
       scan are as before
   * - C2 Weight unit gates
     - A gate for each read capture, open in the cycle after a read of its store, and one for the pipeline,
       open while a bin is on its way in or through it, and in reset
     - 1.4 mW
     - Enables from registers through an OR of 13 terms; gates under the engine gate, with ``scan_en`` on SE
   * - C3 Basis generator gates
     - Gates for the operand and multiplier registers (from issue to result), the intermediate, product and
       even-sample banks (cycles that load them), the block frequencies and the phases
     - 1.0 mW
     - Enables from the step register's program and the result tags; the phase gate opens in reset
   * - C4 Configuration gates
     - Gates for the written registers CONTROL, STEP and NCO_FREQ (write or reset), the block settings (first
       sample of a block or reset) and the read response (read). STATUS, which a skip also sets, stays on the
       free clock, as do the counters
     - 0.3 mW
     - Enables from the downlink port's registered beat
   * - C6 Sample-rate and capture registers
     - Gates for the sequencer's basis-window read captures (cycle after a read), and in the cancellation for
       the accepted sample and its address (acceptance), the output and pass read captures (cycle after the
       read) and the inverse output (inverse valid)
     - 0.7 mW
     - Enables from registers; the uplink port's own registers stay on the free clock
   * - C5 Hold repair off the port branches
     - Each input path that misses hold gets its buffers on the load pin of that path with the most setup slack,
       and input paths with less than 400 ps of setup slack are kept from the general hold repair. The input
       paths are sized at global route only, on placement parasitics with the tree's M5 clock wires. A port
       with a single load (``ul_in_tdata``) keeps its buffers on that load
     - none
     - Gives back the input port margins that release 2.0 lost (``ul_in_tvalid`` and ``dl_tvalid`` had a
       hold buffer on the branch that carries their setup path)

C6 was added after the first layout run, from the record "Power of release 2.0", which lists the sequencer's
basis-window captures (384 flops, 0.45 mW) and the cancellation's registers (0.44 mW) among the registers
behind no gate.

A register behind a new gate keeps its own load condition, so a gate that opens too often costs power and
never changes a value, and a gate that opens too rarely loses a load, which the bench sees. The read captures,
the read response, the block frequencies, the accepted sample and the inverse output are loaded in every cycle
that their gate is open, since their gate's enable is their load condition. Every gate that clocks a register
with a synchronous reset has the reset in its enable (the weight pipeline's valid bits, the phases, the
configuration registers and block settings). The valid and tag bits from which the enables are decoded stay on
their unit's clock. Every gate's test enable is ``scan_en``, so every chain shifts through it. In capture the
gates follow their functional enables, as the engine gate already does.

The estimate counts the clock-pin power of the registers (1.28 uW a flop at 1.0625 GHz in the workload)
and of the lines (1.35 pJ an edge on each clock pin) over the cycles that each gate closes, from release 2.0's
activity. It leaves out the data power that the stopped registers no longer switch and the combinational
logic behind them, and it allows 0.3 mW for the new gates and the clock buffers below them. That gives
54.45 - 5.7 + 0.3 = 49.0 mW. The sign-off configuration's goal is 49.5 mW.

Weighed and not taken:

- Threshold swap on the routed layout. Standard-cell leakage is 0.07 mW at the typical corner, so a swap of
  every SLVT and LVT cell with spare slack saves under 0.05 mW there.
- Finer gating of the fakerams. They count at the specification's figures, 2.5 and 1.5 mW, whatever their
  Liberty power, and their gates already close outside the cycles that use them.
- Gates on the transform engine's own stages. A stage carries no pass word for the same stretches as its line
  (about a quarter of the engine's open cycles, some 0.4 to 0.6 mW), but its registers are spread over eleven
  stages and twiddle multipliers, each of which would need its own window. This stays the next measure if the
  goal is missed.
- Separate read and write clocks on the lines. The window of C1 already takes most of what the two would
  give, and the wrapper and MBIST collar would need a second gate.

Every macro still counts at least at its specification figure. The register files stay above 1.5 mW with
the windows of C1, so they add nothing. The added fakeram power is derived again from release 2.1's own
workload run.

Line windows
~~~~~~~~~~~~

Word positions count advancing steps from the engine's input register. A word of a pass frame reaches the stage
of a line D steps after it enters the engine, is written two steps later and read back S steps after that. The
line's gate is open in every step whose word window, the positions from D + S + 4 to D - 4 steps back, holds a
word of a term, inverse or error frame (the error frame's 128 leading zeros included). Because a run of pass
frames and a gap between runs are at least 256 steps long, more than S + 8, the window holds a pass word exactly
when one of its two ends does, and the sequencer tests the two ends. Measured against the stage's own writes
and reads, the 64- and 32-word lines open five steps before the first write of a run and close five steps after
its last read; the 128-word line opens four steps before, since its first window starts with the slot. A
window five steps narrower on each side still passes the bench, and one six steps narrower fails every run.

.. list-table::
   :header-rows: 1

   * - Line
     - D (steps)
     - S (steps)
     - Open at six terms (steps a slot)
   * - 128 words
     - 0
     - 128
     - 2,456
   * - 64 words
     - 129
     - 64
     - 2,264
   * - 32 words
     - 196
     - 32
     - 2,168

Stalls hold the step, so a window is counted in advancing steps. The lines stay open through the stalls inside a
window. The windows are the same at four and eight terms, since the gaps are whole frames.

Verification
~~~~~~~~~~~~

- The bench and the reference model are those of release 2.0. Every run passes on the RTL and on the
  synthesised and final netlists, with the same coverage and mutant bars.
- Assertions bound into the design check each new gate's enable against the load conditions of its
  registers, and each line's window against the pass words at its stage.
- The four-state power-up, the scan shift through all 16 chains, MBIST on all 11 macros and IDCODE run on the
  final netlist as before.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit 3968141 through release 2.0. The freeze was lifted for the measures C1 to C4 and
C6 only, each placed at a cause in "Where the power goes", and the RTL is frozen again at commit ba39b10. The
bench and the reference model are unchanged. The gate assertions are a second bench of their own.

Revision D: revision value and spare cells
------------------------------------------

Release 2.2 is revision D of the block. It makes the block ready for metal-only changes after the base layers
are made: the revision value that IDCODE and VERSION report comes from tie cells that a metal change can rewire,
and groups of spare cells are spread over the core for a metal ECO to take. The function, the ports, the outline
and the targets do not change, and the LEF, pin order and pin table stay those of release 2.1, so revision D
replaces release 2.1 in the chip as it stands.

Revision numbering
~~~~~~~~~~~~~~~~~~

The revision value is a 4-bit number, the width of the IEEE 1149.1 version field. Revision D reads 4, its letter's
place in the alphabet, and a later revision E will read 5. Releases 1.0 to 2.1 all read 1, because the value was
a constant that no revision changed, so the values 2 and 3 are never used. The value has one source, the
revision unit ``u_revision``, whose 4-bit output ``version`` feeds both registers:

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Register
     - Bits
     - Content
   * - IDCODE (TAP)
     - 31:28
     - ``version``
   * - IDCODE (TAP)
     - 27:0
     - 0x5043001: part number 0x5043, manufacturer 0x000, fixed 1
   * - VERSION (address 0x01)
     - 31:20
     - 0
   * - VERSION (address 0x01)
     - 19:16
     - ``version``
   * - VERSION (address 0x01)
     - 15:0
     - ``NUM_TERMS``

Revision D therefore reads IDCODE 0x45043001 and VERSION 0x00040006. The integration notes list every release.

Metal-programmable revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``pimc_revision`` instantiates, for each bit, a tie-high cell (``TIEHIx1``) and a tie-low cell (``TIELOx1``),
named ``u_revision.g_bit[i].u_tie_high`` and ``u_tie_low``. The bit's net is wired to the output of one of the two,
by the parameter ``VALUE``, and the other output stays unloaded. Synthesis keeps both cells (dont_touch) and
cannot fold the constant into the logic that reads it, because it does not look through a kept cell. The
layout places the eight cells by query before global placement and fixes them: one row 8 um north of the
TAP pins, in the order high 0, low 0, high 1, low 1 and so on from west to east, each pair abutted. They
join no scan chain and need no timing, since their outputs are constants. The four bit nets are dont_touch in
the layout as well. Repair otherwise gives a constant's far loads tie cells of their own (release 2.1's layout
holds 184 such cells), which would leave those loads off the pair, and the metal change would no longer reach
them.

Changing bit i moves the bit's net from one cell of its pair to the other, 0.162 um away. The tie cells' output
pins are M1 shapes inside the cells, and signals route from M2 up, so the change removes the V1 via and the M2
stub on the old pin and draws them on the new one, with the M2 or M3 segment that joins the stub to the rest of
the net. The router must hold every other net while it routes the changed one, since a free reroute can move
neighbouring wires and the clock trunks on any layer. No cell moves or changes, so no base layer changes (the active, gate and contact layers and the
cells' own M1). The netlist after such a change is the netlist of the RTL with the new ``VALUE``.
``make revision-change`` shows it on a copy of a netlist: it moves one bit's net to the other cell of its pair and
proves the copy equal to the RTL with that bit changed and different from the RTL as it is. With all four bits
moved at once, a reader that had folded any bit's constant reads the old value and fails the proof. On a layout's
netlist the proof against the RTL does not end within its budget, so ``make revision-change-layout`` proves the
changed layout netlist equal to the changed synthesised one, with registers paired by name (12 s).
``make revision-change-final`` runs both proofs for the final netlist. CI runs the layout proof on the placed
netlist, where a revision net split by repair would fail it. The proof against the RTL is bounded by wall time
and is not run in CI: it proved in about a minute three times and once ended undecided after 600 s.

Spare cells
~~~~~~~~~~~

A metal ECO of this block would most likely need one of these changes:

- A term added to a control decode, for a missed state or a wrong enable: two-input gates, and one
  AND-OR-invert gate for a term of two pairs.
- A register to retime an enable or a status bit by one cycle: one flop.
- An inverted polarity, a hold fix or a repeater on a long net: inverters and buffers.
- A multiplexer in a data bit: ASAP7 has no mux cell, so one AO22 with an inverter on the select.

Each group holds one set of these in x1 and x2 drives, as most of the function's cells are, and one tie-low cell
that ties every input of the group. The spares are LVT, the first flavour that synthesis offers and faster than
the RVT of most of the function's cells, so a spare is no slower than the cell that it stands in for:

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - Cell
     - Count
     - Use
   * - ``NAND2x1``
     - 2
     - Decode terms, with an inverter an AND
   * - ``NOR2x1``
     - 2
     - Decode terms, with an inverter an OR
   * - ``AOI22x1``
     - 1
     - A decode term of two pairs
   * - ``AO22x1``
     - 1
     - A 2:1 multiplexer in a data bit, with one inverter
   * - ``INVx2``
     - 2
     - Polarity, the multiplexer's select
   * - ``BUFx2``
     - 2
     - Hold fix, repeater
   * - ``SDFHx1``
     - 1
     - Retiming register, the function's scan flop
   * - ``TIELOx1``
     - 1
     - Ties the group's inputs

A group is 4.806 um of one row (1.30 um\ :sup:`2`), with its cells abutted in the order of the table.

Reach and pitch
~~~~~~~~~~~~~~~

A spare is only of use if the wires to it do not eat the slack of the path that it joins. We allow 25 ps at SS
for one leg, the wire from an LVT x1 spare to its load or from a driver to the spare. An LVT x1 cell at SS drives
with about 5.1 kohm (``NAND2x1``, 5.1 ps/fF in its delay table), and a routed signal wire has about 0.173 fF and
32 ohm a micron, so a wire of length L adds about 0.88 ps/um x L + 0.0028 ps/um\ :sup:`2` x L\ :sup:`2`. At 25 um
that is 23.8 ps, so the reach is 25 um (Manhattan). The far pin adds 2 to 6 ps, and an RVT x1 driver (6.5 ps/fF)
makes the leg 29.9 ps. A spare gate put into a path at full reach has two legs and its own delay, about 70 to 90
ps at SS, so an ECO takes it only into a path with that slack, or takes a nearer group.

The core is cut into tiles of 10 columns and 7 rows (23.2 x 22.2 um), so that every point of a tile lies within
22.7 um of its centre. Each tile gets one group at the free place nearest the centre of the tile's rows, searched
row by row, where free means on a row, clear of taps and of the keep-outs below. A tile with no such place gets
none. The centre of the rows is the tile's centre where no macro covers the tile. Where one does, it lies nearer
to the sites that the tile keeps: aimed at the tile's centre, the group beside the uplink delay macro left sites
27.0 um away. The floorplan check measures the reach from every row site to the nearest group and holds it to
25 um.

Groups keep out of the macros' halos and of the macro pin channels, a strip 8 um wide along every macro edge that
carries signal pins, measured from the macro's edge (the 2.16 um halo is part of it) and over the macro's height,
where the macros' hold buffers and pin access go. Between the east macro pairs this leaves a band of 9.0 um, where
one group fits in each tile row, beside the weight unit.

Placement, ties and scan
~~~~~~~~~~~~~~~~~~~~~~~~

The spares are created and placed by a query of the floorplan after the scan swap, before global placement, and
fixed there, so that placement and repair work round them. Instances are named ``spare_c<column>_r<row>_<cell>``,
for example ``spare_c3_r1_nand2_0``, and the tie net ``spare_c<column>_r<row>_tie``. The tie cell is
``spare_c<column>_r<row>_tielo``, because a Verilog netlist cannot give an instance and a net the same name. The
cells and the tie net are dont_touch, so that no repair resizes, buffers or removes them.

- Every input, the flop's clock, scan input and scan enable included, is tied low through the group's
  tie cell. Every output is unloaded and has no net.
- The spare flops are scan cells (``SDFHx1``, as the function's flops), so that a flop taken by an ECO can join a
  chain by metal. They join no chain now: a spare in a chain would lengthen it with a bit that tests nothing,
  and shift and capture would clock it for nothing.
- Their clock pins are tied low, not on the clock tree. They then load no clock buffer, draw no clock power and
  leave the tree's skew and insertion as they are. A flop taken by an ECO gets its clock pin wired to the nearest
  leaf net of the clock that it needs. That adds one pin (about 0.6 fF) and a short wire to the leaf, a few ps at
  SS on that leaf's sinks, and the flop's arrival is that leaf's. Its hold at FF and the chain that it joins are
  judged by the ECO's own sign-off.
- Because the inputs are constants from power-up, every spare gate's output is defined at power-up. A spare
  flop's output is X until it is clocked, and it is unloaded.

Timing sees no spare: their inputs are constants and their outputs load nothing.

Output paths
~~~~~~~~~~~~

The spares change the placement, and in the first layout of revision D the placer left the small inverter
between ``u_dl_port.dl_tready`` and its port buffer 18 um from the register, so the west output lost 21.5 ps
against release 2.1. A sizing step on the routed database gives every cell on an output port's worst setup path
whose output slew at SS exceeds 50 ps the size of its function that gives the path the most slack, unless that
takes its hold slack under the hold repair margin. Only the resized cells move, and only their nets are routed
again. Revision G's layout extends the step to registers and input paths near their floors (section "Revision G:
output valid in reset", "Port registers and port paths").

Verification
~~~~~~~~~~~~

- The bench and the reference model change only for the revision values. A separate bench file checks that
  IDCODE and VERSION report the same ``version``.
- The bench passes on the RTL and on the synthesised and final netlists, with the same coverage and mutant bars.
  IDCODE is read on the final netlist with the new value.
- The floorplan check holds the spare groups (count and mix of each group, places on the tile grid, reach,
  inputs tied, outputs unloaded, no spare in a chain) and the revision pairs (both cells of each bit, side by
  side, the bit's net on one of them). Each rule is seen to fail on a bad input.
- The starting utilization on the fixed outline must lie between 52.5% and 55%, since the spares take revision D
  from release 2.1's 52.8% to 53.0% and a netlist without its cancellation unit, the smallest unit of over a
  thousand cells (0.60% of the core), would start at 52.4%.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit ba39b10 through release 2.1. The freeze was lifted for the revision unit and the two
registers that read it (the IDCODE capture in the TAP and the VERSION read in the configuration unit) only, and
the RTL is frozen again at commit 13c2e81.

Revision E: metal-only change
-----------------------------

Release 2.3 is revision E. It is what a chip made with the base layers of release 2.2 carries after its first
metal respin. With no fix to carry, the respin changes the revision value from 4 to 5 and nothing else, so that
the metal path is proved on a change whose outcome is known before a fix depends on it. Revision E reads IDCODE
0x55043001 and VERSION 0x00050006. Apart from that value its function is revision D's.

The change is an ECO of release 2.2. The RTL, the bench and the scripts of release 2.2 stay as they are, so that
make rebuilds its database. The change to the sources is a patch in ``eco/``, the layout change is a script on
release 2.2's routed database, and the ECO is judged by a sign-off configuration of its own. Revision G is a new
layout, so this ECO, like revision F's, runs at commit 7433a2f and is not part of the build.

The patch
~~~~~~~~~

The patch is applied to a copy of the sources under ``build/metal_eco/src``:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Change
   * - ``rtl/pimc_revision.sv``
     - ``VALUE`` 4'h5
   * - ``model/pimc_model_pkg.sv``
     - Revision 5, so that the bench expects VERSION 0x00050006
   * - ``tb/pimc_revision_tb.sv``
     - Revision 5 as built
   * - ``scripts/signoff/mbist_netlist.py``
     - IDCODE 0x55043001 on the final netlist
   * - ``scripts/check_floorplan.py``
     - The revision ties must read 5
   * - ``scripts/signoff/xcheck.py``
     - VERSION 0x00050006 among the read responses of the four-state check
   * - ``tb/netlist/pimc_netlist_tb.sv``
     - IDCODE 0x55043001, a constant that the netlist bench names but does not compare

No spare cell is taken, since no change of function calls for one.

The ECO's netlist
~~~~~~~~~~~~~~~~~

Synthesis of the patched copy does not give release 2.2's netlist with one connection changed. Any change of the
synthesis input draws the cells anew, and the patched copy gives 51,715 cells against release 2.2's 50,431, with
the arithmetic mapped differently. Such a netlist cannot be reached by a metal change, and a proof of it against
the layout would have to match two mappings of every multiplier. The ECO's netlist is therefore release 2.2's
synthesised netlist with bit 0's net moved to the tie-high cell of its pair, by the same script that
``make revision-change`` uses. It differs from release 2.2's netlist in the two tie cells' connections only. It is
proved equal to the patched RTL, and different from the RTL of revision D, by the equivalence checker, and the
sign-off command proves the ECO's final netlist against it (equivalence) and against the patched RTL. The
resynthesised netlist is built and compared as a record, and is not used by the layout.

The ECO stage
~~~~~~~~~~~~~

``make metal-eco`` runs one layout session on a copy of release 2.2's final database:

1. The pair is found by the names ``u_revision.g_bit[0].u_tie_high`` and ``u_tie_low``. The bit's net is the
   net on the tie-low cell's output, and the tie-high cell's output net must have no load.
2. The tie-high cell's output joins the bit's net and the tie-low cell's output takes the unloaded net. The two
   cells and two nets are dont_touch, which is lifted for the change and set again after it.
3. The wiring of the bit's net is copied shape by shape, except at the old pin. There the V1 via on the tie-low
   cell's pin and the end of the M2 stub that meets it are drawn 0.162 um west, the pitch of the pair, which puts
   the via on the tie-high cell's pin at the same height. The stage stops if the old pin does not hold exactly
   one via and one M2 end, or if the moved via's M1 pad does not lie inside the new pin.
4. No cell is created, moved or resized, the filler cells stay, and no placement step runs.
5. The router checks the whole block for rule violations, as the base layout's last stage does, and the stage
   fails on any.
6. The database, DEF, netlist, parasitics and GDS are written as the base layout writes them.

The change is drawn and not routed. Given the changed net, the router routes it whole again, and with its
neighbours free it moves them and the clock trunks as well. Bit 0's net climbs to M7, so a new route would change
up to twelve masks for a change that needs two. Drawing the two shapes holds every other net, and the rest of the
changed net, exactly as they are. The block has no metal fill (the base layout places filler and decap cells
only), and the ECO adds none, because the moved shapes lie on a track that the old stub already used.

Masks
~~~~~

The moved via changes V1, and the longer stub and the via's M2 pad change M2. The via's M1 pad lies inside the
pin shapes of both tie cells, at the old place and at the new, so the M1 mask as drawn is unchanged, but the DEF
moves a via whose bottom layer is M1. M3 to M9 and V2 to V8 carry no change. The frozen check cannot hold M1, V1
and M2 by layer, since the change itself is on them. Every other net and the rails on those layers are held by
the goal of exactly one rerouted net, which counts any net whose wiring differs, and by the GDS comparison, in
which every difference on V1 and M2 must lie inside the pair's outline (x 119.718 to 120.042 um, y 8.100 to
8.370 um) and M1 must not differ at all.

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Layers
     - Change
     - How it is checked
   * - V1, M2
     - Yes, inside the pair's outline
     - The goal of one rerouted net, and the GDS of both releases compared layer by layer
   * - M1
     - Mask unchanged
     - GDS comparison, since the frozen check counts the via's M1 pad as an M1 change
   * - V2 to V8, M3 to M9
     - No
     - Frozen check on the DEF, and the GDS comparison
   * - Base layers
     - No
     - Frozen check (same cells in the same places), and the GDS comparison

A chip with release 2.2's base layers takes revision E by new V1 and M2 masks only.

Targets
~~~~~~~

The ECO's own targets are fixed before its first run: no cell added, removed, moved or resized, and one net
rerouted, bit 0's net. The unloaded net that moves to the tie-low cell has no wires, so it is not rerouted. The
frozen table keeps the base layers, the placement, the clock tree, the ports, pins, pin order and outline, and the
wiring on M3 to M9 and V2 to V8, against release 2.2's final layout as make builds it.

Revision E changes one constant net. The timing tool propagates the tie constants, so with bit 0 at 0 two arcs
were disabled in release 2.2 and never timed or repaired: ``C1`` to ``Y`` of the AO332 that selects VERSION into
``u_config.rsp_data[16]``, and ``A1`` to ``Y`` of the AO32 that captures IDCODE into ``u_tap.dr_shift_q[28]``.
With bit 0 at 1 both are live. The ECO's timing is therefore judged afresh by its own sign-off in every mode at SS
and FF, with the two endpoints reported at SS and FF. Both paths have hundreds of picoseconds of setup and hold at SS, so release 2.2's worst figures should stand:
setup, hold, port paths, IR drop and power must lie within 1 ps, 0.01% and 0.01 mW of release 2.2's, with 188
excepted endpoints, and DRC and LVS as clean. The bit's net is 0.162 um longer on M2 and carries no switching.

Hand-off views
~~~~~~~~~~~~~~

Every view is built from the ECO's database as from the base's, and ``make metal-eco-views`` compares each with
release 2.2's:

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - View
     - Against 2.2
     - Why
   * - LEF, pin order and pin table
     - Identical
     - No pin moves, and the LEF's obstructions cover the core on M1 to M7
   * - Liberty models of each mode at SS, TT and FF
     - Identical
     - The two arcs that become live lie between registers, so no port arc changes
   * - SDC of each mode, scan description (DEF and cell list)
     - Identical
     - No constraint, chain or scan cell changes
   * - Spare cell list
     - Two rows differ
     - Bit 0's tie-high and tie-low cells swap nets
   * - Netlists (with and without supplies), DEF, GDS, SPEF
     - New
     - The bit's connection and its wiring

Verification
~~~~~~~~~~~~

- The bench, the revision bench and the gate simulations run on the patched copy, and CI runs the bench there.
- The own checks run on the ECO's final layout with the patched netlist checks. ``mbist_netlist`` must read IDCODE
  0x55043001, and the patched floorplan check must read 5 from the revision ties of the ECO's final layout. The
  ECO has no placed layout of its own, so release 2.2's layouts, placed and final, are the check's negative case.
- A fault in the ECO's configuration leaves bit 0 on its tie-low cell, by taking release 2.2's final DEF as the
  ECO's. It must fail the equivalence check, because the IDCODE and VERSION registers then read a different
  constant from the ECO's netlist. A second fault keeps the old V1 via on the tie-low pin beside the new one, the
  mistake that a drawn change is prone to, whose connections and rerouted net count are right. It must fail the
  routing check, as a short between the bit's net and the unloaded net. The floorplan check is seen to fail on
  release 2.2's final layout with the patched script.
- The GDS of both releases are compared layer by layer: V1 and M2 must differ inside the pair's outline only, and
  every other layer, M1 included, not at all. The comparison is seen to fail on two equal files.

Revision F: peak clear by metal
-------------------------------

Revision F of the six-term block and revision 2 of ``pimc8`` were the first change of function made in metal only,
on both released parts, and were signed off in the working build but not released. Revision G carries the same
clear in its RTL on a new layout, so the ECO below is not part of the build or CI. Its patches, stage and
configurations run at commit 7433a2f. BLOCK_CYCLES (0x06)
holds the longest slot since reset, so system software cannot measure the peak over a window of its own without
resetting the block. From this revision a configuration write to 0x06 clears it, as the interface note states
under "Peak clear". Nothing else changes: no port, no other register and no timing exception.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Part
     - Base
     - IDCODE, VERSION
     - Revision ties
   * - Six-term block, revision F
     - Release 2.3's routed database (revision E)
     - 0x65043001, 0x00060006
     - Bits 0 and 1 move (5 to 6)
   * - ``pimc8``, revision 2
     - Release 3.0's routed database
     - 0x25038001, 0x00020008
     - Bits 0 and 1 move (1 to 2)

As for revision E, ``rtl/`` and the released scripts stay as they are, so that make still rebuilds releases 2.2,
2.3 and 3.0 byte for byte. The source changes are patches in ``eco/``, the ECO is a scripted stage on the routed
database, and each part has a sign-off configuration of its own with the locked limits of its level.

The patch
~~~~~~~~~

The function change is one patch for both parts (``eco/peak_clear_rtl.patch``). The configuration unit decodes
``peak_clear = write && cfg_addr == 8'h06`` from the beat that it already registers, and the sequencer takes it as
a second clear term of the peak register: ``if (rst || peak_clear) block_cycles_q <= 0``. The clear therefore
wins over a slot that ends in the same cycle. That is the cheaper gate, since it joins the reset term, and it
matches the note: the register reads 0 after the write until the next slot ends. The bench patch
(``eco/peak_clear_bench.patch``) models the clear and tests it. Each part then has its own revision patches,
``eco/revision_f_*.patch`` and ``eco/pimc8_revision_2_*.patch``, which set the revision value in the RTL, the
model, the revision bench, the netlist bench, ``mbist_netlist``, ``xcheck`` and the floorplan check, as revision
E's did.

Gates and spares
~~~~~~~~~~~~~~~~

Synthesis built the peak register's next state from three shared nets, in both parts. The update-or-reset net
``R = rst | (slot_end & longer)`` is an AO21 whose inverse selects the hold value in the AO32 of bits 0 to 12 and
which clears bits 13 to 15 through their NOR2. The update net ``U = slot_end & longer & !rst`` is an AND3 that
selects the timer in the AO32 of bits 0 to 12. The clear must act on exactly these two nets. The reset net itself
(``rst`` buffered to 19 and 40 loads) also clears other registers, so it is not cut: rewiring it would clear
more than the 16 peak bits.

.. list-table::
   :header-rows: 1
   :widths: 14 16 36 34

   * - Net
     - Gate
     - Function
     - Loads
   * - ``peak_clear``
     - NOR2
     - ``!(!write | !(addr == 0x06))``, from the two existing decode nets
     - The two gates below
   * - ``peak_clear_n``
     - INV
     - ``!peak_clear``
     - The AO22
   * - ``peak_reset_n``
     - NOR2
     - ``!(R | peak_clear)``
     - The INV below
   * - ``peak_reset``
     - INV
     - ``R | peak_clear``
     - The four loads of R: the hold select's inverter and the NOR2 of bits 13 to 15
   * - ``peak_term``
     - AO22 (B pair tied)
     - ``slot_end & !peak_clear``
     - The AND3's slot input, in place of ``slot_end``

So a clearing write drives the hold select and the update select low and the NOR2 of bits 13 to 15 low, and every
peak bit loads 0, while ``rst`` keeps its own loads. ``slot_end`` is the update term without a timer bit, so the
comparison of the timer with the peak, the longer path into U, keeps its gates. Five spares are taken (two NOR2,
two inverters and the AO22, as many as one group holds) and no spare flop, so no chain and no clock tree
changes. The other spares of each group, and the AO22's B inputs, stay on the group's tie cell.

The two decode nets exist in both netlists and are found by simulation of the netlist, not by name: the inverse of
``cfg_valid && cfg_write`` (an OR2 of the two registers' outputs) and the inverse of ``cfg_addr == 0x06`` over all
eight address bits (the read multiplexer's select of BLOCK_CYCLES). The ECO stage's query
(``scripts/revision/peak_clear.py``) finds the three shared nets among the inputs of the 16 peak bits' next-state
gates and proves their functions on 4,096 random states of the registers. The decode nets are proved on all
1,024 states of the ten registers that they may read, and their fan-in must hold no other register.

The groups are chosen by the same query. The decode gate sits with the configuration unit and the other four
with the sequencer, and the two lie 33 to 47 um apart (Manhattan), beyond one leg, so one group cannot serve both.
The decode NOR2 is therefore taken from one group and the NOR2, both inverters and the AO22 from a second. The
query takes the pair of groups with the least wire whose every leg is within the 25 um reach of "Spare cells",
measured from cell to cell (origins, Manhattan):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Leg
     - Six-term (``spare_c3_r2``, ``spare_c4_r2``)
     - ``pimc8`` (``spare_c4_r3``, ``spare_c5_r3``)
   * - Write decode to the decode NOR2
     - 15.1 um
     - 5.0 um
   * - Address decode to the decode NOR2
     - 7.0 um
     - 1.9 um
   * - Decode NOR2 to the inverter and the NOR2 (``peak_clear``)
     - 22.9 and 21.3 um
     - 23.5 and 21.9 um
   * - R's AO21 to the NOR2
     - 11.3 um
     - 6.3 um
   * - ``slot_end``'s AND5 to the AO22
     - 10.5 um
     - 5.1 um
   * - Inverter to R's four loads
     - 7.9 to 9.3 um
     - 3.3 to 4.9 um
   * - AO22 to the AND3
     - 10.9 um
     - 5.6 um

The longest leg, 23.5 um, is worth about 22 ps at SS by "Reach and pitch". The path from the beat register
through the decode to a peak flop gains three gates on the clear side (NOR2, inverter, AO22) and at most three
legs, about 150 ps at SS, on a path that had 281 ps to spare in revision E. R's path to the hold select also
passes the new NOR2 and inverter, which costs the comparison 30 to 50 ps of its 283 ps. Hold at FF gains delay
only. The ECO's record lists every leg with its wire delay and the slack of the worst path through it at SS and
FF (``make metal-eco-paths``).

The ECO's netlist
~~~~~~~~~~~~~~~~~

As for revision E, the patched RTL synthesised again is a different mapping of the whole block, out of reach of
metal. The ECO's netlist is the base's synthesised netlist with the revision bits moved by
``scripts/revision/move_tie.py`` and the five gates added under their spare names with the five pins moved, by
``scripts/revision/peak_clear.py`` run on that netlist with the layout's choice of groups. It is proved equal to
the patched RTL, and different from the base's RTL, by the equivalence checker, and the sign-off command proves
the ECO's final netlist against it. The AO22's B
inputs are tied to 0 there, as the layout ties them to the group's tie cell. The proof against the base's RTL
ends different through the revision value, whose constant reaches IDCODE and VERSION at once. The peak clear
itself shows only after a slot has ended, thousands of cycles deep, beyond that proof's budget, so the bench's
new checks, failing in gate simulation of the base's netlist, show it instead.

The ECO stage
~~~~~~~~~~~~~

``make metal-eco LEVEL=<level> REVISION=<revision>`` takes the base database, the revision bits and the change
from the revision's make settings, the instance path of the revision unit from the level's settings, and the nets
and spares from the query, so no six-term name is written in the stage (design review D9). It runs one layout
session on a copy of the base's final database:

1. The revision bits move by drawing, as in revision E. Where an M2 stub ends on the old pin's via, the via and
   the stub's end move by the pair's pitch. Where the wiring climbs from the via's place (``pimc8``, whose tab
   blockage puts the via on the pin's bar under the net's M3), the stack stays, the V1 via alone moves, and an M2
   segment of one pitch joins it to the stack. In ``pimc8`` that segment broke a rule, and the
   detailed router of step 4 routed bit 0's end again from the new pin to its M5 trunk.
2. Each taken spare's inputs leave the tie net and join their signal nets, and its output takes a new net. The
   five loads move. The dont-touch of the spares and the tie nets is lifted for the edit and set again after.
3. The nets that lose a pin lose their wires (R, ``slot_end`` and the two tie nets), since a wire left on the old
   pin would short it to its new net. The two decode nets, which only gain a pin, keep their wires.
4. The global router routes these nets, the new ones and the decode nets' branches alone (incremental), and the
   detailed router routes every net without wires and adds each branch to the wire that its net keeps. No cell
   is created, moved or resized, the filler stays, and no placement step runs.
5. The router's rule check and the antenna check run on the whole block, and the stage fails on any violation.

Masks
~~~~~

A routed change cannot be held to a few layers here. With the global route of the touched nets held to M4, and
then to M5, the detailed router still took a net one and two layers higher, and given a lower top layer it routes
anew every net that has wire above it (6,469 nets in the six-term block). The ECO therefore routes on the block's
signal layers, M2 to M7, and the frozen check holds M8, M9, V7 and V8, which carry power only, and the base
layers. Every other net keeps its wires, which the count of rerouted nets holds. A first route that took the
decode nets' wires as well (18 and 10 pins in the six-term block) also moved a jog of a neighbour, ``net12``, by
0.24 um; with the decode nets kept and branched, no neighbour moves. The GDS comparison lists the masks
that actually differ, and the integration notes give them, so that a chip with the base layers takes the
revision by those masks only.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Layers
     - Held by
   * - M1 to M7, V1 to V6
     - May change. The goal of 13 rerouted nets holds every other net, and the GDS comparison lists the masks
       that differ
   * - M8, M9, V7, V8
     - Frozen check on the DEF, and the GDS comparison
   * - Base layers
     - Frozen check (same cells in the same places), and the GDS comparison

Targets
~~~~~~~

Set before the first ECO run, in each part's configuration: no cell added, removed, moved or resized, and 13
nets rerouted (the two revision bit nets, the six touched nets and the five new ones). The frozen table keeps the
base layers, the placement, the clock tree, the ports, pins, pin order and outline, and M8, M9, V7 and V8.
Power must stay under the base's bar: 46.6 mW for the six-term block, and for ``pimc8``, which has no bar,
3.0's 57.08 mW plus 0.1%. The sign-off bars hold the whole block, the ECO's paths included: setup +20 ps or more
at SS in func and capture, and hold +5 ps or more at FF in every mode. The port paths must lie within 1 ps of the
base's, and the ECO's own paths are listed apart with their slack and leg delays. The hand-off views must
equal the base's, except the netlists, DEF, GDS and SPEF and the spare cell list, whose taken rows change.

Verification
~~~~~~~~~~~~

- The bench's new checks, from the interface note, run in the existing runs on the RTL and the netlists, and
  fail on the base's netlist. Mutants on the patched RTL cover the new lines.
- The own checks run on each ECO's final layout with the patched checks: MBIST on every macro, IDCODE
  0x65043001 and 0x25038001, the four-state run, scan shift through every chain as released, and the TAP paths.
  The patched floorplan check reads revision 6 and 2 from the ties, counts five taken spares, and fails on the
  base's final layout and on a final layout with a taken spare moved.
- Faults in each ECO configuration, each failing a named check: the base's final layout taken as the ECO's
  (``equiv``), the base's netlist taken as the ECO's (``gatesim``, first by its revision value), the base's
  netlist with the revision bits moved but no spare taken (``gatesim``, by the new checks), a decode that also clears
  on a read (``bench``), a decode of three address bits (``bench``), a taken spare's input left on its tie
  net (``equiv``), and the update gate given the ungated slot end again, so that an ending slot wins over the
  clear (``equiv``).

Revision G: output valid in reset
---------------------------------

Revision G of the six-term block and revision 3 of ``pimc8`` are a new layout of both parts from one RTL. It holds
revision F's peak clear and one further change: ``ul_out_tvalid`` is low while ``rst_n`` is low, as the interface
note states under "Cleaned samples".

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Part
     - IDCODE
     - VERSION
   * - Six-term block, revision G
     - 0x75043001
     - 0x00070006
   * - ``pimc8``, revision 3
     - 0x35038001
     - 0x00030008

The fault
~~~~~~~~~

``ul_out`` is an AXI4-Stream master, and the standard wants its TVALID low throughout a reset. The core reset
reaches the output register at the fourth rising edge after ``rst_n`` falls, or the fifth where the first
synchroniser stage misses the fall (two synchroniser stages and the register ``rst``). Until then the register
went on loading cleaned samples and pending read responses, so a beat could leave with ``rst_n`` low at any of
the first three edges. The two TREADY outputs may stay high in those edges, as the standard allows of a slave,
and a beat accepted there is lost with the core's state.

The change
~~~~~~~~~~

The valid bit ``u_cancel.ul_out_tvalid_q`` has an asynchronous clear, ``out_clear_n = rst_n | test_mode``, and
keeps its synchronous reset and next state. ``rst_n`` clears it at once, and the bit falls at the pin within the
east output budget: the path from ``rst_n`` through the clear to the port is timed with clear arcs on against
``rst_n``'s maximum delay of one period less the output delay, 329 ps (``make port-paths``). The clear is
released while the synchronised reset still holds the bit's input at 0, since ``rst_n`` is low for at least 16
cycles and ``rst`` ends three or four edges after it rises, so the release cannot change the flop and needs no
synchroniser. The receiver on the chip takes the same ``rst_n``, as AXI4-Stream has one reset for master and
slave, so the asynchronous fall meets a receiver in reset. The data and
user bits keep their synchronous reset, because they carry no meaning while the valid is low. In test mode the
clear is off, and the tester's reset reaches the bit through the bypass as it reaches every other register.

Synthesis maps the bit to ``DFFASRHQNx1``, which has no scan twin, so it stays out of the chains as the TAP's
start bit does. Scan observes neither its input gate nor the clear, so a tester checks the clear in
functional mode (``ul_out_tvalid`` low with ``rst_n`` low). The pin still meets its register next to it with no
logic in between (placement keeps the flop beside the pin, below), so the east edge's output budget is unchanged.
The crossing check takes the raw reset's path to the clear
under an entry of its own, with the reason above, and ``rst_n``'s maximum delay of one ``clk`` period bounds its
wire to the clear as it bounds the wire to the synchroniser.

A new layout
~~~~~~~~~~~~

The change needs a flop with an asynchronous clear, fed from the ``rst_n`` pin on the south edge, at the east
edge's output. No spare group holds such a flop (the spare flops are scan flops without a reset), so it cannot
be drawn in metal, and both parts are built again from the RTL. The peak clear and the revision values 7 and 3
stand in ``rtl/``, the bench and the checks, and the synthesised netlists are new. The floorplans, pin plans,
outlines, grids and spare groups are the released ones. The committed hand-off views are written again from
the new layouts, and the integration notes give what changed in them.

Port registers and port paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing in placement kept a port register at its pin. In the first layout of revision G the placer put the valid
flop beside the reset synchroniser that drives its clear, 110 um from its pin, and 36 of the other 67 east-edge
port registers 15.9 to 85.9 um from theirs (51 of 67 in ``pimc8``); and the sizing step of the routed block left
registers as synthesis chose them and looked at output paths only. The layout therefore does three things for the
ports:

- A port register is one that meets its port through buffers and inverters alone. Before global placement the
  68 of the east edge are put on sites in three columns 1.5 to 10 um in from the core edge, on every other row
  level with the pins and in the pins' order, and kept there while the placer builds the rest of the logic round
  them; legalization then moves them by a few sites at most. The floorplan check holds each within 15 um of its
  pin (register centre to pin, in x plus y) on the placed and the final layout.
- The path from ``rst_n`` through the valid's clear to ``ul_out_tvalid`` now crosses the block from the south
  edge's test controls to the east edge, so every layout stage times clear arcs, and placement and repair buffer
  that path for its 329 ps.
- The sizing step on the routed block (section "Revision D", "Output paths") becomes a port path sizing step. A
  port whose worst setup slack at SS lies within 20 ps of its floor has every cell of its worst path sized, its
  register among them (the scan twins' sizes SDFHx1 to SDFHx3 and every threshold voltage, and the valid's
  ``DFFASRHQNx1`` in each), and again on the path that is then its worst, up to four rounds. Port buffers keep
  their cells, since the hand-off views give their pin loads.

The floors are the worst setup slack of each edge and direction at SS in func and capture: within 10 ps of
release 2.1's for the six-term block and of release 3.0's for ``pimc8``, and the east input at +60 ps or more.
The port path report fails under a floor, and where the clear path misses its budget at SS or FF.

Targets
~~~~~~~

The locked limits of each level, and the bars of release 2.2: setup +20 ps or more at SS in func and capture, hold
+5 ps or more at FF in every mode, and 46.6 mW at full load for the six-term block. Every port path keeps its
floor (above), the east input's +60 ps among them, and every east-edge port register stands within 15 um of its
pin.

Verification
~~~~~~~~~~~~

- The bench's run ``test=reset`` drops ``rst_n`` in each of the edges before a cleaned sample and before a read
  response is due, and checks ``ul_out_tvalid`` at every edge while ``rst_n`` is low and at the first edges after
  it rises. It fails on the RTL without the clear at both levels.
- The bench's peak clear checks, from revision F, run in the ``config`` run on the RTL and the netlists.
- The own checks read IDCODE 0x75043001 and 0x35038001 on the final netlists, and the floorplan check reads
  revisions 7 and 3 from the ties.
- The floorplan check's rule ``port_register_reach`` and the port path report's floors fail on release 4.0's
  layouts (the first of revision G), and their self-tests show them failing on a register moved from its pin, on
  release 4.0's port path tables, on a missing row and on a clear path over its budget.

Floorplan and clocking
----------------------

The outline is a rectangle of 1.5 : 1 at 54% starting utilization, counting standard cells after scan insertion
and the macros. The floorplan is for six terms. Another size is a derivative with a floorplan of its own,
because the north macro row for eight terms would need about 259 um.

- The six 256x128 macros stand in a row along the north edge, flush with it: the basis window in the west half,
  the weight store in the east half. Their pins are on one vertical edge, so they stand in back-to-back pairs
  (R0 and MY) with each pin edge facing a logic channel of about 25 um.
- The spectra macro sits south of the weight store, pins facing the weight unit. The uplink delay macro sits
  near the east edge with its pins facing west. The three delay lines sit in the middle.
- Signals route on M2 to M7, and the cells' pins are on M1. M8 and M9 carry power only.
- ``clk`` enters on the south edge. The macros' clock pins hang on the register tree, not on a tree of their
  own, so that a macro and the registers that exchange data with it see the same clock.

Pin plan
~~~~~~~~

Every port is placed by the floorplan script from a fixed plan, so that the eight copies on the chip present
the same pin order. The ``dl_*`` ports are on the west edge, the ``ul_*`` ports on the east edge, and the TAP,
scan, ``test_mode``, ``clk`` and ``rst_n`` on the south edge. Each group is contiguous, with pins on every second
track of its layer (0.096 um apart). On the west and east edges the order runs from south to north, so bit 0 of
every bus is its southmost pin. On the south edge it runs from west to east. Positions are from the die's
lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 8 12 30 6 16 28

   * - Edge
     - Group
     - Order
     - Layer
     - Span
     - Position
   * - West
     - Downlink
     - ``dl_tdata[0]`` to ``dl_tdata[63]``, ``dl_tuser``, ``dl_tvalid``, ``dl_tready``
     - M4
     - y 63.036 to 69.372 um
     - Ends two halos (4.32 um) under the north macro row. The downlink port registers sit there, and the
       bus runs east under the basis window to the basis generator between the pairs.
   * - East
     - Uplink in
     - ``ul_in_tdata[0]`` to ``ul_in_tdata[31]``, ``ul_in_tvalid``, ``ul_in_tready``
     - M4
     - y 48.492 to 51.660 um
     - Starts two halos above the uplink delay macro, level with the cancellation registers. The macro's pins
       face west, so the samples reach it round its north-west corner.
   * - East
     - Uplink out
     - ``ul_out_tdata[0]`` to ``ul_out_tdata[31]``, ``ul_out_tuser``, ``ul_out_tvalid``
     - M4
     - y 53.676 to 56.844 um
     - 2 um north of the uplink input, beside the cancellation's output registers.
   * - South
     - Scan
     - ``scan_in[i]``, ``scan_out[i]`` for chain i = 0 to 15
     - M5
     - Pair i about x = 2.16 + 14.5 (i + 0.5) um, in 1 um west and out 1 um east
     - Under the sixteenth of the core where chain i starts and ends.
   * - South
     - Test controls
     - ``rst_n``, ``test_mode``, ``scan_en``
     - M5
     - x 115.980 to 116.172 um
     - Ends 2 um west of ``clk``. ``rst_n`` and ``test_mode`` meet at the reset synchroniser's bypass. The
       ``scan_en`` tree's root buffer stands beside its pin, midway between the chains at the two ends.
   * - South
     - Clock
     - ``clk``
     - M5
     - x 118.140 um
     - The middle of the core, under the root of the clock tree.
   * - South
     - TAP
     - ``trst_n``, ``tck``, ``tms``, ``tdi``, ``tdo``
     - M5
     - x 120.156 to 120.540 um
     - Starts 2 um east of ``clk``, beside the TAP controller.

The test controls, the clock and the TAP share the 12 um gap between the scan pairs of chains 7 and 8.

Power
-----

The grid has M1 and M2 rails, M5 straps over the macros to reach their M4 supply pins, M6 and M7 straps, and
wide M8 and M9 straps fed from a bump array at a 50 um pitch with VDD and VSS alternating. The limit is a
static drop of 3% at 1.25 times full-load power, the same bar as 2.4% at the workload's power. We budget 1.0%
from the bumps through M9 and M8 to M7, 0.9% from M7 to M2, and 0.5% in the rails and their vias.

Each macro counts at the larger of its Liberty power at the workload and the given figure, 2.5 mW for a
256x128 or 64x256 macro and 1.5 mW for the others. The kit's fakeram Liberty charges 1.3 pJ a clock edge on
every clock pin, so a 256x128 macro clocked in every cycle at 1.0625 GHz already draws about 1.4 mW, and gating
idle macro clocks matters. The sign-off configuration adds only the shortfall between the two figures as macro
power.

Sizes and margins
-----------------

The plan's estimate is 11,300 um\ :sup:`2` of macros and about 7,000 um\ :sup:`2` of standard cells, which
gives a core of about 230 x 155 um. The first synthesis sets the outline.

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned cells
     - First synthesis
   * - Transform engine
     - 22,000
     - 23,385
   * - Basis generator
     - 8,000
     - 7,204
   * - Weight unit
     - 10,000
     - 14,139
   * - Cancellation
     - 2,000
     - 1,259
   * - Configuration and downlink port
     - 2,000
     - 919
   * - Sequencer
     - (in the engine's share)
     - 2,654
   * - MBIST, collars and wrappers
     - 5,000
     - 3,228
   * - TAP
     - 1,000
     - 185
   * - Top-level glue and synchronisers
     -
     - 1,628
   * - Total
     - about 50,000
     - 54,598

The first synthesis at six terms (slow corner, flat, registers kept for equivalence) gives 54,598 cells. The
rows come from a second run that keeps the modules apart and differ from the flat total by a few cells. There
are 54,598 cells in all, of
which 8,878 are registers, and 18,480 um\ :sup:`2` of cell area. The weight unit is over its estimate because its
multiplier operands are registered twice to meet the clock at the macro boundary. Six terms are kept: they
give the requirements' 11 macros, and the count is within 10% of the planned 50,000. Four terms would drop
two macros and about 8,000 cells, eight terms would add two macros that the north row cannot hold.

Logic between registers has about 770 ps after uncertainty, derates, clock-to-output and setup. A 16 x 16
multiply takes two stages and a complex multiply three or four. A macro read takes 218 ps in the typical-only
model, 240 ps with its 10% derate, and goes straight into a register. Every macro input needs 50 ps of hold at
every corner.
