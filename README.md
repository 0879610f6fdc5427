# Akebia-CHNL

Akebia-CHNL is one readout channel of a qubit control chip. It takes the
converter's complex samples at 137.5 MHz, splits them into 32 frequency bins
with a critically sampled polyphase filter bank and a streaming FFT, and
follows eight tones, each mixed to DC by its own NCO and filtered by an 8-tap
decimate-by-two FIR. It is hardened flat in IHP SG13G2 with ten SRAM macros,
from SystemVerilog RTL with OpenROAD-flow-scripts and the project's own Tcl
hooks.

![Routed block](runs/routed.png)

The routed block of run r19 (the flow's final stage, before the post-route
repair changed 227 nets): the west macro group (history and taps) and the
east group (bin buffer and tone engine) stand as turned strips flush with the
north edge, with the logic between and below them. Buses cross the macros on
Metal5 (red).

## Release 1.2

Release 1.2 is commit ff20a02, built by run r19
(runs/r19_clock_gates_layer_rc_release.rst). It recovers power at the same
function and cycle timing, with the margins the plan asks (setup +0.171 ns
at the slow corner, hold +0.023 ns at the fast one): 40.96 mW a channel on the workload,
against 66.53 mW in release 1.1 (38% less; the aim was at most 53 mW). Four
clock gates joined the tone engine's, chosen from the register activity
table of the workload run (specification, Power), the clock tree builds no
dummy loads, and the flow's wire estimates take the kit's extraction rules.

`make signoff SIGNOFF_ARGS=--record` rebuilt the block from a clean clone of
that commit with an empty build folder and the lock beside it, synthesis to
GDS, the repair, the whole sign-off, the views and every own check, in one
call. Sign-off ended `SIGNOFF PASS chnl: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`.
Two of the project's own checks failed in that call, so `make signoff`
ended with a failure: the views check at one port (rst_n, 58 ps against
50 ps) and the clock trunk's layer rule on five nets (see What is open).
Then `signoff run signoff/chnl.toml --release` on the same build ended
`SIGNOFF PASS chnl: 30 passed; not applicable: frozen, rebuilt, levels, faults`:
the release bars pass, and the record check found the figures equal to
runs/signoff.csv as the first call wrote it. Release 1.2 is signed off by
the sign-off command; with the two own checks failing, it is not complete
by the project's own bar (What is open).

Run r18 (commit f310948, the same RTL and tree without the layer RC) also
ended SIGNOFF PASS, at 41.06 mW, and failed the same two own checks on
other ports and nets. Release 1.1 was commit 4cbd041 (run r17), signed off
with every own check passing.

## Targets and results

Figures from run r19 unless the row names another run.

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Tone words a frame, all tones on | 4.0 | 4.000 | bench `+test=workload`, r19 |
| Latency, last sample of a frame to a tone word | at most 150 cycles, constant across resets | 70, equal before and after every reset | bench, r19 |
| Bench, coverage, mutants | pass, 90% lines and branches | pass: 16 of 16, 99.7% lines, 96.9% branches, mutants 93.3% (control 95.0%; two new survivors listed in doc/test_plan.rst) | r19 |
| Equivalence, RTL match, crossings, structure | pass | pass | r19 |
| Cells | 47,100 synthesized at 32 bins (specification, Cell estimate); the requirements' original estimate was 31,000 | 49,342 by sign-off's count (buffers and ties aside), 61,208 placed | r01, r19 |
| Outline | 1.6 to 1 at 52%, die at most 2,834,000 um2 | 2129.28 x 1330.56 um (2,833,135 um2, 1.6003), 52.05% at the floorplan | r19, goals |
| Setup after routing, every mode, slow corner | at least +0.15 ns kept | +0.171 ns (func and mbist; shift +2.245 ns) | r19 |
| Hold after routing, every mode and corner | met | +0.023 ns at fast, +0.124 ns at slow | r19 |
| Clock latency, skew, port skew | port skew at most 0.5 ns | clk latency 3.12 ns (slow) and 1.31 ns (fast) at the port registers; port skew 0.23 ns | r19 |
| Clock pin slew, slow corner | at most 0.15 ns (specification, Clock tree) | 0.134 ns (`clk_trunk_gated_2_central_buf/A`), 0.060 ns at fast | r19, `make clock-tree` |
| Slew, capacitance, fanout | within the limits, clock fanout at most 8 | pass | r19 |
| Routing, antennas, DRC, LVS | clean | clean: DRC, LVS, antennas, routing | r19 |
| Workload power | at most 53 mW (20% below release 1.1) | 40.96 mW, 10.79 mW of it in the clock tree and 20.45 mW in the flops (run r17: 66.53, 19.53 and 37.20 mW) | r19 |
| Static IR drop per rail | under 1.6% (2% at 1.25 times the peak) | 0.58% on VDD, 0.61% on VSS (0.72% and 0.76% at 1.25 times) | r19 |
| Straps and vias | under 70% of half the LEF's DC limit at 1.25 times the current | pass, worst 0.370 (a Metal4 macro pin); Metal1 rails left to the rail check (signoff/pending) | r19, em_check |
| Metal1 rails | the same limit, from the cells' power | pass, worst 0.538 | r19, rail_check |
| Scan shift through every chain, four-state reset, BIST on the netlist | pass | pass | r19, own scripts |
| Clock trunk | double width and spacing on Metal4 and Metal5 | **fail**: every trunk net on the rule, but five nets keep 0.4 to 12.6 um of Metal2 or Metal3 away from their pins (run r18: two nets; run r17: pass) | r19, check_trunk |
| Hand-off views | abstract and model agree with the block at sign-off timing (OCV and uncertainty in) | **fail** at slow: 127 of 128 ports within 50 ps, rst_n at 58 ps (setup) and 52 ps (hold); 128 of 128 at fast (run r18: bsr_capture, bsr_mode, bsr_shift at 73 ps; run r17: pass) | r19, `make views` |
| Setup at global route against sign-off | +0.15 ns at global route, estimates that correlate | +0.124 ns at global route, +0.171 ns at sign-off; the 100 worst endpoints read 0.41 ns worse at global route on average (run r18: 0.47 ns) | r19, `make setup-correlation` |

## What is open

* Clock trunk rule (check_trunk) fails on five trunk and tap nets of run
  r19 with short Metal2 and Metal3 wires after the trunk route's three
  passes; one of them, at the west group's first channel, has the same
  11.5 um Metal3 wire in runs r18 and r19. The gated trunks of this release
  tripled the trunk's nets (121 to 315 drivers). Cause not found yet.
* Views check (check_views) fails at `rst_n` at the slow corner: the model
  reads 58 ps less setup slack and 52 ps more hold slack than the block,
  against the check's 50 ps. Placement left `rst_n`'s input buffer 1.3 mm
  from the port, beside the reset synchronizers it drives, so the port net
  carries 238 fF of wire; the model lumps that wire into its pin
  capacitance and its single recovery and removal values, and reads the
  driver 47 ps faster than the block's extracted net. The flow does not yet
  hold input buffers at their ports. The integration guide asks for the
  extra hold margin at that port.
* Global-route estimates: the layer RC is corrected (the platform's set had
  5.8 times the rules' resistance on Metal2, a tenth of the cut resistance
  and half of Metal5's capacitance), and the worst endpoint now correlates,
  but global route's estimate adds a nearly fixed excess of about 1.4 fF to
  every net, so the 100 worst endpoints still read 0.41 ns worse than at
  sign-off (specification, Timing estimates; runs/r19_setup_correlation.rst).
  The repair after global route aims at +0.15 ns and reached +0.127 ns.
* 32 register groups stay above the clock-gating break-even on the gated
  block's activity table, for about 4.2 mW under streaming, most of it
  behind the open tone gate (specification, Power, Clock gates).
* Two mutants of the new gates survive the locked bench (stream gate enable
  stuck at 1; the tap pipeline's swap flag never reset), listed in
  doc/test_plan.rst.
* Current density on Metal1 rests on the rail check, since the IR solver's
  Metal1 currents do not balance at their nodes (tool row in
  [signoff/pending](signoff/pending)). Tried again on run r19's currents: no
  Metal1 item is over on the solver's currents. The row's key is the
  project's own, so the release bars do not read it.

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
outputs by name. `make integration-figures RUN=r19` renews the generated
tables of the integration guide (doc/integration.rst) and the IR drop picture
from the final database and sign-off's outputs of the named run; its parts
are `make pin-table`, `ir-map`, `power-split`, `clock-latency` and
`scan-table`. `make activity-table RUN=r19` simulates the workload run with
Verilator and writes the register activity and clock-gating break-even
table (doc/register_activity.rst) from the final netlist and power split of
the named run. The specification's Power section explains both tables.
`make setup-correlation RUN=r19` times the 100 worst setup endpoints of
functional mode at global route, with the flow's layer RC on the routing
guides, against sign-off's parasitics of the final layout, and writes
runs/RUN_setup_correlation.rst (`CORR_RC` names another layer RC file for a
run built with it).
