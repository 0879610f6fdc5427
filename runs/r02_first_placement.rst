First placement
===============

The first placement of the full RTL missed the period by 3.10 ns, and by
1.60 ns after a first fix.

Yosys merged the ten BIST collars' equal broadcast registers into one flop,
which then drove the BIST pins of all ten macros across the die. The
synthesis hook ``flow/synth_keep.tcl`` now marks the collar registers
``keep``. The next placement still missed:

::

    Setup WNS -1.601 ns, TNS -67.5 ns, 84 failing endpoints
    Hold WNS -0.386 ns (ideal clocks, before hold repair)

83 of the 84 endpoints were ``A_BIST_DIN`` pins of the six west macros. Each
collar drove all 64 data pins of its macro from one flop, spread along a
784 um pin edge through a chain of small buffers. The other endpoint was in
the tone engine's NCO.

The fix is in the RTL: each collar drives its macro's BIST data pins from one
flop a byte (see the next run).
