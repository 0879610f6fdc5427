# Akebia-CHNL

Akebia-CHNL is one readout channel of a qubit control chip. It takes the
converter's complex samples at 137.5 MHz, splits them into 32 frequency bins
with a critically sampled polyphase filter bank and a streaming FFT, and
follows eight tones, each mixed to DC by its own NCO and filtered by an 8-tap
decimate-by-two FIR. It is hardened flat in IHP SG13G2 with ten SRAM macros
and about 31,000 standard cells, from SystemVerilog RTL with
OpenROAD-flow-scripts and the project's own Tcl hooks.

The plan is in [doc/specification.rst](doc/specification.rst), the ports and
registers in [doc/interface.rst](doc/interface.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst) and the bench runs in
[doc/test_plan.rst](doc/test_plan.rst).

## Status

Not signed off. See the table below and signoff/pending.

## Tools

The installed tools of the machine: Yosys with read_slang, OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT`),
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the `signoff`
command, which is the project's sign-off. Only its verdict SIGNOFF PASS counts
as signed off.

## Test

    make ci

runs what CI runs: the model's self-test, `signoff run signoff/chnl.toml
--only lock,design,bench`, the flow through global placement with its checks,
`signoff run --early` on the placed database and the floorplan check.
