# Akebia-CHNL sign-off configuration

include = "signoff/chnl.limits.toml"
design = "design.json"
patience = 4

# The stage whose database is judged: a run on an earlier stage is no sign-off
[vars]
stage = "6_final"
# The flow variant (FLOW_VARIANT) whose results are judged
variant = "base_eco"

[files]
synth = "build/flow/results/ihp-sg13g2/chnl_top/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/chnl_top/$variant/$stage.odb"
gds = "build/flow/results/ihp-sg13g2/chnl_top/$variant/6_final.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/chnl_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chnl_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/chnl_mbist.sdc"]

# Macros
# The kit's behavioural cores behind the project's own wrappers, which can
# hold a stuck cell for the BIST run

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/chnl_sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/chnl_sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/chnl_sram_models.sv"]

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces every flop by its scan twin after the floorplan and stitches the chains between scan_in and the scan_out gates after global placement"

# Clock-domain crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_adc_in.adc_valid", "u_adc_in.gap_flag", "u_cfg.cfg_error", "u_mbist.bist_status", "u_mbist.mbist_busy", "u_mbist.mbist_done"]
reason = "STATUS flags and the BIST state, each a level that the TAP reads through a two-flop synchronizer on tck"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_ctrl"]
to = ["u_mbist.u_run_sync.stage_1"]
reason = "the run bit of MBIST_CTRL reaches clk through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_tap.mbist_ctrl"]
to = ["u_mbist.select"]
reason = "the memory select is held in MBIST_CTRL and taken by clk only when the synchronized run rises"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.mbist_fail"]
to = ["u_tap.dr_shift"]
reason = "the fail bits are held from the end of a pass and captured only while the synchronized done is high"

# Power
# The workload run spends three quarters of its cycles loading the
# configuration with most clock gates shut. Power, IR drop and the current
# checks are taken over the peak workload that the requirements define, which
# the bench bounds: from the edge at which every tone is on with the pipeline
# full, to the last tone word, with a tap reload and its bank swap inside.

[power]
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
