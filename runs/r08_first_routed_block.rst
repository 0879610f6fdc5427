First routed block and sign-off
===============================

The block of runs r06 and r07 (stock clock tree) was routed, finished and
streamed to GDS, and the whole sign-off ran on it in all three modes at
every corner. It is the first complete pass.

Detailed routing ended with no violations after its antenna repair:

::

    [INFO DRT-0199]   Number of violations = 0.
    Took 1452 seconds: detailed_route ...

The flow's final report gives a worst setup slack of +0.01 ns in its own
constraints. ``signoff run signoff/chnl.toml -j 8`` gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants
     - pass (bench 16 of 16, lines 99.5%, branches 96.7%)
   * - size, structure, crossings, equiv, rtl
     - pass
   * - placement, macros, grid, routing, antenna, power
     - pass
   * - corners, parasitics, sdc, constrained, exceptions
     - pass
   * - lvs
     - pass, 12 of 12
   * - slack
     - fail: setup -0.333 ns in func and mbist at slow (7 endpoints,
       ``u_binbuf.frame_start`` to ``state_ram`` A_DIN); hold -0.046 ns at
       slow, -0.056 ns at typical and -0.080 ns at fast (33 endpoints)
   * - clocks
     - fail: port skew 0.536 ns against 0.5 ns at 3 of 134 port registers
   * - electrical
     - fail: slew at 124 macro pins (worst ``state_ram`` A_BIST_BM[53],
       1.31 ns against 0.60 ns), capacitance at 50 macro outputs (worst
       ``resamp_ram`` B_DOUT[28], 112 fF against 64 fF)
   * - ir
     - fail: 2.78% on VDD and 2.76% on VSS against 1.6%
   * - gatesim
     - fail: 23 of 24; the tap run on the final netlist flagged the TAP's
       outputs while its scan path check shifted the TAP's flops, a fault of
       that new check in the bench
   * - drc
     - fail: 822 markers of NW.b1 (PWell width between NWell regions of
       different nets under 1.8 um), around the east macros
   * - record
     - fail: no row in runs/signoff.csv yet

The workload's power is 102.3 mW (54.8 mW of it in the clock tree, 4.8 mW
in the macros), with 62,636 placed cells, 58.4% utilization after routing
and 4.44 m of signal wire. The whole run took 1,584 s, most of it DRC.

The project's own checks on the same database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift simulation, every chain of ``6_final.v``
     - pass, bsr controls low throughout
   * - Four-state simulation after reset
     - pass
   * - BIST through the TAP on ``6_final.v``, clean and with a faulty
       ``hist_ram_2``
     - pass; the faulty run reports exactly that memory's fail bit
   * - Floorplan check
     - pass
   * - Clock trunk rule
     - fail: this database has the stock tree
   * - Current density at 1.25 times the workload's current
     - fail: 10,472 of 729,588 segments and vias over 70% of half the DC
       limit, worst ratios 6.2 on Metal1 at cell pins and 5.3 on TopVia1 next
       to the pads

The setup misses and the port skew come from the stock tree, which clocks
the tone engine's registers and the macros unevenly; the designed trunk took
the same placement to 0.00 ns setup with hold met after the tree. The
electrical misses are the bit-mask pins tied through long tie nets and the
SRAM outputs whose capture flops sit too far from the pins. The drop and the
current density need the grid sized from this run's power, which the first
cut was not. The bench fault is fixed in the same commit as this record: the
tap run now stops comparing the TAP with its own controller once test mode
has shifted the TAP's flops, and a rebuild of the sign-off's own gate-level
bench of ``6_final.v`` with it passes the tap run from seed 1 and from all
ones (the full gatesim check was not run again).
