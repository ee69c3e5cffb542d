# Lane partition: implementation settings beside the specification's limits
include = "signoff/dpc_lane.limits.toml"
design = "designs/dpc_lane.json"

[files]
synth = "build/dpc_lane/1_synth.v"
odb = "build/dpc_lane/6_final.odb"
gds = "build/dpc_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dpc_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpc_lane_shift.sdc"]

# SRAM timing from the PDK's own Liberty, as at the top
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# The queue's SRAM stands in the top's RTL around the lane, which the bench runs
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones and chains are stitched by location after global placement"

# The lane alone, for two behaviours that the top's bench can't reach: a shift
# written on the last cycle that the shift table takes, and seam data that holds
# while its valid is low
[[extra_bench]]
top = "dpc_lane_tb"
files = ["tb/dpc_lane_tb.sv"]
plusargs = ["+tau=-23", "+tau=-22"]

# Port budgets of the lane, shared out from the top's (see the specification, Lane
# interface budgets); the top's own port limits are the specification's.
[[timing.port]]
name = "px_test*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "px_ref*"
modes = ["func"]
input_ns = [0.0, 4.8]

[[timing.port]]
name = "cfg_addr*"
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "cfg_rdata*"
modes = ["func"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "rst_core_n"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "seam_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20
