# Top level: implementation settings beside the specification's limits
include = "signoff/dpc_top.limits.toml"
design = "design.json"
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/dpc_top/1_synth.v"
odb = "build/dpc_top/6_final.odb"
gds = "build/dpc_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dpc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpc_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "dpc_lane"
lef = "build/dpc_lane/dpc_lane.lef"
gds = "build/dpc_lane/6_final.gds"
lib = { slow = "build/dpc_lane/dpc_lane_slow.lib", typical = "build/dpc_lane/dpc_lane_typ.lib", fast = "build/dpc_lane/dpc_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones and chains are stitched by location after global placement"

# Scan ports in functional mode carry the chains' last flops and the shift-mode
# functional ports the flops' outputs, so both keep budgets of their own.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
