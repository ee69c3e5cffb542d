name,figure,value
dpc_lane,bench_diff_mpixel_s,920.07
dpc_lane,bench_patch_pair_beats,65
dpc_lane,cell_area_um2,756790
dpc_lane,core_area_um2,1.7802e+06
dpc_lane,die_area_um2,1.80393e+06
dpc_lane,excepted_endpoints,16
dpc_lane,exceptions,6
dpc_lane,hold_slack_ns,0.041242
dpc_lane,multicycles,3
dpc_lane,period_ns,8.695
dpc_lane,power_mw,54.4103
dpc_lane,setup_slack_ns,-0.083424
dpc_lane,synth_cells,40194
dpc_lane,timed_endpoints,29886
dpc_lane,wire_length_um,2.45891e+06
dpc_top,bench_diff_mpixel_s,920.07
dpc_top,bench_patch_pair_beats,65
dpc_top,synth_cells,11446
