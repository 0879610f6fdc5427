Akebia-CHNL design review
=========================

The plan was read against the requirements by reviewers who had no part in it.
Each finding below comes with the case that fails, its severity, the fix that
the plan now carries (or the reason for none) and the test or run that covers
it. A second reading of the plan added the cases from 13 on. Bench runs are
named by their plusargs (see the test plan).

.. list-table::
   :header-rows: 1
   :widths: 4 30 10 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A bank swap sent right after the last tap write reaches the filter
       bank before that write, so the write lands in the bank just made active
       (two accesses of a single-port macro) or in the new shadow bank.
     - serious
     - The swap travels behind the tap writes in one register pipeline, and
       ``s_cfg_tready`` stays low from the swap until the filter bank has
       applied it.
     - ``+test=swap_phase`` (a swap at every frame phase, followed at once by
       tap writes, compared with the model); the wrapper assertion against two
       requests a cycle
   * - 2
     - The tone clock gate is closed while no tone is on, so sine table and
       coefficient writes never complete and the configuration port stalls;
       turning the last tone off freezes its word in the pipeline.
     - serious
     - The gate opens for tones that are on, for words in the pipeline, for a
       waiting tone-engine write and in BIST. Tone enables and counters are on
       the free clock, and the output phase is the free frame counter's LSB.
     - ``+test=tone_onoff``
   * - 3
     - With macros stacked upright no route crosses a macro row north to
       south, since Metal4 is blocked and Metal5 runs east to west.
     - serious
     - Every macro is turned a quarter turn, so every crossing runs east to
       west on Metal5 and the central region holds no macro.
     - congestion map at the first global route; the floorplan check (macro
       orientation and pin sides)
   * - 4
     - After a reset or BIST, stale history columns and FIR history reach the
       first outputs, and the bank select returns to a bank of unknown
       contents.
     - serious
     - Column-valid flops, a per-tone FIR fill rule, every tone off after
       reset, and memories counted as undefined after ``rst_n``, ``trst_n``
       during BIST, and BIST.
     - ``+test=rst``, ``+test=bist`` and gate simulation from random memory
       contents, compared with the model
   * - 5
     - TopMetal1 bars along both edges short VDD to VSS where the straps of
       one rail cross the bar of the other.
     - serious
     - No bars. Each tap is a TopMetal2 pad on its own rail's TopMetal1
       straps.
     - sign-off routing and LVS shorts; the floorplan check counts the
       TopMetal2 pads
   * - 6
     - At 16 bins the single-port tone memories need more accesses than a
       16-cycle frame has.
     - serious
     - ``NUM_BINS`` is 32 or 64, and the specification gives each memory's
       accesses per frame with the free slots.
     - wrapper assertions against two requests a cycle, in every run; a table
       write while tones run (``+test=tone_onoff``)
   * - 7
     - BIST entry and exit break the macro rule that no access may be made in
       the cycle before and after a BIST_EN edge, and an asynchronous reset
       drops BIST_EN in mid-cycle.
     - moderate
     - Each collar holds MEN and BIST_MEN low around the edge, and BIST_EN is
       registered and cleared synchronously.
     - wrapper assertion of the rule; ``+test=bist`` enters and leaves BIST in
       mid-stream and asserts ``rst_n`` during a test
   * - 8
     - The TAP lacked the mandatory SAMPLE/PRELOAD and EXTEST instructions and
       any way to reach a boundary register.
     - moderate
     - The instruction register decodes both, and the bsr ports export the
       chip boundary register's controls and take its serial output.
     - ``+test=tap`` (every instruction code, BYPASS length, IDCODE, SAMPLE
       through ``bsr_tdo``)
   * - 9
     - Rising and falling edge flops of tck in one chain split it, which a
       one-clock-one-edge stitcher turns into a ninth chain.
     - moderate
     - The tck chain takes its falling-edge flops first, stitched by the
       project's own script.
     - the scan shift simulation through every chain
       (``scripts/scan_shift_sim.sh``), passed on netlists after the clock
       tree; the routed netlist does not exist yet
   * - 10
     - The cell estimate lay below its own floors for the multipliers.
     - moderate
     - Recounted to about 28,000 cells at 32 bins.
     - the cell count at the first synthesis, which set ``NUM_BINS``
   * - 11
     - The two-port macros' read time and the latency at 64 bins were
       understated.
     - moderate
     - Corrected to about 5.6 ns with the derate and about 111 cycles.
     - placed timing of the ``bin_ram`` and ``resamp_ram`` read paths at the
       slow corner; the bench's latency figure
   * - 12
     - With decimation by two, an even frame reaches an output only through
       the next frame, so its latency is a frame longer.
     - moderate
     - The latency is counted for output frames.
     - the bench's latency figure over every tone across resets
   * - 13
     - A swap sent before the first converter sample waits for a frame
       boundary that never comes, so ``s_cfg_tready`` stays low and the
       sequencer never starts the converter.
     - serious
     - Before sample 0 a swap is applied as soon as it reaches the filter
       bank.
     - ``+test=early_cfg`` and every case, which configure completely before
       sample 0
   * - 14
     - With tone 7 off, ``m_tone_tlast`` was never asserted, and a disabled
       tone's output was left open.
     - moderate
     - A tone that is off gives no word, the set of tones on is sampled once
       per frame, and ``m_tone_tlast`` marks the highest tone on.
     - ``+test=tone_onoff`` with tones 0 to 3 on
   * - 15
     - Scan shifting through the TAP's flops can decode EXTEST and drive
       ``bsr_mode`` and the other controls, so the chip's boundary cells take
       over its pads during scan.
     - serious
     - The bsr controls are held low while ``test_mode`` is high.
     - ``+test=tap`` (EXTEST, then ``test_mode`` high); the scan shift
       simulation checks the controls low through every shift
   * - 16
     - After ``rst_n`` in mid-packet the sequencer goes on with the rest of
       the packet, which the cleared parser takes as a header.
     - serious
     - After reset the parser drops every word up to and including the first
       ``s_cfg_tlast``, and the sequencer sends the one-word null packet before
       its reload.
     - ``+test=rst`` (reset in mid-packet, the rest of the packet sent after
       release)
