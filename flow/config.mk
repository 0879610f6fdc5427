# Akebia-CHNL flow settings

export DESIGN_NAME = chnl_top
export PLATFORM = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
FLOW_DIR := $(PROJECT_DIR)/flow

# Sources and constraints
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/chnl_flow.sdc
export CHNL_FLOW_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 7272

# Memories
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_keep.tcl

# Floorplan
# From the first synthesis (scripts/utilization.tcl): 826,143 um2 of cells,
# with the 6,317 flops at their scan size and the ABC buffers left out, plus
# 595,446 um2 of macros is 2.734 mm2 of core at 52%. At 1.6 to 1 that is
# 346 rows by 4,360 sites (2092.80 by 1307.88 um, 51.94%). Margins of 18.24
# and 11.34 um (38 sites, 3 rows) keep the die at 1.6 to 1.
export DIE_AREA = 0 0 2129.28 1330.56
export CORE_AREA = 18.24 11.34 2111.04 1319.22
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
# Facing macros put about 680 pins on a pair of 784 um edges. Channels of
# 60 um overflowed in global routing (22,000 overflow after ten extra
# iterations), so the channels are 100 um.
export MACRO_CHANNEL_WIDTH = 100.0
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/post_pdn.tcl

# Placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/io.tcl
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
# Routability-driven placement ends at a snapshot of its least congested
# round. With the macros 1 um apart from where they were, it reverted eleven
# times, the last rounds threw the filter bank's adders across the die (HPWL
# 2.1 to 3.9 m) and the placed WNS was -13.4 ns. Without it placement
# converged in 450 iterations to WNS +0.07 ns at 2.8 m.
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
# Repair slew and capacitance to 80% of each limit. The SRAM pins' limits
# (0.595 ns, 64 fF at the slow corner) are the tightest on the die, and their
# nets cross the channels. In run r10 a collar driver 230 um below sine_ram
# came out at 0.646 ns after routing, though placement estimates and the
# post-route repair at 10% margin had passed it.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Parasitic estimates from the kit's extraction rules and via resistance
# (flow/layer_rc.tcl), in place of the platform's fit to other designs
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# Clock tree
# The designed trunk (flow/clock_trunk.tcl) adds -apply_ndr none and
# -clk_nets for its taps. CTS_ARGS replaces CTS_CLUSTER_SIZE and
# CTS_BUF_DISTANCE, so their values stand here as flags: 8 sinks a cluster
# keeps IHP's fanout limit of 8. At the tree builder's default cluster
# diameter, many leaves of run r17 drove fewer than 8 flops where its flops
# stand spread out, so a cluster may span 100 um. The builder's dummy loads,
# added to even out the load of leaves that are not full, balance nothing
# that the designed trunk's taps do not already pad, so none are added
# (specification, Clock tree).
export PRE_CTS_TCL = $(FLOW_DIR)/clock_trunk.tcl
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
	-distance_between_buffers 100 -repair_clock_nets -dont_use_dummy_load \
	-buf_list "sg13g2_buf_4 sg13g2_buf_8" -root_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/detail_route.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/post_detail_route.tcl

# Finishing
# Fill cells only: the kit's decap cells break rule M1.b beside some cells.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Run
export NUM_CORES ?= 8
export OR_SEED = 7
