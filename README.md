# Akebia-CHNL

Akebia-CHNL is one readout channel of a qubit control chip. It takes the
converter's complex samples at 137.5 MHz, splits them into 32 frequency bins
with a critically sampled polyphase filter bank and a streaming FFT, and
follows eight tones, each mixed to DC by its own NCO and filtered by an 8-tap
decimate-by-two FIR. It is hardened flat in IHP SG13G2 with ten SRAM macros,
from SystemVerilog RTL with OpenROAD-flow-scripts and the project's own Tcl
hooks.

![Routed block](runs/routed.png)

The routed block of run r23 (the flow's final stage, before the post-route
repair): the west macro group (history and taps) and the east group (bin
buffer and tone engine) stand as turned strips flush with the north edge,
with the logic between and below them. The cyan bands are the TopMetal1 pad
straps of the ten supply taps.

## Release 1.2

Release 1.2 is commit 6fdf5dd, built by run r23
(runs/r23_tap_rows_port_buffers_release.rst): `make signoff
SIGNOFF_ARGS=--record` on a clean clone of that commit with an empty build
folder and the lock beside it, synthesis to GDS, the repair, sign-off, the
views and every own check in one call. Sign-off ended `SIGNOFF PASS chnl: 29
passed; not applicable: frozen, rebuilt, levels, faults, record`, and every
own check passed, so `make signoff` ended without a failure and release 1.2
is signed off. Then `signoff
run signoff/chnl.toml --release` on the same build ended `SIGNOFF PASS chnl: 30 passed; not applicable: frozen, rebuilt, levels, faults`.

Power is judged over the peak workload that the requirements define
(full-scale noise, all tones on, a tap reload running), which the bench
bounds: 119.43 mW a channel there, and 40.62 mW averaged over the whole
workload run. The aim of at most 53 mW was set against the whole-run figure
and is out of reach at the peak (What is open). Each clock gate is copied to
the taps that hold its registers under one clk trunk, every port buffer
stands beside its pin, and the supply grid is sized for the peak, with wider
Metal5 rows beside the supply pads.

Release 1.1's IR drop and current density were judged over the whole
workload run, at its average power (66.53 mW in run r17). Judged over the
peak window on run r19's database, release 1.1's grid reads 1.60% drop on
VDD and 1.92% on VSS, against the 1.6% limit, and em_check finds 14 items
over the current limit, the worst at 1.382 times it. The grid of release 1.2
was sized from the peak window.

## Targets and results

Figures from run r23 unless the row names another run.

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Tone words a frame, all tones on | 4.0 | 4.000 | bench `+test=workload`, r23 |
| Latency, last sample of a frame to a tone word | at most 150 cycles, constant across resets | 70, equal before and after every reset | bench, r23 |
| Bench, coverage, mutants | pass, 90% lines and branches | pass: 16 of 16, 99.7% lines, 96.9% branches, mutants 90.0% (control 95.0%; survivors 19, 26, 31 and 91, each answered by a proof in doc/test_plan.rst) | r23 |
| Equivalence, RTL match, crossings, structure | pass | pass | r23 |
| Cells | 47,100 synthesized at 32 bins (specification, Cell estimate); the requirements' original estimate was 31,000 | 49,342 by sign-off's count (buffers and ties aside), 61,047 placed | r01, r23 |
| Outline | 1.6 to 1 at 52%, die at most 2,834,000 um2 | 2129.28 x 1330.56 um (2,833,135 um2, 1.6003) | r23, goals |
| Setup after routing, every mode, slow corner | at least +0.15 ns kept | +0.205 ns (func and mbist; shift +1.936 ns) | r23 |
| Hold after routing, every mode and corner | met | +0.052 ns at fast, +0.168 ns at slow | r23 |
| Clock latency, skew, port skew | port skew at most 0.5 ns | clk latency 2.90 ns (slow) and 1.21 ns (fast) at the port registers; port skew 0.22 ns; sign-off skew 0.43 ns | r23 |
| Clock pin slew, slow corner | at most 0.15 ns (specification, Clock tree) | 0.141 ns (`u_cfg.tone_wr_data[35]` clock pin), 0.060 ns at fast | r23, `make clock-tree` |
| Slew, capacitance, fanout | within the limits, clock fanout at most 8 | pass (run r22 failed one macro pin's capacitance, fixed by commit 6fdf5dd) | r23 |
| Routing, antennas, DRC, LVS | clean | clean: DRC, LVS, antennas, routing | r23 |
| Power, peak window | at most 53 mW (20% below release 1.1) | 119.43 mW over the peak window: clock tree 16.62, flops 42.30, macros 37.59, other logic 22.92 mW. Over the whole run 40.62 mW (clock tree 10.44, flops 20.44, macros 4.78, other logic 4.97; release 1.1's run r17: 66.53). Not met; gating the 27 groups above break-even would save an estimated 4.55 mW for 0.45 mW of gates, so about 115.3 mW is reachable (specification, Power) | r23 |
| Static IR drop per rail, peak window | under 1.6% (2% at 1.25 times the peak) | 1.19% on VDD, 1.23% on VSS (release 1.1's grid on run r19's database: 1.60% and 1.92%, failing) | r23 |
| Straps and vias | under 70% of half the LEF's DC limit at 1.25 times the peak current | pass, worst 0.979 (a Metal5 strap beside `hist_ram_0`); every pad's worst item at most 0.825 (run r21: 1.134); Metal1 rails left to the rail check (signoff/pending) | r23, em_check |
| Metal1 rails | the same limit, from the cells' power | pass, worst 0.630 | r23, rail_check |
| Scan shift through every chain, four-state reset, BIST on the netlist | pass | pass | r23, own scripts |
| Clock trunk | double width and spacing on Metal4 and Metal5 | pass: 313 buffers, 53 taps, 40 gate copies, 354 nets, no wire off Metal4 and Metal5 away from the pins (run r21: three nets) | r23, check_trunk |
| Port buffers | each within 40 um of its pin | pass: worst 35.2 um (a hold delay cell on `s_cfg_tdata[27]`), tck's buffer at 11.0 um (run r21: 659.7 um) | r23, check_port_buffers |
| Hand-off views | abstract and model agree with the block at sign-off timing (OCV and uncertainty in) | pass: 128 of 128 ports within 50 ps at both corners, worst 37 ps at slow (`bsr_shift`) and 8 ps at fast (run r21: 51 ps) | r23, `make views` |
| Setup at global route against sign-off | +0.15 ns at global route, estimates that correlate | the flow's repair at global route ends at +0.151 ns, while `make setup-correlation` reads +0.106 ns on the saved global-route database; +0.205 ns at sign-off; the 100 worst endpoints read 0.448 ns worse at global route on average (run r21: 0.342 ns). Not met | r23, `make setup-correlation` |

## What is open

* Power at the peak: 119.43 mW against the aim of 53 mW, which was set on
  the whole-run figure (40.62 mW in run r23). The macros (37.59 mW, the four
  history memories most of it) and the flops (42.30 mW) take most of it,
  and gating every group above break-even would reach about 115.3 mW (doc/register_activity.rst). No more runs go to this aim.
* Global-route estimate: the per-net excess is the estimator's wire from
  each pin to its gcell's centre, charged at Metal2's value. The layer RC
  fit took the mean gap of the 100 worst endpoints from 0.468 ns (run r18)
  to 0.413 ns (run r19), and lowering Metal1's capacitance changed nothing
  (+0.124 ns and 0.413 ns before and after, specification, Timing
  estimates). In run r23 the repair after global route ended at +0.151 ns,
  but `make setup-correlation` reads the global-route database at
  +0.106 ns, and the mean gap over the 100 worst endpoints is 0.448 ns
  (runs/r23_setup_correlation.rst).
* Current on the Metal1 rails rests on the rail check: on run r23's
  currents 98 Metal1 items read over the limit, every one on a chain where
  the solver's currents do not balance (tool row in signoff/pending).
* Clock trunk: check_trunk passes in run r23, but the cause of the stray
  wires of earlier runs is still in the flow. The trunk is routed after the
  signal nets, which hold the Metal4 and Metal5 tracks around some taps
  (`make trunk-tracks` on run r21: 0 of 17 Metal5 tracks free for the
  trunk's rule at channel 4's tap row, 0 of 15 Metal4 tracks at channel 5's
  gate copy). Run r22, the pilot of the same flow with other port buffer
  placement, kept six short Metal2 and Metal3 wires on
  `clk_trunk_gated_4_channel_5`. A pass that clears those signal nets and routes them again after the trunk
  was written and tried once on run r21's routed block, but it did not
  converge in three router iterations and is not in the flow.
* The post-route repair's buffer at a macro pin over its capacitance limit
  (commit 6fdf5dd) was tried only in a scratch session. In the trial
  repair on run r22's block repair_design mended the pin in the second
  round, and in run r23 no pin was over its capacitance limit after a
  round.
* Sign-off counts mutants 19, 26, 31 and 91 as survivors. Each is answered
  by a proof (`make gate-proof`, `make stream-gate-proof`, `make
  lane-frame-proof`, `make swap-proof`, doc/test_plan.rst).
* The model keeps one clock-to-output table from the latest path, so
  `bsr_mode` and `bsr_shift` read 37 ps more hold slack at the top than on
  the block at the slow corner (doc/integration.rst).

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
BIST term of the clock gate is redundant (`make gate-proof`), the proof that
the reset of the tap pipeline's first swap flag changes nothing with
`test_mode` low (`make swap-proof`), the proof that the stream clock gate
stays shut until sample 0 (`make stream-gate-proof`), the proof that the
tone schedule's lane frame needs no reset (`make lane-frame-proof`), `signoff run
signoff/chnl.toml --only lock,design,bench,mutants,coverage`, the flow through placement with its
constraint, legality and supply checks, the floorplan check, the named-path
report and `signoff run --early` on the placed database.

    make signoff

rebuilds the block to GDS, repairs the routed block on its extracted wires
in rounds until setup, hold and clock slew meet their targets and no pin is
over its slew limit (`make eco`,
flow variant `base_eco`), and runs the whole sign-off on the
repaired block and the project's own checks: the current density of the
grid (`make em-check`) and of the Metal1 rails (`make rail-check`), the
scan shift simulation (`make scan-sim`), the four-state simulation
(`make xcheck`), BIST on the final netlist with a faulty memory
(`make bist-sim`), the clock tree's slew and figures at both corners
(`make clock-tree`), the clock trunk rule (`make check-trunk`), each
port's buffer beside its pin (`make check-port-buffers`) and the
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
outputs by name. `make trunk-tracks` counts, for each trunk net with wire
off Metal4 and Metal5 in the final database (or `NETS=names`), the tracks
that the trunk's rule finds free in its gcells and what holds the others. `make integration-figures RUN=r23` renews the generated
tables of the integration guide (doc/integration.rst) and the IR drop picture
from the final database and sign-off's outputs of the named run; its parts
are `make pin-table`, `ir-map`, `power-split`, `clock-latency` and
`scan-table`. `make activity-table RUN=r23` simulates the workload run with
Verilator and writes the register activity and clock-gating break-even
table (doc/register_activity.rst) from the final netlist and power split of
the named run. The specification's Power section explains both tables.
`make setup-correlation RUN=r23` times the 100 worst setup endpoints of
functional mode at global route, with the flow's layer RC on the routing
guides, against sign-off's parasitics of the final layout, and writes
runs/RUN_setup_correlation.rst (`CORR_RC` names another layer RC file for a
run built with it).
