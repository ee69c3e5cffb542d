# Abstract and timing view of the routed lane, one corner a session
source flow/setup.tcl
source flow/view_edges.tcl
read_stage $level_dir/6_final.odb
set corner $::env(VIEW_CORNER)

# Views come from the functional constraints without port drivers, derates and
# uncertainty, because the top adds its own and a driver would be counted into
# every arc. Data inputs take the lane input edge for setup and an ideal edge for
# hold instead. The scan pins are left free too, so that the view keeps the
# scan_in to scan_out arcs that the top's shift mode times.
set source [open constraints/${level}_func.sdc]
set view_sdc [open $level_dir/views_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*(set_driving_cell|set_timing_derate|set_clock_uncertainty|set_case_analysis)} $line]} {
    puts $view_sdc $line
  }
}
puts $view_sdc "set_input_transition -max \$::lane_input_edge \[all_inputs -no_clocks\]"
puts $view_sdc "set_input_transition -min 0.0 \[all_inputs -no_clocks\]"
close $source
close $view_sdc

read_spef $level_dir/6_final_$corner.spef
set ::clock_tree_built 1
read_sdc $level_dir/views_$corner.sdc
read_spef $level_dir/6_final_$corner.spef

write_timing_model -scene $corner -library_name ${level}_$corner -cell_name $level $level_dir/${level}_$corner.lib
puts "[bound_view_inputs $level_dir/${level}_$corner.lib $::lane_input_edge] data inputs bounded to $::lane_input_edge ns"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $level_dir/$level.lef
}
report_clock_latency -digits 3 > $level_dir/reports/views_${corner}_latency.txt
set handle [open $level_dir/reports/views_${corner}_mean_latency.txt w]
puts $handle [format %.3f [mean_clock_arrival clk_core]]
close $handle
