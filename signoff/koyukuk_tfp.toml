include = "signoff/koyukuk_tfp.limits.toml"
design = "design.json"

# cfg_clk is clk divided by two outside the block, rising edges together
related_clocks = [["clk", "cfg_clk"]]

[[mode]]
name = "func"
sdc = ["constraints/koyukuk_tfp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/koyukuk_tfp_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Scan chains are stitched after the first global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis; scan_en stays low in functional mode"
