Wider channels, fewer via stacks, stitched chains
=================================================

This run took the block from the floorplan through the clock tree and a
global route with the fixes of the first global routes: 100 um channels, via
stacks on every third macro supply stripe, scan chains stitched after global
placement, and the test-only ports bounded in the flow's constraints.

Placement in func mode at the slow corner (``make paths``, ideal clocks):

::

    detailed place report_wns
    wns max -0.30
    tns max -0.57

.. list-table::
   :header-rows: 1

   * - Path group
     - Worst slack (ns)
   * - SRAM reads into their capture flops
     - 0.36 (``tap_ram_0``) to 0.94 (``sine_ram``); ``bin_ram`` 0.51,
       ``resamp_ram`` 0.43
   * - Converter inputs ``s_adc_*``
     - 1.09
   * - Configuration inputs ``s_cfg_*``
     - 0.68
   * - ``s_cfg_tready``
     - 3.35
   * - Tone outputs ``m_tone_*``
     - 3.39
   * - Whole design, setup
     - -0.30 (TNS -0.57)

After the clock tree and its repair, setup is -0.180 ns (TNS -7.2 ns, 194
endpoints) and hold is met with its 0.05 ns margin (828 hold buffers). Most
failing endpoints are the SRAM capture flops: the stock tree clocks the
macros about 0.6 ns after their capture flops, which the placed slack of
about 0.4 ns can't absorb. The macro clock pins need an earlier tap, or the
capture flops a later one, which is what the designed trunk is for.

The global route still overflowed, and was stopped after 19 extra
iterations:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r05, attempt 3
     - This run
   * - Overflow after 15 extra iterations
     - 17,798
     - 11,691
   * - Horizontal overflow over ``tap_ram_1`` (x 630 to 720 um)
     - 3,092
     - 2,605
   * - Horizontal overflow over the other west macros
     - 3,819
     - 2,569

The overflow left is horizontal and lies over the macros, which only Metal5
crosses. The most is over ``tap_ram_1``, the easternmost west macro, which
every bus of the west group crosses on its way to the filter bank, and over
``state_ram`` and ``sine_ram`` in the east group. A diagnostic global route of the same database with every via stack over
the macros removed (1,424 vias) still overflowed by 7,164 after 10 extra
iterations. Most of its 4,088 overflowing gcells lie over the macros and are
given no horizontal capacity at all (``capacity:0``), although the macros'
LEF obstructs only Metal1 to Metal4. So the via stacks are only part of the
cause, and why the global router sees no Metal5 capacity over the turned
macros is still to be found. Detailed routing was not started. The next steps are to free more of Metal5 over the macros (fewer or
narrower stacks, with the current density checked), to capture and select
the history columns in their channels so fewer wires cross, and to read the
congestion again at global route.

Not run: detailed routing, the final report, GDS and every sign-off check
that needs them.
