# Top-level tree: a trunk to the lanes, and the top's own trees behind it
# Lane clock pins get a net of their own from a root buffer at clk_core, so that
# their trunk is built apart from the column's registers. The balancing that
# follows counts each lane pin with the lane's own mean insertion delay.
set port_net [[$block findBTerm clk_core] getNet]
set lane_net [odb::dbNet_create $block clk_core_lanes]
set lane_root [odb::dbInst_create $block $root_master clk_core_lanes_root]
[$lane_root findITerm X] connect $lane_net
set lane_pins {}
foreach name $tree_nets {
  foreach iterm [[$block findNet $name] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "dpc_lane" && [[$iterm getMTerm] getName] eq "clk_core"} {
      lappend lane_pins $iterm
    }
  }
}
if {[llength $lane_pins] != 4} {
  error "expected 4 lane clock pins, found [llength $lane_pins]"
}
foreach iterm $lane_pins {
  $iterm disconnect
  $iterm connect $lane_net
}
[$lane_root findITerm A] connect $port_net
set box [[$block findBTerm clk_core] getBBox]
near_point $lane_root [$box xMin] [$box yMin]
$lane_root setPlacementStatus FIRM
lappend held $lane_root
lappend tree_nets clk_core_lanes
detailed_placement

set handle [open $lane_dir/reports/views_slow_mean_latency.txt]
set lane_latency [string trim [read $handle]]
close $handle
puts "lane insertion delay at the slow corner: $lane_latency ns"

clock_tree_synthesis {*}$tree_args -clk_nets $tree_nets
