# Abstract and timing view of the placed lane, one corner a session
source flow/setup.tcl
source flow/view_edges.tcl
read_stage $level_dir/3_place.odb

set corner $::env(VIEW_CORNER)
write_view_sdc $level_dir/view_$corner.sdc
read_sdc $level_dir/view_$corner.sdc
estimate_parasitics -placement

write_view $level_dir/${level}_$corner.lib $corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $level_dir/$level.lef
}
