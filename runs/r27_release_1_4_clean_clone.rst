Release 1.4 from a clean clone in one call
==========================================

Run r27 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit
1981ab8 with an empty build folder and the lock beside it, at 8 threads, in
one call: synthesis to GDS, the repair with its rail pass, the whole
sign-off, the hand-off views and every own check, ``make antenna-check``
among them. It started at 09:16 and its last check ended at 12:07 (2 h 51
min).

Commit 1981ab8 changes the post-route repair's antenna passes against
commit 0e60272, which run r26 built stage by stage. Run r26's layout
failed ``make antenna-check`` on two gates, at 200.6 on Metal4 (the input
of ``clkbuf_0_clk_tap_gated_4_channel_4``) and 200.3 on Metal3 (the D input
of ``u_pfb.sum_re[2]``), which ``check_antennas`` put at 199.91 and 199.32.
The repair asked ``repair_antennas`` for a margin of 10%, but that margin
narrows only the partial ratios, and the kit's technology LEF gives the
metal layers only cumulative ratios (``ANTENNACUMAREARATIO 200`` with
``ANTENNACUMDIFFAREARATIO``), so the margin never applied. On run r26's
final database, ``check_antennas`` found no violation at the kit's ratios;
with each layer's cumulative ratio set 10% lower by ``setCAR`` in the
session, it listed 17 nets from 180.00 to 199.91, the two above among them,
and found none again once the ratios were put back. Commit 1981ab8 makes
the repair's antenna passes run so (``repair_antennas_inside``,
specification, Antennas at the memories).

Before this run, the changed repair ran once in a scratch session on run
r26's routed block at 6 threads, without the rail pass, and ``make
antenna-check`` passed on its result (13.5 min at 3 threads). That trial
is not part of the run.

The flow to the finish stage
----------------------------

The flow's stages before the repair are those of run r26, and they gave the
same layout: the finish stage's DEF has the same sha256 (352a83cd1fc2) in
both runs. At global route, as in run r26::

    Macro diodes: 2691 added at memory inputs, 544 at gates that memories drive, 25 pins already served
    Macro diodes: 316 pins left without a diode within 12.0 um after legalization

.. list-table::
   :header-rows: 1

   * - Stage
     - Run r27
   * - tree stage, after its repair
     - 200 hold buffers
   * - global route, after its repair (aim +0.15 ns)
     - -0.230 ns (two endpoints under the margin, ``u_pfb.part_low_im[39]``
       the worst), no overflow
   * - detailed route
     - 0 violations
   * - stage times
     - synthesis to the tree 12 min, global route 6 min, detailed route
       39 min, finish 3 min

``make setup-correlation RUN=r27`` reads the saved global-route database at
-0.239 ns, and the 100 worst endpoints read 0.367 ns worse there than at
sign-off on average (runs/r27_setup_correlation.rst).

The repair and its rail pass
----------------------------

::

    before slow: setup 0.168, hold 0.131, violators setup 0, hold 0, slew 1, cap 7, fanout 90
    before fast: setup 2.239, hold 0.020, violators setup 0, hold 0, slew 0, cap 0, fanout 90
    Macro diodes: 22 added at memory inputs, 80 at gates that memories drive, 3158 pins already served
    Macro diodes: 34 buffers split the nets over 8 loads; clock nets over it left alone: 0
    [INFO GRT-0012] Found 21 antenna violations.
    [INFO GRT-0015] Inserted 50 diodes.
    [INFO GRT-0012] Found 3 antenna violations.
    [INFO GRT-0015] Inserted 6 diodes.
    [INFO GRT-0012] Found 0 antenna violations.
    Round 1: setup 0.186 ns at slow, hold 0.048 ns, clock pin slew 0.141 ns at clkbuf_5_20__f_clk_tap_gated_3_central_3's loads
    Round 1: 0 pins over their slew limit, 0 over their capacitance limit, 5 over their fanout limit at slow
    Macro diodes: 8 added at memory inputs, 6 at gates that memories drive, 3246 pins already served
    [INFO GRT-0012] Found 0 antenna violations.
    Round 2 meets the targets
    after slow: setup 0.204, hold 0.187, violators setup 0, hold 0, slew 0, cap 0, fanout 0
    after fast: setup 2.239, hold 0.049, violators setup 0, hold 0, slew 0, cap 0, fanout 0
    Rail move: clkbuf_5_0__f_clk_tap_gated_2_channel_4_regs (45.1 uA) one row down, to (1600.32, 994.14) um, 6 cells to move aside
    Macro diodes: 0 added at memory inputs, 2 at gates that memories drive, 3258 pins already served
    [INFO GRT-0012] Found 0 antenna violations.
    Round 1 meets the targets

The antenna counts are at the narrowed ratios (180 where the kit gives
200). The rail check's list after the first repair held one span, on VSS
at y 1001.70 um, at 1.003 times its limit; the rail pass moved its largest
cell, as in run r26. The repair took 40 min and the rail pass 22 min. The
final layout holds 3,565 ``sg13g2_antennanp`` cells, 3,353 of them at the
memories, and 34 buffers that split the memory nets.

Sign-off
--------

::

    PASS  antenna      1 of 1 items passed, 284 s
    PASS  routing      6 of 6 items passed, 388 s
    PASS  ir           2 of 2 items passed, 980 s
    PASS  mutants      2 of 2 items passed, 1094 s
    PASS  drc          3 of 3 items passed, 1644 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS chnl: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``--record`` renewed runs/signoff.csv: against run r26's record, setup
0.20361 ns, hold 0.049258 ns, power 119.612 mW, cell area 945,738 um2 and
wire length 3,147,780 um changed.

Own checks
----------

::

    check_views.tcl: 128 ports agree at slow_1p08V_125C
    check_views.tcl: 128 ports agree at fast_1p32V_m40C
    Worst difference at slow_1p08V_125C: 0.014 ns at bsr_mode (tolerance 0.050 ns)
    Worst difference at fast_1p32V_m40C: 0.003 ns at bsr_mode (tolerance 0.050 ns)
    em_check: PASS, worst ratio 0.976
    rail_check: PASS, worst ratio 0.720
    Strict antenna check of build/antenna/antenna.lyrdb
    0 items on 0 gate shapes (a shape that the deck reports in a cell other than the top stands for every placement of that cell)
    No gate is flagged.
    PASS: no gate over its antenna limit
    Largest clock pin slew 0.141 ns at u_fft.g_stage[4].u_butterfly.out_re[8]$_DFF_PN0_/CLK
    Largest clock pin slew 0.061 ns at clk_trunk_south_buf/A
    SCAN SHIFT PASS
    XCHECK PASS
    bist_netlist_sim: PASS
    ok: trunk from clk: 279 buffers, 51 taps, 39 clock gates, 319 nets, 11 antenna diodes
    check_trunk.tcl: all checks passed
    check_port_buffers.tcl: every port's buffer within 40.0 um of its pin
    check_floorplan.tcl: all checks passed

The make call ended without an error. ``make antenna-check`` took 15 min
at 8 threads. Then, on the same build, ``signoff run signoff/chnl.toml
--release -j 6 -D variant=base_eco --out build/signoff_release`` ended::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS chnl: 30 passed; not applicable: frozen, rebuilt, levels, faults

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Run r27
   * - Setup, slow
     - +0.204 ns (func and mbist; shift +2.233 ns)
   * - Hold
     - +0.049 ns at fast, +0.187 ns at slow
   * - Power, peak window
     - 119.61 mW (clock tree 16.88, flops 42.34, macros 37.60, other
       logic 22.79)
   * - IR drop, VDD / VSS
     - 1.18% / 1.23%
   * - em_check, worst item
     - 0.976 (a Metal5 strap below ``hist_ram_2``); every pad's worst item
       at most 0.822
   * - rail_check
     - 0.720 (1.003 after the first repair)
   * - Strict antenna check
     - no gate flagged
   * - check_views, worst at slow / fast
     - 14 / 3 ps (hold at ``bsr_mode``)
   * - Clock pin slew, slow / fast
     - 0.141 / 0.061 ns
   * - Trunk: buffers, taps, gate copies, nets
     - 279, 51, 39, 319
   * - Bench, coverage, mutants
     - bench 16 of 16 items (12 runs) pass; 99.7% lines, 97.1% branches; mutants 93.3%
       (28 of 30), control 95.0% (19 of 20), survivors 19, 26 and 91
   * - Cells, area
     - 49,350 by sign-off's count, 64,608 placed; cell area 945,738 um2

The Metal1 rows of the solver's currents were judged again on this run's
outputs with a scratch copy of ``scripts/em_check.py`` that leaves no layer
to the rail check: 116 Metal1 items over the limit (94 on VDD, 22 on VSS),
every one on a chain that ends at a node where the solver's current exceeds
the other branches and the cells there by more than half of it, and no item
on another layer. The tool row in signoff/pending stands.

The generated tables of the integration guide and the specification, the IR
drop picture (runs/ir_drop_r27.png) and the register activity table were
renewed from this run with ``make integration-figures RUN=r27`` and ``make
activity-table RUN=r27``.
