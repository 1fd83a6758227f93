# Edisto-SR block: the implementation's part of the sign-off configuration
include = "signoff/edisto_sr.limits.toml"
design = "design.json"

# axi_clk is the chip's divide-by-two of the core clock's source
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/edisto_sr/synth/edisto_sr.v"
def = "build/edisto_sr/final.def"
gds = "build/edisto_sr/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# raw resets enter only their domain's synchronizer; the AXI domain samples core_rst_n in one too
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, asserted and released through two-flop synchronizers"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[power]
workload = "test=workload"
from_ns = "workload_window_ns"
