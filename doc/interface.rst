Akebia-CHNL interface
=====================

This is the block as you see it from its ports: the signals, the
configuration packets, the TAP registers, the memory test that they start as
the macros see it, and what happens when two requests meet. The arithmetic and
the timing inside are in the specification.

Ports
-----

All ports are on clk unless the table says otherwise. Every AXI4-Stream
transfer happens in a cycle with TVALID and TREADY (where present) high at the
rising edge of clk.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - west
     - 137.5 MHz, the converter sample rate
   * - ``rst_n``
     - in
     - 1
     - west
     - clk-domain reset, low active, asynchronous assert
   * - ``s_adc_tdata``
     - in
     - 24
     - west
     - converter sample, I in bits 11:0, Q in bits 23:12
   * - ``s_adc_tvalid``
     - in
     - 1
     - west
     - sample valid; there is no TREADY
   * - ``s_cfg_tdata``
     - in
     - 32
     - east
     - configuration word
   * - ``s_cfg_tvalid``
     - in
     - 1
     - east
     - configuration word valid
   * - ``s_cfg_tlast``
     - in
     - 1
     - east
     - last word of a packet
   * - ``s_cfg_tready``
     - out
     - 1
     - east
     - the block takes the word
   * - ``m_tone_tdata``
     - out
     - 32
     - east
     - tone sample, I in bits 15:0, Q in bits 31:16
   * - ``m_tone_tuser``
     - out
     - 3
     - east
     - tone number
   * - ``m_tone_tlast``
     - out
     - 1
     - east
     - word of the highest-numbered tone that is on in this frame
   * - ``m_tone_tvalid``
     - out
     - 1
     - east
     - word valid; the sequencer can't stall the output
   * - ``tck``
     - in
     - 1
     - south
     - JTAG clock, 20 MHz at most, asynchronous to clk
   * - ``tms``, ``tdi``
     - in
     - 1 each
     - south
     - JTAG inputs, sampled on the rising edge of tck
   * - ``tdo``
     - out
     - 1
     - south
     - JTAG output, changes on the falling edge of tck; low outside the
       Shift-IR and Shift-DR states
   * - ``trst_n``
     - in
     - 1
     - south
     - TAP reset, low active, asynchronous assert; it resets the TAP
       directly, so the TAP follows ``tms`` from the first rising tck edge
       after it rises, and ``tms`` must be high while it rises
   * - ``bsr_select``
     - out
     - 1
     - south
     - the chip's boundary register is the selected data register
       (SAMPLE/PRELOAD or EXTEST)
   * - ``bsr_capture``, ``bsr_shift``, ``bsr_update``
     - out
     - 1 each
     - south
     - high in Capture-DR, Shift-DR and Update-DR while ``bsr_select`` is
       high; they change on the falling edge of tck
   * - ``bsr_mode``
     - out
     - 1
     - south
     - EXTEST is the current instruction: the boundary cells drive the pads
   * - ``bsr_tdo``
     - in
     - 1
     - south
     - serial output of the chip's boundary register
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - south
     - scan test: clock gates open, resets from the pins, boundary register
       controls held low
   * - ``scan_in``
     - in
     - 8
     - south
     - scan chain inputs; bit 7 is the tck chain
   * - ``scan_out``
     - out
     - 8
     - south
     - scan chain outputs, low while ``test_mode`` is low

The east edge carries the pins in the sequencer's order, from north to south:
``m_tone_tvalid``, ``m_tone_tlast``, ``m_tone_tuser[2:0]``,
``m_tone_tdata[31:0]``, ``s_cfg_tready``, ``s_cfg_tvalid``, ``s_cfg_tlast`` and
``s_cfg_tdata[31:0]``, each bus from its highest bit down.

Converter input
---------------

The first sample with ``s_adc_tvalid`` high after reset starts the block. From
then on one sample enters every cycle, and a cycle with ``s_adc_tvalid`` low
enters a zero sample and sets the sticky gap flag in STATUS. Samples are dropped
while the datapath is in reset or in BIST.

Tone output
-----------

In every second frame (32 cycles at 32 bins, so every 64 cycles), each tone
that is on gives one word, in order of tone number, on consecutive cycles. A
tone that is off gives nothing. ``m_tone_tlast`` is high with the word of the
highest-numbered tone that is on. With all eight tones on, the output carries
four words a frame on average. The latency from the last sample of a frame to
each of its words is constant and at most 150 cycles; its value is given in
the specification.

Configuration packets
---------------------

A packet is a header word and its payload. Bits 31:28 of the header give the
type. Header bits not named below are reserved and are written as zero.
``s_cfg_tlast`` must be high on the last word and only there.

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Header fields
     - Payload
     - Words
   * - 0
     - null
     - none
     - none
     - 1
   * - 1
     - tap write
     - first branch (5:0), branch count less one (13:8)
     - per branch: taps 1 and 0, then taps 3 and 2 (the lower tap in bits
       15:0)
     - 1 + 2 count
   * - 2
     - tone write
     - tone (2:0), enable (8), bin (21:16)
     - frequency increment, then phase offset
     - 3
   * - 3
     - sine table write
     - first entry (7:0), entry count less one (15:8)
     - per entry: value (15:0), slope (31:16)
     - 1 + count
   * - 4
     - FIR coefficients
     - none
     - coefficients 1 and 0, 3 and 2, 5 and 4, 7 and 6 (the lower index in
       bits 15:0)
     - 5
   * - 5
     - tap bank swap
     - none
     - none
     - 1

Tap writes go to the shadow bank. Branch and entry addresses wrap within the
memory (64 branches, 256 entries); at 32 bins, branches 32 to 63 are written
but never read, and bit 5 of a tone's bin is ignored.

A tap packet is written branch by branch and a sine packet entry by entry,
each as soon as its words have arrived. A tone or coefficient packet is written
whole once its last word has arrived.

**Errors.** Each of these sets the sticky configuration error flag in STATUS:

* An unknown type (6 to 15). The packet is dropped up to and including its
  ``s_cfg_tlast``.
* A short packet, whose ``s_cfg_tlast`` comes early. The items that were
  complete before it are written and the rest is dropped.
* A long packet, with no ``s_cfg_tlast`` on its last word. All its items are
  written, and the words that follow are dropped up to and including the next
  ``s_cfg_tlast``.

The flag is set when the word that shows the error is taken: the header of an
unknown type, the early ``s_cfg_tlast``, or the last word of a long packet.

**After reset.** The parser drops every word up to and including the first one
with ``s_cfg_tlast``, so a packet that a reset cut is never parsed from its
middle. These words set no flag. Send the null packet first after every
reset, and after leaving BIST.

**Flow control.** ``s_cfg_tready`` is low while the datapath is in reset or in
BIST, while a tone-engine write waits for its slot, and from a bank swap until
the filter bank has applied it.

Tones
-----

A tone write sets the tone's enable, bin, frequency increment and phase offset
together, and restarts the tone: its phase accumulator starts from zero and its
FIR history counts as zero from the frame in which the write takes effect. To
turn a tone off, write it with the enable low. The phase accumulator advances
by the increment once a frame.

After reset every tone is off and every memory counts as undefined: load the
taps and swap, then write the sine table, the FIR coefficients and the tones.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register. The capture
value of the instruction register is 0001. The instruction loads at the
falling tck edge in Update-IR, and the falling edge in Test-Logic-Reset loads
IDCODE; ``bsr_select`` and ``bsr_mode`` change at those edges. Codes that the
table doesn't list select BYPASS.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
     - Length
   * - 0000
     - EXTEST
     - the chip's boundary register, through the bsr ports; ``bsr_mode`` high
     - chip's
   * - 0001
     - SAMPLE/PRELOAD
     - the chip's boundary register, through the bsr ports
     - chip's
   * - 0010
     - IDCODE
     - identification, the parameter ``IDCODE_VALUE`` (default 1A4EC001 hex)
     - 32
   * - 1000
     - MBIST_CTRL
     - BIST control
     - 11
   * - 1001
     - MBIST_STATUS
     - BIST status, read only
     - 12
   * - 1010
     - STATUS
     - sticky flags, read only
     - 8
   * - 1111
     - BYPASS
     - bypass, captures 0
     - 1

Data registers shift in at their most significant bit from ``tdi`` and out at
bit 0 to ``tdo``. A read-only register captures its value in Capture-DR and
ignores what is shifted in. MBIST_CTRL captures its current value, loads the
shifted value at the falling tck edge in Update-DR and clears at the falling
edge in Test-Logic-Reset.

The memory bits of MBIST_CTRL and MBIST_STATUS are in this order, from the
lowest: ``hist_ram_0``, ``hist_ram_1``, ``hist_ram_2``, ``hist_ram_3``,
``tap_ram_0``, ``tap_ram_1``, ``bin_ram``, ``state_ram``, ``sine_ram``,
``resamp_ram``.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Meaning
   * - MBIST_CTRL
     - 0
     - run: while high, the block is in BIST and the datapath is held in
       reset; a rise starts one March C- pass over the selected memories
   * - MBIST_CTRL
     - 10:1
     - memory select
   * - MBIST_STATUS
     - 0
     - busy: a pass is running
   * - MBIST_STATUS
     - 1
     - done: the pass has ended (cleared when run falls)
   * - MBIST_STATUS
     - 11:2
     - fail, one bit per memory, sticky until the next pass starts
   * - STATUS
     - 0
     - converter gap seen (sticky)
   * - STATUS
     - 1
     - configuration error seen (sticky)
   * - STATUS
     - 2
     - running: sample 0 has been taken since reset
   * - STATUS
     - 3
     - BIST mode
   * - STATUS
     - 7:4
     - log2 of ``NUM_BINS``

The sticky flags clear on ``rst_n`` and on leaving BIST. The clk-domain bits of
MBIST_STATUS and STATUS reach the TAP through two-flop synchronizers, so a
change shows in a capture at most three tck cycles later.

Memory BIST at the macro pins
-----------------------------

A rise of MBIST_CTRL.run starts one March C- pass. The collars drive the BIST
ports from one broadcast, so every selected macro sees the same sequence in the
same clk cycles. The pins of a cycle are the values that the macro samples at
the rising clk edge that ends it. Cycle 0 is the first cycle with BIST_EN high.
BIST_EN rises at the seventh or eighth rising clk edge after the falling tck
edge in Update-DR that loads MBIST_CTRL with run high, and falls at the sixth
or seventh after the one that loads it with run low. The spread of one edge
comes from the two-flop synchronizer that takes run into clk. MBIST_STATUS busy
falls and done rises at the clk edge that ends cycle 2573, seven cycles after
the last read.

The table gives the pins of a single-port macro. In it, a runs from 0 to 255,
so each row stands for 256 cycles, and the down elements start at address 255.
A_BIST_DIN carries the data bit on every bit. In a read cycle it holds the value
that the read must return, which the macro ignores.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
     - A_BIST_EN
     - A_BIST_MEN
     - A_BIST_WEN
     - A_BIST_REN
     - A_BIST_ADDR
     - A_BIST_DIN
   * - before 0
     - function
     - 0
     - 0
     - 0
     - 0
     - left by the last pass
     - left by the last pass
   * - 0 to 6
     - settle
     - 1
     - 0
     - 0
     - 0
     - 0
     - 0
   * - 7 + a
     - up (w0): write 0
     - 1
     - 1
     - 1
     - 0
     - a
     - 0
   * - 263 + 2a
     - up (r0, w1): read 0
     - 1
     - 1
     - 0
     - 1
     - a
     - 0
   * - 264 + 2a
     - up (r0, w1): write 1
     - 1
     - 1
     - 1
     - 0
     - a
     - 1
   * - 775 + 2a
     - up (r1, w0): read 1
     - 1
     - 1
     - 0
     - 1
     - a
     - 1
   * - 776 + 2a
     - up (r1, w0): write 0
     - 1
     - 1
     - 1
     - 0
     - a
     - 0
   * - 1797 - 2a
     - down (r0, w1): read 0
     - 1
     - 1
     - 0
     - 1
     - a
     - 0
   * - 1798 - 2a
     - down (r0, w1): write 1
     - 1
     - 1
     - 1
     - 0
     - a
     - 1
   * - 2309 - 2a
     - down (r1, w0): read 1
     - 1
     - 1
     - 0
     - 1
     - a
     - 1
   * - 2310 - 2a
     - down (r1, w0): write 0
     - 1
     - 1
     - 1
     - 0
     - a
     - 0
   * - 2311 + a
     - up (r0): read 0
     - 1
     - 1
     - 0
     - 1
     - a
     - 0
   * - 2567 until BIST_EN falls
     - hold
     - 1
     - 0
     - 0
     - 0
     - 255
     - 0
   * - from the fall of BIST_EN
     - function
     - 0
     - 0
     - 0
     - 0
     - 255
     - 0

There are no idle cycles between elements. A_BIST_BM is tied high, so every
write sets all bits. A 64-word macro sees the low six address bits: A_BIST_ADDR
shows a mod 64, and A_BIST_MEN, A_BIST_WEN and A_BIST_REN stay low for a from
64 to 255. Each element of such a macro therefore accesses words 0 to 63 and
then idles for the rest of its cycles (up), or idles first (down), and the
hold shows address 63. A macro outside the select sees the same A_BIST_ADDR
and A_BIST_DIN, with A_BIST_EN and every enable low throughout.

A two-port macro writes through port A and reads through port B, in the same
cycles as the table.

.. list-table::
   :header-rows: 1

   * - Two-port pin
     - Value
   * - A_BIST_EN, B_BIST_EN
     - A_BIST_EN of the table
   * - A_BIST_MEN
     - A_BIST_WEN of the table
   * - B_BIST_MEN
     - A_BIST_REN of the table
   * - A_BIST_ADDR, B_BIST_ADDR
     - A_BIST_ADDR of the table
   * - A_BIST_DIN
     - A_BIST_DIN of the table
   * - A_BIST_WEN, B_BIST_REN, A_BIST_BM
     - tied high
   * - A_BIST_REN, B_BIST_WEN, B_BIST_DIN, B_BIST_BM
     - tied low

A pass cut by ``rst_n`` or ``trst_n`` stops where it stands, and BIST_EN falls
at a clock edge.

When requests meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Tap writes and a bank swap
     - Writes accepted before the swap land in the bank that the swap makes
       active. ``s_cfg_tready`` stays low until the swap is applied, so writes
       after it land in the new shadow bank.
   * - A swap before sample 0 after reset
     - Applied at once; ``s_cfg_tready`` rises again without any sample.
   * - A tone write and the tone's slot
     - The write takes effect at a frame boundary given by the specification's
       K\ :sub:`tone` rule. A frame uses the old or the new values, never a
       mix.
   * - A sine table or coefficient write and running tones
     - Same frame rule: every read of one frame sees the same table and
       coefficients.
   * - Two writes to one tone before the same boundary
     - The later one wins.
   * - BIST and traffic
     - While MBIST_CTRL.run is high the datapath is held in reset. Words in
       flight are lost, samples are dropped, the parser is reset and drops up
       to the next ``s_cfg_tlast`` after BIST.
   * - ``rst_n`` during BIST
     - The test stops. BIST_EN falls at a clock edge. MBIST_STATUS shows
       neither busy nor done until run falls and rises again.
   * - ``rst_n`` in mid-packet
     - The rest of the packet is dropped up to its ``s_cfg_tlast``.
   * - ``trst_n`` during BIST
     - run is cleared, the test stops and the datapath restarts as after
       ``rst_n``.
   * - ``test_mode`` high
     - The bsr controls are held low, whatever the TAP's state.
