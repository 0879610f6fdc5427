Runs
====

Each row is one run of the flow or the bench that decided something. Slacks
are func mode at slow_1p08V_125C from the flow's own reports (ideal clocks
before the tree), with the 5% derates and the 0.22 ns setup uncertainty. Area
is the standard-cell area that the flow reports, macros included.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - :doc:`r01_first_synthesis`
     - ead78d1
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 826,143 cells with scan flops, 595,446 macros
   * - :doc:`r02_first_placement`
     - ead78d1
     - detailed placement
     - -1.601
     - -67.5
     - -0.386
     - n/a
     - n/a
     - not recorded
   * - :doc:`r03_collar_data_flops`
     - b7a3904
     - detailed placement
     - -0.20
     - -0.45
     - -0.38
     - n/a
     - n/a
     - 1,478,701
   * - :doc:`r04_bench_first_integration`
     - dc0123d
     - bench on RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`r05_first_global_route`
     - b7a3904 and changes
     - global route, stopped
     - n/a
     - n/a
     - n/a
     - 32,260 to 17,798
     - n/a
     - n/a
   * - :doc:`r06_channels_and_via_stacks`
     - f05b08e
     - global route, stopped
     - -0.180 after the tree (-0.30 placed)
     - -7.2 after the tree (-0.57 placed)
     - met (0.05 margin)
     - 11,691 after 15 extra iterations
     - not routed
     - 1,574,309 after the tree
   * - :doc:`r07_metal5_over_macros`
     - 6cdb539
     - global route
     - -0.168
     - -0.5
     - met (0.052)
     - 0
     - detailed routing running
     - not recorded
   * - :doc:`r08_first_routed_block`
     - 04cfdcd
     - GDS and whole sign-off
     - -0.333 (sign-off, slow)
     - see the record
     - -0.080 (sign-off, fast)
     - 0
     - 0 router violations
     - see the record
   * - :doc:`r09_clock_trunk`
     - 2581746
     - GDS, timing sign-off only
     - -0.931 (sign-off, slow)
     - see the record
     - -0.046 (sign-off, fast)
     - 0
     - 0 router violations
     - see the record
   * - :doc:`r10_sized_grid_and_repair`
     - 95dddbd, repair and sign-off 8d76b79
     - GDS, repair and whole sign-off
     - +0.198 (sign-off, slow)
     - 0
     - +0.029 (sign-off, fast)
     - 0
     - clean (sign-off)
     - 982,278 cells, 595,446 macros
   * - :doc:`r11_clock_split_trunk_route_margins`
     - dc907f3, route bfe070e, repair f52cdab margins, sign-off c54e0ab
     - GDS, two repairs, whole sign-off of the second
     - +0.198 (sign-off, slow)
     - 0
     - +0.039 (sign-off, fast)
     - 0
     - clean (sign-off)
     - 984,325 cells, 595,446 macros
   * - :doc:`r12_padding_columns_release`
     - 4dbf7a3
     - release run: GDS, repair, whole sign-off, views and own checks
     - +0.207 (sign-off, slow)
     - 0
     - +0.045 (sign-off, fast)
     - 0
     - clean (sign-off)
     - 984,290 cells, 595,446 macros
   * - :doc:`r15_sized_clock_tree_release`
     - 11c0724, repair and sign-off b67b98c
     - release run: GDS, repair, whole sign-off, views and own checks
     - +0.076 (sign-off, slow)
     - 0
     - +0.032 (sign-off, fast)
     - 0
     - clean (sign-off)
     - 930,430 cells, 595,446 macros
   * - :doc:`r17_shared_pads_repair_rounds_release`
     - 4cbd041 (run r16: 446ad00, the same figures)
     - release run: GDS, repair, whole sign-off, views and own checks
     - +0.177 (sign-off, slow)
     - 0
     - +0.040 (sign-off, fast)
     - 0
     - clean (sign-off)
     - 929,546 cells, 595,446 macros
   * - :doc:`r19_clock_gates_layer_rc_release` (run r18)
     - f310948
     - GDS, repair, whole sign-off, views and own checks; check_views and check_trunk fail
     - +0.187 (sign-off, slow)
     - 0
     - +0.039 (sign-off, fast)
     - 0
     - clean (sign-off)
     - 930,087 cells, 595,446 macros
   * - :doc:`r19_clock_gates_layer_rc_release`
     - ff20a02
     - release run: GDS, repair, whole sign-off, views and own checks; check_views and check_trunk fail
     - +0.171 (sign-off, slow)
     - 0
     - +0.023 (sign-off, fast)
     - 0
     - clean (sign-off)
     - 927,979 cells, 595,446 macros
   * - :doc:`r21_peak_power_gate_copies_release` (run r20)
     - 3a9d39a
     - GDS, repair, whole sign-off, views and own checks; electrical fails on one pin; check_trunk, check_port_buffers, check_views and em_check fail
     - +0.206 (sign-off, slow)
     - 0
     - +0.044 (sign-off, fast)
     - 0
     - clean (sign-off)
     - 926,434 cells, 595,446 macros
   * - :doc:`r21_peak_power_gate_copies_release`
     - ebbefd8
     - release run: repair, whole sign-off, views and own checks on run r20's flow stages; check_trunk, check_port_buffers, check_views and em_check fail
     - +0.206 (sign-off, slow)
     - 0
     - +0.044 (sign-off, fast)
     - 0
     - clean (sign-off)
     - 926,449 cells, 595,446 macros
   * - :doc:`r23_tap_rows_port_buffers_release` (run r22)
     - a4ab759
     - pilot: GDS, repair, whole sign-off, views and own checks; electrical fails on one macro pin's capacitance; check_trunk (one net) and check_port_buffers fail
     - +0.162 (sign-off, slow)
     - 0
     - +0.044 (sign-off, fast)
     - 0
     - clean (sign-off)
     - 926,327 cells, 595,446 macros
   * - :doc:`r23_tap_rows_port_buffers_release`
     - 6fdf5dd
     - release run from a clean clone: GDS, repair, whole sign-off, views and every own check pass
     - +0.205 (sign-off, slow)
     - 0
     - +0.052 (sign-off, fast)
     - 0
     - clean (sign-off)
     - 926,190 cells, 595,446 macros
   * - :doc:`r24_tap_1149_rail_pass_release`
     - b4f5912, then 71356bc
     - clean clone of b4f5912 to GDS, repair and sign-off (views and rail check fail), then the rail pass and views of 71356bc on that build, not in one call; whole sign-off, every own check and the release run pass
     - +0.179 (sign-off, slow)
     - 0
     - +0.043 (sign-off, fast)
     - 0
     - clean (sign-off)
     - 925,077 cells, 595,446 macros
   * - :doc:`r25_release_1_3_clean_clone`
     - 1d3d61f
     - release run: ``make signoff`` on a clean clone in one call, synthesis to GDS, the repair with its rail pass, whole sign-off, views and every own check pass; the release run passes; final DEF equal to run r24's
     - +0.179 (sign-off, slow)
     - 0
     - +0.043 (sign-off, fast)
     - 0
     - clean (sign-off)
     - 925,077 cells, 595,446 macros
   * - :doc:`r26_memory_antenna_diodes`
     - 0e60272
     - stage by stage in the working build, not one call: synthesis to GDS with the memory antenna diodes, the repair with its rail pass, whole sign-off and own checks pass; the strict antenna check fails on two gates at 200.6 and 200.3; the release run not run
     - +0.202 (sign-off, slow)
     - 0
     - +0.049 (sign-off, fast)
     - 0
     - clean (sign-off)
     - 945,384 cells, 595,446 macros
   * - :doc:`r27_release_1_4_clean_clone`
     - 1981ab8
     - release run: ``make signoff`` on a clean clone in one call, synthesis to GDS, the repair with its antenna margin on cumulative ratios and its rail pass, whole sign-off, views and every own check pass, the strict antenna check included; the release run passes; flow to the finish stage equal to run r26's
     - +0.204 (sign-off, slow)
     - 0
     - +0.049 (sign-off, fast)
     - 0
     - clean (sign-off)
     - 945,738 cells, 595,446 macros

RTL freeze
----------

The RTL is frozen as it stands at commit b7a3904, the last commit that
changed rtl/ and the RTL that runs r08 to r10 were built from. Run r10 called
for no RTL change: its misses are in the layout. From here on an RTL change
needs a reason from a report, a review or a failing test, named in its commit
message.

Commit da7cd05 changed rtl/ after the freeze, for the clock gates of release
1.2. Its reason, named in its message, is run r17's register activity table
(``make activity-table``), which found the gated groups idle in most cycles.

Commit b4f5912 changed rtl/ after the freeze, for release 1.3: the TAP's
instruction and MBIST_CTRL load at the IEEE 1149.1 falling edges, ``trst_n``
resets the TAP directly, and STATUS bit 3 reads zero in reset. Its reasons,
named in its message, are failing tests: with the bench checks added in that
commit, the previous RTL fails the ``tap``, ``reset_sweep``, ``both_resets``
and ``trst`` runs.
