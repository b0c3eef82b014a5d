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

[files]
synth = "build/flow/synth/koyukuk_tfp.v"
def = "build/flow/orfs/results/ihp-sg13g2/koyukuk_tfp/base/6_final.def"
gds = "build/flow/orfs/results/ihp-sg13g2/koyukuk_tfp/base/6_final.gds"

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

# Inputs that the specification leaves unread
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "road_data[20]", "road_data[21]", "road_data[22]", "road_data[23]", "road_data[24]", "road_data[25]", "road_data[26]"]
reason = "the registers are word-addressed, so the two byte-offset bits are ignored, and road word bits 26 to 20 are reserved"

# Both reset pins are asynchronous; each domain synchronizes assertion and
# release with two flops that have no reset of their own
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, synchronized in assertion and release by u_rst_sync_core and u_rst_sync_cfg"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses both synchronizers, and the tester holds the reset pins high while it shifts"

# Activity from the sustained window of the workload run. Supplies are fed
# where the chip's TopMetal2 straps, every 180 um, cross the block's
# TopMetal1 straps (the integration notes give the pitch).
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
sources.VDD = [["TopMetal1", 24.48, 90.0], ["TopMetal1", 24.48, 270.0], ["TopMetal1", 24.48, 450.0], ["TopMetal1", 24.48, 630.0], ["TopMetal1", 24.48, 810.0], ["TopMetal1", 24.48, 990.0], ["TopMetal1", 24.48, 1170.0], ["TopMetal1", 24.48, 1350.0], ["TopMetal1", 24.48, 1530.0], ["TopMetal1", 114.48, 90.0], ["TopMetal1", 114.48, 270.0], ["TopMetal1", 114.48, 450.0], ["TopMetal1", 114.48, 630.0], ["TopMetal1", 114.48, 810.0], ["TopMetal1", 114.48, 990.0], ["TopMetal1", 114.48, 1170.0], ["TopMetal1", 114.48, 1350.0], ["TopMetal1", 114.48, 1530.0], ["TopMetal1", 204.48, 90.0], ["TopMetal1", 204.48, 270.0], ["TopMetal1", 204.48, 450.0], ["TopMetal1", 204.48, 630.0], ["TopMetal1", 204.48, 810.0], ["TopMetal1", 204.48, 990.0], ["TopMetal1", 204.48, 1170.0], ["TopMetal1", 204.48, 1350.0], ["TopMetal1", 204.48, 1530.0], ["TopMetal1", 294.48, 90.0], ["TopMetal1", 294.48, 270.0], ["TopMetal1", 294.48, 450.0], ["TopMetal1", 294.48, 630.0], ["TopMetal1", 294.48, 810.0], ["TopMetal1", 294.48, 990.0], ["TopMetal1", 294.48, 1170.0], ["TopMetal1", 294.48, 1350.0], ["TopMetal1", 294.48, 1530.0], ["TopMetal1", 384.48, 90.0], ["TopMetal1", 384.48, 270.0], ["TopMetal1", 384.48, 450.0], ["TopMetal1", 384.48, 630.0], ["TopMetal1", 384.48, 810.0], ["TopMetal1", 384.48, 990.0], ["TopMetal1", 384.48, 1170.0], ["TopMetal1", 384.48, 1350.0], ["TopMetal1", 384.48, 1530.0], ["TopMetal1", 474.48, 90.0], ["TopMetal1", 474.48, 270.0], ["TopMetal1", 474.48, 450.0], ["TopMetal1", 474.48, 630.0], ["TopMetal1", 474.48, 810.0], ["TopMetal1", 474.48, 990.0], ["TopMetal1", 474.48, 1170.0], ["TopMetal1", 474.48, 1350.0], ["TopMetal1", 474.48, 1530.0], ["TopMetal1", 564.48, 90.0], ["TopMetal1", 564.48, 270.0], ["TopMetal1", 564.48, 450.0], ["TopMetal1", 564.48, 630.0], ["TopMetal1", 564.48, 810.0], ["TopMetal1", 564.48, 990.0], ["TopMetal1", 564.48, 1170.0], ["TopMetal1", 564.48, 1350.0], ["TopMetal1", 564.48, 1530.0], ["TopMetal1", 654.48, 90.0], ["TopMetal1", 654.48, 270.0], ["TopMetal1", 654.48, 450.0], ["TopMetal1", 654.48, 630.0], ["TopMetal1", 654.48, 810.0], ["TopMetal1", 654.48, 990.0], ["TopMetal1", 654.48, 1170.0], ["TopMetal1", 654.48, 1350.0], ["TopMetal1", 654.48, 1530.0], ["TopMetal1", 744.48, 90.0], ["TopMetal1", 744.48, 270.0], ["TopMetal1", 744.48, 450.0], ["TopMetal1", 744.48, 630.0], ["TopMetal1", 744.48, 810.0], ["TopMetal1", 744.48, 990.0], ["TopMetal1", 744.48, 1170.0], ["TopMetal1", 744.48, 1350.0], ["TopMetal1", 744.48, 1530.0], ["TopMetal1", 834.48, 90.0], ["TopMetal1", 834.48, 270.0], ["TopMetal1", 834.48, 450.0], ["TopMetal1", 834.48, 630.0], ["TopMetal1", 834.48, 810.0], ["TopMetal1", 834.48, 990.0], ["TopMetal1", 834.48, 1170.0], ["TopMetal1", 834.48, 1350.0], ["TopMetal1", 834.48, 1530.0], ["TopMetal1", 924.48, 90.0], ["TopMetal1", 924.48, 270.0], ["TopMetal1", 924.48, 450.0], ["TopMetal1", 924.48, 630.0], ["TopMetal1", 924.48, 810.0], ["TopMetal1", 924.48, 990.0], ["TopMetal1", 924.48, 1170.0], ["TopMetal1", 924.48, 1350.0], ["TopMetal1", 924.48, 1530.0], ["TopMetal1", 1014.48, 90.0], ["TopMetal1", 1014.48, 270.0], ["TopMetal1", 1014.48, 450.0], ["TopMetal1", 1014.48, 630.0], ["TopMetal1", 1014.48, 810.0], ["TopMetal1", 1014.48, 990.0], ["TopMetal1", 1014.48, 1170.0], ["TopMetal1", 1014.48, 1350.0], ["TopMetal1", 1014.48, 1530.0], ["TopMetal1", 1104.48, 90.0], ["TopMetal1", 1104.48, 270.0], ["TopMetal1", 1104.48, 450.0], ["TopMetal1", 1104.48, 630.0], ["TopMetal1", 1104.48, 810.0], ["TopMetal1", 1104.48, 990.0], ["TopMetal1", 1104.48, 1170.0], ["TopMetal1", 1104.48, 1350.0], ["TopMetal1", 1104.48, 1530.0], ["TopMetal1", 1194.48, 90.0], ["TopMetal1", 1194.48, 270.0], ["TopMetal1", 1194.48, 450.0], ["TopMetal1", 1194.48, 630.0], ["TopMetal1", 1194.48, 810.0], ["TopMetal1", 1194.48, 990.0], ["TopMetal1", 1194.48, 1170.0], ["TopMetal1", 1194.48, 1350.0], ["TopMetal1", 1194.48, 1530.0], ["TopMetal1", 1284.48, 90.0], ["TopMetal1", 1284.48, 270.0], ["TopMetal1", 1284.48, 450.0], ["TopMetal1", 1284.48, 630.0], ["TopMetal1", 1284.48, 810.0], ["TopMetal1", 1284.48, 990.0], ["TopMetal1", 1284.48, 1170.0], ["TopMetal1", 1284.48, 1350.0], ["TopMetal1", 1284.48, 1530.0], ["TopMetal1", 1374.48, 90.0], ["TopMetal1", 1374.48, 270.0], ["TopMetal1", 1374.48, 450.0], ["TopMetal1", 1374.48, 630.0], ["TopMetal1", 1374.48, 810.0], ["TopMetal1", 1374.48, 990.0], ["TopMetal1", 1374.48, 1170.0], ["TopMetal1", 1374.48, 1350.0], ["TopMetal1", 1374.48, 1530.0], ["TopMetal1", 1464.48, 90.0], ["TopMetal1", 1464.48, 270.0], ["TopMetal1", 1464.48, 450.0], ["TopMetal1", 1464.48, 630.0], ["TopMetal1", 1464.48, 810.0], ["TopMetal1", 1464.48, 990.0], ["TopMetal1", 1464.48, 1170.0], ["TopMetal1", 1464.48, 1350.0], ["TopMetal1", 1464.48, 1530.0], ["TopMetal1", 1554.48, 90.0], ["TopMetal1", 1554.48, 270.0], ["TopMetal1", 1554.48, 450.0], ["TopMetal1", 1554.48, 630.0], ["TopMetal1", 1554.48, 810.0], ["TopMetal1", 1554.48, 990.0], ["TopMetal1", 1554.48, 1170.0], ["TopMetal1", 1554.48, 1350.0], ["TopMetal1", 1554.48, 1530.0], ["TopMetal1", 1644.48, 90.0], ["TopMetal1", 1644.48, 270.0], ["TopMetal1", 1644.48, 450.0], ["TopMetal1", 1644.48, 630.0], ["TopMetal1", 1644.48, 810.0], ["TopMetal1", 1644.48, 990.0], ["TopMetal1", 1644.48, 1170.0], ["TopMetal1", 1644.48, 1350.0], ["TopMetal1", 1644.48, 1530.0], ["TopMetal1", 1734.48, 90.0], ["TopMetal1", 1734.48, 270.0], ["TopMetal1", 1734.48, 450.0], ["TopMetal1", 1734.48, 630.0], ["TopMetal1", 1734.48, 810.0], ["TopMetal1", 1734.48, 990.0], ["TopMetal1", 1734.48, 1170.0], ["TopMetal1", 1734.48, 1350.0], ["TopMetal1", 1734.48, 1530.0], ["TopMetal1", 1824.48, 90.0], ["TopMetal1", 1824.48, 270.0], ["TopMetal1", 1824.48, 450.0], ["TopMetal1", 1824.48, 630.0], ["TopMetal1", 1824.48, 810.0], ["TopMetal1", 1824.48, 990.0], ["TopMetal1", 1824.48, 1170.0], ["TopMetal1", 1824.48, 1350.0], ["TopMetal1", 1824.48, 1530.0], ["TopMetal1", 1914.48, 90.0], ["TopMetal1", 1914.48, 270.0], ["TopMetal1", 1914.48, 450.0], ["TopMetal1", 1914.48, 630.0], ["TopMetal1", 1914.48, 810.0], ["TopMetal1", 1914.48, 990.0], ["TopMetal1", 1914.48, 1170.0], ["TopMetal1", 1914.48, 1350.0], ["TopMetal1", 1914.48, 1530.0]]
sources.VSS = [["TopMetal1", 20.08, 90.0], ["TopMetal1", 20.08, 270.0], ["TopMetal1", 20.08, 450.0], ["TopMetal1", 20.08, 630.0], ["TopMetal1", 20.08, 810.0], ["TopMetal1", 20.08, 990.0], ["TopMetal1", 20.08, 1170.0], ["TopMetal1", 20.08, 1350.0], ["TopMetal1", 20.08, 1530.0], ["TopMetal1", 110.08, 90.0], ["TopMetal1", 110.08, 270.0], ["TopMetal1", 110.08, 450.0], ["TopMetal1", 110.08, 630.0], ["TopMetal1", 110.08, 810.0], ["TopMetal1", 110.08, 990.0], ["TopMetal1", 110.08, 1170.0], ["TopMetal1", 110.08, 1350.0], ["TopMetal1", 110.08, 1530.0], ["TopMetal1", 200.08, 90.0], ["TopMetal1", 200.08, 270.0], ["TopMetal1", 200.08, 450.0], ["TopMetal1", 200.08, 630.0], ["TopMetal1", 200.08, 810.0], ["TopMetal1", 200.08, 990.0], ["TopMetal1", 200.08, 1170.0], ["TopMetal1", 200.08, 1350.0], ["TopMetal1", 200.08, 1530.0], ["TopMetal1", 290.08, 90.0], ["TopMetal1", 290.08, 270.0], ["TopMetal1", 290.08, 450.0], ["TopMetal1", 290.08, 630.0], ["TopMetal1", 290.08, 810.0], ["TopMetal1", 290.08, 990.0], ["TopMetal1", 290.08, 1170.0], ["TopMetal1", 290.08, 1350.0], ["TopMetal1", 290.08, 1530.0], ["TopMetal1", 380.08, 90.0], ["TopMetal1", 380.08, 270.0], ["TopMetal1", 380.08, 450.0], ["TopMetal1", 380.08, 630.0], ["TopMetal1", 380.08, 810.0], ["TopMetal1", 380.08, 990.0], ["TopMetal1", 380.08, 1170.0], ["TopMetal1", 380.08, 1350.0], ["TopMetal1", 380.08, 1530.0], ["TopMetal1", 470.08, 90.0], ["TopMetal1", 470.08, 270.0], ["TopMetal1", 470.08, 450.0], ["TopMetal1", 470.08, 630.0], ["TopMetal1", 470.08, 810.0], ["TopMetal1", 470.08, 990.0], ["TopMetal1", 470.08, 1170.0], ["TopMetal1", 470.08, 1350.0], ["TopMetal1", 470.08, 1530.0], ["TopMetal1", 560.08, 90.0], ["TopMetal1", 560.08, 270.0], ["TopMetal1", 560.08, 450.0], ["TopMetal1", 560.08, 630.0], ["TopMetal1", 560.08, 810.0], ["TopMetal1", 560.08, 990.0], ["TopMetal1", 560.08, 1170.0], ["TopMetal1", 560.08, 1350.0], ["TopMetal1", 560.08, 1530.0], ["TopMetal1", 650.08, 90.0], ["TopMetal1", 650.08, 270.0], ["TopMetal1", 650.08, 450.0], ["TopMetal1", 650.08, 630.0], ["TopMetal1", 650.08, 810.0], ["TopMetal1", 650.08, 990.0], ["TopMetal1", 650.08, 1170.0], ["TopMetal1", 650.08, 1350.0], ["TopMetal1", 650.08, 1530.0], ["TopMetal1", 740.08, 90.0], ["TopMetal1", 740.08, 270.0], ["TopMetal1", 740.08, 450.0], ["TopMetal1", 740.08, 630.0], ["TopMetal1", 740.08, 810.0], ["TopMetal1", 740.08, 990.0], ["TopMetal1", 740.08, 1170.0], ["TopMetal1", 740.08, 1350.0], ["TopMetal1", 740.08, 1530.0], ["TopMetal1", 830.08, 90.0], ["TopMetal1", 830.08, 270.0], ["TopMetal1", 830.08, 450.0], ["TopMetal1", 830.08, 630.0], ["TopMetal1", 830.08, 810.0], ["TopMetal1", 830.08, 990.0], ["TopMetal1", 830.08, 1170.0], ["TopMetal1", 830.08, 1350.0], ["TopMetal1", 830.08, 1530.0], ["TopMetal1", 920.08, 90.0], ["TopMetal1", 920.08, 270.0], ["TopMetal1", 920.08, 450.0], ["TopMetal1", 920.08, 630.0], ["TopMetal1", 920.08, 810.0], ["TopMetal1", 920.08, 990.0], ["TopMetal1", 920.08, 1170.0], ["TopMetal1", 920.08, 1350.0], ["TopMetal1", 920.08, 1530.0], ["TopMetal1", 1010.08, 90.0], ["TopMetal1", 1010.08, 270.0], ["TopMetal1", 1010.08, 450.0], ["TopMetal1", 1010.08, 630.0], ["TopMetal1", 1010.08, 810.0], ["TopMetal1", 1010.08, 990.0], ["TopMetal1", 1010.08, 1170.0], ["TopMetal1", 1010.08, 1350.0], ["TopMetal1", 1010.08, 1530.0], ["TopMetal1", 1100.08, 90.0], ["TopMetal1", 1100.08, 270.0], ["TopMetal1", 1100.08, 450.0], ["TopMetal1", 1100.08, 630.0], ["TopMetal1", 1100.08, 810.0], ["TopMetal1", 1100.08, 990.0], ["TopMetal1", 1100.08, 1170.0], ["TopMetal1", 1100.08, 1350.0], ["TopMetal1", 1100.08, 1530.0], ["TopMetal1", 1190.08, 90.0], ["TopMetal1", 1190.08, 270.0], ["TopMetal1", 1190.08, 450.0], ["TopMetal1", 1190.08, 630.0], ["TopMetal1", 1190.08, 810.0], ["TopMetal1", 1190.08, 990.0], ["TopMetal1", 1190.08, 1170.0], ["TopMetal1", 1190.08, 1350.0], ["TopMetal1", 1190.08, 1530.0], ["TopMetal1", 1280.08, 90.0], ["TopMetal1", 1280.08, 270.0], ["TopMetal1", 1280.08, 450.0], ["TopMetal1", 1280.08, 630.0], ["TopMetal1", 1280.08, 810.0], ["TopMetal1", 1280.08, 990.0], ["TopMetal1", 1280.08, 1170.0], ["TopMetal1", 1280.08, 1350.0], ["TopMetal1", 1280.08, 1530.0], ["TopMetal1", 1370.08, 90.0], ["TopMetal1", 1370.08, 270.0], ["TopMetal1", 1370.08, 450.0], ["TopMetal1", 1370.08, 630.0], ["TopMetal1", 1370.08, 810.0], ["TopMetal1", 1370.08, 990.0], ["TopMetal1", 1370.08, 1170.0], ["TopMetal1", 1370.08, 1350.0], ["TopMetal1", 1370.08, 1530.0], ["TopMetal1", 1460.08, 90.0], ["TopMetal1", 1460.08, 270.0], ["TopMetal1", 1460.08, 450.0], ["TopMetal1", 1460.08, 630.0], ["TopMetal1", 1460.08, 810.0], ["TopMetal1", 1460.08, 990.0], ["TopMetal1", 1460.08, 1170.0], ["TopMetal1", 1460.08, 1350.0], ["TopMetal1", 1460.08, 1530.0], ["TopMetal1", 1550.08, 90.0], ["TopMetal1", 1550.08, 270.0], ["TopMetal1", 1550.08, 450.0], ["TopMetal1", 1550.08, 630.0], ["TopMetal1", 1550.08, 810.0], ["TopMetal1", 1550.08, 990.0], ["TopMetal1", 1550.08, 1170.0], ["TopMetal1", 1550.08, 1350.0], ["TopMetal1", 1550.08, 1530.0], ["TopMetal1", 1640.08, 90.0], ["TopMetal1", 1640.08, 270.0], ["TopMetal1", 1640.08, 450.0], ["TopMetal1", 1640.08, 630.0], ["TopMetal1", 1640.08, 810.0], ["TopMetal1", 1640.08, 990.0], ["TopMetal1", 1640.08, 1170.0], ["TopMetal1", 1640.08, 1350.0], ["TopMetal1", 1640.08, 1530.0], ["TopMetal1", 1730.08, 90.0], ["TopMetal1", 1730.08, 270.0], ["TopMetal1", 1730.08, 450.0], ["TopMetal1", 1730.08, 630.0], ["TopMetal1", 1730.08, 810.0], ["TopMetal1", 1730.08, 990.0], ["TopMetal1", 1730.08, 1170.0], ["TopMetal1", 1730.08, 1350.0], ["TopMetal1", 1730.08, 1530.0], ["TopMetal1", 1820.08, 90.0], ["TopMetal1", 1820.08, 270.0], ["TopMetal1", 1820.08, 450.0], ["TopMetal1", 1820.08, 630.0], ["TopMetal1", 1820.08, 810.0], ["TopMetal1", 1820.08, 990.0], ["TopMetal1", 1820.08, 1170.0], ["TopMetal1", 1820.08, 1350.0], ["TopMetal1", 1820.08, 1530.0], ["TopMetal1", 1910.08, 90.0], ["TopMetal1", 1910.08, 270.0], ["TopMetal1", 1910.08, 450.0], ["TopMetal1", 1910.08, 630.0], ["TopMetal1", 1910.08, 810.0], ["TopMetal1", 1910.08, 990.0], ["TopMetal1", 1910.08, 1170.0], ["TopMetal1", 1910.08, 1350.0], ["TopMetal1", 1910.08, 1530.0]]
