Designed clock trunk
====================

The placement of runs r06 to r08 was taken through the clock tree again in
the flow variant ``trunk``, with the designed trunk of ``flow/clock_trunk.tcl``,
then routed (no router violations) and finished to GDS at commit 2581746.
Only timing was signed off on it (``signoff run --only
corners,parasitics,slack,clocks -D variant=trunk``); the other checks were
not run on this database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r08, stock tree
     - This run, trunk
   * - Clock latency (slow corner)
     - 3.52 ns
     - 2.12 ns
   * - Clock skew
     - 1.18 ns
     - 0.50 ns
   * - Clock-pin slew
     - 110 ps
     - 58 ps
   * - Port skew
     - 0.536 ns at 3 registers, fails
     - passes
   * - Setup, func and mbist, slow
     - -0.333 ns, 7 endpoints
     - -0.931 ns, 8 endpoints
   * - Hold, worst corner
     - -0.080 ns at fast, 33 endpoints
     - -0.046 ns at fast, 1 endpoint

The clocks check passes in every mode and corner. Setup is worse: the eight
misses run from the tone engine's schedule counters to the ``sine_ram``
address pins (``u_tone.u_schedule.prestart_count[0]`` to ``A_ADDR[0]``),
because the trunk now clocks the east macros earlier than the stock tree
did, which the repair after the tree did not see on the placement's
estimates. The one hold miss is a collar's BIST address into
``hist_ram_0``. ``scripts/check_trunk.tcl`` finds 108 trunk buffers and 24
taps, every trunk net on the double width and spacing rule, and fails on one
18.7 um Metal3 wire of the tap net ``clk_tap_gated_1_channel_4`` away from
its pins.

Next: retime the sine address path (one more register, or the macro's tap
moved later), repair hold at the collar, keep the tap nets on Metal4 and
Metal5, and run the whole sign-off on this variant.
