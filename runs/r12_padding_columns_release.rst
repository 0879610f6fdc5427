Padding columns and the release run
===================================

This run is the release run. ``make signoff SIGNOFF_ARGS=--record`` rebuilt
the block from a clean clone of commit 4dbf7a3 with an empty build folder:
synthesis to GDS, the post-route repair (variant ``base_eco``, the default
margins), the whole sign-off, the hand-off views and every own check, in one
make invocation at 8 threads. It took 107 minutes and ended with make's exit
status 2, from em_check alone.

Change against run r11
----------------------

In run r11 the legalizer had spread each tap's padding buffers, which the
trunk builder placed on one spot, over up to 20 um, and had moved some taps
far from their pads (``clk_tap_channel_5_buf`` stood 246 um below its last
pad). The router then joined two pads 16 um apart with a 10.6 um Metal3 wire,
which check_trunk failed. ``flow/clock_trunk.tcl`` now stacks the pads of each
padded tap in a column over or under it, one buffer a row with the first pad
farthest away, and holds the column and the tap FIRM, so that legalization
moves the logic around them. A gate's tap that shares its channel's spot is
moved one cell width aside. Every pad's input now lies one row from the
output that drives it.

The balance found the same 65 pads as in run r11::

    Clock trunk: balance round 1, stage 0.136 ns, pad 0.136 ns, latest tap 1.736 ns, 49 pads added
    Clock trunk: balance round 2, stage 0.136 ns, pad 0.113 ns, latest tap 1.736 ns, 13 pads added
    Clock trunk: balance round 3, stage 0.136 ns, pad 0.105 ns, latest tap 1.736 ns, 3 pads added
    Clock trunk: balance round 4, stage 0.136 ns, pad 0.116 ns, latest tap 1.736 ns, 0 pads added

The first try held only the padded taps' columns FIRM and stopped in the
tree stage on the three gate taps that share a channel tap's spot
(``DPL-0005 Overlap check failed (3)``). A replay on run r11's placed
database with the fix reached global routing with no overflow and passed
check_trunk on its guides, and a detailed route of that replay at 6 threads
passed check_trunk on its wires before this run was started.

Sign-off
--------

``signoff run signoff/chnl.toml -j 8 -D variant=base_eco --record``, run by
``make signoff``::

    PASS  electrical   28 of 28 items passed, 174 s
    PASS  slack        63 of 63 items passed, 176 s
    PASS  clocks       24 of 24 items passed, 320 s
    PASS  lvs          12 of 12 items passed, 582 s
    PASS  drc          3 of 3 items passed, 1670 s
    OPEN  goals        3 of 4 items passed, 0 s
            error die_aspect_ratio: this run measured no figure width_um; ...
    SIGNOFF OPEN chnl (not signed off): 27 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record

The clone had no lock folder beside it, so lock was not applicable in that
run. ``signoff run --only lock`` on the same clone with the lock beside it
passed (2 of 2 items). The aspect-ratio goal still errors with signoff 1.6d
and stays a tool row in signoff/pending.

Own checks, all run by ``make signoff`` on ``base_eco``::

    check_views.tcl: 128 ports agree at slow_1p08V_125C   (worst 0.047 ns at bsr_capture)
    check_views.tcl: 128 ports agree at fast_1p32V_m40C   (worst -0.023 ns at rst_n)
    SCAN SHIFT PASS
    XCHECK PASS
    bist_netlist_sim: PASS   (clean, faulty memory, and the checker run that must fail)
    check_trunk.tcl: all checks passed   (318 pin access wires of up to 14.40 um, 106 nets)
    check_floorplan.tcl: all checks passed
    em_check: FAIL: 209 of 713928 segments and vias are over the limit

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r11 (``base_eco2``)
     - This run (``base_eco``)
   * - Placed worst slack, flow estimate
     - +0.19 ns
     - +0.19 ns
   * - Worst slack after the tree, flow estimate
     - +0.10 ns
     - +0.11 ns
   * - Global route overflow, worst slack there
     - 0, -0.10 ns
     - 0, -0.14 ns
   * - Router violations
     - 0
     - 0
   * - Sign-off setup, slow, worst mode
     - +0.198 ns (func, mbist)
     - +0.207 ns (func, mbist; shift +2.66 ns)
   * - Sign-off hold, fast and slow
     - +0.039 ns, +0.141 ns
     - +0.045 ns, +0.118 ns
   * - clk latency slow/fast, func port skew
     - 2.10/0.95 ns, 0.16 ns
     - 2.09/0.95 ns, 0.15 ns (shift 0.26 ns)
   * - Workload power, clock tree
     - 96.74 mW, 49.41 mW
     - 96.69 mW, 49.37 mW
   * - Static drop VDD/VSS (at 1.25 times)
     - 1.20/1.29% (1.51/1.61%)
     - 1.24/1.33% (1.55/1.66%)
   * - Placed cells, sign-off's cell count
     - 61,747, 49,295
     - 61,752, 49,295
   * - check_trunk
     - 1 net with a 10.6 um Metal3 wire
     - pass
   * - em_check worst ratio, items over
     - 2.11, 214
     - 2.11, 209

Current density
---------------

em_check now also reads the solver's own currents for conservation. The
solver writes each segment's current without its sign. Along a series chain
of segments the current must stay the same, and where a chain ends, the
largest branch can exceed the sum of the others only by the current of the
cells there (from the same per-instance power that sign-off's solver is
given). 207 of the 209 over items lie on chains that end where the solver's
current breaks this by more than half of the item's own current::

    Conservation on VDD: 108 of 108 over items lie on chains that end at a node where ... ; 0 do not
    Conservation on VSS: 99 of 101 over items lie on chains that end at a node where ... ; 2 do not (worst ratio 1.167)
    Conserved over: VSS Metal1 cell pin 0.09597 mA against 0.08225 mA (ratio 1.167) at (1857.53, 486.88) to (1857.53, 488.115)

The worst item shows the pattern. On the VSS rail at y 457.38 um, the solver
gives 0.148 mA on three segments from (1726.97, 457.38) to a cell pin finger
at (1728.86, 456.96), while the only other branches at those two nodes carry
0.4 uA and 0.06 uA, and the solver lists no via within 7 um. The two items that pass
the test lie on the pin of ``wire19027``, an sg13g2_buf_4 that draws 0.5 uA in
the power list, so their 77 uA is not the cell's own current either. Every
layer other than Metal1 is within the limit (worst TopVia1 0.80, Metal4 macro
pin 0.78, Metal5 0.76).

The em_check table of this run at commit 88e6572 (the release run's own
em_check at 4dbf7a3 gave the same table without the conservation lines), each
current taken 1.25 times and held to 70% of half the technology LEF's DC
limit::

    Layer      Rule           Items  Over  Worst on  Net   Current mA  Limit mA  Ratio  Place (um)
    Metal1         1 mA/um   636565   209  cell pin  VSS       0.1845    0.0875  2.109  (1728.77, 457.38) to (1728.86, 456.955)
    Via1         0.4 mA/cut   11376     0  via       VDD       0.2087      0.42  0.497  (1667.86, 967.68)
    Via2         0.4 mA/cut   11376     0  via       VDD       0.2087      0.42  0.497  (1668.24, 967.68)
    Via3         0.4 mA/cut   11376     0  via       VDD       0.2087      0.42  0.497  (1668.24, 967.68)
    Metal4         2 mA/um      484     0  macro pin VSS        2.413     3.094  0.780  (1757.12, 1302.03) to (1766.82, 1302.03)
    Via4         0.4 mA/cut   12087     0  via       VDD       0.2087      0.42  0.497  (1668.24, 967.68)
    Metal5         2 mA/um     3062     0  strap     VSS        1.334     1.764  0.756  (1048.24, 1298.43) to (1068.24, 1298.43)
    TopVia1      1.4 mA/cut   15159     0  via       VDD        1.576      1.96  0.804  (533.94, 13.23)
    TopMetal1     15 mA/um    12367     0  strap     VSS        27.84      94.5  0.295  (1048.24, 1290.87) to (1048.24, 1298.43)
    TopVia2       10 mA/cut      46     0  via       VDD         9.48       105  0.090  (1068.24, 1299.77)
    TopMetal2     16 mA/um       30     0  strap     VDD    8.536e-09      33.6  0.000  (1628.24, 24.91) to (1628.24, 30.79)

The em_check row in signoff/pending is now a tool row: the solver's output
cannot serve a current-density check on Metal1, and em_check with its
conservation split stands in. The check still fails on every over item. With
all currents doubled, the split lists conserved TopVia1 and rail items at
ratios up to 1.71, and with a rail's power list missing it fails with
"conservation not judged".

What was not run
----------------

* ``signoff run --release``, because goals is open.
* A Metal1 current-density figure independent of the solver's segment
  currents. None of the project's scripts computes one.
