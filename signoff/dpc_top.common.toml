# Top level settings shared by the base layout and the layout after a metal-only change
related_clocks = [["clk_core", "clk_cfg"]]

# The 8.8 mm2 die runs its rule decks in tiles for well over an hour
patience = 3

[decks]
# The top runs the main rules only, as a release of over 10,000 cells does,
# because the extra rules take over an hour on a die this size. Every lane
# cell is checked against the extra rules in the lane's own run.
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/dpc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpc_top_shift.sdc"]

# SRAM timing from the PDK's own Liberty
# The flow platform's copy of the 512x64 Liberty quotes the DOUT load limit as
# "6.4e-14" where the PDK gives 0.064 pF, so both SRAMs are read from the PDK.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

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

# Resets, asserted at once and released through two flops in each clock
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_in_cfg.stage1", "u_core_reset_in_cfg.stage2"]
reason = "the core reset pin reaches only its two-flop synchronizer on clk_cfg, and the core gate and u_core_reset_sync take its output through clocked flops, so the clk_core side enters and leaves its reset at clk_cfg edges"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_cfg_reset_sync.stage1", "u_cfg_reset_sync.stage2", "u_cfg_reset_in_core.stage1", "u_cfg_reset_in_core.stage2"]
reason = "the configuration reset is released by a two-flop synchronizer on clk_cfg, and a second one gives the core its view of it on clk_core"

# AXI4-Lite fields that the target never uses
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the target answers only OKAY (2'b00) or SLVERR (2'b10), never EXOKAY or DECERR, so bit 0 of each response is 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every access is a word access and address bits 1:0 are ignored"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "no writable register has a field above bit 25 (INIT_SHIFT y is the highest), and a counter clear uses only the strobes"

# Supply feed
# Flip-chip bumps on a 180 um grid, VDD and VSS alternating along rows and
# columns, each on a TopMetal2 strap of its own net (VSS 30 um below VDD)
[power]
sources.VDD = [
  ["TopMetal2", 98.4, 128.9], ["TopMetal2", 458.4, 128.9], ["TopMetal2", 818.4, 128.9], ["TopMetal2", 1178.4, 128.9], ["TopMetal2", 1538.4, 128.9], ["TopMetal2", 1898.4, 128.9], ["TopMetal2", 2258.4, 128.9], ["TopMetal2", 2618.4, 128.9], ["TopMetal2", 2978.4, 128.9], ["TopMetal2", 3338.4, 128.9],
  ["TopMetal2", 278.4, 308.9], ["TopMetal2", 638.4, 308.9], ["TopMetal2", 998.4, 308.9], ["TopMetal2", 1358.4, 308.9], ["TopMetal2", 1718.4, 308.9], ["TopMetal2", 2078.4, 308.9], ["TopMetal2", 2438.4, 308.9], ["TopMetal2", 2798.4, 308.9], ["TopMetal2", 3158.4, 308.9], ["TopMetal2", 3518.4, 308.9],
  ["TopMetal2", 98.4, 488.9], ["TopMetal2", 458.4, 488.9], ["TopMetal2", 818.4, 488.9], ["TopMetal2", 1178.4, 488.9], ["TopMetal2", 1538.4, 488.9], ["TopMetal2", 1898.4, 488.9], ["TopMetal2", 2258.4, 488.9], ["TopMetal2", 2618.4, 488.9], ["TopMetal2", 2978.4, 488.9], ["TopMetal2", 3338.4, 488.9],
  ["TopMetal2", 278.4, 668.9], ["TopMetal2", 638.4, 668.9], ["TopMetal2", 998.4, 668.9], ["TopMetal2", 1358.4, 668.9], ["TopMetal2", 1718.4, 668.9], ["TopMetal2", 2078.4, 668.9], ["TopMetal2", 2438.4, 668.9], ["TopMetal2", 2798.4, 668.9], ["TopMetal2", 3158.4, 668.9], ["TopMetal2", 3518.4, 668.9],
  ["TopMetal2", 98.4, 848.9], ["TopMetal2", 458.4, 848.9], ["TopMetal2", 818.4, 848.9], ["TopMetal2", 1178.4, 848.9], ["TopMetal2", 1538.4, 848.9], ["TopMetal2", 1898.4, 848.9], ["TopMetal2", 2258.4, 848.9], ["TopMetal2", 2618.4, 848.9], ["TopMetal2", 2978.4, 848.9], ["TopMetal2", 3338.4, 848.9],
  ["TopMetal2", 278.4, 1028.9], ["TopMetal2", 638.4, 1028.9], ["TopMetal2", 998.4, 1028.9], ["TopMetal2", 1358.4, 1028.9], ["TopMetal2", 1718.4, 1028.9], ["TopMetal2", 2078.4, 1028.9], ["TopMetal2", 2438.4, 1028.9], ["TopMetal2", 2798.4, 1028.9], ["TopMetal2", 3158.4, 1028.9], ["TopMetal2", 3518.4, 1028.9],
  ["TopMetal2", 98.4, 1208.9], ["TopMetal2", 458.4, 1208.9], ["TopMetal2", 818.4, 1208.9], ["TopMetal2", 1178.4, 1208.9], ["TopMetal2", 1538.4, 1208.9], ["TopMetal2", 1898.4, 1208.9], ["TopMetal2", 2258.4, 1208.9], ["TopMetal2", 2618.4, 1208.9], ["TopMetal2", 2978.4, 1208.9], ["TopMetal2", 3338.4, 1208.9],
  ["TopMetal2", 278.4, 1388.9], ["TopMetal2", 638.4, 1388.9], ["TopMetal2", 998.4, 1388.9], ["TopMetal2", 1358.4, 1388.9], ["TopMetal2", 1718.4, 1388.9], ["TopMetal2", 2078.4, 1388.9], ["TopMetal2", 2438.4, 1388.9], ["TopMetal2", 2798.4, 1388.9], ["TopMetal2", 3158.4, 1388.9], ["TopMetal2", 3518.4, 1388.9],
  ["TopMetal2", 98.4, 1568.9], ["TopMetal2", 458.4, 1568.9], ["TopMetal2", 818.4, 1568.9], ["TopMetal2", 1178.4, 1568.9], ["TopMetal2", 1538.4, 1568.9], ["TopMetal2", 1898.4, 1568.9], ["TopMetal2", 2258.4, 1568.9], ["TopMetal2", 2618.4, 1568.9], ["TopMetal2", 2978.4, 1568.9], ["TopMetal2", 3338.4, 1568.9],
  ["TopMetal2", 278.4, 1748.9], ["TopMetal2", 638.4, 1748.9], ["TopMetal2", 998.4, 1748.9], ["TopMetal2", 1358.4, 1748.9], ["TopMetal2", 1718.4, 1748.9], ["TopMetal2", 2078.4, 1748.9], ["TopMetal2", 2438.4, 1748.9], ["TopMetal2", 2798.4, 1748.9], ["TopMetal2", 3158.4, 1748.9], ["TopMetal2", 3518.4, 1748.9],
  ["TopMetal2", 98.4, 1928.9], ["TopMetal2", 458.4, 1928.9], ["TopMetal2", 818.4, 1928.9], ["TopMetal2", 1178.4, 1928.9], ["TopMetal2", 1538.4, 1928.9], ["TopMetal2", 1898.4, 1928.9], ["TopMetal2", 2258.4, 1928.9], ["TopMetal2", 2618.4, 1928.9], ["TopMetal2", 2978.4, 1928.9], ["TopMetal2", 3338.4, 1928.9],
  ["TopMetal2", 278.4, 2108.9], ["TopMetal2", 638.4, 2108.9], ["TopMetal2", 998.4, 2108.9], ["TopMetal2", 1358.4, 2108.9], ["TopMetal2", 1718.4, 2108.9], ["TopMetal2", 2078.4, 2108.9], ["TopMetal2", 2438.4, 2108.9], ["TopMetal2", 2798.4, 2108.9], ["TopMetal2", 3158.4, 2108.9], ["TopMetal2", 3518.4, 2108.9],
  ["TopMetal2", 98.4, 2288.9], ["TopMetal2", 458.4, 2288.9], ["TopMetal2", 818.4, 2288.9], ["TopMetal2", 1178.4, 2288.9], ["TopMetal2", 1538.4, 2288.9], ["TopMetal2", 1898.4, 2288.9], ["TopMetal2", 2258.4, 2288.9], ["TopMetal2", 2618.4, 2288.9], ["TopMetal2", 2978.4, 2288.9], ["TopMetal2", 3338.4, 2288.9],
]
sources.VSS = [
  ["TopMetal2", 278.4, 98.9], ["TopMetal2", 638.4, 98.9], ["TopMetal2", 998.4, 98.9], ["TopMetal2", 1358.4, 98.9], ["TopMetal2", 1718.4, 98.9], ["TopMetal2", 2078.4, 98.9], ["TopMetal2", 2438.4, 98.9], ["TopMetal2", 2798.4, 98.9], ["TopMetal2", 3158.4, 98.9], ["TopMetal2", 3518.4, 98.9],
  ["TopMetal2", 98.4, 278.9], ["TopMetal2", 458.4, 278.9], ["TopMetal2", 818.4, 278.9], ["TopMetal2", 1178.4, 278.9], ["TopMetal2", 1538.4, 278.9], ["TopMetal2", 1898.4, 278.9], ["TopMetal2", 2258.4, 278.9], ["TopMetal2", 2618.4, 278.9], ["TopMetal2", 2978.4, 278.9], ["TopMetal2", 3338.4, 278.9],
  ["TopMetal2", 278.4, 458.9], ["TopMetal2", 638.4, 458.9], ["TopMetal2", 998.4, 458.9], ["TopMetal2", 1358.4, 458.9], ["TopMetal2", 1718.4, 458.9], ["TopMetal2", 2078.4, 458.9], ["TopMetal2", 2438.4, 458.9], ["TopMetal2", 2798.4, 458.9], ["TopMetal2", 3158.4, 458.9], ["TopMetal2", 3518.4, 458.9],
  ["TopMetal2", 98.4, 638.9], ["TopMetal2", 458.4, 638.9], ["TopMetal2", 818.4, 638.9], ["TopMetal2", 1178.4, 638.9], ["TopMetal2", 1538.4, 638.9], ["TopMetal2", 1898.4, 638.9], ["TopMetal2", 2258.4, 638.9], ["TopMetal2", 2618.4, 638.9], ["TopMetal2", 2978.4, 638.9], ["TopMetal2", 3338.4, 638.9],
  ["TopMetal2", 278.4, 818.9], ["TopMetal2", 638.4, 818.9], ["TopMetal2", 998.4, 818.9], ["TopMetal2", 1358.4, 818.9], ["TopMetal2", 1718.4, 818.9], ["TopMetal2", 2078.4, 818.9], ["TopMetal2", 2438.4, 818.9], ["TopMetal2", 2798.4, 818.9], ["TopMetal2", 3158.4, 818.9], ["TopMetal2", 3518.4, 818.9],
  ["TopMetal2", 98.4, 998.9], ["TopMetal2", 458.4, 998.9], ["TopMetal2", 818.4, 998.9], ["TopMetal2", 1178.4, 998.9], ["TopMetal2", 1538.4, 998.9], ["TopMetal2", 1898.4, 998.9], ["TopMetal2", 2258.4, 998.9], ["TopMetal2", 2618.4, 998.9], ["TopMetal2", 2978.4, 998.9], ["TopMetal2", 3338.4, 998.9],
  ["TopMetal2", 278.4, 1178.9], ["TopMetal2", 638.4, 1178.9], ["TopMetal2", 998.4, 1178.9], ["TopMetal2", 1358.4, 1178.9], ["TopMetal2", 1718.4, 1178.9], ["TopMetal2", 2078.4, 1178.9], ["TopMetal2", 2438.4, 1178.9], ["TopMetal2", 2798.4, 1178.9], ["TopMetal2", 3158.4, 1178.9], ["TopMetal2", 3518.4, 1178.9],
  ["TopMetal2", 98.4, 1358.9], ["TopMetal2", 458.4, 1358.9], ["TopMetal2", 818.4, 1358.9], ["TopMetal2", 1178.4, 1358.9], ["TopMetal2", 1538.4, 1358.9], ["TopMetal2", 1898.4, 1358.9], ["TopMetal2", 2258.4, 1358.9], ["TopMetal2", 2618.4, 1358.9], ["TopMetal2", 2978.4, 1358.9], ["TopMetal2", 3338.4, 1358.9],
  ["TopMetal2", 278.4, 1538.9], ["TopMetal2", 638.4, 1538.9], ["TopMetal2", 998.4, 1538.9], ["TopMetal2", 1358.4, 1538.9], ["TopMetal2", 1718.4, 1538.9], ["TopMetal2", 2078.4, 1538.9], ["TopMetal2", 2438.4, 1538.9], ["TopMetal2", 2798.4, 1538.9], ["TopMetal2", 3158.4, 1538.9], ["TopMetal2", 3518.4, 1538.9],
  ["TopMetal2", 98.4, 1718.9], ["TopMetal2", 458.4, 1718.9], ["TopMetal2", 818.4, 1718.9], ["TopMetal2", 1178.4, 1718.9], ["TopMetal2", 1538.4, 1718.9], ["TopMetal2", 1898.4, 1718.9], ["TopMetal2", 2258.4, 1718.9], ["TopMetal2", 2618.4, 1718.9], ["TopMetal2", 2978.4, 1718.9], ["TopMetal2", 3338.4, 1718.9],
  ["TopMetal2", 278.4, 1898.9], ["TopMetal2", 638.4, 1898.9], ["TopMetal2", 998.4, 1898.9], ["TopMetal2", 1358.4, 1898.9], ["TopMetal2", 1718.4, 1898.9], ["TopMetal2", 2078.4, 1898.9], ["TopMetal2", 2438.4, 1898.9], ["TopMetal2", 2798.4, 1898.9], ["TopMetal2", 3158.4, 1898.9], ["TopMetal2", 3518.4, 1898.9],
  ["TopMetal2", 98.4, 2078.9], ["TopMetal2", 458.4, 2078.9], ["TopMetal2", 818.4, 2078.9], ["TopMetal2", 1178.4, 2078.9], ["TopMetal2", 1538.4, 2078.9], ["TopMetal2", 1898.4, 2078.9], ["TopMetal2", 2258.4, 2078.9], ["TopMetal2", 2618.4, 2078.9], ["TopMetal2", 2978.4, 2078.9], ["TopMetal2", 3338.4, 2078.9],
  ["TopMetal2", 278.4, 2258.9], ["TopMetal2", 638.4, 2258.9], ["TopMetal2", 998.4, 2258.9], ["TopMetal2", 1358.4, 2258.9], ["TopMetal2", 1718.4, 2258.9], ["TopMetal2", 2078.4, 2258.9], ["TopMetal2", 2438.4, 2258.9], ["TopMetal2", 2798.4, 2258.9], ["TopMetal2", 3158.4, 2258.9], ["TopMetal2", 3518.4, 2258.9],
]
