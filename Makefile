# Akebia-CHNL build

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
WORK_HOME ?= $(CURDIR)/build/flow
FLOW_VARIANT ?= base

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT)
RESULTS = $(patsubst $(CURDIR)/%,%,$(WORK_HOME))/results/ihp-sg13g2/chnl_top/$(FLOW_VARIANT)
REPORTS = $(patsubst $(CURDIR)/%,%,$(WORK_HOME))/reports/ihp-sg13g2/chnl_top/$(FLOW_VARIANT)

.PHONY: synth floorplan place cts grt route finish utilization check-setup check-floorplan paths early model gate-proof bench ci \
	ci-sources ci-placed antenna-check antenna-selftest scan-sim xcheck bist-sim em-check rail-check clock-tree check-trunk trunk-tracks check-port-buffers swap-proof stream-gate-proof lane-frame-proof eco views check-view-sdc check-views signoff clean \
	run-name pin-table power-split ir-map clock-latency scan-table integration-figures activity-table \
	setup-correlation

# A view or report that a failing step leaves behind is no result
.DELETE_ON_ERROR:

# Flow stages
synth floorplan place cts grt route finish:
	$(ORFS) $@

# Core size from the synthesized netlist
utilization: synth
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/utilization.tcl

# Checks on the placed block
check-setup: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_setup.tcl

check-floorplan: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl

# Named paths: SRAM reads, converter inputs, tone outputs
paths: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/report_paths.tcl

early: place
	signoff run signoff/chnl.toml --early $(RESULTS)/3_place.odb

# Post-route repair
# Repairs the routed FLOW_VARIANT into a variant of its own, ending in the
# same 6_final files as the finish stage.
ECO_VARIANT = $(FLOW_VARIANT)_eco
ECO_RESULTS = $(patsubst $(CURDIR)/%,%,$(WORK_HOME))/results/ihp-sg13g2/chnl_top/$(ECO_VARIANT)
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(WORK_HOME)) FLOW_VARIANT=$(ECO_VARIANT)
ECO_SLEW_MARGIN ?= 20
ECO_CAP_MARGIN ?= 30
ECO_SETUP_MARGIN ?= 0.2
ECO_HOLD_MARGIN ?= 0.04
# Repair rounds end once setup at the slow corner, hold at every corner and
# the slowest clock pin meet these and no pin is over its slew, capacitance
# or fanout limit at the slow corner, or after ECO_ROUNDS rounds. The clock
# limit stands 5 ps inside the tree's slew target (make clock-tree).
ECO_ROUNDS ?= 3
ECO_SETUP_TARGET ?= 0.16
ECO_HOLD_TARGET ?= 0.02
ECO_CLOCK_SLEW_LIMIT ?= 0.145
ECO_WIRE_CAP_SCALES ?= slow 1.12 fast 0.88
# Antenna repair aims this many percent inside each ratio limit
ECO_ANTENNA_MARGIN ?= 10

ECO_ENV = ECO_RCX_RULES=$(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules \
	ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	ECO_ROUNDS=$(ECO_ROUNDS) ECO_SETUP_TARGET=$(ECO_SETUP_TARGET) ECO_HOLD_TARGET=$(ECO_HOLD_TARGET) \
	ECO_CLOCK_SLEW_LIMIT=$(ECO_CLOCK_SLEW_LIMIT) ECO_ANTENNA_MARGIN=$(ECO_ANTENNA_MARGIN) \
	ECO_WIRE_CAP_SCALES="$(ECO_WIRE_CAP_SCALES)"
# The rail pass: sign-off's power of the repaired block, the cells that the
# rail check finds on Metal1 spans over their current limit, and, if there
# are any, a second repair from the repaired block that moves them one row
# away from that rail first
RAIL_POWER = build/signoff_rail_power
RAIL_MOVES = build/em/rail_moves.tsv

eco: finish
	ECO_FROM=$(abspath $(RESULTS))/6_final.odb $(ECO_ENV) \
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	cp $(RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v
	$(ECO_ORFS) do-6_report do-gds
	signoff run signoff/chnl.toml --only power -j 8 -D variant=$(ECO_VARIANT) --out $(RAIL_POWER)
	python3 scripts/rail_check.py $(RAIL_POWER)/power/instances.tsv --def $(ECO_RESULTS)/6_final.def \
		--report build/em/rail_moves.rpt --moves $(RAIL_MOVES)
	if [ $$(wc -l < $(RAIL_MOVES)) -gt 1 ]; then \
		cp $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_rail_from.odb && \
		ECO_FROM=$(abspath $(ECO_RESULTS))/6_0_rail_from.odb ECO_RAIL_MOVES=$(CURDIR)/$(RAIL_MOVES) $(ECO_ENV) \
		$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_rail && \
		cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc && \
		$(ECO_ORFS) do-6_report do-gds; \
	fi

# Model and bench
model:
	python3 model/test_model.py

# The tone schedule's BIST term of the clock gate changes nothing
gate-proof:
	sby -f -d build/tone_gate_proof scripts/tone_gate_proof.sby

# In functional mode the reset of the tap pipeline's first swap flag changes nothing
swap-proof:
	sby -f -d build/swap_reset_proof scripts/swap_reset_proof.sby

# Without its reset the tone schedule's lane frame changes no history read
lane-frame-proof:
	sby -f -d build/lane_frame_proof scripts/lane_frame_proof.sby

# Before sample 0 the stream clock gate stays closed
stream-gate-proof:
	sby -f -d build/stream_gate_proof scripts/stream_gate_proof.sby

bench:
	signoff run signoff/chnl.toml --only lock,design,bench,mutants,coverage -j 8

# Every step runs even after a failure, and any failure fails the target.
# The checks on the sources and those on the placed block run side by side,
# each group in order.
ci:
	$(MAKE) -k -j 2 ci-sources ci-placed

ci-sources:
	$(MAKE) -k -j 1 model gate-proof swap-proof stream-gate-proof lane-frame-proof antenna-selftest bench

ci-placed:
	$(MAKE) -k -j 1 check-setup check-floorplan paths early

# Own checks on the final layout and netlist, by default the repaired one
FINAL_VARIANT ?= $(ECO_VARIANT)
FINAL = $(patsubst $(CURDIR)/%,%,$(WORK_HOME))/results/ihp-sg13g2/chnl_top/$(FINAL_VARIANT)

scan-sim:
	scripts/scan_shift_sim.sh -r $(REPORTS)/scan_chains.rpt $(FINAL)/6_final.v

xcheck:
	scripts/xcheck_sim.sh $(FINAL)/6_final.v

bist-sim:
	scripts/bist_netlist_sim.sh $(FINAL)/6_final.v

# Clock tree by corner on sign-off's extracted wires, and the slew target
# at the slow corner (specification, Clock tree)
CLOCK_SLEW_TARGET = 0.150

clock-tree:
	status=0; \
	for corner in $(VIEW_CORNERS); do \
		limit=$$(test $$corner = slow_1p08V_125C && echo $(CLOCK_SLEW_TARGET)); \
		TREE_DB=$(abspath $(FINAL))/6_final.odb TREE_SPEF=$(abspath $(SIGNOFF_OUT))/parasitics/$$corner.spef \
		TREE_CORNER=$$corner TREE_SLEW_LIMIT=$$limit \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_tree_report.tcl RUN_LOG_NAME_STEM=clock_tree_$$corner || status=1; \
	done; \
	exit $$status

check-trunk:
	CHECK_DB=$(CURDIR)/$(FINAL)/6_final.odb $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_trunk.tcl

# Free Metal4 and Metal5 tracks for the trunk's rule where trunk nets stray,
# by gcell, and what holds the rest
trunk-tracks:
	openroad -python -no_splash -exit scripts/trunk_tracks.py $(FINAL)/6_final.odb $(NETS)

check-port-buffers:
	CHECK_DB=$(CURDIR)/$(FINAL)/6_final.odb $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_port_buffers.tcl \
		RUN_LOG_NAME_STEM=check_port_buffers

em-check:
	python3 scripts/em_check.py build/signoff/chnl/ir --def $(FINAL)/6_final.def

rail-check:
	python3 scripts/rail_check.py $(SIGNOFF_OUT)/power/instances.tsv --def $(FINAL)/6_final.def

# Antennas on the final GDS, the memories' inner wiring included, by the
# kit's antenna deck made stricter: a diode or driver counts only from the
# metal layer that joins it to the gate (scripts/antenna_strict.sh).
# Sign-off's own antenna check reads the memories from their abstracts.
ANTENNA_OUT = build/antenna
ANTENNA_THREADS ?= 8
ANTENNA_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(foreach m,$(SRAM_CELLS),$(SRAM_VIEWS)/lef/$(m).lef)

antenna-check:
	scripts/antenna_strict.sh $(FINAL)/6_final.gds chnl_top $(ANTENNA_OUT) $(ANTENNA_THREADS)
	python3 scripts/antenna_report.py $(ANTENNA_OUT)/antenna.lyrdb --def $(FINAL)/6_final.def \
		--lef $(ANTENNA_LEFS) --report $(ANTENNA_OUT)/antenna.rpt

# The same check on a small layout drawn to fail it twice and pass it once
# (scripts/antenna_test_layout.py)
ANTENNA_TEST = build/antenna_test

antenna-selftest:
	mkdir -p $(ANTENNA_TEST)
	python3 scripts/antenna_test_layout.py $(ANTENNA_TEST)/test.gds $(ANTENNA_TEST)/test.txt
	scripts/antenna_strict.sh $(ANTENNA_TEST)/test.gds antenna_test $(ANTENNA_TEST) 2
	python3 scripts/antenna_report.py $(ANTENNA_TEST)/antenna.lyrdb --expect $(ANTENNA_TEST)/test.txt \
		--report $(ANTENNA_TEST)/antenna.rpt

# Integration figures
# Read from the final layout and sign-off's outputs. RUN names the run that
# made them, as in make integration-figures RUN=r10.
SIGNOFF_OUT = build/signoff/chnl
SRAM_CELLS = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TYP_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach m,$(SRAM_CELLS),$(SRAM_VIEWS)/lib/$(m)_typ_1p20V_25C.lib)

run-name:
	@test -n "$(RUN)" || { echo "Name the run whose results are read, as in RUN=r10" >&2; exit 1; }

pin-table: run-name
	python3 scripts/pin_table.py $(FINAL)/6_final.def --tech-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
		--run $(RUN) --output doc/pin_table.rst

power-split: run-name
	python3 scripts/power_split.py --power $(SIGNOFF_OUT)/power/instances.tsv --report $(SIGNOFF_OUT)/report.json \
		--def $(FINAL)/6_final.def --spef $(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef \
		--liberty $(TYP_LIBS) --run $(RUN) --output doc/power_split.rst

# Register loads in the bench's workload run against the clock-gate break-even,
# costed on the flops of the final netlist and the leaf buffers of that run's
# power split
activity-table: run-name
	python3 scripts/register_activity.py --netlist $(FINAL)/6_final.v --netlist-run $(RUN) \
		--power-split doc/power_split.rst --liberty $(word 1,$(TYP_LIBS)) --output doc/register_activity.rst

# The worst setup endpoints at global route against sign-off's parasitics
# of the final layout (functional mode, slow corner)
CORR_WORK = build/correlation
# CORR_RC is the layer RC of the global-route estimate: the flow's own, or
# for a run built before it, the platform's ($(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl).
CORR_ENV = CORR_ROOT=$(CURDIR) CORR_SDC=$(CURDIR)/constraints/chnl_func.sdc CORR_COUNT=100
CORR_RC ?= $(CURDIR)/flow/layer_rc.tcl
RUN_COMMIT ?= $(shell git rev-parse --short HEAD)

setup-correlation: run-name
	mkdir -p $(CORR_WORK)
	$(CORR_ENV) CORR_DB=$(abspath $(RESULTS))/5_1_grt.odb CORR_OUT=$(CURDIR)/$(CORR_WORK)/grt.tsv \
		$(ORFS) LAYER_PARASITICS_FILE=$(CORR_RC) run RUN_SCRIPT=$(CURDIR)/scripts/setup_correlation.tcl RUN_LOG_NAME_STEM=setup_correlation_grt
	$(CORR_ENV) CORR_DB=$(abspath $(FINAL))/6_final.odb CORR_SPEF=$(abspath $(SIGNOFF_OUT))/parasitics/slow_1p08V_125C.spef \
		CORR_ENDPOINTS=$(CURDIR)/$(CORR_WORK)/grt.tsv CORR_OUT=$(CURDIR)/$(CORR_WORK)/signoff.tsv \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/setup_correlation.tcl RUN_LOG_NAME_STEM=setup_correlation_signoff
	python3 scripts/setup_correlation.py --grt $(CORR_WORK)/grt.tsv --signoff $(CORR_WORK)/signoff.tsv \
		--run $(RUN) --commit $(RUN_COMMIT) --layer-rc $(patsubst $(CURDIR)/%,%,$(CORR_RC)) \
		--output runs/$(RUN)_setup_correlation.rst

ir-map: run-name
	python3 scripts/ir_map.py --ir $(SIGNOFF_OUT)/ir --def $(FINAL)/6_final.def \
		--lef $(foreach m,$(SRAM_CELLS),$(SRAM_VIEWS)/lef/$(m).lef) \
		--run $(RUN) --image runs/ir_drop_$(RUN).png --output doc/supply_taps.rst

clock-latency: run-name
	python3 scripts/clock_latency.py $(SIGNOFF_OUT)/report.json --run $(RUN) --output doc/clock_latency.rst

scan-table: run-name
	python3 scripts/scan_table.py $(REPORTS)/scan_chains.rpt --run $(RUN) --output doc/scan_chains.rst

integration-figures:
	$(MAKE) -k pin-table power-split ir-map clock-latency scan-table

# Hand-off views
# Each view is written from the final database in an OpenROAD session of its
# own at two threads, so make -j2 runs at most two sessions.
VIEWS = build/views
VIEW_CORNERS = slow_1p08V_125C fast_1p32V_m40C
VIEW_MODES = func shift mbist
VIEW_ODB = $(abspath $(FINAL))/6_final.odb
VIEW_SPEFS = $(VIEW_CORNERS:%=$(VIEWS)/chnl_top_%.spef)
VIEW_SDCS = $(VIEW_MODES:%=$(VIEWS)/chnl_top_%.sdc)
VIEW_LIBS = $(VIEW_CORNERS:%=$(VIEWS)/chnl_top_%.lib)
VIEW_SLEWS = $(VIEW_CORNERS:%=$(VIEWS)/work/chnl_top_%_slews.sdc)
VIEW_FILES = $(VIEWS)/chnl_top.gds $(VIEWS)/chnl_top.v $(VIEWS)/chnl_top_pg.v $(VIEWS)/chnl_top.lef \
	$(VIEW_SPEFS) $(VIEW_SDCS) $(VIEW_LIBS)
VIEW_ORFS = VIEW_ODB=$(VIEW_ODB) VIEWS_DIR=$(CURDIR)/$(VIEWS) VIEW_CORNERS="$(VIEW_CORNERS)" \
	$(ORFS) NUM_CORES=2 run

views: $(VIEW_FILES) check-view-sdc check-views

.SECONDARY: $(VIEW_SLEWS)

$(FINAL)/6_final.odb $(FINAL)/6_final.gds:
	@echo "$@ does not exist: run make eco, or give FINAL"; exit 1

$(VIEWS):
	mkdir -p $@

$(VIEWS)/chnl_top.gds: $(FINAL)/6_final.gds $(FINAL)/6_final.odb flow/view_gds.tcl flow/view_gds.py | $(VIEWS)
	VIEW_GDS=$(abspath $(FINAL))/6_final.gds $(VIEW_ORFS) RUN_SCRIPT=$(CURDIR)/flow/view_gds.tcl RUN_LOG_NAME_STEM=view_gds

$(VIEWS)/chnl_top.v $(VIEWS)/chnl_top_pg.v &: $(FINAL)/6_final.odb flow/view_netlist.tcl | $(VIEWS)
	$(VIEW_ORFS) RUN_SCRIPT=$(CURDIR)/flow/view_netlist.tcl RUN_LOG_NAME_STEM=view_netlist

$(VIEWS)/chnl_top.lef: $(FINAL)/6_final.odb flow/view_abstract.tcl | $(VIEWS)
	$(VIEW_ORFS) RUN_SCRIPT=$(CURDIR)/flow/view_abstract.tcl RUN_LOG_NAME_STEM=view_abstract

$(VIEW_SPEFS) &: $(FINAL)/6_final.odb flow/view_spef.tcl flow/extract.tcl | $(VIEWS)
	ECO_RCX_RULES=$(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules \
	VIEW_WIRE_CAP_SCALES="$(ECO_WIRE_CAP_SCALES)" \
	$(VIEW_ORFS) RUN_SCRIPT=$(CURDIR)/flow/view_spef.tcl RUN_LOG_NAME_STEM=view_spef

$(VIEWS)/chnl_top_%.sdc: constraints/chnl_%.sdc constraints/chnl_clocks.sdc constraints/chnl_ports.sdc \
		flow/view_sdc.tcl $(VIEW_SPEFS)
	VIEW_MODE=$* $(VIEW_ORFS) RUN_SCRIPT=$(CURDIR)/flow/view_sdc.tcl RUN_LOG_NAME_STEM=view_sdc_$*

$(VIEWS)/work/chnl_top_%_slews.sdc: $(VIEWS)/chnl_top_%.spef $(VIEWS)/chnl_top_func.sdc flow/port_slews.tcl
	mkdir -p $(VIEWS)/work
	VIEW_CORNER=$* VIEW_SLEWS=$(CURDIR)/$@ $(VIEW_ORFS) RUN_SCRIPT=$(CURDIR)/flow/port_slews.tcl RUN_LOG_NAME_STEM=port_slews_$*

$(VIEWS)/chnl_top_%.lib: $(VIEWS)/work/chnl_top_%_slews.sdc flow/view_liberty.tcl
	VIEW_CORNER=$* VIEW_SLEWS=$(CURDIR)/$< $(VIEW_ORFS) RUN_SCRIPT=$(CURDIR)/flow/view_liberty.tcl RUN_LOG_NAME_STEM=view_liberty_$*

# Checks on the views
check-view-sdc: $(VIEW_SDCS)
	tclsh scripts/check_view_sdc.tcl $(CURDIR) $(VIEW_SDCS)

check-views: $(VIEW_FILES)
	status=0; \
	for corner in $(VIEW_CORNERS); do \
		VIEW_CHECK_SIDE=block VIEW_CORNER=$$corner $(VIEW_ORFS) RUN_SCRIPT=$(CURDIR)/scripts/check_views.tcl \
			RUN_LOG_NAME_STEM=check_views_block_$$corner && \
		VIEW_CHECK_SIDE=model VIEW_CORNER=$$corner $(VIEW_ORFS) RUN_SCRIPT=$(CURDIR)/scripts/check_views.tcl \
			RUN_LOG_NAME_STEM=check_views_model_$$corner || status=1; \
	done; \
	exit $$status

# Sign-off from a clean checkout: the flow to GDS, the repair, then every
# check on the repaired block. Each step runs even after a failure, and any
# failure fails the target. SIGNOFF_ARGS=--record renews runs/signoff.csv.
signoff: eco
	status=0; \
	signoff run signoff/chnl.toml -j 8 -D variant=$(ECO_VARIANT) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k views em-check rail-check antenna-check clock-tree scan-sim xcheck bist-sim check-trunk check-port-buffers \
		check-floorplan || status=1; \
	exit $$status

# Any other flow target, such as clean_floorplan or gui_floorplan
Makefile: ;
%:
	$(ORFS) $@

clean:
	$(ORFS) clean_all
