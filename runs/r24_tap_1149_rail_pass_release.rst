TAP timing at IEEE 1149.1, STATUS in reset, and the rail pass: release 1.3
==========================================================================

Run r24 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit
b4f5912 with an empty build folder and the lock beside it, at 8 threads, in
one call: synthesis to GDS, the repair, the whole sign-off, the views and
every own check. Commit b4f5912 is the RTL change of release 1.3 (the TAP's
instruction and MBIST_CTRL load at the falling tck edges of Update-IR and
Update-DR, ``trst_n`` resets the TAP directly, STATUS bit 3 reads zero in
reset) with its bench checks.

Its sign-off ended ``SIGNOFF PASS chnl: 29 passed; not applicable: frozen,
rebuilt, levels, faults, record``, at +0.189 ns setup (slow) and +0.042 ns
hold (fast), 119.50 mW. Two own checks failed::

    Error: view_liberty.tcl, 150 trst_n has two hold arcs
    rail_check: FAIL: 1 of 14005 spans are over the limit

``trst_n`` now meets the TAP's rising- and falling-edge registers, so the
model has setup and hold arcs at both edges of tck; commit 324f740 measures
each input at every edge it is checked against. The rail check's stretch::

    Net      y um           Span x um Stacks um Cells  Span mA Worst mA Limit mA  Ratio  Largest cells (uA)
    VSS   1001.70     1590.50-1648.24    57.74e    23   0.1557   0.1557   0.1540  1.011  clkbuf_5_0__f_clk_tap_gated_2_channel_4_regs 46.3, clkbuf_5_16__f_clk_tap_gated_2_channel_4_regs 44.8, ...

runs from the rail's end at a macro to its one via stack, 57.74 um on, and
two clock buffers of one gated tree stood on it. Commits b7e2bd1 and 71356bc
add the rail pass to ``make eco`` (specification, Post-route repair). On the
same build, with commit 71356bc, the new steps of ``make eco`` were run:
sign-off's power of the repaired block (287 s), the rail check's list (one
cell, ``clkbuf_5_0__f_clk_tap_gated_2_channel_4_regs``), and the second
repair from the repaired block. A first try with commit b7e2bd1's move let
the legalizer put the buffer back on its own site, and sign-off on that
result read the same stretch at 1.012; a second try stopped with a
placement check error (DPL-0033) and is not in the commits. The third, with
commit 71356bc, moved the buffer to (1600.32, 994.14) um with four cells
moved aside, routed 24 nets again in one round and took 1009 s. Then, on
that block, ``signoff run signoff/chnl.toml -j 8 -D variant=base_eco
--record``, the views and every own check, and, side by side,
``signoff run signoff/chnl.toml --release -j 6 -D variant=base_eco --out
build/signoff_release``.

The last sign-off ended::

    PASS  drc          3 of 3 items passed
    SIGNOFF PASS chnl: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and the release run::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS chnl: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check passed::

    check_views.tcl: 128 ports agree at slow_1p08V_125C
    check_views.tcl: 128 ports agree at fast_1p32V_m40C
    em_check: PASS, worst ratio 0.974
    rail_check: PASS, worst ratio 0.720
    Largest clock pin slew 0.134 ns at clk_trunk_south_buf/A
    SCAN SHIFT PASS
    XCHECK PASS
    bist_netlist_sim: PASS
    ok: trunk from clk: 279 buffers, 51 taps, 39 clock gates, 319 nets, 10 antenna diodes
    check_trunk.tcl: all checks passed
    check_port_buffers.tcl: every port's buffer within 40.0 um of its pin
    check_floorplan.tcl: all checks passed

Changes against run r23
-----------------------

TAP and BIST status (commit b4f5912)
   The instruction and MBIST_CTRL load at the falling tck edge in Update-IR
   and Update-DR and reset at the falling edge in Test-Logic-Reset;
   ``bsr_select`` and ``bsr_mode`` take the value loaded there. ``trst_n``
   resets the TAP without the two-flop synchronizer. ``chnl_mbist`` gives
   STATUS bit 3 from a flop that is low in reset and until the run
   synchronizer holds a value sampled after it. The tck chain now holds 85
   scan flops, 21 of them on the falling edge (run r23: 87 and 6).

Bench (commits b4f5912 and a4b1365)
   Checks for each case inside the existing twelve runs, and the clk edge at
   which ``s_cfg_tready`` rises after ``rst_n`` (doc/test_plan.rst). With
   the new bench the previous RTL fails the ``tap``, ``reset_sweep``,
   ``both_resets`` and ``trst`` runs.

Views (commit 324f740) and the rail pass (commits b7e2bd1, 71356bc)
   As above.

Before detailed routing
-----------------------

With the flow's constraints at the slow corner:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run r23
     - Run r24
   * - tree stage, after its repair
     - +0.018 ns setup, +0.053 ns hold, 203 hold buffers
     - +0.030 ns setup, +0.050 ns hold, 200 hold buffers
   * - global route, after its repair (aim +0.15 ns)
     - +0.151 ns, no overflow
     - -0.230 ns (two endpoints under the margin, ``u_pfb.part_low_im[39]``
       the worst), no overflow
   * - detailed route
     - 0 violations
     - 0 violations
   * - trunk route
     - no net off Metal4/Metal5 after the first pass
     - no net off Metal4/Metal5 after the first pass

The global-route estimate is further from sign-off than in run r23: the
same endpoint reads -0.239 ns on the global-route database and +0.262 ns at
sign-off, and the 100 worst endpoints read 0.387 ns worse at global route
on average (runs/r24_setup_correlation.rst). Detailed routing started with
timing short of its aim at global route; the repair after routing met its
targets in its first round.

Repair
------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup, slow
     - Hold, fast
   * - routed block, before the repair
     - +0.144 ns
     - -0.006 ns (2 endpoints; 2 pins over their slew limit, 7 over
       their capacitance limit at slow)
   * - first repair, round 1
     - +0.189 ns
     - +0.042 ns
   * - sign-off on the first repair
     - +0.189 ns
     - +0.042 ns
   * - rail pass (commit 71356bc), round 1
     - +0.179 ns
     - +0.043 ns
   * - sign-off on the rail pass
     - +0.179 ns
     - +0.043 ns

The rail pass cost 10 ps of setup at slow, and its round still met the
repair's targets (at least +0.16 ns setup at slow, +0.02 ns hold).

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Run r23
     - Run r24
   * - Power, peak window
     - 119.43 mW
     - 119.51 mW (clock tree 16.88, flops 42.32, macros 37.59, other
       logic 22.72)
   * - Power, whole workload run
     - 40.62 mW
     - 41.03 mW (clock tree 10.86, flops 20.46, macros 4.78, other
       logic 4.93)
   * - IR drop, VDD / VSS
     - 1.19% / 1.23%
     - 1.18% / 1.23%
   * - em_check, worst item
     - 0.979
     - 0.974 (a Metal5 strap beside ``hist_ram_0``); every pad's worst
       item at most 0.822
   * - rail_check
     - 0.630
     - 0.720 (1.011 after the first repair)
   * - check_views, worst at slow / fast
     - 37 / 8 ps
     - 14 / 3 ps (``bsr_mode``)
   * - Clock pin slew, slow
     - 0.141 ns
     - 0.134 ns
   * - Trunk: buffers, taps, gate copies, nets
     - 313, 53, 40, 354
     - 279, 51, 39, 319
   * - Mutants, all / control
     - 90.0% / 95.0%, survivors 19, 26, 31, 91
     - 90.0% / 95.0%, survivors 19, 26, 31, 91

The whole-run power is the same split (``scripts/power_split.py``) on a
sign-off power run without the window, with its own ``--out``, made from a
scratch copy of the configuration that was not kept.

The em_check tool row was tried again on run r24's currents: 116 Metal1
items over the limit (93 on VDD, 23 on VSS), every one on a chain whose
currents do not balance at its end, so the Metal1 rails stay with the rail
check.
