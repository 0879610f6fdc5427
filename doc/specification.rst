Akebia-CHNL specification
=========================

Akebia-CHNL is one readout channel of the qubit control chip. It takes the
converter's complex samples at 137.5 MHz, splits them into ``NUM_BINS``
frequency bins with a critically sampled polyphase filter bank and a streaming
FFT, and follows eight tones. Each tone picks one bin, is mixed to DC by its own
numerically controlled oscillator (NCO), filtered by an 8-tap decimate-by-two
FIR and sent to the readout sequencer. The chip carries four copies, so the
block is hardened once, flat, in IHP SG13G2.

This document is the plan that the RTL, the reference model (``model/``) and
the testbench follow. The ports, registers and packet formats as you see them
from outside are in the interface document; this one gives the arithmetic, the
timing inside the block, the memories, resets, test, floorplan and clocking.

``NUM_BINS`` is 32 or 64. It is 32 in the hardened block (see Cell estimate).
Below, N stands for ``NUM_BINS``.

Data flow
---------

Data moves west to east through these units, one sample per clock cycle.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
     - Memories
   * - Input
     - ``chnl_adc_in``
     - registers the converter word, counts samples, branches and frames
     -
   * - Filter bank
     - ``chnl_pfb``
     - four-tap polyphase filter, one branch a cycle
     - ``hist_ram_0`` to ``hist_ram_3``, ``tap_ram_0``, ``tap_ram_1``
   * - FFT
     - ``chnl_fft``
     - N-point radix-2\ :sup:`2` single-path delay feedback FFT
     -
   * - Bin buffer
     - ``chnl_binbuf``
     - stores two frames of bins in natural order
     - ``bin_ram``
   * - Tone engine
     - ``chnl_tone``
     - eight tone slots: NCO, mix to DC, decimating FIR
     - ``state_ram``, ``sine_ram``, ``resamp_ram``
   * - Output
     - ``chnl_out``
     - registers the tone word at the east edge
     -
   * - Configuration
     - ``chnl_cfg``
     - parses configuration packets and writes the memories
     -
   * - Memory BIST
     - ``chnl_mbist``, ``chnl_mbist_collar``
     - March C- through the BIST ports of every macro
     - all ten
   * - TAP
     - ``chnl_tap``
     - IEEE 1149.1 test access port
     -

Samples, branches and frames
----------------------------

The first sample accepted (``s_adc_tvalid`` high) after the datapath leaves
reset is sample 0. From then on the block takes one sample every cycle. A cycle
without ``s_adc_tvalid`` enters a zero sample and sets the sticky gap flag. The
sample count s gives the branch b = s mod N and the frame f = s div N. Before
sample 0 nothing enters, and the block produces no output.

Every timing rule below counts in cycles from A(f), the cycle in which the
first sample of frame f (branch 0) is present on ``s_adc_tdata``. A(f+1) is
A(f) + N.

Number formats
--------------

All values are two's complement. I is the real part and Q the imaginary part.
The functions below define every rounding step, and the reference model uses
them unchanged.

* ``rshr(v, k)``: floor((v + 2^(k-1)) / 2^k), round half up, k of at least 1.
* ``sat16(v)``: v limited to the range -32768 to 32767.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Scale
   * - Converter sample x (I, Q)
     - 12 bits each
     - full scale 2048
   * - Filter tap h
     - 16 bits
     - 1.0 is 32768
   * - Filter bank output v, FFT bins X, mixed sample z, output y
     - 16 bits each for I and Q
     - full scale 32768
   * - FFT twiddle
     - 16 bits
     - 1.0 is 16384
   * - Sine table value and slope
     - 16 bits each
     - 1.0 is 32768
   * - FIR coefficient c
     - 16 bits
     - 1.0 is 32768
   * - Phase, frequency and phase offset
     - 32 bits, unsigned
     - one turn is 2^32

Filter bank
-----------

For branch b and frame f, with x\ :sub:`b`\ (f) the sample of that branch and
frame and zero for every f below 0, each of I and Q is

    v\ :sub:`b`\ (f) = sat16(rshr(h\ :sub:`b,0` x\ :sub:`b`\ (f) +
    h\ :sub:`b,1` x\ :sub:`b`\ (f-1) + h\ :sub:`b,2` x\ :sub:`b`\ (f-2) +
    h\ :sub:`b,3` x\ :sub:`b`\ (f-3), 12))

where h\ :sub:`b,k` is tap k of branch b in the bank that is active for frame f.
Tap 0 multiplies the newest sample.

The history is a circular buffer over four columns. Frame f writes its samples
into ``hist_ram_(f mod 4)`` at address b and reads the other three columns at
the same address. Four column-valid flops, cleared by reset, mark the columns
written since then, and a read of an unwritten column gives zero. This is what
makes x\ :sub:`b`\ (f) zero for f below 0, whatever the memories hold.

A history word holds the sample as written (Q in bits 23:12, I in bits 11:0);
bits 63:24 are written as zero. A tap word holds the four taps of one branch,
tap k in bits 16k+15 to 16k.

Two tap banks exist. After reset bank 0 (``tap_ram_0``) is active and bank 1 is
the shadow. Tap writes always go to the shadow bank, which the filter never
reads, so they never meet a filter read. A bank swap exchanges the two at a
frame boundary (see Configuration timing).

Eight 12 x 16 multipliers (four taps, I and Q) feed an adder tree; the sum is
rounded once.

The filter bank's read-alignment, operand, product, sum and output registers
and the whole FFT run on a gated clock (``u_stream_gate``) whose enable is
``running``. It opens in the cycle after sample 0 is taken and stays open
until reset. Before sample 0 these registers and their inputs hold zero, so
gating them changes no value that a valid sample carries. The bank select,
the swap and column-valid flops stay on the free-running clock, since tap
writes and swaps come before sample 0.

FFT
---

The FFT takes v\ :sub:`0`\ (f) to v\ :sub:`N-1`\ (f) in natural order and
gives the bins X\ :sub:`k`\ (f), k from 0 to N-1, in bit-reversed order. It
approximates X\ :sub:`k` = (1/N) sum\ :sub:`n` v\ :sub:`n`
exp(-j 2 pi n k / N). The arithmetic is the decimation-in-frequency radix-2\
:sup:`2` algorithm, computed exactly as follows on an array a[0..N-1] holding
the input, with L = log2(N):

1. Stage pairs. For s = 0, 2, 4 and so on while s < L, let D = N / 2^(s+1).

   a. First butterfly, in every block of 2D elements starting at base: for i
      from 0 to D-1, with p = a[base+i] and q = a[base+i+D],
      a[base+i] = bf(p + q) and a[base+i+D] = bf(p - q).
   b. If s+1 < L, let M = D/2. In every block, a[base+D+M+i] for i from 0 to
      M-1 is multiplied by -j exactly ((I, Q) becomes (Q, -I), without
      rounding or limiting). Then the second butterfly runs on each half of
      the block (offsets 0 and D) with span M, as in step a.
   c. If s+2 < L, every element a[base + q M + r], quarter q from 0 to 3 and r
      from 0 to M-1, is multiplied by the twiddle W(r k\ :sub:`q`, 2D), with
      k\ :sub:`q` = 0, 2, 1, 3 for q = 0, 1, 2, 3.

   When L is odd, the last pass (s = L-1, D = 1) is step a alone.

2. The output in position i is the bin k = bitrev(i), the L-bit bit reversal.

Here bf(u) = sat16(rshr(u, 1)) on each of I and Q, applied to the exact sum of
two values, one of which may carry the exact -j product (17 bits). The twiddle
W(m, P) has I = floor(16384 cos(2 pi m / P) + 0.5) and
Q = floor(-16384 sin(2 pi m / P) + 0.5), and its product with a value (I, Q)
is I' = sat16(rshr(I W\ :sub:`I` - Q W\ :sub:`Q`, 14)),
Q' = sat16(rshr(I W\ :sub:`Q` + Q W\ :sub:`I`, 14)).

At 32 bins the stages are two butterflies, twiddles of 32 points, two
butterflies, twiddles of 8 points, and a last butterfly: two general complex
multipliers. At 64 bins the pairs are three and the twiddles are of 64 and 16
points, again two multipliers. The delay lines (N/2, N/4, down to 1 complex
words) are flops.

Bin buffer
----------

``bin_ram`` holds two frames. Frame f is written at addresses
(f mod 2) N + k in natural bin order, k being the bin, by writing each FFT
output at its bit-reversed position. The word is Q in bits 31:16 and I in bits
15:0. The tone engine reads a frame only once all its bins are written, and
frame f+2 overwrites it only after the tone engine has finished with it.

Tone engine
-----------

Eight tone slots are processed in the fixed order 0 to 7 for every frame.
A tone that is on takes its bin, mixes it to DC and feeds its FIR.

**Tone state.** Each tone has an enable, a bin number k\ :sub:`t`, a frequency
increment F\ :sub:`t` and a phase offset P\ :sub:`t`. A tone write (see the
interface document) sets all four at once and restarts the tone from its
start frame f\ :sub:`0`: the phase accumulator is 0 at f\ :sub:`0`, and the
mixed samples before f\ :sub:`0` count as zero.

**NCO.** For f from f\ :sub:`0` on, the accumulator is
phi(f) = (f - f\ :sub:`0`) F\ :sub:`t` mod 2^32, kept in ``state_ram``. The
angle is theta = (phi(f) + P\ :sub:`t`) mod 2^32. The oscillator gives
s = sine(theta) and c = sine(theta + 2^30 mod 2^32), where sine(a) is:

* q = a[31:30], x = a[29:14] (16 bits); if q[0] is 1, x is inverted bit by bit.
* i = x[15:8], u = x[7:0]; the table word i holds value V\ :sub:`i` (bits 15:0)
  and slope S\ :sub:`i` (bits 31:16).
* m = sat16(V\ :sub:`i` + rshr(S\ :sub:`i` u, 8)).
* sine(a) = m if q[1] is 0, else sat16(-m).

The sequencer loads the quarter-wave table. The values for which the model's
cases are made are V\ :sub:`i` = floor(32767 sin(2 pi i / 1024) + 0.5) and
S\ :sub:`i` = V\ :sub:`i+1` - V\ :sub:`i`, with V\ :sub:`256` = 32767.

**Mix.** With X the bin X\ :sub:`k`\ (f) of the tone, the mixed sample is
z\ :sub:`t`\ (f) = X (c - j s):

* z\ :sub:`I` = sat16(rshr(X\ :sub:`I` c + X\ :sub:`Q` s, 15))
* z\ :sub:`Q` = sat16(rshr(X\ :sub:`Q` c - X\ :sub:`I` s, 15))

**FIR.** A tone gives an output only in odd frames (frame counter LSB 1). For
such a frame f,

    y\ :sub:`t`\ (f) = sat16(rshr(sum\ :sub:`k=0..7` c\ :sub:`k`
    z\ :sub:`t`\ (f-k), 15))

on I and Q, where z\ :sub:`t`\ (f-k) is zero for f-k below f\ :sub:`0`. The
eight coefficients are shared by all tones, and all eight products of an
output use the coefficients in effect for its frame f. Only the products of the newest
samples lie on the latency path: the sum over the older samples is formed
before the frame completes, and ``resamp_ram`` keeps each tone's history.

**Order and framing.** In an output frame, each tone that is on gives one word,
in tone order, on consecutive cycles. ``m_tone_tlast`` marks the word of the
highest-numbered tone that is on in that frame. A tone that is off gives no
word. The set of tones that are on is sampled once per frame, at the frame's
tone-engine boundary (see Configuration timing).

**Clock gate.** The tone engine's datapath runs on a gated clock
(``chnl_clock_gate``). The gate is open while any tone is on, while words are
in the pipeline, while a configuration write to a tone-engine memory or
register waits, and during BIST. The tone enables, the frame counter and the
counters that open the gate are on the free-running clock.

The FIR's coefficient bank and its eight partial sums have a gate of their own
(``u_tone.u_fir.u_clock_gate``) on the free-running clock. Its enable is the
tone gate's enable and either a product in the last lane stage or a
coefficient load. These registers therefore see exactly the tone-clock edges
in which they load, and no others.

Memory accesses per frame
-------------------------

Each port of a macro takes at most one request a cycle, and every wrapper
asserts it. The schedule of the tone engine is fixed in each frame, and
configuration writes use the slots that are left. Word t of ``state_ram``
holds tone t's angle and increment together, so each tone needs one read and
one write of it a frame; the phase offset and the parameters stay in the same
word. The FIR sums the six older products of an output during the two frames
before its bins arrive, so the history reads of ``resamp_ram`` come in
alternate frames.

.. list-table::
   :header-rows: 1

   * - Memory
     - Port
     - Accesses a frame, all tones on
     - Free slots at 32 bins
     - Free slots at 64 bins
   * - ``hist_ram_n``
     - single
     - N reads or N writes (the written column is not read)
     - 0
     - 0
   * - active ``tap_ram``
     - single
     - N reads
     - 0 (writes go to the shadow bank)
     - 0
   * - ``bin_ram``
     - A, write
     - N writes
     - 0
     - 0
   * - ``bin_ram``
     - B, read
     - 8 reads
     - 24
     - 56
   * - ``state_ram``
     - single
     - 8 reads, 8 writes, and at most one configuration write
     - 16
     - 48
   * - ``sine_ram``
     - single
     - 16 reads (sine and cosine of each tone), and at most one configuration
       write
     - 16
     - 48
   * - ``resamp_ram``
     - A, write
     - 8 history writes
     - 24
     - 56
   * - ``resamp_ram``
     - B, read
     - 56 history reads over two frames
     - 8 over two frames
     - 72 over two frames

While frames run, the tone engine takes at most one configuration write a
frame, so a full sine table load takes 256 frames. Load the table before the
first sample where you can: before sample 0, ``s_cfg_tready`` stays low for
N - 14 cycles after a tone or sine write and N - 13 after a coefficient write.

Configuration timing
--------------------

Configuration writes reach two places with different timing.

**Filter bank.** Tap writes and the swap travel from ``chnl_cfg`` at the east
edge to ``chnl_pfb`` at the west edge in one register pipeline, so the swap
always arrives behind the writes sent before it. ``s_cfg_tready`` stays low from
the swap until the filter bank has applied it. It is high again from cycle
A(f) + 6 of the first frame that uses the new bank. Before sample 0 it is low
for 10 cycles. A swap accepted in cycle c takes
effect from the first frame f with A(f) at or after c + D\ :sub:`swap`. Before
sample 0 after reset there are no frame boundaries, and the swap is applied as
soon as it reaches the filter bank.

**Tone engine.** Tone, sine table and coefficient writes wait in ``chnl_cfg``
(with ``s_cfg_tready`` low) until the tone engine has a free slot between two
frames. While frames run, a write keeps ``s_cfg_tready`` low for at most
2N + 2 cycles. A write accepted in cycle c takes effect from the first frame f with
c below A(f) + K\ :sub:`tone`; every earlier frame uses the old contents.
Before sample 0 every write takes effect from frame 0.

The parser's item registers (the tap word, the tone write word, address and
kind, and the sine entry count) and the tap write pipeline run on a gated
clock (``u_cfg.u_clock_gate``). It is open in the cycle after a word is
accepted and while a tap write or swap is in the pipeline, its last stage
included, so that the stage's valid flag is cleared. The parser state, the
word register and TREADY stay on the free-running clock, because they load
when a word is accepted, and ``s_cfg_tvalid`` comes straight from a port.

The constants are those of the RTL as built:

.. list-table::
   :header-rows: 1

   * - Constant
     - Cycles at 32 bins
     - Cycles at 64 bins
   * - D\ :sub:`swap`
     - 5
     - 5
   * - K\ :sub:`tone`
     - 34
     - 35

K\ :sub:`tone` lies early in the frame before frame f, because the FIR sums
the older products of an output during the two frames before its bins arrive,
and they must already use the new coefficients.

Latency
-------

The latency of a tone word is the cycle in which it is presented on
``m_tone_*`` (``m_tone_tvalid`` high) less the cycle in which the last sample of
its frame (branch N-1) was present on ``s_adc_tdata``. It is counted for output
frames only, because even frames reach an output only through the next one.
Every counter starts from sample 0, so the latency is the same after every
reset. The requirement is at most 150 cycles.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles at 32 bins
   * - Input register
     - 1
   * - History and tap read, capture, operand register
     - 3
   * - Multiply, sum and round
     - 3
   * - FFT pipeline, last branch in to first bin out
     - 12
   * - Draining the frame into the bin buffer
     - N + 1
   * - Bin read issue and read
     - 3
   * - Mix
     - 4
   * - FIR
     - 3
   * - Output register
     - 1
   * - Seven more tone slots
     - 7

The RTL as built takes 63 cycles for the first word of a frame and 70 for
the eighth at 32 bins. At 64 bins, 96 and 103. The testbench's ``FIGURE latency_cycles`` gives the
largest over all tones.

Resets
------

``rst_n`` resets the clk domain. It is asserted asynchronously and released
synchronously by ``chnl_reset_sync``. It clears the sample and frame counters,
the column-valid flops, the bank select (bank 0 active), the tone enables (all
off), the FIR fill counts, the configuration parser and the clk side of BIST.
Memory contents are not cleared and count as undefined, so after ``rst_n`` the
sequencer loads the taps and swaps, and writes the tones, the sine table and
the FIR coefficients again.

``trst_n`` resets the TAP, its registers and the tck side of BIST, and so ends
a running BIST. The memories then count as undefined, as after ``rst_n``.

Leaving BIST, by its end or by ``trst_n``, resets the datapath as ``rst_n``
does.

While the datapath is in reset, ``s_cfg_tready`` and ``m_tone_tvalid`` are low
and converter samples are dropped. After ``rst_n`` rises, the datapath takes
its first sample (sample 0 if ``s_adc_tvalid`` is high) at the eighth rising
clk edge, and ``s_cfg_tready`` is high from the cycle that ends at the ninth. After reset the configuration parser drops
every word up to and including the first one with ``s_cfg_tlast``, so that the
rest of a packet cut by the reset is never taken as a header. The sequencer
therefore sends the one-word null packet before its reload.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What the other domain sees while it is held
   * - ``rst_n``
     - 4 clk cycles
     - the TAP works and STATUS reads zero in bits 3 to 0, whatever
       MBIST_CTRL.run is; a BIST run raised during the reset starts no pass,
       so run must fall and rise again
   * - ``trst_n``
     - 2 tck cycles
     - a running BIST stops, BIST_EN falls at a clock edge within 8 clk
       cycles, and the datapath restarts as after ``rst_n``
   * - both
     - the longer of the two
     - as each alone

Memory BIST
-----------

``chnl_mbist`` runs March C- at speed on clk through the BIST ports of every
selected macro: up (w0), up (r0, w1), up (r1, w0), down (r0, w1),
down (r1, w0), up (r0). The data background is all zeros and all ones. The
controller broadcasts each operation (address, read or write, data bit) to the
ten collars over registered lines, and each collar applies it if the address is
inside its memory, compares the read data locally and keeps a sticky fail
flag. Both ports of a two-port macro are tested in turn.

Each collar holds MEN and BIST_MEN low for one cycle on both sides of every
BIST_EN edge, as the macro datasheet requires. BIST_EN is registered and
cleared synchronously, so it falls at a clock edge even when ``rst_n`` cuts a
test short.

The controller's march, its broadcast bus and results, and the ten collars
run on a gated clock (``u_mbist.u_clock_gate``). The gate is open while the
synchronized run request is high and for 15 cycles after it falls, which
covers the return to IDLE, the bus clearing and the collars' six cycles back
to function. It is also open during reset and for 15 cycles after it, since
the collars clear synchronously. The run synchronizer, its edge detector, the
datapath hold and the gate's own counter stay on the free-running clock.

BIST is started and read through the TAP (MBIST_CTRL and MBIST_STATUS). The
control reaches the clk domain through ``chnl_sync``, and the status returns
the same way. While BIST runs, the datapath is held in reset, and
``m_tone_tvalid`` and ``s_cfg_tready`` are low. After the tck edge that loads
MBIST_CTRL.run low, the datapath takes its first sample at most at the 15th or
16th rising clk edge, and ``s_cfg_tready`` is high at most from the cycle that
ends at the 16th or 17th. A pass leaves zeros in every selected memory and does
not touch the others. Reload the memories after a pass as after ``rst_n``.

Test
----

``test_mode`` forces every clock gate open and takes the internal resets
straight from their pins. The flow replaces flops by scan flops and stitches
seven balanced chains in the clk domain and one in the tck domain, so that no
chain crosses a clock. The tck chain takes its falling-edge flops first. No
chain ends on a synchronizer's first stage. In the RTL each ``scan_out`` bit is
``scan_in`` of the same chain gated with ``test_mode``; the flow inserts the
chain between the two. While ``test_mode`` is high the boundary register
controls (``bsr_select``, ``bsr_capture``, ``bsr_shift``, ``bsr_update`` and
``bsr_mode``) are held inactive (low), so the chip's boundary register stays
idle during scan.

Floorplan
---------

The die is a rectangle 1.6 times as wide as it is tall. Cells with scan flops
plus macros fill 52% of the core at the floorplan. Every macro is turned a
quarter turn, so that it stands as a vertical strip with its pin edge on a long
side. The macros stand in pairs that face each other across a shared channel,
pairs stand back to back, and both groups are flush with the north core edge.

.. list-table::
   :header-rows: 1

   * - Group
     - Pairs, west to east
     - Channel serves
   * - West, at the west core edge
     - ``hist_ram_0`` / ``hist_ram_1``, ``hist_ram_2`` / ``hist_ram_3``,
       ``tap_ram_0`` / ``tap_ram_1``
     - history write and read, tap read and write
   * - East, at the east core edge
     - ``bin_ram`` / ``resamp_ram``, ``state_ram`` / ``sine_ram``
     - tone engine

The central region holds the filter bank's multipliers beside the west group,
the FFT in the middle and the tone engine arithmetic beside the east group. The
band south of the groups holds the converter registers at the west edge, the
output and configuration registers at the east edge, and the BIST controller
and the TAP at the south edge. Signals route on Metal1 to Metal5. Buses leave
the channels over the macros on Metal5.

The sizes follow from the first synthesis and are derived in Floorplan sizes.

Clock and power
---------------

clk enters on the west edge in the south band. A trunk of placed buffers runs
east along the south band to the middle, north up the central region, and
branches over the groups to a tap in each channel at the height of the macros'
clock pins, and to taps in the central region and the south band. The trunk is
routed at double width and spacing on Metal4 and Metal5. The leaves are built
from the trunk's taps. tck has its own small tree near the south edge.

The trunk, its taps and the tree below them are planned in Clock tree.

The grid has Metal1 rails, horizontal Metal5 straps and vertical TopMetal1
straps over the whole core. The macros' Metal4 supply pins join the TopMetal1
straps through stacked vias. Each rail's supply pins are TopMetal2 pads at its
five taps (north at one sixth, one half and five sixths of the width, south at
one quarter and three quarters), each on TopMetal1 straps of its own rail. The
block draws no other TopMetal2.

Power
-----

Sign-off's power figure is taken at the typical corner (typ_1p20V_25C,
1.2 V) over the peak workload that the requirements define: full-scale noise
at the input, all tones on, and a tap reload running. The bench's workload
run bounds it and prints the bounds as ``peak_from_ns`` and ``peak_to_ns``,
which ``[power]`` in ``signoff/chnl.toml`` takes as its window. The window
starts at the clk edge at which the last tone that is on gives its first word
after sample 0, so the pipeline is full and every tone emits, and it ends at
the last tone word of the case. Six tap reloads with their bank swaps fall
inside it (clk cycles 5,400 to 6,680, 39,272 to 48,581 ns). The bench fails
the run if the window would start before every tone is on or holds no tap
reload with its swap. The IR drop, ``make em-check`` and ``make rail-check``
are judged at the window's power.

The workload run spends 76% of its cycles on configuration before the samples
stream, with the filter bank, the FFT and the FIR's sums gated off. Averaged
over the whole run, as release 1.1 measured it, power is far
lower than at the peak:

.. list-table::
   :header-rows: 1

   * - Run
     - Whole workload run
     - Peak window
   * - r17 (release 1.1, no clock gates but the tone engine's)
     - 66.53 mW
     - not measured
   * - r25 (release 1.3)
     - 41.03 mW
     - 119.51 mW
   * - r27 (release 1.4)
     - not measured
     - 119.61 mW

At the peak (run r27) the SRAM macros draw 37.60 mW, 20.9 mW of it in the
four history memories of the filter bank, which are read and written in
every cycle while samples stream. The flops draw 42.34 mW, the clock tree
16.88 mW and the other logic 22.79 mW. The stream, tone and FIR
gates are open in 87 to 100% of the peak's cycles, so the gates save little
there (Register activity). Gating every group that the table below still
finds above break-even would save an estimated 4.63 mW for
0.45 mW of gates in run r27, so gating alone can reach about 115.4 mW. The
aim of at most 53 mW, set against the whole-run figure, is out of reach at
the peak, because the memories' accesses and the datapath's own switching
make up most of the power.

The split by part and by unit comes from sign-off's per-instance power
over the peak window of the run that its first lines name (``make
power-split RUN=NAME``). Flops, macros and the clock gate keep
their hierarchy in the flat instance names. Every other cell is counted with
the unit that most of the nearest flops, macros or output ports on its outputs
belong to, found by walking back through the nets of the final DEF. The split
is also part of the integration guide.

.. include:: power_split.rst

Register activity
~~~~~~~~~~~~~~~~~

The table below shows where the clock edges go. You make it with
``make activity-table RUN=NAME``. The RTL and the testbench are simulated with
Verilator in the bench's workload run (full-scale noise, all tones on, tap
reloads while the samples stream), with the kit's Verilog models for the SRAM
macros and the clock gate. Yosys lists the register bits of the RTL, and a
pattern table in the script puts every register into exactly one group. A
group loads in a cycle when at least one of its bits changes in that cycle. A
clock gate is open in a cycle when its enable or test input is high at the
edge. The shares are given over the whole run and over the peak window that
the bench prints (Power). Only the peak shares enter the verdicts, because
continuous streaming is the block's normal operation.
The shares come from the RTL simulation that the table's header names (the
workload run at seed 1), not from a flow run. The energies come from the
final netlist and the power split of the run that the table's header names. The gating plan was made on the
same table from run r17's netlist and power split, before the gates
existed (commit 568b7e3 holds it); the table here is that of the gated
block.

The break-even compares the energy of the edges that a gate would remove
with the gate's own energy, both from the typical Liberty at 0.1 ns clock
slew. An edge at a flop that holds its value costs its clock pin's energy,
and the clk leaf buffers add their power over the flops; one
sg13g2_slgcp_1 driving four sg13g2_buf_4 leaves (32 flops) costs the gate's
clock pin and its gated output in every cycle. The table's first lines give
each of these energies for the run that it names. With those of run r27
(0.0211 pJ at the pin, 0.0177 pJ of leaf share, 0.0290 pJ for the gate), a
gate for 32 flops pays for itself once the flops hold their value in more
than 0.0290 / (32 x 0.0388) = 2.3% of the cycles.

Note the following when you read the verdicts:

* The estimate assumes an enable that is high in exactly the cycles in which
  the group loads. The enable logic and its wiring are not counted, and
  neither is the gate's own clock pin on the net above it.
* The synchronizers must sample every edge, so they stay on the free-running
  clock whatever their figures.
* ``u_tone.u_clock_gate`` is open in every cycle of the peak window, so the
  ``u_tone`` groups behind it see every edge there. Their savings are counted
  against that open share.
* The groups in the tck domain are costed at 20 MHz.
* The groups are counted in RTL bits, which outnumber the netlist's flops
  (both counts are in the table's first lines).

.. include:: register_activity.rst

Clock gates
~~~~~~~~~~~

Every gate is a ``chnl_clock_gate`` (``sg13g2_slgcp_1``), and ``test_mode``
opens each of them, as it did the tone engine's. Each enable is the group's
existing load condition, described with its unit. The flops behind each gate
and its open shares are in the table above.

.. list-table::
   :header-rows: 1

   * - Gate
     - Group
     - Enable
   * - ``u_tone.u_clock_gate``
     - tone engine datapath (release 1.1's gate)
     - a tone on, words in the pipeline, a write waiting, BIST (Tone engine)
   * - ``u_tone.u_fir.u_clock_gate``
     - FIR coefficient bank and partial sums
     - the tone gate's enable and a product in the last lane stage or a
       coefficient load
   * - ``u_stream_gate``
     - filter bank pipeline and the whole FFT
     - ``running``: from the cycle after sample 0 (Filter bank)
   * - ``u_cfg.u_clock_gate``
     - parser item registers and tap write pipeline
     - a word accepted, or a tap write or swap in the pipeline
       (Configuration timing)
   * - ``u_mbist.u_clock_gate``
     - MBIST march, bus, results and the ten collars
     - the synchronized run request, and 15 cycles after it and after reset
       (Memory BIST)

Where each gate stands in the tree and how the balance treats it is in
Clock tree (Clock gates). Equivalence, the RTL match and sign-off's setup
and hold checks at each copy's enable pin judge every gate (all three pass in
run r27).

Most of the saving that the table above still finds at the peak lies behind
the tone engine's gates (the mixers 1.09 mW, the NCO 0.76 mW, the FIR
coefficient bank 0.60 mW) and in the memories' read-data capture registers.
These groups are not gated in release 1.4.

Clock tree
----------

The clock tree is sized for its loads against one slew target: 0.15 ns at
every clock pin at the slow corner (slow_1p08V_125C), about 2% of the clk
period. A cell is chosen for the slowest pin that it drives, at 80% of the
target, because the estimate before routing misses pin access and vias. The
library's buffers differ mainly in the load at which they reach that slew, and
their own power grows with their size:

.. list-table:: Buffers at the slow corner, 0.1 ns input slew
   :header-rows: 1

   * - Cell
     - Input capacitance
     - Output slew at 20 / 40 / 80 fF
     - Internal energy a cycle at 40 fF
   * - sg13g2_buf_1
     - 2.1 fF
     - 0.14 / 0.26 / 0.51 ns
     - 0.009 pJ
   * - sg13g2_buf_2
     - 2.5 fF
     - 0.08 / 0.14 / 0.26 ns
     - 0.016 pJ
   * - sg13g2_buf_4
     - 3.5 fF
     - 0.06 / 0.09 / 0.15 ns
     - 0.029 pJ
   * - sg13g2_buf_8
     - 8.0 fF
     - 0.04 / 0.05 / 0.08 ns
     - 0.057 pJ
   * - sg13g2_buf_16
     - 15.9 fF
     - 0.03 / 0.04 / 0.05 ns
     - 0.112 pJ

A leaf drives at most 8 registers at about 40 fF with its wire, which an
sg13g2_buf_4 drives at 0.09 ns. An sg13g2_buf_16 there spends four times the
energy and loads its own driver with 16 fF.

Trunk
   The trunk runs from the root at the clk port east along the south band to
   the corner at the die's middle, north to the hub, and from the hub and the
   corner to a branch buffer for each region (west and east groups, central
   region, south band). Repeaters stand at most 350 um apart on every trunk
   path, from a branch to each of its taps too. Its nets are routed at double
   width and spacing on Metal4 and Metal5. Each trunk driver is sized for its
   net to half the tree's target (0.06 ns on the trunk layers' wire estimate),
   from sg13g2_buf_2 up to sg13g2_buf_16. The trunk has about 40 drivers, so
   the tighter target costs little power, and a weak trunk would lengthen the
   latest tap's path, to which every other tap is padded. Drivers with several
   far loads (the corner, the hub, the branches) stay sg13g2_buf_16.

Taps
   Each channel tap stands at the mean height of its macros' clock pins, and
   every clk sink hangs on its nearest tap. A tap starts as sg13g2_buf_8 and
   is sized with the tree below it.

Clock gates
   Every register behind a clock gate hangs on the nearest tap of clk, as an
   ungated register does. A tap that holds registers behind a gate gets a
   point buffer, which feeds the tap's own buffer for its ungated registers
   and a copy of each gate whose registers it holds. Each copy keeps the
   original gate's enable and ``test_mode`` inputs, drives only a tap buffer
   beside it, and that buffer's tree reaches the gate's registers there. A
   copy cannot drive a tree root itself: an sg13g2_slgcp_1 on a root net
   reached 0.45 ns of slew in a trial. The copies are named after the
   original instance and the tap (``u_stream_gate.u_cell_south_1``), and the
   original gate is removed.

   .. list-table::
      :header-rows: 1

      * - Gate
        - Group
        - Copies (run r20)
      * - ``u_tone.u_clock_gate``
        - tone engine datapath and its three memories
        - 9
      * - ``u_tone.u_fir.u_clock_gate``
        - FIR coefficient bank and partial sums
        - 5
      * - ``u_cfg.u_clock_gate``
        - configuration item registers and tap write pipeline
        - 6
      * - ``u_mbist.u_clock_gate``
        - MBIST controller and the ten collars
        - 8
      * - ``u_stream_gate``
        - filter bank pipeline and FFT
        - 12

   The gated and ungated tap buffers below a point are balanced nodes like
   any other tap: each is padded to the latest sink arrival, and pads common
   to all of them move up in front of the point (Balance). A pad in front of
   a gated tap buffer stands behind the copy, so it toggles only while the
   gate is open. The enable of each copy comes from registers on clk and is
   timed to the copy's clock pin, which the clock reaches at the tap's
   point, 1.4 to 2.3 ns at the slow corner against a mean latency of 2.9 ns
   at the registers (run r21). The worst enable setup slack of a copy is
   +0.63 ns (``u_tone.u_clock_gate``, run r19: +1.12 ns at the single gate),
   since each enable now reaches up to 12 copies. Run r19 took each
   gate's clock from the trunk's corner instead, at about 0.7 to 1.0 ns
   against 2.5 to 3.5 ns at the registers, and ran a trunk of its own from
   every gate through the channels beside clk's (315 trunk drivers).

Tree below the taps
   The tree builder builds each tap's tree with clusters of at most 8 sinks
   (the library's fanout limit) within 100 um, buffers 100 um apart, an
   sg13g2_buf_8 at its root and sg13g2_buf_4 at its leaves (``CTS_ARGS`` in
   ``flow/config.mk``). After the tree is built, ``flow/clock_size.tcl`` sizes
   every level below every tap as one, to the smallest buffer at which every
   driver of that level meets 80% of the target, so that a level keeps one
   delay and the tree builder's balance holds.

Leaves and dummy loads
   The tree builder can add dummy loads: after it has built a tap's tree, it
   hangs extra buffer inputs on the leaf nets that drive fewer sinks than
   the fullest leaf of that tree, so that every leaf sees about the same
   load and delay. Run r17 had 547 of them, 1.19 mW in its power split. They
   balanced leaves of one tap against each other, by the difference in delay
   between a full and a partly loaded leaf buffer, while the paths that set
   the margins run between taps, whose arrivals the padding balances on the measured mean of each tap's
   sinks (Balance). The flow now builds the tree with
   ``-dont_use_dummy_load``; run r19 has none, and its clk skew at the slow
   corner is 0.955 ns against run r17's 1.077 ns, with setup and hold met.

   The leaf level is held to the library's fanout limit of 8. A tap's tree
   is an H-tree that halves its group of sinks until a group has 8 or fewer,
   so a group of 9 to 16 sinks ends as two leaves of 4 to 8, and the leaves
   drive about six sinks on average: run r19's clk leaves drive
   1:9 2:26 3:26 4:230 5:204 6:153 7:50 8:363 (sinks:drivers), 1,061
   drivers for 6,251 sinks (run r17: 1,087 for 6,254). Full leaves would
   need 782. The tree builder clusters sinks into groups of 8 only on taps
   with more than about 200 sinks, and there clusters may now span 100 um
   instead of 50 um. Fewer, fuller leaves
   would save at most about 280 tree buffers, about 1.7 mW at run r19's mean
   power of a tree buffer below the taps (9.16 mW for 1,479), and would need
   a clustering of every tap's sinks before the H-tree, which the tree builder does not offer below its
   size threshold.

Fanout split
   On a tap with few registers the tree builder builds no clusters, and its
   root buffer can then drive more than 8 leaf buffers.
   ``flow/clock_split.tcl`` halves the loads of every such clock net along
   their longer side until each group has at most 8, and drives each group
   from a new buffer at its centre, sized for the group's load. It stops the
   flow if any clock driver still has more than 8 loads.

Balance
   Taps that the trunk reaches early get padding buffers ahead of them, so
   that all taps see about the same latency. A pad is an sg13g2_buf_1 (about
   0.1 ns at the slow corner), the buffer with the most delay for its power
   whose delay follows the other buffers across corners. The delay cells
   (sg13g2_dlygate4sd*) give more delay per power, but at the fast corner
   they keep about 12% less of their slow-corner delay than buffers do, so a
   tap padded with them would arrive early at the corner where hold is
   tightest. The taps are padded
   twice: before the tree, on each tap's arrival and an estimate of its tree's
   delay, and after the tree is built and sized, on the measured mean arrival
   at each tap's sinks, both at the slow corner.

   Then pads move up the trunk (``clock_trunk::hoist_all``). Where every
   balanced node below a branch point (a trunk buffer that drives more than
   one trunk node) has k pads or more in front of it, k pads come off each of
   them and k pads go in front of the branch point, from the lowest branch
   points up. Latencies stay as they were, but the moved pads lie on the clock
   path that launch and capture share between those nodes, where the 5% OCV
   derates cancel in clock reconvergence pessimism removal. With every tap
   padded to the latest one, 7 to 14 pads of about 0.09 ns each stood in
   front of each tap in run r15, and the worst setup path (from tap south_1 to
   tap south_2) shared only 0.74 ns of its 3.3 ns clock path. The taps are
   padded once more afterwards on their measured arrivals, since a pad in
   front of a trunk buffer drives a larger input than one in front of a tap.

   A padded tap and its padding buffers stand in one column, one buffer a row,
   the first pad farthest from the tap, and are held FIRM through
   legalization. Each pad's output pin is then about 2 um across and one row
   from the next input, so that these nets need no routing below Metal4 beyond
   pin access. When the pads were left to the legalizer, it spread them over
   20 um and moved some taps up to 250 um from their pads, and the router
   joined two such pads with a 10.6 um Metal3 wire. The tap buffers and gate
   copies at one point start 6 um apart, and a column that finds its spot
   taken is moved one cell width aside.

Routing
   Global routing keeps the trunk and the upper levels of the tree on Metal4
   and Metal5. The detailed router offers no layer range for one net, and it
   put short Metal2 and Metal3 jogs into trunk nets. After detailed routing,
   and again after the post-route repair, the trunk's wires are removed and
   the trunk is routed alone with the signal layers narrowed to Metal4 and
   Metal5 (``flow/trunk_route.tcl``). Only the vias down to the buffers' pins
   leave those layers. A trunk net that this pass leaves with a wire off
   Metal4 and Metal5 away from its pins is routed again alone, up to three
   times: with every trunk net routed at once, one net stepped down to Metal3
   for 4.8 um beside the vias of a Metal5 strap (run r15), and routed alone it
   stayed on its layers. Any other net that these passes leave in violation
   is routed again on every layer.

The tree of the release run (run r17) against those of run r12, whose trunk,
taps, pads and tree were all sg13g2_buf_16, and of run r15, whose pads all
stood in front of the taps, on sign-off's extracted wires:

.. list-table:: Clock tree, runs r12, r15 and r17
   :header-rows: 1

   * - Figure
     - Run r12
     - Run r15
     - Run r17
   * - Trunk drivers
     - 15 sg13g2_buf_16
     - 36: 26 sg13g2_buf_8, 10 sg13g2_buf_16
     - the same
   * - Taps
     - 24 sg13g2_buf_16
     - 24: 20 sg13g2_buf_2, 3 sg13g2_buf_4, 1 sg13g2_buf_8
     - the same
   * - Pads
     - 65 sg13g2_buf_16
     - 196 sg13g2_buf_1, all in front of taps
     - 85 sg13g2_buf_1, 29 of them in front of branch points
   * - Tree and split buffers
     - 1,570 sg13g2_buf_16
     - 1,570: 320 sg13g2_buf_2, 1,134 sg13g2_buf_4, 100 sg13g2_buf_8, 16 sg13g2_buf_16
     - the same
   * - Clock sinks a driver (sinks:drivers)
     - 1:19 2:63 3:68 4:158 5:177 6:159 7:110 8:333
     - the same
     - the same
   * - Largest clock pin slew, slow / fast
     - 0.164 / 0.103 ns
     - 0.157 / 0.059 ns
     - 0.143 / 0.060 ns
   * - clk insertion delay, slow
     - 1.781 to 2.469 ns
     - 2.211 to 3.322 ns
     - 2.333 to 3.410 ns
   * - clk insertion delay, fast
     - 0.805 to 1.120 ns
     - 0.930 to 1.358 ns
     - 0.979 to 1.388 ns
   * - clk skew, slow / fast (macro clock pins included)
     - 0.688 / 0.315 ns
     - 1.111 / 0.428 ns
     - 1.077 / 0.409 ns
   * - Hold buffers (tree, global route, repair)
     - 377, 29, 12
     - 205, 62, 43
     - 235, 46, 20
   * - Clock tree power (sign-off's clock group)
     - 49.37 mW
     - 19.78 mW
     - 19.53 mW
   * - Largest clock cell current at 1.25 times, leaf / tree
     - 31.2 / 60.8 uA
     - 16.5 / 32.1 uA
     - 16.6 / 32.1 uA
   * - Setup at sign-off, slow
     - +0.207 ns
     - +0.076 ns
     - +0.177 ns

The levels are sized on placement estimates, and the routed wires came out
heavier on a few nets: in run r15 one pin
(``clkbuf_1_0_1_clk_tap_gated_1_channel_4_regs/A``) was at 0.157 ns, over the
0.15 ns target. The post-route repair now sizes such drivers up on the
extracted wires (see Post-route repair); in run r17 no driver was over
0.145 ns. Sizing each tap's levels on their own loads also gives the taps'
trees different delays a level, so that the sinks of one tap spread further
than with one buffer type everywhere, and the insertion delay grew by about
0.8 ns from run r12 to run r15. The 5% OCV takes that delay on both ends of
a path between taps, except where launch and capture share it. Moving the
shared pads up the trunk (Balance) gave the paths between the taps of one
branch that share: run r15's worst setup path, from ``u_pfb.op_sample[61]``
below tap south_1 to ``u_pfb.part_high_im[56]`` below tap south_2, credited
0.070 ns of clock reconvergence pessimism in run r15 and 0.181 ns in run r17,
where it reads +0.228 ns (+0.076 ns in run r15; the repair in rounds worked
on it too).

``make clock-tree`` reports the tree at both corners on sign-off's extracted
wires: clock cells by group, level and type, sinks per driver, insertion delay
and skew of each clock, and the largest clock pin slew. It fails if that slew
is over the target at the slow corner. ``make signoff`` runs it.

Cell estimate
-------------

The first synthesis of the full RTL at 32 bins, with every unit kept apart
(Yosys with its default mapping, before buffering and scan), gives these
counts. The flat flow synthesis with the area script gives 6,317 flops and
826,000 um2 of cells with the flops at their scan size.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Main parts
   * - Filter bank, with six wrappers and collars
     - 12,800
     - eight 12 x 16 multipliers, adder tree, operand registers
   * - FFT
     - 12,900
     - five butterflies with 992 delay-line flops, a general twiddle
       multiplier, the 8-point twiddle stage
   * - Tone engine, with three wrappers and collars
     - 19,100
     - nine multipliers (mixer 4, FIR 4, interpolation 1), NCO, schedule
   * - Configuration
     - 1,100
     - parser, 128-bit staging, tap pipeline
   * - BIST controller, TAP, input, output, bin buffer, resets
     - 1,000
     -
   * - Total
     - 47,100
     -

This is 1.5 times the 31,000 cells that the requirements plan. 32 bins is the
size nearest that figure, because 64 bins add a butterfly stage and double the
delay lines. The tone engine is larger than planned because its schedule needs
four FIR multipliers (two for the newest sample and two for the older ones)
besides the four of the mixer, and the filter bank because each 12 x 16
product is formed from two partial products for timing.

Floorplan sizes
---------------

``scripts/utilization.tcl`` measures the synthesized netlist: 826,143 um2 of
cells (the 6,317 flops at their scan size, the ABC buffers left out, each tie
load counted) and 595,446 um2 of macros. At 52% that needs a core of
2.734 mm2, which at 1.6 to 1 is 346 rows by 4,360 sites, 2092.80 by
1307.88 um. Margins of 18.24 um and 11.34 um keep the die at 1.6 to 1, so the
die is 2129.28 by 1330.56 um. The floorplan measures 51.93%.

A turned 64x64 macro is 64.36 um wide and 784.48 um tall, a 1P 256x32 is
118.78 by 416.64 um and a 2P 256x32 is 136.97 by 702.83 um. Facing macros stand
100 um apart, which holds the capture flops and the collar of each macro beside
its pins and leaves room for about 680 pin routes a channel (60 um overflowed in
global routing). A keep-out of 15.12 um lines each macro's back and south side.

Pairs stand 1.80 um apart back to back (1.88 um and 2.23 um once snapped to the
site grid), and a keep-out of 2.40 um lines each pin edge. Sign-off's DRC sees
a memory's wells without its taps, so it takes each of them as a net of its own
and holds it 1.8 um from every other well (NW.b1). A memory's well reaches its
back edge and 0.225 um past its pin edge, a cell's 0.24 um past the cell. With
closer gaps the run r08 layout had 822 such markers, although the same deck on
the full memory layouts finds none.

After global placement each tie cell of a constant macro input is moved next
to its pin and legalized there. The placer had left them up to 300 um away, and
repair_design leaves constant nets alone, so tie nets reached 3 ns of slew.

Each port's buffer then takes the free legal site nearest its pin
(``flow/port_buffers.tcl``), and tck, which buffer_ports skips as a clock,
gets an sg13g2_buf_8 there. The buffers stay FIRM and dont_touch until the
tree is built, because the tree builder moves the driver of a clock net that
is not fixed to the middle of its sinks (tck's buffer went 660 um into the
die in run r21), and the detailed placer had pushed three of the 70 buffers
on the east edge, whose pins stand 0.84 to 3.36 um apart, past 40 um. Before
the tree stage's repair they open to sizing, since hold repair stops
(RSZ-3009) at a port net with a dont_touch buffer, and the delay cells that
hold repair puts in front of a buffer are placed beside the pin the same
way. Every held cell is released once the tree stage has legalized.
repair_design rebuffers the long net behind the buffer. In run r19 global placement had left rst_n's input buffer 1.3 mm from
its pin, and the 238 fF of port net made the block's timing model read
rst_n 58 ps (setup) and 52 ps (hold) away from the block.
``make check-port-buffers`` lists every port's first cell and its distance
from the pin, and fails above 40 um. Hold repair can later put a delay cell
on a port net, and that cell is then the one measured.

The west group is about 580 um wide and the east group about 600 um,
which leaves about 910 um of central region between them.

Over each turned macro the TopMetal1 straps follow its supply pins, because
its VDDARRAY! pins form a band only 18.9 um wide that a regular pitch misses.

The grid is sized for the peak workload (Power): 120.0 mW in run r19's
window, taken 1.25 times, about 125 mA a rail and 13 to 35 mA at each pad.
It has these parts:

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Reason
   * - Metal1
     - rails of 0.44 um
     - cell rows
   * - Metal5
     - straps of 2.52 um at a pitch of 22.68 um a net, between two rails;
       within about 30 um of the north and south edges four rows of each net
     - sideways spreading from the pads; a strap over a rail blocks that
       rail's via stack, and at 2.52 um a strap still clears the stacks and
       takes two rows of TopVia1 cuts
   * - Metal5 at a tap
     - within 45 um of a tap's pad straps, outside the macros, each row of
       the 50 um edge band grows by 1.02 um toward the rail of its own net
       (3.54 um), and two rows of one net that share a rail become one
       6.3 um plate
     - TopMetal1 runs north to south only, so a pad's current reaches the
       other straps of its rail on the rows beside the pad; the other rail's
       via stacks stand on the far side of each row
   * - TopMetal1
     - straps of 8.0 um at a pitch of 40 um a net; over each macro 2.2 um
       straps every 12 um, VDD and VSS in turn; rail via stacks of at most
       three columns
     - vertical spreading; a VDD strap every 24 um lands on both the VDD!
       and the VDDARRAY! band, and VSS! spans the whole macro, so a
       64x64 macro gets two VSS straps where it had one
   * - TopMetal1 at a pad
     - the pad's strap widened to 18 um over its whole length, with no rail
       via stacks and no macro via stacks on it, 20 um or more from the
       other rail's pad strap of the same tap
     - a pad strap alone carries its pad's current down to Metal5; a stack
       on it fed its rail or a macro's Metal4 pins from the point of least
       drop, which then carried that current sideways over their limit
   * - TopVia1 under a pad strap
     - arrays of 20 by 3 cuts over the strap's full width
     - pdngen had sized them for the strap before it was widened (as few as
       four cuts), and beside the south pads they ran 1.3 times over their
       limit at the peak
   * - TopVia2
     - 3 x 10 cuts filling each 6 x 20 um pad
     - pad current

The grid was chosen by re-gridding run r19's routed database and judging
each trial with sign-off's power and ir checks over the peak window and with
``make em-check`` and ``make rail-check``:

.. list-table::
   :header-rows: 1

   * - Grid
     - Drop, worst rail
     - em_check, worst ratio
   * - run r19 as built (Metal5 45.36 um a net, TopMetal1 4 um)
     - 1.92% (VSS)
     - 1.38 (Metal5), TopVia1 at the south pads 1.30
   * - Metal5 pitch halved, TopMetal1 8 um
     - 1.62%
     - 1.22 (TopVia1)
   * - and full TopVia1 arrays under the pad straps, macro straps every
       12 um
     - 1.36%
     - 1.08 (Metal5)
   * - and four rows a net at each edge, no macro stacks under a pad strap
       (the flow's grid)
     - 1.25%
     - 1.14 (Metal5, three items beside the north middle VSS pad)

The rows beside the pads were then sized on run r21's routed database,
re-gridded the same way, with ``make em-check``'s table of each pad's current
and its worst Metal5 and TopVia1 item within 200 um. At 1.25 times the
window's power the pads carry 8 to 37 mA. The two taps over the macros carry
8 to 12 mA and keep their rows.

.. list-table::
   :header-rows: 1

   * - Rows at the taps
     - Drop, VDD / VSS
     - Worst pad item
     - em_check
   * - as built in run r21
     - 1.21% / 1.25%
     - 1.134 (Metal5, north middle VSS)
     - 3 over
   * - widened both ways, narrow under the other rail's straps
     - passes
     - 1.105 (the narrow crossings)
     - 9 over
   * - grown toward the own rail, rows sharing a rail left overlapping
     - passes
     - 1.407 (each overlap judged at one row's width)
     - 29 over
   * - grown toward the own rail, rows sharing a rail as one plate (the
       flow's grid)
     - 1.19% / 1.23%
     - 0.826 (Metal5, north middle VSS)
     - passes, worst 0.984 beside ``hist_ram_0``
   * - the same with Metal5 back at 45.36 um a net
     - passes
     - 1.014 (Metal5, south VDD)
     - 5 over

With the tap rows the regular Metal5 pitch still fails, so the channels keep
the halved pitch. The rail check read 0.518 on every trial.

A TopMetal1 pitch of 30 um instead of 40 um moved the pads onto other
straps and raised em_check's worst ratio to 1.41. Halving the Metal5 pitch
takes Metal5 tracks, which global route used at 7.7% in run r19, and a trial
route of the denser grid had no overflow. The figures of the routed block are
in the run records.

Rail current density
--------------------

The IR solver's currents on the Metal1 rails and cell pins do not balance at
their nodes, so you judge the rails with ``make rail-check``, and
``make em-check`` judges every via and every other layer on the solver's
currents. The rail check spreads each cell's power from sign-off's per-instance
table, taken 1.25 times and divided by the 1.20 V of the typical corner at which
it is measured, evenly over the cell's width on the VDD and VSS rails of its
row. Each stretch of rail between two adjacent via stacks is solved as a
resistive line with both stacks at the same potential, and a stretch beyond a
rail's last stack feeds that stack alone. The largest current of every stretch
must stay below 70% of half the technology LEF's DC limit, which is 0.154 mA
for a 0.44 um rail. The macros are left out, because their supply pins are on
Metal4. Note that current which the grid drives along a rail from one stack to
the next, when the two stand at different potentials, is not counted.

Timing estimates
----------------

Placement, the tree stage and global route judge timing on estimated wires,
and sign-off on the routed layout extracted with the kit's OpenRCX rules.
The estimate has to read what sign-off will read, or the repairs buffer paths
that are not there (which costs power and area) and ideas can't be judged
before detailed routing. With the platform's layer RC (its ``setRC.tcl``),
the worst setup endpoints at global route read 0.47 ns worse than sign-off
(run r18, table below; run r17 stopped its repair at global route at
-0.117 ns on ``u_pfb.part_low_re[81]``, which sign-off read at more than
+0.45 ns).

The paths show the cause. Both sessions read the same constraints, with the
same 5% OCV derates and clock reconvergence pessimism removal, on a built
clock tree, so the OCV and the reconvergence credit differ only through the
delays they act on (on the FFT path below, 0.149 ns of credit at global route
and 0.137 ns at sign-off). The difference is in the wires:

* Resistance. The platform gives Metal1 8.55, Metal2 2.54, Metal3 1.54,
  Metal4 0.63 and Metal5 0.68 ohm/um. The extraction rules give 0.69 ohm/um
  on Metal1 and 0.44 ohm/um on Metal2 to Metal5 at minimum width, so the
  estimate had 5.8 times the resistance on Metal2 and 3.5 times on Metal3,
  where most signal wire runs.
* Vias. The platform gives each cut 2 ohm; the kit's technology LEF, which
  sign-off's extraction reads, gives 20 ohm on Via1 to Via4.
* Capacitance. A fit of each routed signal net's extracted capacitance to
  its length on each layer (``scripts/layer_cap_fit.py`` on run r18's routed
  layout before repair, 23,153 nets of 20 um or more, slow corner) gives
  0.172, 0.188, 0.170 and 0.168 fF/um on Metal2 to Metal5. The platform's
  values are within 3% on Metal2 to Metal4 and half the fit on Metal5.
* Layer assignment. Before global route every net is estimated with one
  wire RC, which the platform set apart from its layer values; global route
  estimates each net on the layers of its routing guides.

``flow/layer_rc.tcl`` now sets the rules' resistance, the LEF's cut
resistance and the fitted capacitance on every layer, the slow corner's
capacitance times 1.12 as in sign-off and the fast corner's times 0.88, and
estimates signal wires before global route on Metal2 and Metal3 and clock
wires on the trunk's Metal4 and Metal5. The flow, the post-route repair's
estimate of the nets it changes, and the project's timing scripts all read it
(``LAYER_PARASITICS_FILE``). The estimate has no via capacitance (about 5%
of a net's capacitance), so the fit has no via term and the layer values
carry the vias' share on average, with a median error of 12% on a net. The
fit is made against routed lengths; what global route's estimate adds to a
net's length is below.

The plan asks +0.15 ns of setup at global route before detailed routing, so
the repair after global route aims at +0.15 ns (``flow/global_route.tcl``);
the tree stage repairs to zero.

``make setup-correlation RUN=name`` tables the 100 worst setup endpoints of
functional mode at the slow corner at global route against sign-off's
parasitics of the final layout:

.. list-table::
   :header-rows: 1

   * - Run
     - Layer RC
     - Worst setup at global route
     - Sign-off minus global route, mean (range)
   * - r18
     - platform
     - -0.017 ns
     - +0.468 ns (+0.103 to +0.773)
   * - r19
     - ``flow/layer_rc.tcl``
     - +0.124 ns
     - +0.413 ns (-0.063 to +0.831)
   * - r19, Metal1 capacitance 0.0346 fF/um
     - trial copy of ``flow/layer_rc.tcl``
     - +0.124 ns
     - +0.413 ns (-0.063 to +0.831)
   * - r25 (release 1.3)
     - ``flow/layer_rc.tcl``
     - -0.239 ns
     - +0.387 ns (+0.023 to +0.807)
   * - r27 (release 1.4)
     - ``flow/layer_rc.tcl``
     - -0.239 ns
     - +0.367 ns (+0.004 to +0.819)

With the layer RC corrected, the worst endpoint correlates: run r19 read
+0.127 ns at global route and +0.172 ns after detailed routing, before the
repair. The 100 worst endpoints still read 0.41 ns worse at global route on
average, and the cause lies in how global route estimates a net, not in the
layer values. On the FFT path to
``u_fft.g_stage[1].g_twiddle.u_twiddle.out_im[11]`` the same cells take
6.35 ns of data delay at global route and 5.70 ns at sign-off, each net's
load reads 15 to 30% heavier, and the launch clock arrives 0.36 ns later.
Over run r19's signal nets, those that global route estimates at 5 to 20 um
extract at 0.46 of their estimated capacitance (median of 22,881 nets),
those over 300 um at 0.97, and a fit with a constant per net gives -1.4 fF a
net: the estimate adds a nearly fixed excess to every net, which weighs most
on the short nets of the datapath and the clock tree. A per-layer value
can't remove it, and lowering the layer values to match the short nets
would make the long nets optimistic.

The excess is the wire that the estimate draws from each pin to the centre
of its global-route cell. OpenROAD's estimator joins every pin to its cell's
centre with a wire of their Manhattan distance on the layer above the pin,
Metal2 for a cell pin, at that layer's values, and a net inside one cell
gets such stubs too. Over run r19's 61,510 signal and clock nets the stubs
average 3.67 um a pin (half of a 7.2 um cell) and 11.9 um a net, 19.5% of
all estimated length, and at 0.1719 fF/um they carry 2.05 fF of a net's
estimate against a mean excess of 1.96 fF. Fitted on their own, the stubs
take 0.035 to 0.073 fF/um against the 0.1719 that they are charged, while
the routed lengths keep their layer values within 0.015 fF/um. Lowering
Metal1's capacitance, the second attempt, changed nothing (worst +0.124 ns
and mean gap +0.413 ns before and after), because no stub is drawn on
Metal1. The stubs cannot be given a value of their own, since they share
Metal2's, and global_route has no option for a smaller cell grid, which
would shorten them (a grid set in the database was not tried). The
criterion of +0.15 ns at global route is therefore still not a measure of
sign-off's margin, and the tables stay open (see the README).

In run r27 the flow's repair after global route ended at -0.230 ns with two
endpoints under its margin, ``make setup-correlation`` reads the saved
global-route database at -0.239 ns (``u_pfb.part_low_im[39]``), and
sign-off at +0.204 ns (runs/r27_setup_correlation.rst).

Post-route repair
-----------------

The routed block is repaired on its extracted wires (``make eco``,
``flow/eco.tcl``), because the global router's estimates miss the detours that
the macro channels force. The stage extracts the routed wires with the kit's
rules in a session of its own, scales their capacitance by 1.12 at the slow
corner and 0.88 at the fast corner as sign-off does, and then repairs in
rounds. Each round:

* sizes up each clock driver below the trunk whose slowest load pin is over
  0.145 ns at the slow corner, one size, or two above 1.5 times that, since
  the tree was sized on placement estimates (see Clock tree);
* repairs slew and capacitance (20% margin for slew, 30% for capacitance),
  fanout, setup (0.2 ns margin) and hold (0.04 ns margin);
* adds the antenna diodes that a memory pin or a gate driven by a memory
  lacks after these repairs, and splits the nets that they take over the
  fanout limit (see Antennas at the memories);
* legalizes new and resized cells with every other cell locked, and routes
  the nets whose pins changed or moved;
* routes the trunk again on its own layers, and repairs antennas 10%
  inside every ratio limit (``ECO_ANTENNA_MARGIN``; see Antennas at the
  memories), routing the trunk again after each antenna pass (see below);
* extracts the result and times it.

The rounds end once setup at the slow corner is at least 0.16 ns, hold at
every corner at least 0.02 ns, every clock pin within 0.145 ns and no pin
over its slew, capacitance or fanout limit at the slow corner, or after
three rounds (``ECO_ROUNDS``, ``ECO_SETUP_TARGET``, ``ECO_HOLD_TARGET``,
``ECO_CLOCK_SLEW_LIMIT`` in the ``Makefile``). A round's repair times the nets
that it changes on their placement estimate, and their routes can come out
longer: in run r15 the one round then in the flow repaired a filter bank path
from -0.047 to +0.145 ns on its estimate, and it ended at +0.076 ns once
routed. The result is the flow variant ``base_eco``, streamed to GDS as the
finish stage does. Sign-off and the project's own checks judge that variant.

The stage then takes sign-off's power of the repaired block
(``signoff run --only power``) and runs the rail check on it with
``--moves`` (see Rail current density). For each stretch of Metal1 rail over
its limit, the check lists the cells with the most current, until the rest
of the stretch's current is at most 85% of the limit. If it lists any, the
repair runs again from the repaired block, and its first round moves each
listed cell one row away from that rail, to the side of the cell that the
rail is not on, at the site nearest its x that overlaps only placed signal
cells. The moved cell is held there while the legalization moves those cells
aside, since the legalizer would otherwise put it back on the site that it
has just freed, and the nets of every moved cell are routed again with the
round's others. A stretch between a rail's end at a macro and the first via
stack of its net can be 58 um long: in run r27 two large clock buffers of
one gated tree took one such stretch to 1.003 times its limit after the
first repair, and the rail pass moved one of them.

Note that the router's clean-up passes also touch nets that were not changed,
clock trunk nets among them, so the trunk is routed again on its own layers
(see Clock tree, Routing) and its rule is checked on the repaired block.
Antenna repair puts diodes on trunk nets too (two in run r15), and the
router's pass after it routes such a net on every layer. The trunk is
therefore routed again after every antenna pass, and antennas are checked on
that route. Run r15's one trunk wire on Metal3 did not come from the antenna
pass, though: a replay of its repair with this order kept it, and it came
from the trunk route itself (see Clock tree, Routing).

Every repair of slew and capacitance in the flow keeps a margin of 20% to the
limit. The SRAM pins have the tightest limits on the die (0.595 ns and 64 fF at
the slow corner), and their nets cross the channels with detours that neither
placement nor global routing foresees.

The repair's setup margin of 0.2 ns keeps at least 0.15 ns of setup slack at
the slow corner after routing. With 0.05 ns (run r11) the repaired block ended
at +0.100 ns on a filter bank product, and three history memory outputs stayed
at 67 fF against 64 fF with a capacitance margin of 20%.

Antennas at the memories
------------------------

A memory's abstract gives each input pin's gate area and its antenna
figures on Metal2, the pin's layer, but not the inner wiring on the layers
above that joins the pin to the gates inside. The kit's antenna rule counts
that wiring, and the abstracts alone put the inner wiring of the address
inputs at up to 82.4 (``ANTENNAMAXAREACAR`` of the two-port memory's
``A_ADDR[7]``), 41% of the limit of 200. A driver or diode
protects a gate only from the metal layer that joins it to the gate. A net
that reaches a memory input over Metal5 so leaves the gate with its Metal2
to Metal4 wire unprotected, whatever drives the net, and a gate that a
memory output drives has no driver on its net until the layer of the
memory's pin. Sign-off's antenna check runs check_antennas on the
abstracts, and the kit's antenna deck counts a diode anywhere on the net, so
neither shows such a fault.

The flow therefore puts an ``sg13g2_antennanp`` beside every memory input
and beside every gate input on a net that a memory output drives
(``flow/macro_diodes.tcl``). The diodes go in at the end of the global route
stage (``flow/post_global_route.tcl``), after its repairs have settled which
net reaches each pin: a memory input's diode just outside the pin edge's
keep-out, level with the pin, and a gate's diode on the gate's cell. They
are legalized with every other cell held, and their nets are routed again
incrementally before detailed routing. Each round of the post-route repair
adds a diode for any such pin that its repairs put on a new net, or whose
diode lies more than 30 um away. A diode is a load, so a net into eight
memory pins has sixteen loads with their diodes, over the fanout limit of 8.
The round then splits each such net itself: each pin and the nearest diode
on its net form a pair, the pairs are taken in order of place, and each run
of at most eight loads moves behind an ``sg13g2_buf_4`` at its centre.
Left to ``repair_design``, which groups loads by place alone, the split put
pins and their diodes on different nets, and each top-up of diodes then
took the nets over the limit again.

The kit's deck on the GDS reads a gate's ratio a little higher than
``check_antennas`` does on the abstracts: on run r26's layout, 200.6 against
199.91 on Metal4 at a clock buffer's input and 200.3 against 199.32 on
Metal3 at a flop's D input. The post-route repair therefore keeps 10%
inside every limit (``ECO_ANTENNA_MARGIN``). ``repair_antennas
-ratio_margin`` narrows only the partial ratios, and the kit gives each
metal layer only a cumulative ratio, so the repair narrows each layer's
cumulative ratio by the margin in its own session's technology and puts it
back after it (``repair_antennas_inside`` in ``flow/eco.tcl``); the written
database keeps the kit's ratios.

In run r27 (release 1.4) the flow put 2,691 diodes at memory inputs and 544
at gates at global route, 316 of them 12 to 28 um from their pins after
legalization, most in front of the two-port memory, whose pins stand
densest. The repair added 118 more and 34 buffers, and its antenna passes
put 56 diodes on the nets over the narrowed ratios (21 nets, then 3). The
final layout holds 3,353 diodes at the memories and 3,565 in all, and
``make antenna-check`` on it flags no gate
(runs/r27_release_1_4_clean_clone.rst).

``make antenna-check`` judges the result on the final GDS with the
memories' inner wiring (``scripts/antenna_strict.sh``). It runs the kit's
KLayout antenna deck, edited at run time so that each layer's metal counts
into a gate's cumulative ratio unless a diffusion of more than 0.16 um2
joins the gate through that layer or the ones below it, and so that every
gate is judged against the limit without a diode (200). Any gate over the
limit fails the check (``scripts/antenna_report.py``). ``make
antenna-selftest`` runs the same check on three gates drawn with 20 um2 of
Metal1 each, one with no diode, one with a diode joined only on Metal2 and
one with a diode joined on Metal1: the check must flag the first two (ratio
309.5) and pass the third. The kit's own deck flags only the first.

Unit interfaces
---------------

Every unit takes ``clk`` and the datapath reset ``rst_n`` (low active,
asynchronous assert, already synchronized and already including the BIST hold).
Signals are active high unless they end in ``_n``. Widths that depend on N use
``$clog2(NUM_BINS)`` bits, written B below, with B = 5 at 32 bins.

.. list-table::
   :header-rows: 1

   * - From, to
     - Signals
   * - ``chnl_adc_in`` to ``chnl_pfb``
     - ``adc_valid`` (high every cycle from sample 0), ``adc_data[23:0]``
       (zero in a gap), ``adc_branch[B-1:0]``, ``adc_frame[1:0]`` (frame mod 4);
       also ``running`` and the sticky ``gap_flag`` to the TAP
   * - ``chnl_pfb`` to ``chnl_fft``
     - ``pfb_valid``, ``pfb_branch[B-1:0]``, ``pfb_frame[1:0]``,
       ``pfb_re[15:0]``, ``pfb_im[15:0]``
   * - ``chnl_fft`` to ``chnl_binbuf``
     - ``fft_valid``, ``fft_index[B-1:0]`` (output position, bin is its bit
       reversal), ``fft_frame[1:0]``, ``fft_re[15:0]``, ``fft_im[15:0]``
   * - ``chnl_binbuf`` and ``chnl_tone``
     - ``frame_start`` (first bin of a frame written), ``frame_done`` (last bin
       written), ``frame_id[1:0]`` (frame mod 4, with both pulses);
       ``bin_rd_en``, ``bin_rd_addr[B:0]`` ({bank, bin}) from the tone engine,
       ``bin_rd_data[31:0]`` back, valid two cycles after the request
   * - ``chnl_cfg`` to ``chnl_pfb``
     - ``tap_wr_en``, ``tap_wr_addr[5:0]``, ``tap_wr_data[63:0]``,
       ``tap_swap`` (pulse behind the writes); ``tap_swap_done`` back (pulse
       when applied)
   * - ``chnl_cfg`` and ``chnl_tone``
     - ``tone_wr_req`` (held until acknowledged), ``tone_wr_kind[1:0]``
       (0 tone, 1 sine entry, 2 coefficients), ``tone_wr_addr[7:0]``,
       ``tone_wr_data[127:0]``; ``tone_wr_ack`` back, a pulse in the cycle the
       write is done. Tone: increment in 31:0, offset in 63:32, bin in 69:64,
       enable in 72, tone number in the address. Sine entry: the table word in
       31:0. Coefficients: c\ :sub:`k` in bits 16k+15 to 16k.
   * - ``chnl_tone`` to ``chnl_out``
     - ``tone_valid``, ``tone_data[31:0]``, ``tone_user[2:0]``, ``tone_last``
   * - ``chnl_mbist`` to every memory wrapper
     - ``bist_mode[9:0]`` (one level a memory, in the order of the BIST
       registers: the wrapper hands its macro to BIST),
       ``bist_op_valid``, ``bist_op_write``, ``bist_addr[7:0]``,
       ``bist_data`` (background bit), ``bist_clear`` (clears the fail flag);
       ``bist_fail`` back from each wrapper
   * - ``chnl_tap`` and ``chnl_mbist``
     - ``mbist_run`` (synchronized into clk), ``mbist_sel[9:0]`` (taken by
       the clk domain when the synchronized run rises, so held data);
       ``mbist_busy``, ``mbist_done`` and ``bist_status`` (STATUS bit 3,
       low in reset and until the run synchronizer holds a value sampled
       after it) synchronized into tck, ``mbist_fail[9:0]`` (read by the TAP
       only while the synchronized done is high)

Memory wrappers
---------------

Each macro stands behind a wrapper that holds its collar, ties A_DLY and B_DLY
to 1, writes with every bit-mask bit set and captures every read in a flop
beside the macro's pins. A read requested in cycle t is in ``rd_data`` in cycle
t+2.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Macro
     - Functional ports
   * - ``chnl_sram_sp64x64``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - ``rd_en``, ``rd_addr[5:0]``, ``rd_data[63:0]``, ``wr_en``,
       ``wr_addr[5:0]``, ``wr_data[63:0]``; at most one of ``rd_en`` and
       ``wr_en`` in a cycle
   * - ``chnl_sram_sp256x32``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - as above with 8 address and 32 data bits
   * - ``chnl_sram_tp256x32``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - port A writes (``wr_en``, ``wr_addr``, ``wr_data``), port B reads
       (``rd_en``, ``rd_addr``, ``rd_data``); a read and a write of one
       address in one cycle is not allowed

Each wrapper also takes ``clk``, ``bist_rst_n`` (the synchronized clk reset
without the BIST hold, used as a synchronous clear) and the BIST signals. Its
assertions check that no port gets two requests in one cycle, that the
two-port macro never reads and writes one address in one cycle, and that MEN
and BIST_MEN are low in the cycle before and after every BIST_EN edge.

Instance names
--------------

The floorplan finds the macros by these names. Each macro is ``u_macro``
inside its wrapper, and the wrapper instances are named after the memory:
``u_pfb.hist_ram_0`` to ``u_pfb.hist_ram_3``, ``u_pfb.tap_ram_0``,
``u_pfb.tap_ram_1``, ``u_binbuf.bin_ram``, ``u_tone.state_ram``,
``u_tone.sine_ram`` and ``u_tone.resamp_ram``. The other units are ``u_adc_in``,
``u_fft``, ``u_cfg``, ``u_out``, ``u_mbist``, ``u_tap``. The clock gates are
``u_tone.u_clock_gate``, ``u_tone.u_fir.u_clock_gate``, ``u_cfg.u_clock_gate``,
``u_mbist.u_clock_gate`` and ``u_stream_gate``.
