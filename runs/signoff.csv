name,figure,value
dpc_lane,bench_diff_mpixel_s,920.07
dpc_lane,bench_patch_pair_beats,65
dpc_lane,cell_area_um2,754279
dpc_lane,core_area_um2,1.77013e+06
dpc_lane,die_area_um2,1.79373e+06
dpc_lane,excepted_endpoints,16
dpc_lane,exceptions,6
dpc_lane,hold_slack_ns,0.061896
dpc_lane,multicycles,3
dpc_lane,period_ns,8.695
dpc_lane,power_mw,53.7346
dpc_lane,setup_slack_ns,0.234183
dpc_lane,synth_cells,38081
dpc_lane,timed_endpoints,29949
dpc_lane,wire_length_um,2.41261e+06
dpc_top,bench_diff_mpixel_s,920.07
dpc_top,bench_patch_pair_beats,65
dpc_top,cell_area_um2,356118
dpc_top,core_area_um2,8.68053e+06
dpc_top,die_area_um2,8.82923e+06
dpc_top,excepted_endpoints,32
dpc_top,exceptions,8
dpc_top,hold_slack_ns,0.064333
dpc_top,max_delays_ns,8.695
dpc_top,period_ns,8.695
dpc_top,power_mw,226.785
dpc_top,setup_slack_ns,0.211434
dpc_top,synth_cells,11588
dpc_top,timed_endpoints,15009
dpc_top,wire_length_um,1.85471e+06
