# Akebia-CHNL sign-off configuration

include = "signoff/chnl.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/chnl_top/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/chnl_top/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/chnl_top/base/6_final.gds"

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

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces every flop by its scan twin after the floorplan and stitches the chains between scan_in and the scan_out gates after global placement"
