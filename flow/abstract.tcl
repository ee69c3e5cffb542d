# Abstract and timing view of the placed lane, one corner a session
source flow/setup.tcl
source flow/view_edges.tcl
read_stage $level_dir/3_place.odb

# Views come from the functional constraints without port drivers, derates,
# uncertainty and case analysis. The top adds its own, a driver would be counted
# into every arc, and the scan pins need their arcs in shift. Data inputs take
# the lane input edge for setup and an ideal edge for hold instead.
set source [open constraints/${level}_func.sdc]
set view_sdc [open $level_dir/view.sdc w]
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*(set_driving_cell|set_timing_derate|set_clock_uncertainty|set_case_analysis)} $line]} {
    puts $view_sdc $line
  }
}
puts $view_sdc "set_input_transition -max \$::lane_input_edge \[all_inputs -no_clocks\]"
puts $view_sdc "set_input_transition -min 0.0 \[all_inputs -no_clocks\]"
close $source
close $view_sdc
read_sdc $level_dir/view.sdc
estimate_parasitics -placement

set corner $::env(VIEW_CORNER)
write_timing_model -scene $corner -library_name ${level}_$corner -cell_name $level $level_dir/${level}_$corner.lib
puts "[bound_view_inputs $level_dir/${level}_$corner.lib $::lane_input_edge] data inputs bounded to $::lane_input_edge ns"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $level_dir/$level.lef
}
