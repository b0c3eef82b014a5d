# Parts of the sign-off configuration common to both grades and the compact
# derivative

# cfg_clk is clk divided by two outside the block, rising edges together
related_clocks = [["clk", "cfg_clk"]]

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
