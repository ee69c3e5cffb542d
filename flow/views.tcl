# Abstract and timing view of the routed lane, one corner a session
source flow/setup.tcl
source flow/view_edges.tcl
read_stage $level_dir/6_final.odb
set corner $::env(VIEW_CORNER)

write_view_sdc $level_dir/views_$corner.sdc

read_spef $level_dir/6_final_$corner.spef
set ::clock_tree_built 1
read_sdc $level_dir/views_$corner.sdc
read_spef $level_dir/6_final_$corner.spef

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $level_dir/$level.lef
}
report_clock_latency -digits 3 > $level_dir/reports/views_${corner}_latency.txt
set handle [open $level_dir/reports/views_${corner}_mean_latency.txt w]
puts $handle [format %.3f [mean_clock_arrival clk_core]]
close $handle
write_view $level_dir/${level}_$corner.lib $corner
