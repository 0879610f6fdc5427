Release 1.3 from a clean clone in one call
==========================================

Run r25 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit
1d3d61f with an empty build folder and the lock beside it, at 8 threads, in
one call: synthesis to GDS, the repair with its rail pass, the whole
sign-off, the hand-off views and every own check. It started at 14:47 and
ended at 17:04 (2 h 17 min). Commit 1d3d61f holds the RTL of commit b4f5912,
the views fix of commit 324f740 and the rail pass of commits b7e2bd1 and
71356bc; run r24 had built commit b4f5912 and run the later steps on that
build.

The repair and its rail pass::

    before slow: setup 0.144, hold 0.159, violators setup 0, hold 0, slew 2, cap 7, fanout 11
    before fast: setup 2.223, hold -0.006, violators setup 0, hold 2, slew 0, cap 0, fanout 11
    after slow: setup 0.189, hold 0.177, violators setup 0, hold 0, slew 0, cap 0, fanout 0
    after fast: setup 2.222, hold 0.042, violators setup 0, hold 0, slew 0, cap 0, fanout 0
    Rail moves: 1 cells
    after slow: setup 0.179, hold 0.177, violators setup 0, hold 0, slew 0, cap 0, fanout 0
    after fast: setup 2.222, hold 0.043, violators setup 0, hold 0, slew 0, cap 0, fanout 0

The rail check's list after the first repair held one cell,
``clkbuf_5_0__f_clk_tap_gated_2_channel_4_regs`` (46.3 uA) on the VSS rail at
y 1001.70 um, and the second repair moved it one row down to y 994.14 um.

Sign-off ended::

    PASS  drc          3 of 3 items passed, 1793 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS chnl: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and every own check passed::

    check_views.tcl: 128 ports agree at slow_1p08V_125C
    check_views.tcl: 128 ports agree at fast_1p32V_m40C
    em_check: PASS, worst ratio 0.974
    rail_check: PASS, worst ratio 0.720
    Largest clock pin slew 0.134 ns at clk_trunk_south_buf/A
    Largest clock pin slew 0.061 ns at clk_trunk_south_buf/A
    SCAN SHIFT PASS
    XCHECK PASS
    bist_netlist_sim: PASS
    ok: trunk from clk: 279 buffers, 51 taps, 39 clock gates, 319 nets, 10 antenna diodes
    check_trunk.tcl: all checks passed
    check_port_buffers.tcl: every port's buffer within 40.0 um of its pin
    check_floorplan.tcl: all checks passed

The make call ended without an error. Then, on the same build,
``signoff run signoff/chnl.toml --release -j 6 -D variant=base_eco --out
build/signoff_release`` ended::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS chnl: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record that ``--record`` renewed, runs/signoff.csv, came out unchanged
against run r24's.

The final layout is run r24's: the final DEF of run r25 has the same
sha256 (bac2d4db5125) as that of run r24 after its rail pass, and the flow's
logs differ only in run times and folder names. The figures below are
therefore those of run r24, read again from run r25's reports.

Before detailed routing
-----------------------

With the flow's constraints at the slow corner:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run r25
   * - tree stage, after its repair
     - +0.030 ns setup, +0.050 ns hold, 200 hold buffers
   * - global route, after its repair (aim +0.15 ns)
     - -0.230 ns (two endpoints under the margin, ``u_pfb.part_low_im[39]``
       the worst), no overflow
   * - detailed route
     - 0 violations
   * - trunk route
     - no net off Metal4/Metal5, no violations

Detailed routing started with timing short of its aim at global route;
``make setup-correlation`` reads the saved global-route database at
-0.239 ns, and the 100 worst endpoints read 0.387 ns worse there than at
sign-off on average (runs/r25_setup_correlation.rst).

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Run r25
   * - Setup, slow
     - +0.179 ns (func and mbist; shift +2.211 ns)
   * - Hold
     - +0.043 ns at fast, +0.177 ns at slow
   * - Power, peak window
     - 119.51 mW (clock tree 16.88, flops 42.32, macros 37.59, other
       logic 22.72)
   * - Power, whole workload run
     - 41.03 mW (clock tree 10.86, flops 20.46, macros 4.78, other
       logic 4.93)
   * - IR drop, VDD / VSS
     - 1.18% / 1.23%
   * - em_check, worst item
     - 0.974 (a Metal5 strap beside ``hist_ram_0``); every pad's worst
       item at most 0.822
   * - rail_check
     - 0.720 (1.011 after the first repair)
   * - check_views, worst at slow / fast
     - 14 / 3 ps (hold at ``bsr_mode``)
   * - Clock pin slew, slow / fast
     - 0.134 / 0.061 ns
   * - Trunk: buffers, taps, gate copies, nets
     - 279, 51, 39, 319
   * - Bench, coverage
     - 16 of 16, lines 99.7%, branches 97.1%
   * - Mutants, all / control
     - 90.0% / 95.0%, survivors 19, 26, 31, 91

The whole-run power is the same split (``scripts/power_split.py``) on a
sign-off power run without the window, ``signoff run --only power -j 4 -D
variant=base_eco --out build/signoff_whole`` on a scratch copy of the
configuration without its ``from_ns`` and ``to_ns`` lines, which was not
kept: ``figures: power_mw=41.032``.

The generated tables of the integration guide and the specification
(``make integration-figures RUN=r25``, ``make activity-table RUN=r25``) and
runs/r25_setup_correlation.rst were made in the same clone after the run.

The em_check tool row was tried again on run r25's currents: 116 Metal1
items over the limit (93 on VDD, 23 on VSS), every one on a chain whose
currents do not balance at its end, so the Metal1 rails stay with the rail
check.
