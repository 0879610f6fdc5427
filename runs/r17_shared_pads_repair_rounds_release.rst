Shared pads up the trunk, repair in rounds, and the release run
================================================================

This run is the release run of release 1.1. ``make signoff
SIGNOFF_ARGS=--record`` rebuilt the block from a clean clone of commit 4cbd041
with an empty build folder and the lock beside it, synthesis to GDS, the
repair, the whole sign-off, the hand-off views and every own check, at 8
threads, in one call.

Run r16 ran the same way on commit 446ad00, 50 minutes earlier. That commit
has everything of this run but the trunk route's second pass (below), which
found nothing to do in this run. Both runs gave the same figures, slacks,
clock tree and check lines throughout; the tables below are this run's.

Changes against run r15
-----------------------

Pads up the trunk (``clock_trunk::hoist_all``)
   In run r15 every tap was padded to the latest one, so that 7 to 14
   ``sg13g2_buf_1`` pads of about 0.09 ns stood in front of each tap. The worst
   setup path (tap ``clk_tap_south_1`` to tap ``clk_tap_south_2``) shared only
   0.74 ns of its 3.3 ns clock path, and the 5% OCV took the rest on both
   ends. Where every balanced node below a branch point has k pads or more,
   k pads now stand once in front of the branch point instead, from the lowest
   branch points up, and the taps are padded once more on their measured
   arrival::

       Clock trunk: tree balance round 1, taps' mean sink arrival 2.492 to 3.088 ns, 84 pads added
       Clock trunk: tree balance round 2, taps' mean sink arrival 2.993 to 3.088 ns, 0 pads added
       Clock trunk: pads moved up the trunk, 196 pads before and 71 after
       Clock trunk: pads in front of branch points: clk_trunk_hub 7, clk_trunk_west 4, clk_trunk_east 1, clk_trunk_south 11, clk_trunk_gated_1_hub 2, clk_trunk_gated_1_east 2, clk_trunk_gated_1_central 2
       Clock trunk: tree balance round 1, taps' mean sink arrival 3.041 to 3.239 ns, 14 pads added
       Clock trunk: tree balance round 2, taps' mean sink arrival 3.157 to 3.239 ns, 0 pads added

   A pad in front of a branch point drives an ``sg13g2_buf_8`` or
   ``sg13g2_buf_16`` (8 or 16 fF) instead of a tap's 2.5 fF, so the latest
   tap came 0.15 ns later. 85 pads stand where 196 stood.

Repair in rounds (``flow/eco.tcl``)
   Run r15's one round of repair took the filter bank path to
   ``u_pfb.part_high_im[56]`` from -0.047 to +0.145 ns on its estimate of the
   nets it changed, and the routed result read +0.076 ns. The repair now runs
   in rounds on the extracted wires until setup is at least 0.16 ns at the
   slow corner, hold at least 0.02 ns and every clock pin within 0.145 ns, or
   three rounds, and each round first sizes up clock drivers over that slew.
   Replayed on run r15's routed block with the repair as first written,
   whose stop test read the slacks in seconds and so ran all three rounds
   (the committed repair reads them in ns and stops at the first round that
   meets the targets)::

       round_1 slow: setup 0.076, hold 0.160, violators setup 0, hold 0, slew 0, cap 0, fanout 0
       round_1 fast: setup 2.242, hold 0.032, violators setup 0, hold 0, slew 0, cap 0, fanout 0
       round_2 slow: setup 0.174, hold 0.159, violators setup 0, hold 0, slew 0, cap 0, fanout 0
       round_2 fast: setup 2.242, hold 0.044, violators setup 0, hold 0, slew 0, cap 0, fanout 0
       round_3 slow: setup 0.211, hold 0.159, violators setup 0, hold 0, slew 0, cap 0, fanout 0

   Round 1 sized ``clkbuf_1_0_0_clk_tap_gated_1_channel_4_regs`` from
   ``sg13g2_buf_2`` to ``sg13g2_buf_4`` (0.157 ns at its load), and the largest
   clock pin slew came to 0.144 ns.

Trunk route
   Run r15's 4.8 um Metal3 wire on ``clk_trunk_gated_1_central_2_feed_1``
   came from the trunk route, which routes all trunk nets at once: the replay
   above, with the trunk routed again after each antenna pass, kept it.
   Routed alone on the same guides the net stayed on Metal4 and Metal5, and
   check_trunk passed. The trunk route now routes such nets again alone
   (commit 4cbd041); check_trunk still fails run r15's repaired block. In this
   run's layout no trunk net had such a wire.

Tree report
   ``make clock-tree`` counted a register from the falling edge once its
   arrival passed half the period, which the clk tree now reaches (it read
   0.000 to 3.636 ns in a replay). It now counts the inverters on the path.

Before detailed routing
-----------------------

With the flow's constraints (5% OCV, 0.22/0.05 ns uncertainty), at the slow
corner:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run r15
     - This run
   * - Hold buffers after the tree
     - 205
     - 235
   * - Setup after the tree's repair (placement estimate)
     - +0.073 ns
     - +0.054 ns
   * - Global route, before its repair: worst setup, endpoints below 0
     - -0.930 ns, 157
     - -0.774 ns, 148
   * - Global route, after its repair: worst setup, total (flow report)
     - -0.11 ns, -0.18 ns
     - -0.12 ns, -0.26 ns
   * - Hold buffers at global route
     - 62
     - 46

The worst path at global route runs from tap ``clk_tap_south_2`` to tap
``clk_tap_south_1`` and now credits 0.19 ns of clock reconvergence pessimism,
where run r15's worst path at sign-off, between the same two taps, credited
0.07 ns. The repair at global route stopped at the same endpoint
(``u_pfb.part_low_re[81]``) at -0.117 ns in both runs. The criterion of +0.15 ns setup was not met at the tree or at
global route. After detailed routing, before the repair, setup read +0.019 ns
(run r15: -0.047 ns).

Repair
------

::

    before slow: setup 0.019, hold -0.141, violators setup 0, hold 8, slew 3, cap 5, fanout 3
    before fast: setup 2.270, hold -0.042, violators setup 0, hold 15, slew 0, cap 0, fanout 3
    Clock drivers over 0.145 ns at slow sized up: 0
    Round 1: rerouting 178 nets
    round_1 slow: setup 0.177, hold 0.172, violators setup 0, hold 0, slew 0, cap 0, fanout 0
    round_1 fast: setup 2.271, hold 0.040, violators setup 0, hold 0, slew 0, cap 0, fanout 0
    Round 1: setup 0.177 ns at slow, hold 0.040 ns, clock pin slew 0.143 ns at clkbuf_1_1_0_clk_tap_gated_1_channel_5_regs's loads
    Round 1 meets the targets

The repair added 2 buffers and 20 hold buffers (run r15: 43).

Sign-off
--------

``signoff run signoff/chnl.toml -j 8 -D variant=base_eco --record``, run by ``make signoff``, in the order the checks ended::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 21 s
    PASS  structure    6 of 6 items passed, 23 s
    PASS  bench        16 of 16 items passed, 36 s
    PASS  placement    3 of 3 items passed, 92 s
    PASS  crossings    8 of 8 items passed, 100 s
    PASS  equiv        6 of 6 items passed, 108 s
    PASS  grid         7 of 7 items passed, 126 s
    PASS  antenna      1 of 1 items passed, 139 s
    PASS  parasitics   3 of 3 items passed, 170 s
    PASS  coverage     3 of 3 items passed, 171 s
    PASS  electrical   28 of 28 items passed, 172 s
    PASS  corners      15 of 15 items passed, 173 s
    PASS  slack        63 of 63 items passed, 173 s
    PASS  routing      6 of 6 items passed, 325 s
    PASS  constrained  26 of 26 items passed, 332 s
    PASS  exceptions   3 of 3 items passed, 332 s
    PASS  clocks       24 of 24 items passed, 332 s
    PASS  sdc          30 of 30 items passed, 332 s
    PASS  macros       15 of 15 items passed, 333 s
    PASS  power        4 of 4 items passed, 357 s
    PASS  rtl          6 of 6 items passed, 363 s
    PASS  gatesim      24 of 24 items passed, 367 s
    PASS  ir           2 of 2 items passed, 434 s
    PASS  mutants      2 of 2 items passed, 442 s
    PASS  lvs          12 of 12 items passed, 549 s
    PASS  drc          3 of 3 items passed, 1481 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS chnl: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks, run by the same ``make signoff``::

    check_views.tcl: 128 ports agree at slow_1p08V_125C
    check_views.tcl: 128 ports agree at fast_1p32V_m40C
    em_check: PASS, worst ratio 0.560
    rail_check: PASS, worst ratio 0.417
    Largest clock pin slew 0.143 ns at clkbuf_1_1_1_clk_tap_gated_1_channel_5_regs/A
    Clock tree report: pass
    Largest clock pin slew 0.060 ns at clk_trunk_gated_1_central_buf/A
    Clock tree report: pass
    SCAN SHIFT PASS
    XCHECK PASS
    bist_netlist_sim: PASS
    check_trunk.tcl: all checks passed
    check_floorplan.tcl: all checks passed

make ended without a failure.

Then ``signoff run signoff/chnl.toml -j 6 -D variant=base_eco --release --out build/signoff_release`` on the same build, in the order the checks ended::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 26 s
    PASS  structure    6 of 6 items passed, 39 s
    PASS  placement    3 of 3 items passed, 44 s
    PASS  equiv        6 of 6 items passed, 82 s
    PASS  bench        16 of 16 items passed, 113 s
    PASS  crossings    8 of 8 items passed, 114 s
    PASS  grid         7 of 7 items passed, 121 s
    PASS  antenna      1 of 1 items passed, 144 s
    PASS  parasitics   3 of 3 items passed, 213 s
    PASS  electrical   28 of 28 items passed, 217 s
    PASS  corners      15 of 15 items passed, 219 s
    PASS  slack        63 of 63 items passed, 222 s
    PASS  routing      6 of 6 items passed, 320 s
    PASS  coverage     3 of 3 items passed, 323 s
    PASS  constrained  26 of 26 items passed, 516 s
    PASS  clocks       24 of 24 items passed, 516 s
    PASS  exceptions   3 of 3 items passed, 516 s
    PASS  sdc          30 of 30 items passed, 516 s
    PASS  lvs          12 of 12 items passed, 535 s
    PASS  macros       15 of 15 items passed, 536 s
    PASS  drc          3 of 3 items passed, 538 s
    PASS  rtl          6 of 6 items passed, 544 s
    PASS  gatesim      24 of 24 items passed, 550 s
    PASS  power        4 of 4 items passed, 554 s
    PASS  mutants      2 of 2 items passed, 623 s
    PASS  ir           2 of 2 items passed, 631 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS chnl: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars passed. The record check compared the figures with
runs/signoff.csv as the first call had written it in the clone, which is the
file committed with this record. The em_check row of signoff/pending has no
key of a sign-off check (NAME:CHECK), so it is the project's own row, which
the release bars do not read.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r15
     - This run
   * - Setup, slow corner (func and mbist)
     - +0.076 ns
     - +0.177 ns
   * - Setup, shift, slow corner
     - +2.54 ns
     - +2.60 ns
   * - Hold, fast corner / slow corner
     - +0.032 / +0.118 ns
     - +0.040 / +0.172 ns
   * - clk latency at the port registers, slow / fast
     - 2.94 / 1.22 ns
     - 3.07 / 1.28 ns
   * - Port skew, func / shift
     - 0.11 / 0.24 ns
     - 0.12 / 0.23 ns
   * - clk insertion delay, slow (macro clock pins included)
     - 2.211 to 3.322 ns
     - 2.333 to 3.410 ns
   * - clk insertion delay, fast
     - 0.930 to 1.358 ns
     - 0.979 to 1.388 ns
   * - Largest clock pin slew, slow / fast
     - 0.157 / 0.059 ns
     - 0.143 / 0.060 ns
   * - Pads
     - 196
     - 85
   * - Workload power / clock tree
     - 66.78 / 19.78 mW
     - 66.53 / 19.53 mW
   * - IR drop VDD / VSS
     - 0.78 / 0.85%
     - 0.78 / 0.84%
   * - Worst Metal1 rail span (rail check)
     - 0.418, VDD y 1202.04 um, x 1590.50 to 1668.24 um, one stack 77.74 um
       away, 23 cells led by clock buffers of 17.1 and 15.7 uA
     - 0.417, the same span and cells, led by clock buffers of 16.9 and
       15.7 uA
   * - em_check, every other layer and via
     - 0.563 (TopVia1)
     - 0.560 (TopVia1)
   * - Hold buffers (tree, global route, repair)
     - 205, 62, 43
     - 235, 46, 20
   * - Placed cells / cell area
     - 61,836 / 930,430 um2
     - 61,721 / 929,546 um2

The worst setup path is now a read of ``u_pfb.hist_ram_3``: its macro clock
pin at 2.91 ns (tap ``clk_tap_channel_2``), through three wire buffers across
the channel to ``u_pfb.hist_ram_3.rd_data[8]`` below ``clk_tap_south_2``.

The em_check tool row was tried again on this run's currents, and it stands:
the solver's Metal1 currents still exceed the limit at 3 items, all 3 on
chains that end at a node where the solver's current exceeds the other
branches and the cells there by more than half of it::

    Metal1: 582437 segments with current on rails, cell pins and the rails' via plates are left to the rail check, 3 of them over the limit on the solver's currents.
    Conservation on VSS: 3 of 3 over items lie on chains that end at a node where the solver's current exceeds the other branches and the cells there by more than half of it; 0 do not

Open
----

* The em_check tool row stands (above, and signoff/pending): Metal1 is judged
  by the rail check from the cells' power.
* The plan's criterion of +0.15 ns setup before detailed routing was not met
  at the tree (+0.054 ns on the placement estimate) or at global route
  (-0.12 ns). The block meets it after routing and the repair.
