# Akebia-CHNL

Akebia-CHNL is one readout channel of a qubit control chip. It takes the
converter's complex samples at 137.5 MHz, splits them into 32 frequency bins
with a critically sampled polyphase filter bank and a streaming FFT, and
follows eight tones, each mixed to DC by its own NCO and filtered by an 8-tap
decimate-by-two FIR. It is hardened flat in IHP SG13G2 with ten SRAM macros,
from SystemVerilog RTL with OpenROAD-flow-scripts and the project's own Tcl
hooks.

![Routed block](runs/routed.png)

The routed and repaired block (run r17): the west macro group (history and
taps) and the east group (bin buffer and tone engine) stand as turned strips
flush with the north edge, with the logic between and below them. Buses cross
the macros on Metal5 (red).

## Release 1.1

Release 1.1 is commit 4cbd041, built by run r17
(runs/r17_shared_pads_repair_rounds_release.rst). `make signoff
SIGNOFF_ARGS=--record` rebuilt the block from a clean clone of that commit
with an empty build folder and the lock beside it, synthesis to GDS, the
repair, the whole sign-off, the views and every own check, in one call. It
ended `SIGNOFF PASS chnl: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`, and every own check passed. Release 1.1 is signed off.
Then `signoff run signoff/chnl.toml --release` on the same build ended `SIGNOFF PASS chnl: 30 passed; not applicable: frozen, rebuilt, levels, faults`. CI passed on a clean clone of 4cbd041 in 639 s; later
commits change only the documents and runs/.

An earlier build of release 1.1 (commit b67b98c, run r15) signed off with
+0.076 ns of setup, one clock pin over the tree's slew target and one trunk
wire on Metal3. Release 1.0 was commit 4dbf7a3 (run r12), not signed off.

## Targets and results

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Tone words a frame, all tones on | 4.0 | 4.000 | bench `+test=workload`, r17 |
| Latency, last sample of a frame to a tone word | at most 150 cycles, constant across resets | 70 (63 to 70 by word position), equal before and after every reset | bench, r17 |
| Bench, coverage, mutants | pass, 90% lines and branches | pass: 16 of 16, 99.7% lines, 96.9% branches, mutants 96.7% (control 100%) | r17 |
| Equivalence, RTL match, crossings, structure | pass | pass | r17 |
| Cells | 47,100 synthesized at 32 bins (specification, Cell estimate); the requirements' original estimate was 31,000 | 49,295 by sign-off's count (buffers and ties aside), 61,721 placed | r01, r17 |
| Outline | 1.6 to 1 at 52%, die at most 2,834,000 um2 | 2129.28 x 1330.56 um (2,833,135 um2, 1.6003), 51.94% at the floorplan | r17, goals |
| Setup after routing, every mode, slow corner | at least +0.15 ns kept | +0.177 ns (func and mbist; shift +2.60 ns); run r15 +0.076 ns | r17 |
| Hold after routing, every mode and corner | met | +0.040 ns at fast, +0.172 ns at slow | r17 |
| Clock latency, skew, port skew | port skew at most 0.5 ns | clk latency 3.07 ns (slow) and 1.28 ns (fast) at the port registers; port skew 0.12 ns (func), 0.23 ns (shift) | r17 |
| Clock pin slew, slow corner | at most 0.15 ns (specification, Clock tree) | 0.143 ns (`clkbuf_1_1_1_clk_tap_gated_1_channel_5_regs/A`), 0.060 ns at fast | r17, `make clock-tree` |
| Slew, capacitance, fanout | within the limits, clock fanout at most 8 | pass, largest clock fanout 8 | r17 |
| Routing, antennas, DRC, LVS | clean | clean: DRC, LVS, antennas, routing | r17 |
| Workload power | | 66.5 mW, 19.5 mW of it in the clock tree (run r12: 96.7 and 49.4 mW; doc/integration.rst, Power) | r17 |
| Static IR drop per rail | under 1.6% (2% at 1.25 times the peak) | 0.78% on VDD, 0.84% on VSS (0.97% and 1.05% at 1.25 times) | r17 |
| Straps and vias | under 70% of half the LEF's DC limit at 1.25 times the current | pass, worst 0.560 (TopVia1); Metal1 rails left to the rail check, because the IR solver's Metal1 currents do not balance (signoff/pending) | r17, em_check |
| Metal1 rails | the same limit, from the cells' power | pass, worst 0.417 on a rail end beside the bin buffer's channel (run r12: 1.022) | r17, rail_check |
| Scan shift through every chain, four-state reset, BIST on the netlist | pass | pass | r17, own scripts |
| Clock trunk | double width and spacing on Metal4 and Metal5 | pass: every trunk net on the rule, wires on Metal4 and Metal5 apart from pin access | r17, check_trunk |
| Hand-off views | abstract and model agree with the block at sign-off timing (OCV and uncertainty in) | 128 ports within 50 ps at both corners | r17, `make views` |

## What is open

* Current density on Metal1 rests on the rail check, since the IR solver's
  Metal1 currents do not balance at their nodes (tool row in
  [signoff/pending](signoff/pending)). It was tried again on run r17's
  currents: 3 Metal1 items are over on the solver's currents, all on chains
  that end at a node where the current does not balance.
  The row's key is the project's own, so the release bars do not read it.
* The plan's setup criterion before detailed routing: the tree and its
  padding were to be judged at +0.15 ns of setup at the tree stage and at
  global route. Run r17 had +0.054 ns after the tree's repair (placement
  estimate) and -0.12 ns after global route's repair, at
  `u_pfb.part_low_re[81]`, whose slack at sign-off is above +0.45 ns; the
  margin is met only after routing and the repair (+0.177 ns at sign-off).

RTL freeze is declared: the RTL is frozen as it stands at commit b7a3904
(runs/, RTL freeze). After freeze an RTL change needs a reason from a report,
a review or a failing test.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | the self-checking testbench |
| model/ | the bit-exact reference model and the case generator |
| tests/cases/ | the bench's cases, generated by model/gen_cases.py |
| constraints/ | SDC by mode (func, shift, mbist) and for the flow |
| flow/ | OpenROAD-flow-scripts settings and hooks |
| scripts/ | the project's own checks and reports |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, design review, test plan, integration guide |
| runs/ | the run table and a record of each deciding run |

## Tools

The installed tools of the machine: Yosys with read_slang, OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT`),
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the `signoff`
command, which is the project's sign-off. Only its verdict SIGNOFF PASS counts
as signed off. `build/` holds every result and is never committed.

## Test

    make ci

runs what CI runs: the model's self-test, the proof that the tone schedule's
BIST term of the clock gate is redundant (`make gate-proof`), `signoff run
signoff/chnl.toml --only lock,design,bench,mutants,coverage`, the flow through placement with its
constraint, legality and supply checks, the floorplan check, the named-path
report and `signoff run --early` on the placed database.

    make signoff

rebuilds the block to GDS, repairs the routed block on its extracted wires
in rounds until setup, hold and clock slew meet their targets (`make eco`,
flow variant `base_eco`), and runs the whole sign-off on the
repaired block and the project's own checks: the current density of the
grid (`make em-check`) and of the Metal1 rails (`make rail-check`), the
scan shift simulation (`make scan-sim`), the four-state simulation
(`make xcheck`), BIST on the final netlist with a faulty memory
(`make bist-sim`), the clock tree's slew and figures at both corners
(`make clock-tree`), the clock trunk rule (`make check-trunk`) and the
floorplan check with the outline and utilization, and it builds and
checks the hand-off views (`make views`). The latency figure
is sign-off's bench figure. It takes about two hours at 8 threads.
`make signoff SIGNOFF_ARGS=--record` renews runs/signoff.csv.

    make views

writes the hand-off views into `build/views` from the repaired database
(or from `FINAL=folder`): the GDS with the kit's macros, the netlist with
and without supply pins, the LEF abstract, Liberty and SPEF at
slow_1p08V_125C and fast_1p32V_m40C, and stand-alone SDC for each mode. It
then checks that the SDC files source nothing and that the abstract and the
Liberty, read as a black box, give every port's slack within 50 ps of the
block's own timing on its SPEF, both with the 5% OCV and the clock
uncertainty. The models' setup and hold values carry the OCV. `make signoff` runs it after the repair. The
views and what they leave out are described in
[doc/integration.rst](doc/integration.rst).

Other targets: `make place`, `make cts`, `make route`, `make finish` run the
flow's stages; `make paths` reports the SRAM reads, converter inputs and tone
outputs by name. `make integration-figures RUN=r17` renews the generated
tables of the integration guide (doc/integration.rst) and the IR drop picture
from the final database and sign-off's outputs of the named run; its parts
are `make pin-table`, `ir-map`, `power-split`, `clock-latency` and
`scan-table`. `make activity-table RUN=r17` simulates the workload run with
Verilator and writes the register activity and clock-gating break-even
table (doc/register_activity.rst) from the final netlist and power split of
the named run. The specification's Power section explains both tables.
