Collar data flops by byte
=========================

With one BIST data flop for each byte of a macro's data pins, placed timing
in func mode at the slow corner is within 5% of the period.

::

    detailed place report_wns
    wns max -0.20
    tns max -0.45

.. list-table::
   :header-rows: 1

   * - Path group (``make paths``, ideal clocks)
     - Worst slack (ns)
   * - SRAM reads into their capture flops (ten macros)
     - 0.34 (``resamp_ram``) to 0.87 (``sine_ram``)
   * - Converter inputs ``s_adc_*``
     - 1.46
   * - Configuration inputs ``s_cfg_*``
     - 0.71
   * - ``s_cfg_tready``
     - 3.32
   * - Tone outputs ``m_tone_*``
     - 3.41
   * - Whole design, setup
     - -0.20
   * - Whole design, hold (before hold repair)
     - -0.38

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - WNS (ns)
     - -1.601
     - -0.20
   * - TNS (ns)
     - -67.5
     - -0.45
   * - Failing endpoints
     - 84
     - not counted (TNS -0.45 ns)

The target for this stage is -0.36 ns (5% of 7.272 ns), so it is met. The
two-port macros' read paths (``bin_ram``, ``resamp_ram``) have the least
margin of the SRAM reads, as the plan expected. The slacks rest on placement
parasitics and ideal clocks.
