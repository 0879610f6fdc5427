# Akebia-CHNL

Akebia-CHNL is one readout channel of a qubit control chip. It takes the
converter's complex samples at 137.5 MHz, splits them into 32 frequency bins
with a critically sampled polyphase filter bank and a streaming FFT, and
follows eight tones, each mixed to DC by its own NCO and filtered by an 8-tap
decimate-by-two FIR. It is hardened flat in IHP SG13G2 with ten SRAM macros,
from SystemVerilog RTL with OpenROAD-flow-scripts and the project's own Tcl
hooks.

![Routed block](runs/routed.png)

The routed block of run r27 (the flow's final stage, before the post-route
repair): the west macro group (history and taps) and the east group (bin
buffer and tone engine) stand as turned strips flush with the north edge,
with the logic between and below them. The cyan bands are the TopMetal1 pad
straps of the ten supply taps.

## Release 1.4

Release 1.4 is built from commit 1981ab8 by run r27
(runs/r27_release_1_4_clean_clone.rst): `make signoff SIGNOFF_ARGS=--record`
in one call on a clean clone of that commit, with an empty build folder and
the lock beside it, from synthesis to GDS, the repair with its rail pass, the
whole sign-off, the hand-off views and every own check, the strict antenna
check (`make antenna-check`) among them. Sign-off ended `SIGNOFF PASS chnl:
29 passed; not applicable: frozen, rebuilt, levels, faults, record` and every
own check passed; `signoff run signoff/chnl.toml --release` on the same
build ended `SIGNOFF PASS chnl: 30 passed; not applicable: frozen, rebuilt,
levels, faults`. Release 1.4 is signed off. The commits after
1981ab8 change only the run's record, the generated tables and the
documents. The targets table below and the generated tables of the
integration guide and the specification are run r27's.

Against release 1.3, release 1.4 changes only the layout flow, at the
antennas; the RTL is release 1.3's:

* an antenna diode beside every memory input and every gate that a memory
  drives, put in at global route and topped up by `make eco`, with buffers
  that split the memory nets that the diodes take over the fanout limit
  (`flow/macro_diodes.tcl`, `flow/post_global_route.tcl`);
* the antenna repair of `make eco` keeps 10% inside every ratio limit,
  the cumulative ratios of the metal layers included;
* `make antenna-check` judges the final GDS, with the memories' inner
  wiring, by the kit's antenna deck made stricter, and `make signoff` runs
  it (specification, Antennas at the memories).

Release 1.3 (commit 1d3d61f, run r25) is not signed off by the current
`make signoff`: the strict antenna check puts six memory address nets of
its layout at 224 to 261 on Metal4, against the limit of 200 (commit
32c61f2). Sign-off's own
antenna check, which reads the memories from their abstracts, passed them
(tool row in signoff/pending). Release 1.2 is commit 6fdf5dd, built by run
r23 (runs/r23_tap_rows_port_buffers_release.rst).

Release 1.3 changed the RTL at the TAP and the BIST status path (commit
b4f5912), and release 1.4 keeps it:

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

Power is judged over the peak workload that the requirements define
(full-scale noise, all tones on, a tap reload running), which the bench
bounds. The aim of at most 53 mW was set against the whole-run figure and is
out of reach at the peak (What is open). Each clock gate is copied to the
taps that hold its registers under one clk trunk, every port buffer stands
beside its pin, and the supply grid is sized for the peak, with wider Metal5
rows beside the supply pads.

## Antennas at the memories

A memory's abstract leaves out its inner wiring above Metal2, which the
kit's antenna rule counts, and a driver protects a gate only from the metal
layer that joins it. Sign-off's antenna check reads the abstracts, so it
can't judge the memory nets; `make antenna-check` stands in for it on the
final GDS with the memories' wiring (specification, Antennas at the
memories; tool row in signoff/pending). In run r27:

* `make antenna-check` flags no gate (15 min at 8 threads).
* The final layout holds 3,353 diodes at the memories and 3,565 in all, and
  34 buffers that split the nets that the diodes took over the fanout
  limit.
* The repair's antenna passes put 56 diodes on the nets over the kit's
  ratios narrowed by 10%, since the deck on the GDS reads a little more
  than `check_antennas` on the abstracts (200.6 against 199.91 at one gate
  of run r26's layout).

## Targets and results

Figures from run r27 (release 1.4, commit 1981ab8) unless the row names
another run.

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Tone words a frame, all tones on | 4.0 | 4.000 | bench `+test=workload`, r27 |
| Latency, last sample of a frame to a tone word | at most 150 cycles, constant across resets | 70, equal before and after every reset | bench, r27 |
| Bench, coverage, mutants | pass, 90% lines and branches | pass: 16 of 16, 99.7% lines, 97.1% branches, mutants 93.3% (control 95.0%; survivors 19, 26 and 91, each answered by a proof in doc/test_plan.rst) | r27 |
| TAP at IEEE 1149.1 update and reset edges, STATUS in reset | the interface's TAP section, the specification's Resets table | pass: the `tap`, `reset_sweep`, `both_resets` and `trst` runs check each (doc/test_plan.rst); the RTL before commit b4f5912 fails all four | r27, bench |
| Equivalence, RTL match, crossings, structure | pass | pass | r27 |
| Cells | 47,100 synthesized at 32 bins (specification, Cell estimate); the requirements' original estimate was 31,000 | 49,350 by sign-off's count (buffers and ties aside), 64,608 placed | r01, r27 |
| Outline | 1.6 to 1 at 52%, die at most 2,834,000 um2 | 2129.28 x 1330.56 um (2,833,135 um2, 1.6003) | r27, goals |
| Setup after routing, every mode, slow corner | at least +0.15 ns kept | +0.204 ns (func and mbist; shift +2.233 ns) | r27 |
| Hold after routing, every mode and corner | met | +0.049 ns at fast, +0.187 ns at slow | r27 |
| Clock latency, skew, port skew | port skew at most 0.5 ns | clk latency 2.84 ns (slow) and 1.18 ns (fast) at the port registers; port skew 0.24 ns; sign-off skew 0.36 ns | r27 |
| Clock pin slew, slow corner | at most 0.15 ns (specification, Clock tree) | 0.141 ns (`u_fft.g_stage[4].u_butterfly.out_re[8]` clock pin), 0.061 ns at fast | r27, `make clock-tree` |
| Slew, capacitance, fanout | within the limits, clock fanout at most 8 | pass | r27 |
| Routing, antennas, DRC, LVS | clean | clean: DRC, LVS, antennas (on the memories' abstracts), routing | r27 |
| Antennas in the GDS with the memories' inner wiring | no gate over the limit of 200 (`make antenna-check`) | pass: no gate flagged | r27 |
| Power, peak window | at most 53 mW (20% below release 1.1) | 119.61 mW over the peak window: clock tree 16.88, flops 42.34, macros 37.60, other logic 22.79 mW. Over the whole run 41.03 mW in run r25 (clock tree 10.86, flops 20.46, macros 4.78, other logic 4.93; release 1.1's run r17: 66.53); not measured in run r27. Not met; gating the 27 groups above break-even would save an estimated 4.63 mW for 0.45 mW of gates, so about 115.4 mW is reachable (doc/register_activity.rst, specification, Power) | r27 |
| Static IR drop per rail, peak window | under 1.6% (2% at 1.25 times the peak) | 1.18% on VDD, 1.23% on VSS | r27 |
| Straps and vias | under 70% of half the LEF's DC limit at 1.25 times the peak current | pass, worst 0.976 (a Metal5 strap below `hist_ram_2`); every pad's worst item at most 0.822; Metal1 rails left to the rail check (signoff/pending) | r27, em_check |
| Metal1 rails | the same limit, from the cells' power | pass, worst 0.720 after the rail pass moved one clock buffer | r27, rail_check |
| Scan shift through every chain, four-state reset, BIST on the netlist | pass | pass | r27, own scripts |
| Clock trunk | double width and spacing on Metal4 and Metal5 | pass: 279 buffers, 51 taps, 39 gate copies, 319 nets, no wire off Metal4 and Metal5 away from the pins | r27, check_trunk |
| Port buffers | each within 40 um of its pin | pass, tck's buffer at 11.0 um | r27, check_port_buffers |
| Hand-off views | abstract and model agree with the block at sign-off timing (OCV and uncertainty in) | pass: 128 of 128 ports within 50 ps at both corners, worst 14 ps at slow and 3 ps at fast (`bsr_mode`) | r27, `make views` |
| Setup at global route against sign-off | +0.15 ns at global route, estimates that correlate | the flow's repair at global route ends at -0.230 ns (two endpoints under the margin), and `make setup-correlation` reads -0.239 ns on the saved global-route database against +0.204 ns at sign-off; the 100 worst endpoints read 0.367 ns worse at global route on average. Not met | r27, `make setup-correlation` |

## What is open

* Antennas at the memories rest on `make antenna-check`: sign-off's
  antenna check reads the memories from their abstracts (tool row in
  signoff/pending). Release 1.3's layout (run r25) fails it (Release 1.4).
* Power at the peak: 119.61 mW (run r27) against the aim of 53 mW, set on
  the whole-run figure (41.03 mW in run r25). In run r27 the macros
  (37.60 mW, the four history memories most of it) and the flops
  (42.34 mW) take most of it, and gating every group above break-even would
  reach about 115.4 mW (doc/register_activity.rst). No more runs go to this
  aim.
* Global-route estimate: the estimator charges each pin's wire to its
  gcell's centre at Metal2's value, so short nets read heavier at global
  route than once routed (specification, Timing estimates). In run r27 the
  repair after global route ends at -0.230 ns with two endpoints under its
  margin (`u_pfb.part_low_im[39]` the worst), `make setup-correlation`
  reads the global-route database at -0.239 ns, and the 100 worst endpoints
  read 0.367 ns worse there than at sign-off on average
  (runs/r27_setup_correlation.rst); sign-off reads +0.204 ns.
* Current on the Metal1 rails rests on the rail check: on run r27's
  currents 116 Metal1 items read over the limit, every one on a chain where
  the solver's currents do not balance (tool row in signoff/pending).
* The rail pass of `make eco` moves cells off a Metal1 stretch over its
  limit, and in run r27 it moved one clock buffer. The cause stays in the
  grid: a rail runs from its end at a macro to the first via stack of its
  net (up to 58 um), and the grid adds no stack there.
* Clock trunk: check_trunk passes in run r27, but the trunk is routed after
  the signal nets, which can hold the Metal4 and Metal5 tracks around a tap
  (`make trunk-tracks` on run r21: 0 of 17 Metal5 tracks free for the
  trunk's rule at channel 4's tap row). Earlier runs left short Metal2 and
  Metal3 wires on trunk nets there, and the flow has no pass that routes
  the trunk first.
* The post-route repair's buffer at a macro pin over its capacitance limit
  (commit 6fdf5dd) has run only in a scratch session: in run r27 no pin was
  over its capacitance limit after a round, so the flow did not use it.
* Sign-off counts mutants 19, 26 and 91 as survivors in run r27. Run r25's
  draw also held the lane frame's lost reset (its mutant 31), which run
  r27's did not draw. Each is answered by a proof (`make gate-proof`, `make stream-gate-proof`,
  `make lane-frame-proof`, `make swap-proof`, doc/test_plan.rst).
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
is sign-off's bench figure. At 8 threads it took 2 h 51 min in run r27, 15 min
of it in `make antenna-check`.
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
that the trunk's rule finds free in its gcells and what holds the others. `make integration-figures RUN=r27` renews the generated
tables of the integration guide (doc/integration.rst) and the IR drop picture
from the final database and sign-off's outputs of the named run; its parts
are `make pin-table`, `ir-map`, `power-split`, `clock-latency` and
`scan-table`. `make activity-table RUN=r27` simulates the workload run with
Verilator and writes the register activity and clock-gating break-even
table (doc/register_activity.rst) from the final netlist and power split of
the named run. The specification's Power section explains both tables.
`make setup-correlation RUN=r27` times the 100 worst setup endpoints of
functional mode at global route, with the flow's layer RC on the routing
guides, against sign-off's parasitics of the final layout, and writes
runs/RUN_setup_correlation.rst (`CORR_RC` names another layer RC file for a
run built with it).
