# Akebia-CHNL

Akebia-CHNL is one readout channel of a qubit control chip. It takes the
converter's complex samples at 137.5 MHz, splits them into 32 frequency bins
with a critically sampled polyphase filter bank and a streaming FFT, and
follows eight tones, each mixed to DC by its own NCO and filtered by an 8-tap
decimate-by-two FIR. It is hardened flat in IHP SG13G2 with ten SRAM macros,
from SystemVerilog RTL with OpenROAD-flow-scripts and the project's own Tcl
hooks.

![Routed block](runs/routed.png)

The routed block of run r26 (the flow's final stage, before the post-route
repair): the west macro group (history and taps) and the east group (bin
buffer and tone engine) stand as turned strips flush with the north edge,
with the logic between and below them. The cyan bands are the TopMetal1 pad
straps of the ten supply taps.

## Release 1.3

Release 1.3 is built from commit 1d3d61f by run r25
(runs/r25_release_1_3_clean_clone.rst): `make signoff SIGNOFF_ARGS=--record`
in one call on a clean clone of that commit, with an empty build folder and
the lock beside it, from synthesis to GDS, the repair with its rail pass, the
whole sign-off, the hand-off views and every own check. Sign-off ended
`SIGNOFF PASS chnl: 29 passed; not applicable: frozen, rebuilt, levels,
faults, record` and every own check passed; `signoff run signoff/chnl.toml
--release` on the same build ended `SIGNOFF PASS chnl: 30 passed; not
applicable: frozen, rebuilt, levels, faults`. Release 1.3 is signed off. The
commits after 1d3d61f up to 97009f7 change only the run's record, the
generated tables and the documents.

After release 1.3, commits 109f427 to 0e60272 add the strict antenna check
and the antenna diodes at the memories; they are not part of release 1.3
(see Antenna diodes at the memories, below).

Against release 1.2, release 1.3 changes the RTL at the TAP and the BIST
status path (commit b4f5912):

* the instruction and MBIST_CTRL load at the falling tck edge in Update-IR
  and Update-DR and reset at the falling edge in Test-Logic-Reset, as IEEE
  1149.1 asks, and `bsr_select` and `bsr_mode` change at those edges; a BIST
  run scanned in while `rst_n` is held starts no pass after the release;
* `trst_n` resets the TAP directly, so that it follows `tms` from the first
  rising tck edge after the release;
* STATUS bit 3 reads zero while `rst_n` is held, whatever MBIST_CTRL.run is,
  and never rises when `rst_n` is released with run low.

The bench has a check for each, and the RTL before commit b4f5912 fails the
`tap`, `reset_sweep`, `both_resets` and `trst` runs. In the flow, `make eco`
has the rail pass (specification, Post-route repair), and the views measure
each input at every clock edge it is checked against. `make eco` is the only
repair of the layout: the tree holds no other ECO script or patch.

Release 1.2 is commit 6fdf5dd, built by run r23
(runs/r23_tap_rows_port_buffers_release.rst).

Power is judged over the peak workload that the requirements define
(full-scale noise, all tones on, a tap reload running), which the bench
bounds. The aim of at most 53 mW was set against the whole-run figure and is
out of reach at the peak (What is open). Each clock gate is copied to the
taps that hold its registers under one clk trunk, every port buffer stands
beside its pin, and the supply grid is sized for the peak, with wider Metal5
rows beside the supply pads.

## Antenna diodes at the memories

A memory's abstract leaves out its inner wiring above Metal2, which the
kit's antenna rule counts, and a driver protects a gate only from the metal
layer that joins it. Sign-off's antenna check reads the abstracts, so it
passed memory nets that break the rule in the GDS. The flow now puts an
antenna diode beside every memory input and every gate that a memory
drives, and `make antenna-check` judges the final GDS with the memories'
wiring by the kit's antenna deck made stricter (specification, Antennas at
the memories). Run r26 builds commit 0e60272 stage by stage
(runs/r26_memory_antenna_diodes.rst):

* `make antenna-check` flags no gate inside a memory and none that a
  memory drives. It fails on two other gates a little over the limit of
  200 (What is open).
* Sign-off on the repaired block: `SIGNOFF PASS chnl: 29 passed; not
  applicable: frozen, rebuilt, levels, faults, record`, with setup
  +0.202 ns, hold +0.049 ns (fast), 119.61 mW at the peak and IR drop
  1.18% / 1.23%. The release run was not run on this build.
* The other own checks pass: views (14 ps and 3 ps), em_check 0.976,
  rail_check 0.720, clock pin slew 0.142 ns, scan shift, four-state,
  BIST, trunk, port buffers and floorplan.
* The final layout holds 3,352 diodes at the memories and 34 buffers that
  split the nets that the diodes took over the fanout limit.

The targets table below keeps release 1.3's figures (run r25), but for the
antenna row of run r26; the integration guide's generated tables are also
run r25's.

## Targets and results

Figures from run r25 unless the row names another run.

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Tone words a frame, all tones on | 4.0 | 4.000 | bench `+test=workload`, r25 |
| Latency, last sample of a frame to a tone word | at most 150 cycles, constant across resets | 70, equal before and after every reset | bench, r25 |
| Bench, coverage, mutants | pass, 90% lines and branches | pass: 16 of 16, 99.7% lines, 97.1% branches, mutants 90.0% (control 95.0%; survivors 19, 26, 31 and 91, each answered by a proof in doc/test_plan.rst) | r25 |
| TAP at IEEE 1149.1 update and reset edges, STATUS in reset | the interface's TAP section, the specification's Resets table | pass: the `tap`, `reset_sweep`, `both_resets` and `trst` runs check each (doc/test_plan.rst); the RTL before commit b4f5912 fails all four | r25, bench |
| Equivalence, RTL match, crossings, structure | pass | pass | r25 |
| Cells | 47,100 synthesized at 32 bins (specification, Cell estimate); the requirements' original estimate was 31,000 | 49,350 by sign-off's count (buffers and ties aside), 60,998 placed | r01, r25 |
| Outline | 1.6 to 1 at 52%, die at most 2,834,000 um2 | 2129.28 x 1330.56 um (2,833,135 um2, 1.6003) | r25, goals |
| Setup after routing, every mode, slow corner | at least +0.15 ns kept | +0.179 ns (func and mbist; shift +2.211 ns) | r25 |
| Hold after routing, every mode and corner | met | +0.043 ns at fast, +0.177 ns at slow | r25 |
| Clock latency, skew, port skew | port skew at most 0.5 ns | clk latency 2.85 ns (slow) and 1.18 ns (fast) at the port registers; port skew 0.24 ns; sign-off skew 0.36 ns | r25 |
| Clock pin slew, slow corner | at most 0.15 ns (specification, Clock tree) | 0.134 ns (`clk_trunk_south_buf/A`), 0.061 ns at fast | r25, `make clock-tree` |
| Slew, capacitance, fanout | within the limits, clock fanout at most 8 | pass | r25 |
| Routing, antennas, DRC, LVS | clean | clean: DRC, LVS, antennas, routing | r25 |
| Antennas in the GDS with the memories' inner wiring | no gate over the limit of 200 (`make antenna-check`) | no gate inside a memory or driven by one is flagged; two other gates are: a clock buffer input at 200.6 on Metal4 and a flop's D input at 200.3 on Metal3. Not met | r26 |
| Power, peak window | at most 53 mW (20% below release 1.1) | 119.51 mW over the peak window: clock tree 16.88, flops 42.32, macros 37.59, other logic 22.72 mW. Over the whole run 41.03 mW (clock tree 10.86, flops 20.46, macros 4.78, other logic 4.93; release 1.1's run r17: 66.53). Not met; gating the 27 groups above break-even would save an estimated 4.63 mW for 0.45 mW of gates, so about 115.3 mW is reachable (doc/register_activity.rst, specification, Power) | r25 |
| Static IR drop per rail, peak window | under 1.6% (2% at 1.25 times the peak) | 1.18% on VDD, 1.23% on VSS | r25 |
| Straps and vias | under 70% of half the LEF's DC limit at 1.25 times the peak current | pass, worst 0.974 (a Metal5 strap beside `hist_ram_0`); every pad's worst item at most 0.822; Metal1 rails left to the rail check (signoff/pending) | r25, em_check |
| Metal1 rails | the same limit, from the cells' power | pass, worst 0.720 after the rail pass moved one clock buffer | r25, rail_check |
| Scan shift through every chain, four-state reset, BIST on the netlist | pass | pass | r25, own scripts |
| Clock trunk | double width and spacing on Metal4 and Metal5 | pass: 279 buffers, 51 taps, 39 gate copies, 319 nets, no wire off Metal4 and Metal5 away from the pins | r25, check_trunk |
| Port buffers | each within 40 um of its pin | pass, tck's buffer at 11.0 um | r25, check_port_buffers |
| Hand-off views | abstract and model agree with the block at sign-off timing (OCV and uncertainty in) | pass: 128 of 128 ports within 50 ps at both corners, worst 14 ps at slow and 3 ps at fast (`bsr_mode`) | r25, `make views` |
| Setup at global route against sign-off | +0.15 ns at global route, estimates that correlate | the flow's repair at global route ends at -0.230 ns (two endpoints under the margin), and `make setup-correlation` reads -0.239 ns on the saved global-route database against +0.179 ns at sign-off; the 100 worst endpoints read 0.387 ns worse at global route on average. Not met | r25, `make setup-correlation` |

## What is open

* Antennas: `make antenna-check` fails on two gates in run r26, the input
  of the clock buffer on `clk_tap_gated_4_channel_4` at 200.6 on Metal4
  and the D input of `u_pfb.sum_re[2]` at 200.3 on Metal3, against 200.
  Neither net touches a memory. `check_antennas` puts them at 199.91 and
  199.32, and `repair_antennas` with a margin of 10% asked leaves both
  (runs/r26_memory_antenna_diodes.rst).
* Power at the peak: 119.51 mW against the aim of 53 mW, which was set on
  the whole-run figure (41.03 mW in run r25). The macros (37.59 mW, the four
  history memories most of it) and the flops (42.32 mW) take most of it,
  and gating every group above break-even would reach about 115.3 mW
  (doc/register_activity.rst). No more runs go to this aim.
* Global-route estimate: the estimator charges each pin's wire to its
  gcell's centre at Metal2's value, so short nets read heavier at global
  route than once routed (specification, Timing estimates). In run r25 the
  repair after global route ends at -0.230 ns with two endpoints under its
  margin (`u_pfb.part_low_im[39]` the worst), `make setup-correlation`
  reads the global-route database at -0.239 ns, and the 100 worst endpoints
  read 0.387 ns worse there than at sign-off on average
  (runs/r25_setup_correlation.rst); sign-off reads +0.179 ns.
* Current on the Metal1 rails rests on the rail check: on run r25's
  currents 116 Metal1 items read over the limit, every one on a chain where
  the solver's currents do not balance (tool row in signoff/pending).
* The rail pass of `make eco` moves cells off a Metal1 stretch over its
  limit, and in run r25 it moved one clock buffer. The cause stays in the
  grid: a rail runs from its end at a macro to the first via stack of its
  net (up to 58 um), and the grid adds no stack there.
* Clock trunk: check_trunk passes in run r25, but the trunk is routed after
  the signal nets, which can hold the Metal4 and Metal5 tracks around a tap
  (`make trunk-tracks` on run r21: 0 of 17 Metal5 tracks free for the
  trunk's rule at channel 4's tap row). Earlier runs left short Metal2 and
  Metal3 wires on trunk nets there, and the flow has no pass that routes
  the trunk first.
* The post-route repair's buffer at a macro pin over its capacitance limit
  (commit 6fdf5dd) has run only in a scratch session: in run r25 no pin was
  over its capacitance limit after a round, so the flow did not use it.
* Sign-off counts mutants 19, 26, 31 and 91 as survivors. Each is answered
  by a proof (`make gate-proof`, `make stream-gate-proof`, `make
  lane-frame-proof`, `make swap-proof`, doc/test_plan.rst).
* The model keeps one clock-to-output table from the latest path, so
  `bsr_mode` reads 14 ps more hold slack at the top than on the block at
  the slow corner (doc/integration.rst).

RTL freeze is declared: the RTL is frozen as it stands at commit b7a3904
(runs/, RTL freeze). After freeze an RTL change needs a reason from a report,
a review or a failing test. Commits da7cd05 (clock gates) and b4f5912 (the
TAP and the BIST status) changed it since, each for a reason named in its
message (runs/runs.rst, RTL freeze).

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
tone schedule's lane frame needs no reset (`make lane-frame-proof`), the
strict antenna check on a small layout drawn to fail it twice and pass it
once (`make antenna-selftest`), `signoff run
signoff/chnl.toml --only lock,design,bench,mutants,coverage`, the flow through placement with its
constraint, legality and supply checks, the floorplan check, the named-path
report and `signoff run --early` on the placed database. The checks on the
sources and those on the placed block run side by side, each group in order,
to stay within the 20 minutes that CI allows.

    make signoff

rebuilds the block to GDS, repairs the routed block on its extracted wires
in rounds until setup, hold and clock slew meet their targets and no pin is
over its slew limit (`make eco`,
flow variant `base_eco`), moves the cells off any Metal1 rail stretch over
its current limit by sign-off's power of the repaired block and repairs
again (the rail pass, specification, Post-route repair), and runs the whole
sign-off on the repaired block and the project's own checks: the current density of the
grid (`make em-check`) and of the Metal1 rails (`make rail-check`), the
antennas in the final GDS with the memories' inner wiring, by the kit's
antenna deck made stricter (`make antenna-check`), the
scan shift simulation (`make scan-sim`), the four-state simulation
(`make xcheck`), BIST on the final netlist with a faulty memory
(`make bist-sim`), the clock tree's slew and figures at both corners
(`make clock-tree`), the clock trunk rule (`make check-trunk`), each
port's buffer beside its pin (`make check-port-buffers`) and the
floorplan check with the outline and utilization, and it builds and
checks the hand-off views (`make views`). The latency figure
is sign-off's bench figure. At 8 threads it took 2 h 17 min in run r25,
before `make antenna-check` was added, which took 16 min 27 s at two
threads in run r26.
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
that the trunk's rule finds free in its gcells and what holds the others. `make integration-figures RUN=r25` renews the generated
tables of the integration guide (doc/integration.rst) and the IR drop picture
from the final database and sign-off's outputs of the named run; its parts
are `make pin-table`, `ir-map`, `power-split`, `clock-latency` and
`scan-table`. `make activity-table RUN=r25` simulates the workload run with
Verilator and writes the register activity and clock-gating break-even
table (doc/register_activity.rst) from the final netlist and power split of
the named run. The specification's Power section explains both tables.
`make setup-correlation RUN=r25` times the 100 worst setup endpoints of
functional mode at global route, with the flow's layer RC on the routing
guides, against sign-off's parasitics of the final layout, and writes
runs/RUN_setup_correlation.rst (`CORR_RC` names another layer RC file for a
run built with it).
