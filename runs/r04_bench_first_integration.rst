Bench on the first integrated RTL
=================================

The first run of the testbench on the integrated RTL failed 10 of its 12
runs, and every tone word was missing or wrong.

::

    BENCH FAIL workload: 0 of 168 tone words seen
    BENCH FAIL STATUS 56 after the workload, expected 54

The configuration error flag was set on an error-free case. A waveform of the
parser showed the word count of the first tap packet loaded from the word
after the header: the bench changed ``s_cfg_tdata`` at the clock edge, and
Verilator's timing mode let part of the design's flops see the new value at
that edge. The bench now drives every input of the block through a 1 ps
delay, so no simulator can order it before the edge's flops.

Two more misses were in the bench's BIST run. It expected a pass to start
when ``rst_n`` was released with run still high, which the interface
document rules out (run must fall and rise again), and it left the
converter sending samples while BIST held the datapath, so the block started
before the next case. Both were changed to follow the interface document.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Bench runs passing
     - 2 of 12
     - 12 of 12
   * - ``bench_tone_words_per_frame``
     - 0
     - 4.000
   * - ``bench_latency_cycles``
     - none
     - 70

With the bench passing, the mutant check ran: PASS, 2 of 2 items in 117 s,
with seven survivors. One (a ``scan_out`` bit held low) now has a test in the
tap run. The other six are listed in the test plan.
