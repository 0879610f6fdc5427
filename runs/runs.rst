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
