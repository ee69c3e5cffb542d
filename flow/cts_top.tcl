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

# Lane clock pins
# Each lane pin gets a buf_16 beside it, so that the four lanes see the same
# sharp edge on the 942 um from the pin to their first tree buffer. Driven over
# the trunk, their edges ranged from 0.17 to 0.30 ns at slow (run candidate-1),
# which one lane view can't follow.
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach iterm $lane_pins {
  lassign [lrange [$iterm getAvgXY] 1 2] x y
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins [[$iterm getInst] getName]/clk_core] \
    -location [list [expr {$x / $dbu + 10}] [expr {$y / $dbu}]] \
    -buffer_name clk_core_lane_pin_$index -net_name clk_core_lane_pin_net_$index
  [$iterm getNet] setSigType CLOCK
  incr index
}
global_connect
detailed_placement

# Scan inputs on spare flops
# A chain can start on a spare flop, whose scan input then hangs on its scan_in
# port. The post-route ECO buffers every port that still meets logic, but
# insert_buffer refuses a dont_touch load, which the spare flops become once the
# tree is built, so those ports get their buffer here.
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set pins {}
  set spare 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} continue
    lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[string match spare_* [$inst getName]]} {
      set spare 1
    }
  }
  if {!$spare} continue
  set box [$bterm getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set name [regsub -all {[\[\]]} [$bterm getName] _]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -location $location \
    -buffer_name port_buffer_$name -net_name port_net_$name
  puts "port buffer on [$bterm getName], whose chain starts on a spare flop"
}
global_connect
detailed_placement
