Akebia-CHNL test plan
=====================

The block is verified at its ports by one self-checking testbench, ``chnl_tb``
(``tb/chnl_tb.sv``). It holds ``chnl_top`` once as ``dut`` with its default
parameters (``NUM_BINS`` = 32), plays the cases that the reference model writes
into ``tests/cases/`` and compares every tone word with the model. It never
looks inside the design. The SRAM macros are simulated by the PDK's
functional cores behind the testbench's own macro models
(``tb/chnl_sram_models.sv``), which sign-off uses as the macros' models. A
macro model can hold one stuck cell, which the testbench places through the
package ``chnl_sram_faults`` (``tb/chnl_sram_faults.sv``), and it reports the
pins of its BIST port to the testbench through the package
``chnl_bist_march`` (``tb/chnl_bist_march.sv``).

Every run is selected by a plusarg and ends with ``BENCH PASS``, or with
``BENCH FAIL`` and the reason of each miss. A run stops after five misses.

How a case is played
--------------------

The testbench acts as the readout sequencer on ``s_cfg`` and as the converter
on ``s_adc``. It drives its inputs just after the rising edge of clk and reads
the outputs at the next rising edge. Cycle numbers are counted in rising clk
edges, and cycle 0 of a case is the edge at which sample 0 is on
``s_adc_tdata``.

#. After a reset the first configuration word of the case is offered in the
   first clk cycle after ``rst_n`` rises. A case begins with the null packet
   (``cfg_errors`` begins with a cut packet instead), which the block drops as
   the first packet after reset. A converter sample is offered in that cycle
   alone. The reset synchronizer still holds the logic at that edge, so the
   block must drop the sample, and must not take the word either.
#. Every word with a negative send cycle is then sent in file order, as fast as
   ``s_cfg_tready`` allows.
#. The converter stays idle for four frames after the last of these words is
   taken. ``s_cfg_tready`` must then be high, so a swap sent before sample 0
   has completed without any sample.
#. Sample 0 is presented, and from then on one line of ``NAME.adc.hex`` every
   cycle. Past the end of the file the converter sends zeros with
   ``s_adc_tvalid`` high, so the case's own gaps are the only ones.
#. The remaining words are offered from their send cycle on, each after the
   previous one has been taken. A timed word that is not taken exactly in its
   send cycle is a miss.
#. The case ends once every listed word has been seen and a quiet stretch after
   the list has passed without a word.

After every release of ``rst_n`` with MBIST_CTRL.run low (as the bench's TAP
model has it loaded), ``s_cfg_tready`` must be low at the first eight rising
clk edges and high at the ninth (specification, Resets).

TVALID stays high with its word until the word is taken, through a reset or a
BIST pass too. When a reset or BIST cuts a case, the testbench finishes the cut
packet up to its TLAST after the release and then starts the next case, whose
first packet is the null packet.

Output checks
-------------

These checks apply to every tone word in every run.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Data, ``m_tone_tuser``, ``m_tone_tlast``
     - equal to the next word of ``NAME.out.hex``, in order
   * - Frame
     - the listed frame is odd
   * - Order
     - the words of a frame arrive on consecutive cycles
   * - Latency
     - the k-th word of every frame has the same latency in a run, across
       every reset and BIST pass of the run, between 1 and 150 cycles
   * - Before sample 0
     - no word after a reset until sample 0 of the next case
   * - After the list
     - no word until the first cycle in which a word of the first odd frame
       beyond the list could appear
   * - Reset and BIST
     - ``m_tone_tvalid`` and ``s_cfg_tready`` low at every edge while ``rst_n``
       is low, 0.2 ns after it falls, at the first edge after it rises (the
       reset synchronizer still holds the logic then) and while a BIST pass
       holds the datapath
   * - Scan
     - ``scan_out`` low at every edge while ``test_mode`` is low

The latency of a word is the cycle in which it is presented less the cycle of
the last sample of its frame (frame x N + N - 1). The model gives the frame
of every word.

TAP checks
----------

tck runs at 20 MHz with its first rising edge at 13.37 ns, so it never lines up
with clk; the ``reset_sweep`` run also runs it at 150 ns for a while. The
testbench drives ``tms`` and ``tdi`` on the falling edge and reads ``tdo`` on
the rising edge. It keeps its own copy of the TAP controller and of the
current instruction, which takes the value shifted in (or the captured 0001)
in Update-IR and IDCODE in Test-Logic-Reset, as IEEE 1149.1 loads it at the
falling edge in those states. It checks at every rising tck edge that:

* ``tdo`` is low outside Shift-IR and Shift-DR,
* ``bsr_select`` is high for EXTEST and SAMPLE/PRELOAD and ``bsr_mode`` for
  EXTEST alone, in every state, Update-IR and Test-Logic-Reset included,
* ``bsr_capture``, ``bsr_shift`` and ``bsr_update`` are high exactly in
  Capture-DR, Shift-DR and Update-DR with the boundary register selected,
* every ``bsr_*`` output is low while ``test_mode`` is high,
* every instruction scan captures 0001.

``tdo`` and the three strobes may change only at a falling tck edge, except
when ``trst_n`` or ``test_mode`` changes. A model of the chip's boundary
register, 13 cells long, captures the pattern 1B5A (hex) at a rising tck edge
with ``bsr_capture``, shifts from ``tdi`` with ``bsr_shift``, loads its update
stage with ``bsr_update`` and drives ``bsr_tdo``.

STATUS is read at the end of every run that plays a case. The expected value is
log2 ``NUM_BINS`` in bits 7:4, running in bit 2, and in bits 1:0 the error and
gap flags that the last case must set. The testbench finds these by parsing the
case's packets as the interface document defines them and by looking for lines
with ``s_adc_tvalid`` low.

Runs
----

Each run is one simulation of 44 to 433 µs (``rst`` is the longest), which
Verilator runs in under a second. Runs marked with a seed draw their cut
points, reset phases and stuck cells from ``+seed``, with an
internal generator so that the draw does not depend on the simulator. Every run
has a watchdog of 1 ms of simulated time for ``bist``, ``rst`` and
``reset_sweep`` and 0.5 ms for the others, and every wait inside a run has its
own limit. A BIST pass takes about 20 µs in the RTL, and a pass that is not
done after 200 µs is a miss.

.. list-table::
   :header-rows: 1

   * - Plusargs
     - Cases
     - What the run does
   * - ``+test=workload``
     - ``workload``
     - The sustained workload: full-scale noise, all eight tones on, tap
       reloads with swaps running. Prints ``FIGURE tone_words_per_frame``
       (words in the largest even number of whole frames, over those frames)
       and ``FIGURE latency_cycles`` (the largest latency of any word). This is
       the power workload. It also prints the bounds of the peak window as
       ``FIGURE peak_from_ns`` and ``FIGURE peak_to_ns`` and checks that a tap
       reload falls inside it (see Peak window).
   * - ``+test=swap_phase``
     - ``swap_phase``
     - A bank swap at each of the 32 cycles of the frame, each followed at once
       by tap writes for the new shadow bank, with timed swaps.
   * - ``+test=cfg_errors``
     - ``cfg_errors``
     - Unknown types, short and long packets, early and late TLAST, address
       wrap and converter gaps. STATUS must then show both sticky flags.
   * - ``+test=tone_onoff``
     - ``tone_onoff``
     - Sine table and coefficient loads with no tone on, tones turned on and
       off at the K\ :sub:`tone` boundary, the last tone off in mid-output and
       on again, and TLAST on the highest tone that is on with only tones 0 to
       3.
   * - ``+test=early_cfg``
     - ``early_cfg``
     - The whole configuration, swap included, long before sample 0.
   * - ``+test=overload``
     - ``overload``, ``fft_carry``
     - Extreme taps, samples, sine table and coefficients, so that every
       saturation in the datapath is reached. Then ``rst_n`` and
       ``fft_carry``, a frame that sets one carry of the first twiddle
       multiplier's partial products, passed straight to the tone words.
   * - ``+test=rst +seed=N``
     - ``reset_a``, ``reset_b``, ``workload``
     - ``rst_n`` alone for 4 clk cycles at a random point of ``reset_a``, then
       ``reset_b``. Then ``rst_n`` again in the middle of a tap packet of the
       workload, with TVALID and the word held through the reset, the rest of
       the packet sent after it, and ``reset_b`` again. Then ``rst_n`` while
       the swap in ``reset_b``'s configuration is on its way to the filter
       bank, once in each cycle from the handshake to D\ :sub:`swap` cycles
       after it, each time followed by the whole of ``reset_b``. The latency
       after each reset must equal the one before. STATUS after each
       ``reset_b`` and after the last of these resets.
   * - ``+test=trst +seed=N``
     - ``reset_a``
     - ``trst_n`` alone for 2 tck cycles at a random point in mid-traffic,
       then an IDCODE read at once. The tone output must go on unchanged.
       Then three times ``trst_n`` for 3 tck cycles with ``tms`` high,
       released 3, 11 and 19.5 ns after a rising tck edge, and from the next
       falling edge ``tms`` 0, 1, 0, 0 and 32 bits shifted: each must read
       IDCODE, so the TAP follows ``tms`` from the first rising edge after
       the release.
   * - ``+test=both_resets +seed=N``
     - ``reset_a``, ``reset_b``
     - ``rst_n`` (4 clk cycles) and ``trst_n`` (2 tck cycles) asserted in the
       same instant at a random point, then a configuration word in the first
       clk cycle and an IDCODE read from the first tck cycle after each
       release, and ``reset_b`` compared. Then STATUS read while ``rst_n``
       is held, with run low and with run high, and after ten releases of
       ``rst_n`` half a clk cycle apart before the tck edge at which the
       STATUS synchronizer takes what Capture-DR captures: bits 3:0 must
       read zero every time.
   * - ``+test=bist +seed=N``
     - ``reset_a``, ``reset_b``
     - MBIST_CTRL run with all ten memories, entered at a random point in
       mid-stream. Outputs and TREADY must stop, STATUS bit 3 must be high and
       MBIST_STATUS must end with done and no fail. After run falls the
       datapath must restart as after ``rst_n`` (``reset_b`` compared). A second
       pass is cut by ``rst_n`` and must show neither busy nor done for 1.5
       times a full pass. A third pass is started while ``rst_n`` is held and
       must wait for the release, then end clean. Two passes with stuck cells
       follow (see BIST fault passes). ``reset_b`` is compared once more after
       them. The four passes that end are followed cycle by cycle at every
       macro's BIST pins (see BIST pin check).
   * - ``+test=tap``
     - none
     - Every instruction code 0000 to 1111: the capture value and length of the
       selected register (BYPASS 1 bit, IDCODE 1A4EC001 hex, the boundary
       register 13 bits through ``bsr_tdo``). SAMPLE/PRELOAD and EXTEST loads
       of the update stage, ``test_mode`` raised in EXTEST, MBIST_CTRL write
       and read-back, STATUS and MBIST_STATUS unchanged by writes, and
       Test-Logic-Reset by TMS. Before these, ``bsr_select`` and ``bsr_mode``
       are read 1 ns after the falling edge in Update-IR for the captured
       0001 (``tms`` 1, 1, 0, 1, 1, 0 from Run-Test/Idle), EXTEST, IDCODE
       over EXTEST and SAMPLE/PRELOAD over EXTEST, and after five ``tms``
       highs in EXTEST, at the first falling edge in Test-Logic-Reset.
   * - ``+test=reset_sweep``
     - none
     - ``rst_n`` asserted 0 to 5 clk cycles after the update of MBIST_CTRL that
       starts a pass, so that it meets every cycle of the start's crossing into
       clk. The pass must either end clean or show nothing until run falls.
       Then ``trst_n`` 0 to 3 tck cycles after the start: MBIST_STATUS and
       STATUS bit 3 must read zero, and TREADY must come back. Then, with tck
       at 20 MHz and again at 150 ns, MBIST_CTRL is loaded with run high
       and all memories while ``rst_n`` is low from 3 clk cycles before the
       falling edge in Update-DR to one after it, at four phases a quarter
       of a clk cycle apart. For 1,000 clk cycles after each, MBIST_STATUS
       must read neither busy nor done, TREADY must stay low and STATUS must
       show BIST mode; TREADY must return when run falls. A pass raised
       after that must end clean.

Peak window
-----------

The requirements define the peak workload as full-scale noise at the input,
all tones on and a tap reload running. In the ``workload`` run this holds
from the clk edge at which the last tone that is on gives its first word after
sample 0 until the edge of the last word of the case. The tones that are on
are those that the case's tone writes before sample 0 turn on (all eight).
The run prints both edges in ns of simulation time (``$realtime``). It fails
if the window starts before every one of those tones has given a word, or if
no bank swap is taken on ``s_cfg`` inside the window after a tap write word
that is also taken inside it. The testbench counts the words from its own view
of the handshakes, parsing the case's packets as the block does: the payload
words of a tap write packet (type 1) and the swap header (type 5).

.. list-table::
   :header-rows: 1

   * - Bound
     - Figure
     - Edge
     - Cycle after sample 0
     - Time at 7.272 ns
   * - Start
     - ``peak_from_ns``
     - first word of tone 7, frame 1
     - 133
     - 39272.436 ns
   * - End
     - ``peak_to_ns``
     - word of tone 7, frame 41
     - 1413
     - 48580.596 ns

Sample 0 is at clk cycle 5267 of the run. The window holds the swaps of all six
reloads, timed at cycles 219, 412, 615, 816, 986 and 1215 after sample 0, and
348 of the 384 tap write words. The first reload starts at cycle 96, before the
window. To see the check fail, add ``+peak_probe=early``, which starts the
window one frame sooner, or ``+peak_probe=short``, which ends it one cycle
before its first swap. Neither is one of the testbench's runs.

BIST fault passes
-----------------

The ``bist`` run ends with two passes in which some macro models hold a stuck
cell. Each faulty memory gets one cell, with the word, the bit and the stuck
value drawn from ``+seed``. The model writes the stuck value back into the cell
after every clock edge, so every read of the cell returns it, while a read that
writes the same cycle (write-through) returns the written data as the kit's
core does. The first set of memories is drawn from ``+seed`` and holds at least
one memory and leaves out at least one. The lowest memory of that set is the
one left out of the second pass's select.

.. list-table::
   :header-rows: 1

   * - Pass
     - Memories with a stuck cell
     - MBIST_CTRL select
     - Fail bits that MBIST_STATUS must show at done
   * - 4
     - the drawn set
     - all ten
     - the drawn set
   * - 5
     - the other memories and the lowest memory of the drawn set
     - all but that lowest memory
     - the other memories

So every memory fails once with its own fail bit and passes clean in the other
pass, and a faulty memory outside the select must not show. Each pass starts
from run low and ends with run high, and the faults are removed when it is
done. At ``+seed=4`` the drawn set is ``hist_ram_0``, ``hist_ram_1``,
``hist_ram_2``, ``tap_ram_0``, ``tap_ram_1``, ``bin_ram`` and ``state_ram``.
Sign-off's gatesim check runs the same models under the synthesized and the
final netlist, so both passes run there too (they pass on the netlists of run
r10).

BIST pin check
--------------

In the ``bist`` run, the four passes that run to their end (the first, the one
run again after the reset and both fault passes) are followed at the BIST port
of every macro. Each macro model samples its BIST pins at the falling clk edge,
and at the next rising edge the testbench compares them with the package
``chnl_bist_march``, a model of the sequence in the interface document (Memory
BIST at the macro pins). The model gives every pin of every memory for every
cycle of the pass from the memory's depth, width and port count.

The check starts at the falling tck edge in Update-DR that loads MBIST_CTRL
with run high. Until a BIST_EN pin rises, every BIST_EN and enable pin must
stay low. The first cycle in which any macro shows BIST_EN high is cycle 0 for
all ten, and it must come at the edge that the interface document gives. From then on every pin of every
macro, selected or not, must equal the model in every cycle: the settle cycles,
the address gaps of the 64-word macros and the hold included. Each macro must
also have had a clock edge in every cycle. BIST_EN may fall only from the hold
on, in every selected macro in the same cycle and at the edge that the
interface document gives after run is lowered, and the pins are compared for
two more cycles.

The check prints a line as each March element ends and one for the whole
pass. It stops at the first mismatch of a pass with a ``BENCH FAIL`` line that
names the memory, the cycle of the pass with its place in the March, and the
expected and seen pins. A pass in which BIST_EN never rises or never falls is a
miss too.

How to run
----------

Build once with Verilator from the repository root and start each run from
there, because the case files are read from ``tests/cases/``. The fault
package comes first, then the macro models with the PDK's functional SRAM
cores, and the PDK's standard cell models (for the clock gate cell). The
sequence package follows the fault package::

    M=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
    S=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
    verilator --binary --timing -Wno-fatal --top-module chnl_tb -Mdir build/bench \
      +define+FUNCTIONAL tb/chnl_sram_faults.sv tb/chnl_bist_march.sv tb/chnl_sram_models.sv \
      $M/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
      $M/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
      $S/sg13g2_udp.v $S/sg13g2_stdcell.v rtl/*.sv tb/chnl_tb.sv
    build/bench/Vchnl_tb +test=rst +seed=2 +period_ns=7.272

Without ``+period_ns`` the clock period is 7.272 ns, and without ``+seed`` the
seed is 1.

Coverage of the specification and the interface
-----------------------------------------------

.. list-table::
   :header-rows: 1

   * - Rule
     - Runs
   * - Filter bank, FFT, bin buffer, NCO, mix and FIR arithmetic, with every
       rounding and saturation
     - every case run, compared word by word with the model; ``overload`` for
       the saturations, and its ``fft_carry`` case for a carry of the twiddle
       multiplier's adder tree
   * - Tap writes only to the shadow bank, swap behind the writes, swap at a
       frame boundary after D\ :sub:`swap`
     - ``swap_phase``, ``workload``
   * - A swap before sample 0 is applied at once and TREADY returns
     - every case run (check before sample 0), ``early_cfg``
   * - Tone, sine and coefficient writes take effect by the K\ :sub:`tone`
       rule, never mixed within a frame
     - ``tone_onoff``, ``workload``, ``cfg_errors``
   * - Output order, TLAST on the highest tone that is on, no word for a tone
       that is off, output in odd frames only
     - every case run, ``tone_onoff``
   * - Constant latency of at most 150 cycles, the same after every reset
     - every case run, ``rst``, ``both_resets``, ``bist``
   * - Packet errors and the sticky configuration error flag
     - ``cfg_errors``, STATUS in every case run
   * - Converter gaps and the sticky gap flag
     - ``cfg_errors``, STATUS in every case run
   * - After reset the parser drops up to the first TLAST
     - every case run, ``cfg_errors``, ``rst``, ``bist``
   * - ``rst_n`` at 4 clk cycles: outputs and TREADY low, memories reloaded,
       samples dropped, an access in the first cycle after it
     - ``rst``, ``both_resets``
   * - ``rst_n`` in mid-packet: the rest of the packet is dropped
     - ``rst``
   * - ``trst_n`` at 2 tck cycles: datapath undisturbed without BIST, an access
       right after
     - ``trst``, ``both_resets``
   * - ``trst_n`` during BIST: run cleared, datapath restarts
     - ``reset_sweep``
   * - BIST entry and exit in mid-stream, STATUS bit 3, MBIST_STATUS busy,
       done and fail
     - ``bist``
   * - A faulty memory sets its own fail bit, a clean one none, and only the
       memories of the select count
     - ``bist`` (passes 4 and 5)
   * - The March sequence at every macro's BIST pins, cycle by cycle, with
       the settle and hold cycles and the BIST_EN edges
     - ``bist`` (BIST pin check)
   * - ``rst_n`` during BIST, and a BIST start during ``rst_n``
     - ``bist``, ``reset_sweep``
   * - Every TAP instruction, register lengths and capture values, read-only
       registers, IR capture 0001, ``tdo`` low outside shift
     - ``tap``, TAP checks in every run
   * - Boundary register controls, SAMPLE/PRELOAD and EXTEST through
       ``bsr_tdo``
     - ``tap``
   * - ``test_mode`` holds every ``bsr_*`` output low
     - ``tap``
   * - ``scan_out`` low while ``test_mode`` is low
     - every run

Design review
-------------

These items of the Akebia-CHNL design review name a testbench run.

.. list-table::
   :header-rows: 1

   * - Item
     - Fault
     - Runs
   * - 1
     - A bank swap overtakes the last tap write
     - ``swap_phase``, ``workload``
   * - 2
     - The tone clock gate blocks its own start and freezes work in flight
     - ``tone_onoff``
   * - 4
     - Memory contents from before a reset or BIST reach the outputs
     - ``rst``, ``both_resets``, ``bist``
   * - 6
     - The tone memories run out of cycles
     - ``workload``, ``tone_onoff`` (table writes while tones run); the wrapper
       assertions in every run
   * - 7
     - BIST entry and exit break the BIST_EN rule
     - ``bist`` with its BIST pin check, ``reset_sweep``; the wrapper
       assertions in every run
   * - 8
     - The TAP was not IEEE 1149.1 compliant
     - ``tap``
   * - 11
     - The latency at 64 bins was understated
     - ``workload`` (``FIGURE latency_cycles``, at 32 bins only)
   * - 12
     - The latency of frames that yield an output
     - every case run, ``rst``, ``both_resets``, ``bist``
   * - 13
     - A swap before sample 0 waits for a frame boundary that never comes
     - every case run, ``early_cfg``
   * - 14
     - No TLAST with tone 7 off
     - ``tone_onoff``, ``rst`` (``reset_b`` has tones 0 to 3 on)
   * - 15
     - Scan can drive the boundary register controls
     - ``tap``
   * - 16
     - The rest of a packet cut by ``rst_n`` is taken as a header
     - ``rst``, ``bist``

Items 3, 5, 9 and 10 concern the floorplan, the power grid, the scan chains and
the cell count. The flow and sign-off check them, not this testbench.

What the testbench does not check
---------------------------------

* ``NUM_BINS`` = 64. The testbench can't override the parameter, so the
  ``workload64`` case is not played.
* Memory faults other than one stuck cell a memory. Coupling, address
  decoder and transition faults are not modelled. A stuck data bit on a
  macro's output is not used either, because it also shows in a
  write-through read and so can't tell a collar that writes on every read
  from a correct one. ``scripts/bist_netlist_sim.sh`` runs BIST through the
  TAP on a netlist with a stuck cell in one memory and requires that memory's
  fail bit (passed on the synthesized netlist and on netlists after the clock
  tree).
* The scan chains beyond their ends, and ``test_mode`` with a running
  datapath. The tap run shifts three patterns from every ``scan_in`` to its
  ``scan_out`` with ``test_mode`` and ``scan_en`` high, long enough to fill a
  netlist's chains, and ``scan_out`` is checked low whenever ``test_mode`` is
  low. The scan shift simulation of the final netlist checks each chain bit
  by bit.
* The clock gate of the tone engine, D\ :sub:`swap` and K\ :sub:`tone` are seen
  only through the tone words that the model predicts with the constants of
  the RTL.
* The per-cycle memory access limits, and the BIST_EN rule outside the passes
  that the BIST pin check follows. The memory wrappers assert them, and a
  failed assertion fails the run.
* The BIST pins in a pass cut by ``rst_n`` or ``trst_n`` (the second pass of
  ``bist`` and every pass of ``reset_sweep``), and the functional pins of the
  macros during BIST.
* Converter samples offered in the later cycles of the reset synchronizer.
  The testbench checks the first cycle after the release and the edge at
  which ``s_cfg_tready`` rises, not the edge of the first sample.
* ``trst_n`` during the return of the BIST status from clk to tck.
  ``reset_sweep`` steps the resets only through the start's crossing.
* The gap flag and the error flag only as a whole: STATUS is read at the end
  of a case, not after each error.

Proofs
------

Three properties are proved rather than simulated, because the testbench can't
see them at the ports and sign-off's bench rules keep assertions that look
inside the design out of the testbench.

.. list-table::
   :header-rows: 1

   * - Proof
     - Property
     - Why
   * - ``scripts/tone_gate_proof.sby`` (``make gate-proof``, in CI), with the
       bound property ``tb/chnl_tone_gate_props.sv``
     - Whenever ``bist_mode`` of a tone memory is high, ``datapath_rst_n`` is
       low or ``test_mode`` is high
     - The tone schedule opens the clock gate for ``bist_mode``. Held in reset,
       the schedule's drain count is at its reset value and opens the gate by
       itself, and ``test_mode`` forces the gate open, so the ``bist_mode``
       term never changes the gated clock.
   * - ``scripts/swap_reset_proof.sby`` (``make swap-proof``, in CI), with the
       bound properties ``tb/chnl_swap_reset_props.sv``
     - With ``test_mode`` low, a copy of the first swap stage of the tap
       pipeline that has no reset, on a gate that also opens for its own flag,
       equals the real stage whenever the parser is out of reset
     - The copy is the stage without its reset. Its flag holds the parser's
       item clock gate open, and the first edge in reset loads it from the
       word action, which the reset has cleared. The synchronizers release
       the datapath reset at least two clk edges after ``rst_n`` rises or the
       BIST hold falls, so the flag is clear before the parser leaves reset.
   * - ``scripts/lane_frame_proof.sby`` (``make lane-frame-proof``, in CI),
       with the bound property ``tb/chnl_lane_frame_props.sv``
     - A copy of ``lane_frame`` in the tone schedule that has no reset and
       starts from any value gives every enabled history read the same
       address as the register
     - The register is loaded before any history read is enabled again after
       a reset, so its reset changes nothing that the block reads (mutant 31).
   * - ``scripts/stream_gate_proof.sby`` (``make stream-gate-proof``, in CI),
       with the bound property ``tb/chnl_stream_gate_props.sv``
     - With ``test_mode`` low, the enable at ``u_stream_gate`` is low from the
       datapath reset until the first converter sample after it is taken
     - The gate is meant to open with ``running`` in the cycle after sample 0
       (Akebia-CHNL specification, Filter bank), so the stream clock must not
       toggle before it. The property finds sample 0 from ``s_adc_tvalid`` and
       ``datapath_rst_n`` rather than from ``running``, and it reads the
       enable at the gate instance, so a wrong connection to the gate shows.

The proof runs on ``chnl_top`` with every unit but the BIST controller and the
reset synchronizers as a black box, whose outputs are then free inputs, from
``rst_n`` asserted in the first cycle (abc pdr, under a second). The BIST
controller runs behind its own clock gate, so the proof reads a behavioural
model of sg13g2_slgcp_1 (``scripts/clock_gate_model.sv``, a latch and an AND)
and runs with one step per clock edge (``multiclock on``). The same property
without the ``test_mode`` term fails at step 11, and without the
``datapath_rst_n`` term at step 15, after the gated controller has raised
``bist_mode``, as they must.

The swap proof runs on ``chnl_top`` with every unit but the configuration
parser and the reset synchronizers as a black box, the BIST controller
included, so the BIST hold is a free input. It starts from ``rst_n`` asserted
in the first cycle and holds ``test_mode`` low (abc pdr, under a second). The
parser's own handshake assertions are removed from the proof, because the
black boxes' free outputs break them. It reads the same gate model and runs with
one step per clock edge. Without the ``test_mode`` assumption it fails at step
16, because in test mode the synchronizers pass ``rst_n`` straight through and
a reset that spans no clock edge leaves the flag set. With the copy's gate
opened by the parser's own terms alone it fails at step 9. So the reset of the
flag matters only in test mode.

The stream gate proof runs on ``chnl_top`` with every unit but the converter
input and the reset synchronizers as a black box, the BIST controller
included, so the BIST hold is a free input. It starts from ``rst_n`` asserted
in the first cycle, holds ``test_mode`` low and reads the same gate model, with
one step per clock edge (abc pdr, under a second). The property reaches the
enable through a hierarchical reference from ``chnl_top`` into
``u_stream_gate``. Run on a copy of the RTL whose ``u_stream_gate`` enable is
tied to 1 (mutant 26), the same script fails at step 0, because the gate is
open while the datapath is still in reset.

Mutants
-------

``signoff run --only mutants`` draws 50 mutants from the RTL and passes when
the runs catch 26 of 30 over all modules and 14 of 20 in control logic. The
draw of run r10 passed at 93.3% over all modules and 80% in control logic,
with six survivors. The runs and checks added since answer them as follows.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Answer
     - Now
   * - 14
     - Bit 5 of ``a & b`` stuck at 0 in the first 3:2 level of stage 1's
       imaginary twiddle tree (rows 9 and 10), so one carry is lost
     - ``overload``: the ``fft_carry`` case sets that carry in a bin that
       reaches a tone word
     - caught
   * - 92
     - The BIST write strobe of ``hist_ram_2``'s collar stuck at 1, so every
       read is also a write of the expected data
     - ``bist`` passes 4 and 5: the write-through read returns the written
       data and hides the stuck cell, so the fail bit is missing
     - caught
   * - 96
     - ``ops_ready`` of ``hist_ram_0``'s collar never set, so the collar
       issues nothing
     - ``bist`` passes 4 and 5: the stuck cell is never read
     - caught
   * - 105
     - The clear of ``expect_valid`` in ``tap_ram_0``'s collar held, so the
       collar compares nothing
     - ``bist`` passes 4 and 5: the stuck cell is read but not compared
     - caught
   * - 19
     - The tone schedule's ``bist_mode`` input stuck at 0
     - Redundant: ``make gate-proof`` proves that the datapath reset or
       ``test_mode`` opens the gate whenever the term would (see Proofs)
     - survives, proved redundant
   * - 101
     - ``op_valid_in`` of ``tap_ram_0``'s collar stuck at 1
     - ``bist``: the extra writes of 0 to word 0 leave every read as it is,
       but the BIST pin check sees ``A_BIST_MEN`` and ``A_BIST_WEN`` of
       ``tap_ram_0`` high in cycle 2 of the first pass, a settle cycle
     - caught

The draw after these runs passed at 96.7% over all modules (29 of 30) and 100%
in control logic (20 of 20), with 19 left. One earlier survivor, a
``scan_out`` bit held low by a stuck ``test_mode`` term, led to the scan path
check in the tap run.

The clock gates added for power change the draw. On the RTL with the five
gates, ``signoff run --only mutants`` passes at 93.3% over all modules (28 of
30) and 95% in control logic (19 of 20). Two survivors came with the gates.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Answer
     - Now
   * - 91
     - The reset of the first stage of ``u_cfg.tap_pipe_swap`` removed
     - Redundant in functional mode: ``make swap-proof`` proves that the
       stage is clear before the parser leaves reset (see Proofs). The resets
       of the ``rst`` run during a swap therefore can't show it, and a swap
       flag that did outlast the reset would still leave every case as it is,
       because writes always go to the shadow bank and each case loads its
       taps before its first swap.
     - survives, proved redundant
   * - 26
     - The enable of ``u_stream_gate`` (``running``) stuck at 1
     - No run fails on it. The gate is then always open, as the clock was
       before the gate, and only the power and the filter bank and FFT
       registers that no valid sample carries change. ``make
       stream-gate-proof`` states the gate's intent instead, that with
       ``test_mode`` low the enable stays low until sample 0 is taken (see
       Proofs). On a copy of the RTL with the enable tied to 1 the proof fails
       at step 0. Sign-off judges its mutants by bench runs alone, so it still
       counts 26 as a survivor.
     - survives, caught by ``make stream-gate-proof``

In release 1.4's run r27 the draw passes at 93.3% over all modules (28 of
30) and 95% in control logic (19 of 20), with survivors 19, 26 and 91. The
draw is not the same in every run: in run r27 a mutant that sticks bit 0 of
``u_mbist.state`` at 1 (caught) stands among the first 30 where runs r25
and r26 had the one below, which then falls out of the draw. In release
1.3's run r25 the draw passed at 90.0% (27 of 30) and 95% (19 of 20), with
survivors 19, 26, 31 and 91. Mutant 31 of that draw removes the reset of ``u_tone.u_schedule.lane_frame``
(``rtl/chnl_tone_schedule.sv``). The register feeds only the history read
address, and it is loaded with ``frame + 1`` at the arm slot ahead of every
odd frame, before any history read can be enabled again after a reset,
because ``lane_run``, ``recent_mask``, ``lane_on`` and ``lane_age`` are all
reset. The ``rst`` run resets the block while ``lane_frame`` holds 1, 3, 5
or 7, and a bench copy with the mutant gave the same history reads and tone
words cycle by cycle in all twelve runs, so no check at the ports can catch
it. ``make lane-frame-proof`` (``scripts/lane_frame_proof.sby``, with the
bound property ``tb/chnl_lane_frame_props.sv``, in CI) proves it instead: a
copy of the register without a reset, starting from any value, gives every
enabled history read the same address as the register itself, with every
input of the schedule free (abc pdr, under a second). Without the read
enable in the property, the proof fails at step 0. Sign-off's own
equivalence attempt on mutant 31 stops at its time limit, so it still counts
as a survivor.

Mutant 24 sticks the synchronous clear of the first stage of
``u_datapath_reset`` at 0, which releases the datapath one clk edge early
after every reset and BIST. The check of the edge at which ``s_cfg_tready``
rises after ``rst_n`` (How a case is played) kills it in the ``early_cfg``
run.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Answer
     - Now
   * - 31
     - The reset of ``u_tone.u_schedule.lane_frame`` removed
     - Redundant: ``make lane-frame-proof`` proves every enabled history read
       address equal to that of a copy without the reset
     - survives, proved redundant
