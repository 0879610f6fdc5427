Antenna diodes at the memories
==============================

Run r26 builds the antenna diodes at the memories and the strict antenna
check (specification, Antennas at the memories). It ran in the working
tree's build folder, stage by stage at 8 threads, on an empty build folder:
``make cts``, ``make route``, ``make eco`` (which runs the finish stage,
the repair and its rail pass), then ``signoff run signoff/chnl.toml -j 8
-D variant=base_eco --record``, ``make antenna-check`` and the own checks.
It is not one ``make signoff`` call on a clean clone.

The flow's files of the run are those of commit 0e60272, with two
differences in what ran, neither of which changes a database: the global
route stage ran with an earlier draft of ``flow/macro_diodes.tcl`` whose
``add`` took no distance argument (the stage's call uses the default, 12
um, in both) and which printed one line fewer after legalization; and
commit 0e60272 changes only a comment. Two earlier tries of ``make eco``
on the same routed block were stopped and are not part of the run: one in
which ``repair_antennas`` looped five times with nothing to repair, and one
in which the diode top-up and ``repair_design`` alternated and left 17
memory pins without a diode (commit a5fe668).

The diodes
----------

At the end of the global route stage::

    Macro diodes: 2691 added at memory inputs, 544 at gates that memories drive, 25 pins already served
    Macro diodes: 316 pins left without a diode within 12.0 um after legalization

The 316 pins have their diode 12 to 28 um away, most of them in front of the
two-port memory (``u_tone.resamp_ram``), whose pins stand densest. Global
route's own antenna repair inserted 92 diodes, and the repair after
detailed routing 63 and then 1.

The repair and its rail pass (``make eco``)::

    before slow: setup 0.168, hold 0.131, violators setup 0, hold 0, slew 1, cap 7, fanout 90
    before fast: setup 2.239, hold 0.020, violators setup 0, hold 0, slew 0, cap 0, fanout 90
    Macro diodes: 22 added at memory inputs, 80 at gates that memories drive, 3158 pins already served
    Macro diodes: 34 buffers split the nets over 8 loads; clock nets over it left alone: 0
    Round 1: 0 pins over their slew limit, 0 over their capacitance limit, 1 over their fanout limit at slow
    Macro diodes: 8 added at memory inputs, 6 at gates that memories drive, 3246 pins already served
    Round 2 meets the targets
    after slow: setup 0.196, hold 0.187, violators setup 0, hold 0, slew 0, cap 0, fanout 0
    after fast: setup 2.240, hold 0.049, violators setup 0, hold 0, slew 0, cap 0, fanout 0
    Rail move: clkbuf_5_0__f_clk_tap_gated_2_channel_4_regs (45.1 uA) one row down, to (1600.32, 994.14) um, 6 cells to move aside
    Macro diodes: 0 added at memory inputs, 1 at gates that memories drive, 3259 pins already served
    after slow: setup 0.202, hold 0.187, violators setup 0, hold 0, slew 0, cap 0, fanout 0
    after fast: setup 2.240, hold 0.049, violators setup 0, hold 0, slew 0, cap 0, fanout 0

The 90 fanout misses before the repair are the diodes' (a net into eight
memory pins has sixteen loads with them). The final layout holds 3,515
``sg13g2_antennanp`` cells, 3,352 of them at the memories, and 34 buffers
that split the memory nets.

Strict antenna check
--------------------

``make antenna-check`` on the routed block before the repair (variant
``base``, 14 min 42 s) and on the final block after the repair and its rail
pass (variant ``base_eco``) flagged no gate inside a memory and no gate that
a memory drives. On both it flagged the same two gates, a little over the
limit of 200::

    gate at (1672.750, 853.135) um in clkbuf_0_clk_tap_gated_4_channel_4 (sg13g2_buf_2): worst 200.6 (Ant.b_Metal4, limit 200), first over on Metal4, 4 rules
    gate at (1672.750, 851.510) um in clkbuf_0_clk_tap_gated_4_channel_4 (sg13g2_buf_2): worst 200.6 (Ant.b_Metal4, limit 200), first over on Metal4, 4 rules
    gate at (832.815, 171.060) um in u_pfb.sum_re[2]$_DFF_PN0_ (sg13g2_sdfrbpq_1): worst 200.3 (Ant.b_Metal3, limit 200), first over on Metal3, 5 rules
    gate at (832.555, 172.660) um in u_pfb.sum_re[2]$_DFF_PN0_ (sg13g2_sdfrbpq_1): worst 200.3 (Ant.b_Metal3, limit 200), first over on Metal3, 5 rules
    FAIL: 4 gate shapes over their antenna limit

The check on the final block took 16 min 27 s at two threads. The two
gates are the input of the clock buffer on ``clk_tap_gated_4_channel_4``
and the D input of ``u_pfb.sum_re[2]`` (net ``_027018_``). Neither net
touches a memory. ``check_antennas`` puts their cumulative ratios at 199.91
on Metal4 and 199.32 on Metal3, under the limit, so neither the flow's
antenna repair nor the repair's (asked for a margin of 10%) gave them a
diode; a scratch session on the routed block with ``repair_antennas
-ratio_margin 10 -diode_only`` found no violation either. They stay a miss
of the check (README, What is open).

Sign-off
--------

``signoff run signoff/chnl.toml -j 8 -D variant=base_eco --record`` on the
final block ended::

    PASS  antenna      1 of 1 items passed, 236 s
    PASS  slack        63 of 63 items passed, 512 s
    PASS  routing      6 of 6 items passed, 552 s
    PASS  lvs          12 of 12 items passed, 908 s
    PASS  ir           2 of 2 items passed, 1275 s
    PASS  drc          3 of 3 items passed, 1868 s
    SIGNOFF PASS chnl: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It renewed runs/signoff.csv: setup 0.201955 ns, hold 0.048857 ns, power
119.61 mW, cell area 945,384 um2 and wire length 3,147,360 um changed
against run r25's record. The release run (``--release``) was not run on
this build.

.. list-table::
   :header-rows: 1

   * - Item
     - Run r26
   * - Setup, slow
     - +0.202 ns (func and mbist, ``u_pfb.hist_ram_0`` read data; shift
       +3.232 ns)
   * - Hold
     - +0.049 ns at fast, +0.187 ns at slow
   * - Power, peak window
     - 119.61 mW
   * - IR drop, VDD / VSS
     - 1.18% / 1.23%

Own checks
----------

``make -k views scan-sim xcheck bist-sim check-trunk check-port-buffers
check-floorplan``, then ``make -k em-check rail-check clock-tree`` once
sign-off had written its outputs (``rail-check`` first ran before sign-off's
report existed and failed on that, and passed when run again after it)::

    check_views.tcl: 128 ports agree at slow_1p08V_125C
    check_views.tcl: 128 ports agree at fast_1p32V_m40C
    Worst difference at slow_1p08V_125C: 0.014 ns at bsr_mode (tolerance 0.050 ns)
    Worst difference at fast_1p32V_m40C: 0.003 ns at bsr_mode (tolerance 0.050 ns)
    SCAN SHIFT PASS
    XCHECK PASS
    bist_netlist_sim: PASS
    ok: trunk from clk: 279 buffers, 51 taps, 39 clock gates, 319 nets, 10 antenna diodes
    check_trunk.tcl: all checks passed
    check_port_buffers.tcl: every port's buffer within 40.0 um of its pin
    check_floorplan.tcl: all checks passed
    em_check: PASS, worst ratio 0.976
    rail_check: PASS, worst ratio 0.720
    Largest clock pin slew 0.142 ns at u_fft.g_stage[4].u_butterfly.out_re[8]$_DFF_PN0_/CLK
    Largest clock pin slew 0.061 ns at clk_trunk_south_buf/A

``make antenna-check`` failed, as above. The generated tables of the
integration guide and the specification were not renewed from this run;
they stay those of run r25.
