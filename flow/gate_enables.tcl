# Setup and hold slack of every clock-gate enable of a routed level, one corner
source flow/setup.tcl
read_stage $level_dir/6_final.odb
set ::clock_tree_built 1
set corner $::env(VIEW_CORNER)
read_spef -corner $corner $level_dir/6_final_$corner.spef
read_sdc constraints/${level}_func.sdc
read_spef -corner $corner $level_dir/6_final_$corner.spef

set handle [open $::env(REPORT) w]
puts $handle "pin\tsetup_ns\thold_ns"
set count 0
foreach pin [get_pins -hierarchical */GATE] {
  puts $handle [format "%s\t%.3f\t%.3f" [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]]
  incr count
}
close $handle
if {$count == 0} {
  error "gate_enables: no clock-gate enable in $level"
}
puts "gate_enables: $count enables of $level at $corner in $::env(REPORT)"
