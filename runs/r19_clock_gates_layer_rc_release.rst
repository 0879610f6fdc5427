Five clock gates, a tree without dummy loads, the rules' layer RC, and the release run
======================================================================================

This run is the release run of release 1.2. ``make signoff
SIGNOFF_ARGS=--record`` rebuilt the block from a clean clone of commit ff20a02
with an empty build folder and the lock beside it, synthesis to GDS, the
repair, the whole sign-off, the hand-off views and every own check, at 8
threads, in one call. It ended SIGNOFF PASS at 40.96 mW, 38% below run r17.
Two own checks failed (check_trunk and check_views, below), so ``make
signoff`` ended with a failure.

Run r18 ran the same way on commit f310948, which has everything of this run
but the layer RC of the flow's estimates and the repair's +0.15 ns margin at
global route. The two runs overlapped on the machine for about an hour, each
at 8 threads. Run r18's figures are given beside this run's where they
differ.

Changes against run r17
-----------------------

Clock gates (commit da7cd05)
   The register activity table of run r17 (``make activity-table``; commit
   568b7e3) found the BIST collars and controller idle, the configuration
   items loading in under a third of the cycles, and the filter bank and FFT
   idle until sample 0. Four gates joined the tone engine's, each behind
   ``chnl_clock_gate`` with ``test_mode`` forcing it open:
   ``u_tone.u_fir.u_clock_gate``, ``u_stream_gate``, ``u_cfg.u_clock_gate``
   and ``u_mbist.u_clock_gate`` (specification, Power, Clock gates). Bench 16
   of 16, mutants and coverage passed on the new RTL, and on a trial's tree
   stage netlist equiv, rtl, structure, crossings and gatesim passed.

Flow (commit f310948)
   Flop pull: a scan flop that global placement leaves more than 100 um
   outside the box of its data pins moves into that box before the chains
   are stitched (``flow/flop_pull.tcl``; a trial had 95 such flops, one 630
   um off and -0.7 ns). This run moved 2 (the farthest 212 um)::

       Flop pull: 2 flops more than 100 um outside their data pins' box moved into it, the farthest 212 um

   A gate's tap more than a stage from the trunk's corner is reached by
   repeaters. The tree builder adds no dummy loads, and its leaf clusters
   may span 100 um.

Layer RC (commit ff20a02)
   The flow's estimates take the extraction rules' wire resistance, the
   LEF's cut resistance and a capacitance per layer fitted to run r18's
   extraction (``flow/layer_rc.tcl``; specification, Timing estimates). The
   repair after global routing aims at +0.15 ns.

Before detailed routing
-----------------------

With the flow's constraints (5% OCV, 0.22/0.05 ns uncertainty), at the slow
corner:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run r17
     - Run r18
     - This run
   * - Clock sinks on the free clk (gated sinks behind five gates)
     - 6,317 sinks, one gate
     - 905 on clk
     - 905 on clk
   * - Taps, and padding buffers in the final tree
     - 24, 85
     - 58, 227
     - 58, 225
   * - Hold buffers after the tree
     - 235
     - 228
     - 127
   * - Global route, before its repair: worst setup
     - -0.774 ns
     - n/a
     - -0.424 ns against the +0.15 ns margin
   * - Global route, after its repair: worst setup (flow report)
     - -0.12 ns
     - -0.017 ns
     - +0.127 ns
   * - Hold buffers at global route
     - 46
     - 87
     - 30

The criterion of +0.15 ns at global route was not met: the repair reached
+0.150 ns on its estimate and the incremental route after it read +0.127 ns.

Repair
------

::

    before slow: setup 0.172, hold 0.124, violators setup 0, hold 0, slew 0, cap 6, fanout 7
    before fast: setup 2.281, hold 0.014, violators setup 0, hold 0, slew 0, cap 0, fanout 7
    Clock drivers over 0.145 ns at slow sized up: 0
    Round 1: rerouting 227 nets
    round_1 slow: setup 0.171, hold 0.124, violators setup 0, hold 0, slew 0, cap 0, fanout 0
    round_1 fast: setup 2.281, hold 0.023, violators setup 0, hold 0, slew 0, cap 0, fanout 0
    Round 1: setup 0.171 ns at slow, hold 0.023 ns, clock pin slew 0.127 ns at clkbuf_leaf_15_clk_tap_gated_1_south_1's loads
    Round 1 meets the targets

After detailed routing, before the repair, setup read +0.172 ns against
+0.127 ns at global route (run r18: -0.729 ns against -0.017 ns, on an SRAM
BIST data input of the flow's own constraints, which leave ``test_mode``
free; its worst functional path before the repair was +0.115 ns). The repair
added 88 buffers for capacitance and fanout, 13 hold buffers, and resized 14
cells.

Sign-off
--------

``signoff run signoff/chnl.toml -j 8 -D variant=base_eco --record``, run by
``make signoff``, in the order the checks ended::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 35 s
    PASS  placement    3 of 3 items passed, 43 s
    PASS  structure    6 of 6 items passed, 52 s
    PASS  grid         7 of 7 items passed, 68 s
    PASS  antenna      1 of 1 items passed, 75 s
    PASS  equiv        6 of 6 items passed, 95 s
    PASS  bench        16 of 16 items passed, 124 s
    PASS  parasitics   3 of 3 items passed, 156 s
    PASS  electrical   28 of 28 items passed, 157 s
    PASS  slack        63 of 63 items passed, 162 s
    PASS  corners      15 of 15 items passed, 162 s
    PASS  crossings    8 of 8 items passed, 163 s
    PASS  clocks       24 of 24 items passed, 248 s
    PASS  exceptions   3 of 3 items passed, 249 s
    PASS  constrained  26 of 26 items passed, 250 s
    PASS  coverage     3 of 3 items passed, 255 s
    PASS  macros       15 of 15 items passed, 255 s
    PASS  sdc          30 of 30 items passed, 256 s
    PASS  routing      6 of 6 items passed, 262 s
    PASS  rtl          6 of 6 items passed, 445 s
    PASS  power        4 of 4 items passed, 463 s
    PASS  gatesim      24 of 24 items passed, 481 s
    PASS  lvs          12 of 12 items passed, 488 s
    PASS  mutants      2 of 2 items passed, 519 s
    PASS  ir           2 of 2 items passed, 540 s
    PASS  drc          3 of 3 items passed, 1422 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS chnl: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Sign-off's figures (runs/signoff.csv, renewed by this run): setup +0.171 ns
(func and mbist, slow; shift +2.245 ns), hold +0.023 ns (fast) and +0.124 ns
(slow), 4.0 tone words a frame, latency 70 cycles, workload power 40.96 mW
(clock group 10.79 mW), static IR drop 0.61%, clock pin slew 0.080 ns at the
typical corner. Run r18 ended SIGNOFF PASS with the same 29 checks: setup
+0.187 ns, hold +0.039 ns, 41.06 mW.

Own checks, run by the same ``make signoff``::

    check_views.tcl: 1 ports failed at slow_1p08V_125C
    check_views.tcl: 128 ports agree at fast_1p32V_m40C
    em_check: PASS, worst ratio 0.370
    rail_check: PASS, worst ratio 0.538
    Largest clock pin slew 0.134 ns at clk_trunk_gated_2_central_buf/A
    Clock tree report: pass
    Largest clock pin slew 0.060 ns at clk_trunk_gated_2_central_buf/A
    Clock tree report: pass
    SCAN SHIFT PASS
    XCHECK PASS
    bist_netlist_sim: PASS
    check_trunk.tcl: 5 checks failed
    check_floorplan.tcl: all checks passed

Misses
------

check_views at slow_1p08V_125C
   ::

       rst_n              input     2.242    2.184  -0.058    0.443    0.495   0.052  FAIL: over 0.050 ns

   The model's setup value at ``rst_n`` reads 58 ps more pessimistic and its
   hold value 52 ps less pessimistic than the block, against a tolerance of
   50 ps (run r17: 44 ps at the same port). Run r18 failed the same check on
   ``bsr_capture``, ``bsr_mode`` and ``bsr_shift`` (73 ps of hold): the
   model keeps one clock-to-output table from the latest path, and the
   output buffer's delay there follows the slowest input slew of the gate in
   front of it, which came from the ``test_mode`` net at 1.04 ns (0.53 ns in
   this run). At ``rst_n`` the check's paths are the recovery and removal
   checks at the reset synchronizer ``u_clk_reset``. Placement left the
   port's input buffer (``input2432``) at (1306.1, 740.9) um, beside the
   synchronizer, 1.3 mm from the port on the west edge, so the port net
   carries 238 fF of wire. The block times the driving cell into that
   extracted net (0.337 ns at the slow corner); the model lumps it into the
   pin's capacitance (0.290 ns) and into one recovery and one removal value
   measured at one input slew. In run r18 a buffer stood 425 um from the
   port. The flow does not hold input buffers at their ports.

check_trunk
   ::

       FAIL: clk_tap_gated_3_central_1 has 2 wires off Metal4/Metal5 away from its pins: Metal2 (799.20 519.54)-(799.20 532.14), Metal3 (787.20 519.54)-(799.20 519.54)
       FAIL: clk_trunk_gated_4_channel_2_feed_1 has 2 wires off Metal4/Metal5 away from its pins: Metal3 (400.80 934.08)-(405.60 934.08), Metal3 (405.60 933.66)-(405.60 934.08)
       FAIL: clk_trunk_channel_2_feed_1 has 1 wires off Metal4/Metal5 away from its pins: Metal3 (402.24 933.24)-(406.56 933.24)
       FAIL: clk_trunk_gated_3_channel_1_feed_1 has 1 wires off Metal4/Metal5 away from its pins: Metal3 (138.72 929.04)-(150.24 929.04)
       FAIL: clk_tap_gated_5_channel_5 has 3 wires off Metal4/Metal5 away from its pins: Metal3 (1975.68 915.60)-(1976.16 915.60), Metal3 (1975.68 915.60)-(1975.68 917.70), Metal3 (1975.68 917.70)-(1976.16 917.70)

   Every trunk net is on its double-width rule, but five nets keep short
   Metal2 and Metal3 wires (0.4 to 12.6 um) after the trunk route's three
   passes. Run r18 failed the same check on two nets, one of them
   (``clk_trunk_gated_3_channel_1_feed_1``, the same 11.5 um Metal3 wire)
   in both runs: its pad column stands at the west macro group's first
   channel, where the gated trunks of this release add taps beside clk's.
   The cause was not found in this session.

Release bars
------------

Then ``signoff run signoff/chnl.toml --release -j 8 -D variant=base_eco
--out build/signoff_release`` on the same build, in the order the checks
ended::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 35 s
    PASS  structure    6 of 6 items passed, 37 s
    PASS  grid         7 of 7 items passed, 57 s
    PASS  antenna      1 of 1 items passed, 65 s
    PASS  placement    3 of 3 items passed, 85 s
    PASS  equiv        6 of 6 items passed, 86 s
    PASS  bench        16 of 16 items passed, 123 s
    PASS  parasitics   3 of 3 items passed, 144 s
    PASS  electrical   28 of 28 items passed, 147 s
    PASS  corners      15 of 15 items passed, 162 s
    PASS  slack        63 of 63 items passed, 162 s
    PASS  crossings    8 of 8 items passed, 164 s
    PASS  coverage     3 of 3 items passed, 190 s
    PASS  clocks       24 of 24 items passed, 256 s
    PASS  exceptions   3 of 3 items passed, 256 s
    PASS  constrained  26 of 26 items passed, 256 s
    PASS  sdc          30 of 30 items passed, 258 s
    PASS  macros       15 of 15 items passed, 284 s
    PASS  routing      6 of 6 items passed, 311 s
    PASS  power        4 of 4 items passed, 370 s
    PASS  gatesim      24 of 24 items passed, 398 s
    PASS  rtl          6 of 6 items passed, 401 s
    PASS  ir           2 of 2 items passed, 475 s
    PASS  mutants      2 of 2 items passed, 552 s
    PASS  drc          3 of 3 items passed, 560 s
    PASS  lvs          12 of 12 items passed, 592 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS chnl: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars passed. The record check compared the figures with
runs/signoff.csv as the first call had written it in the clone, which is the
file committed with this record.

Power
-----

Sign-off's per-instance power of the workload (typical corner), by part
(``make power-split``; run r17 from its committed split):

.. list-table::
   :header-rows: 1

   * - Part
     - Run r17 (mW)
     - This run (mW)
   * - Clock trunk buffers
     - 0.99 (121)
     - 1.31 (315)
   * - Clock tap buffers
     - 0.16 (24)
     - 0.21 (58)
   * - clk buffers below the taps
     - 17.10 (1,541)
     - 9.16 (1,479)
   * - tck tree
     - 0.09
     - 0.09
   * - Clock gates
     - 0.00 (1)
     - 0.01 (5)
   * - Clock tree dummy loads
     - 1.19 (547)
     - none
   * - Clock tree
     - 19.53
     - 10.79
   * - SRAM macros
     - 4.78
     - 4.78
   * - Flops
     - 37.20 (6,317)
     - 20.45 (6,314)
   * - Other logic
     - 5.01
     - 4.94
   * - Total
     - 66.53
     - 40.96

By unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Run r17 (mW)
     - This run (mW)
   * - ``u_pfb``
     - 10.65
     - 7.92
   * - ``u_fft``
     - 12.04
     - 5.41
   * - ``u_binbuf``
     - 2.03
     - 2.02
   * - ``u_tone``
     - 16.28
     - 13.37
   * - ``u_cfg``
     - 3.05
     - 0.81
   * - ``u_mbist``
     - 0.48
     - 0.08
   * - SRAM collars
     - 1.93
     - 0.03
   * - ``u_tap``, ``u_adc_in``, ``u_out``, top level
     - 0.55
     - 0.56
   * - Clock tree
     - 19.53
     - 10.79
   * - Total
     - 66.53
     - 40.96

The gates and their open shares are in the specification (Power, Clock
gates). The workload run is 76% configuration, during which the stream gate
is closed; under continuous streaming the saving is smaller (specification,
Power).

Clock tree
----------

From ``make clock-tree`` on sign-off's extracted wires: clk insertion delay
2.502 to 3.458 ns at the slow corner (run r17: 2.333 to 3.410 ns), skew
0.955 ns (1.077 ns), largest clock pin slew 0.134 ns (0.143 ns), clk sinks
per driver 1:9 2:26 3:26 4:230 5:204 6:153 7:50 8:363 (run r17: 1:19 2:63
3:68 4:158 5:177 6:159 7:110 8:333). 1,892 clock cells in all (run r17:
2,269 with the dummy loads).

Estimates against sign-off
--------------------------

``make setup-correlation`` on this run (r19_setup_correlation) and on run
r18 (r18_setup_correlation, with ``CORR_RC`` at the platform's set, as run
r18 estimated; the target came with commit ff20a02, and its steps were run
by hand on run r18's build with the same script):

.. list-table::
   :header-rows: 1

   * - Run
     - Layer RC
     - Worst at global route
     - Worst at sign-off
     - Sign-off minus global route, 100 worst
   * - r18
     - platform
     - -0.017 ns
     - +0.188 ns
     - mean +0.468 ns, from +0.103 to +0.773
   * - r19
     - extraction rules and fit
     - +0.124 ns
     - +0.171 ns
     - mean +0.413 ns, from -0.063 to +0.831

The worst endpoint now correlates (+0.172 ns after detailed routing against
+0.127 ns at global route), but the 100 worst do not: of them, the 51 in the
filter bank differ by +0.21 ns on average, the 34 in the FFT by +0.62 to
+0.73 ns and the 13 in the tone engine by +0.53 ns. On the path to
``u_fft.g_stage[1].g_twiddle.u_twiddle.out_im[11]`` (+0.127 ns at global
route, +0.880 ns at sign-off) the same cells take 6.35 ns of data delay at
global route and 5.70 ns at sign-off, and the launch clock arrives 0.36 ns
later at global route. Each net's load reads 15 to 30% heavier at global
route. Over the whole block, nets that global route estimates at 5 to 20 um
extract at 0.46 of their estimated capacitance (median of 22,881 nets) and
nets over 300 um at 0.97; a per-layer fit with a constant per net gives
-1.4 fF a net. Global route's estimate thus carries a per-net excess that a
per-length layer value can't remove. It is listed as open.
