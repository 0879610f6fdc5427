Rows at the supply taps, held port buffers, and the clean release run
======================================================================

Run r23 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit
6fdf5dd with an empty build folder and the lock beside it: synthesis to GDS,
the repair, the whole sign-off, the views and every own check, at 8 threads,
in one call. It took about two hours. Run r23 is release 1.2's run.

Run r23's sign-off ended::

    PASS  electrical   28 of 28 items passed, 171 s
    PASS  ir           2 of 2 items passed, 673 s
    PASS  drc          3 of 3 items passed, 1490 s
    SIGNOFF PASS chnl: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Then ``signoff run signoff/chnl.toml --release -j 6 -D variant=base_eco
--out build/signoff_release`` on the same build ended::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS chnl: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check passed, so ``make signoff`` ended without a failure::

    check_views.tcl: 128 ports agree at slow_1p08V_125C
    check_views.tcl: 128 ports agree at fast_1p32V_m40C
    em_check: PASS, worst ratio 0.979
    rail_check: PASS, worst ratio 0.630
    Largest clock pin slew 0.141 ns at u_cfg.tone_wr_data[35]$_DFFE_PN0P_/CLK
    SCAN SHIFT PASS
    XCHECK PASS
    bist_netlist_sim: PASS
    ok: trunk from clk: 313 buffers, 53 taps, 40 clock gates, 354 nets, 11 antenna diodes
    check_trunk.tcl: all checks passed
    check_port_buffers.tcl: every port's buffer within 40.0 um of its pin
    check_floorplan.tcl: all checks passed

Run r22 (commit a4ab759, the tap rows and the views fix without the held
port buffers) ran the same way as a pilot. Its sign-off failed one pin's
capacitance, which its repair had left::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pfb.hist_ram_3.u_macro/A_DOUT[45] 69.38 fF (at most 64)
    SIGNOFF FAIL chnl (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults

repair_design had buffered the net by its placement estimate in the first
round, and the routed wire to the buffer came out longer. The first round
met setup, hold and slew, so the repair stopped. Commit 6fdf5dd adds the
capacitance check to the rounds' stop condition and mends such a driver (a
buffer at a macro's pin, two sizes up for a cell). The repair stage alone was
run again on a copy of run r22's routed block with that commit::

    Round 1: 0 pins over their slew limit, 1 over their capacitance limit at slow
    Round 2: setup 0.204 ns at slow, hold 0.044 ns, clock pin slew 0.134 ns at clkbuf_4_3__f_clk_tap_channel_5's loads
    Round 2: 0 pins over their slew limit, 0 over their capacitance limit at slow

In that trial repair_design mended the pin in round 2 on the extracted
wires, so the new buffer at a macro's pin was not used. insert_buffer at
that pin was tried alone in a scratch session on run r22's database, and
the buffer took the pin's net as intended. A release run started at commit
019bce1, before that fix, was stopped in detailed routing.

Changes against run r21
-----------------------

Rows at the supply taps (commit a4ab759)
   Within 45 um of each tap outside the macros, each Metal5 row of the 50 um
   edge band grows 1.02 um toward its own net's rail, and two rows of one net
   that share a rail become one plate (specification, Floorplan sizes, with
   the trials on run r21's re-gridded database). ``make em-check`` reports
   each pad's current and its worst Metal5 and TopVia1 item.

Views (commit 3933f32)
   ``flow/port_slews.tcl`` gives the model each port net's wire delay beyond
   the lumped driver and the block's slew at each load. On run r21's
   database ``make check-views`` then read ``bsr_mode`` and ``bsr_shift``
   38 and 39 ps apart (51 ps before). tck's arcs had carried 13 ps of latency
   from the 660 um port net; the other 38 ps come from
   ``write_timing_model``'s single table per output arc, taken from the
   latest path (doc/integration.rst).

Port buffers (commit a510d78)
   Each buffer takes the free legal site nearest its pin and stays FIRM and
   dont_touch through the tree stage (specification, Floorplan sizes).

Mutant 31 (commit 2fd3fc4)
   ``make lane-frame-proof`` proves the reset of ``lane_frame`` redundant.
   The bench is unchanged: no check at the ports can catch the mutant
   (doc/test_plan.rst).

Repair (commit 6fdf5dd)
   Pins over their capacitance limit, as above.

Before detailed routing
-----------------------

With the flow's constraints at the slow corner:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run r20 (flow stages of r21)
     - Run r23
   * - tree stage, after its repair
     - +0.005 ns setup, +0.051 ns hold, 221 hold buffers
     - +0.018 ns setup, +0.053 ns hold, 203 hold buffers
   * - global route, after its repair (aim +0.15 ns)
     - +0.104 ns, no overflow
     - +0.151 ns, no overflow
   * - detailed route
     - 0 violations
     - 0 violations
   * - trunk route
     - three passes, three nets left off Metal4/Metal5
     - no net off Metal4/Metal5 after the first pass

Results
-------

Each item of the last release's misses, run r21 against run r23:

.. list-table::
   :header-rows: 1

   * - Item
     - Run r21
     - Run r23
   * - em_check, worst item
     - 1.134, 3 items over (Metal5 beside the north middle VSS pad)
     - 0.979, none over (a Metal5 strap beside ``hist_ram_0``)
   * - check_trunk
     - three nets off Metal4 and Metal5
     - pass
   * - check_port_buffers
     - four ports over 40 um, tck at 659.7 um
     - pass, worst 35.2 um (a hold delay cell), tck at 11.0 um
   * - check_views, worst at slow
     - 51 ps (``bsr_mode``, ``bsr_shift``)
     - 37 ps (``bsr_shift``)
   * - Mutant 31
     - survivor without an answer
     - survivor, proved redundant by ``make lane-frame-proof``

Each pad, from ``make em-check`` (current through its TopVia2 cuts at 1.25
times the peak window's power, and the worst item within 200 um):

.. list-table::
   :header-rows: 1

   * - Pad
     - Current, r21 / r23
     - Worst Metal5, r21 / r23
     - Worst TopVia1, r21 / r23
   * - VDD south, x 533.94 um
     - 37.29 / 37.50 mA
     - 0.965 / 0.817
     - 0.194 / 0.275
   * - VSS south, x 497.94 um
     - 36.58 / 36.66 mA
     - 0.925 / 0.789
     - 0.235 / 0.442
   * - VDD south, x 1578.42 um
     - 34.74 / 34.92 mA
     - 0.813 / 0.685
     - 0.187 / 0.269
   * - VSS south, x 1608.24 um
     - 33.99 / 34.09 mA
     - 0.888 / 0.739
     - 0.176 / 0.292
   * - VDD north, x 348.24 um (over the west group)
     - 12.35 / 11.98 mA
     - 0.317 / 0.308
     - 0.026 / 0.025
   * - VSS north, x 368.24 um (over the west group)
     - 12.13 / 11.85 mA
     - 0.426 / 0.416
     - 0.026 / 0.025
   * - VDD north, x 1068.24 um
     - 31.69 / 31.69 mA
     - 0.900 / 0.738
     - 0.052 / 0.160
   * - VSS north, x 1048.24 um
     - 33.18 / 33.27 mA
     - 1.134 / 0.825
     - 0.054 / 0.054
   * - VDD north, x 1767.54 um (over the east group)
     - 8.56 / 8.32 mA
     - 0.022 / 0.021
     - 0.028 / 0.038
   * - VSS north, x 1803.54 um (over the east group)
     - 8.74 / 8.54 mA
     - 0.035 / 0.036
     - 0.059 / 0.064

The TopVia1 items rise beside the plates, which take more of a pad's current
into their rows, and stay below 0.45. Drop is 1.19% on VDD and 1.23% on VSS
(run r21: 1.21% and 1.25%), and the rail check reads 0.630 (run r21: 0.518;
run r22, with the same grid: 0.523). The halved Metal5 pitch stays, because
the regular pitch with the tap rows failed em_check on run r21's database
(specification, Floorplan sizes). The em_check tool row was tried again on
run r23's currents: 98 Metal1 items over the limit, all on chains whose
currents do not balance at their ends.

The trunk, by check_trunk and a sum of the trunk nets' wire by layer
(Metal2 and Metal3 include the pin access):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r21
     - Run r23
   * - Buffers, taps, gate copies, nets
     - 313, 53, 40, 354
     - 313, 53, 40, 354
   * - Metal2 / Metal3 wire
     - 1105.2 / 643.0 um
     - 1052.6 / 504.4 um
   * - Metal4 / Metal5 wire
     - 11008.4 / 8395.3 um
     - 11297.9 / 8167.8 um
   * - Nets off Metal4 and Metal5 away from their pins
     - 3
     - 0

``make trunk-tracks`` on run r21's database showed the cause of its strays:
at channel 4's tap row the gcells had 0 of 17 Metal5 tracks free for the
trunk's rule, held by a VDD strap (6 tracks), rail via stacks (up to 9) and
four signal nets routed before the trunk, and at channel 5's gate copy 0 of
15 Metal4 tracks, held by eleven signal nets. In run r23 the first trunk
pass left no stray, while run r22, with the same grid and the old port
buffer placement, left one net after three passes. The flow still routes
the trunk after the signal nets, so a stray can return with another
placement.

Power over the peak window (``make power-split RUN=r23``) and over the whole
workload run (the same split on a sign-off power run without the window,
with its own ``--out``):

.. list-table::
   :header-rows: 1

   * - Part
     - Peak window
     - Whole run
   * - Clock tree (trunk, taps, leaves, gates)
     - 16.62 mW (1.08, 0.39, 14.89, 0.17)
     - 10.44 mW (0.98, 0.23, 9.00, 0.13)
   * - SRAM macros
     - 37.59 mW
     - 4.78 mW
   * - Flops
     - 42.30 mW
     - 20.44 mW
   * - Other logic
     - 22.92 mW
     - 4.97 mW
   * - Total
     - 119.43 mW
     - 40.62 mW

.. list-table::
   :header-rows: 1

   * - Unit
     - Peak window
     - Whole run
   * - ``u_pfb``
     - 44.00 mW
     - 7.94 mW
   * - ``u_tone``
     - 27.35 mW
     - 13.36 mW
   * - ``u_fft``
     - 22.21 mW
     - 5.42 mW
   * - ``u_binbuf``
     - 6.64 mW
     - 2.02 mW
   * - ``u_cfg``
     - 1.73 mW
     - 0.81 mW
   * - ``u_adc_in``, ``u_out``, ``u_tap``, ``u_mbist``, collars, top
     - 0.90 mW
     - 0.65 mW
   * - Clock tree
     - 16.62 mW
     - 10.44 mW

The activity table (``make activity-table RUN=r23``) finds 27 groups above
break-even, 3,050 flops, for an estimated 4.55 mW against 0.45 mW of gates,
so about 115.3 mW is reachable by gating. The aim of at most 53 mW is not
met.

Margins:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r21
     - Run r23
   * - Setup, func and mbist / shift, slow
     - +0.206 / +1.825 ns
     - +0.205 / +1.936 ns
   * - Hold, fast / slow
     - +0.044 / +0.180 ns
     - +0.052 / +0.168 ns
   * - Clock pin slew, slow / fast
     - 0.139 / 0.059 ns
     - 0.141 / 0.060 ns
   * - clk latency at the port registers, skew, port skew
     - 2.92 ns, 0.39 ns, 0.21 ns
     - 2.90 ns, 0.43 ns, 0.22 ns
   * - Latency, words a frame
     - 70, 4.0
     - 70, 4.0
   * - Mutants, all / control
     - 90.0% / 95.0%
     - 90.0% / 95.0% (survivors 19, 26, 31, 91)
   * - Global route: the flow's repair; setup-correlation's worst; mean gap
     - +0.104 ns; +0.104 ns; +0.342 ns
     - +0.151 ns; +0.106 ns; +0.448 ns
   * - Placed cells, cell area
     - 61,058, 926,449 um2
     - 61,047, 926,190 um2

What failed or went unchecked
-----------------------------

* The power aim of 53 mW is not met at the peak (119.43 mW).
* The criterion of +0.15 ns at global route is met by the flow's repair log
  but not by ``make setup-correlation`` on the saved database (+0.106 ns);
  why the two differ was not looked into.
* The trunk route's cause (signal nets routed first) stays in the flow; the
  pass in run r23 is not shown to hold for another placement. A pass that
  clears the blocking signal nets was tried on run r21's routed block and
  did not converge in three router iterations (1,163 violations left).
* The repair's buffer at a macro pin over its capacitance limit was tried
  only in a scratch session.
* The register activity table names the clone as ``6fdf5dd-dirty``,
  because the recording sign-off call rewrites runs/signoff.csv in the clone
  before the table is made.

