# Clock tree, then setup and hold repair at both corners
source flow/setup.tcl
source flow/spare_hold.tcl
read_stage $level_dir/3_place.odb
read_sdc constraints/${level}_func.sdc
unset_case_analysis [get_ports {scan_en scan_mode}]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]
set reports $level_dir/reports

# Tie cells
# The SRAM wrappers tie several hundred BIST pins to one cell each, which reads
# as a 7.7 ns slew, so every load gets a tie cell of its own.
repair_tie_fanout [lindex [get_lib_pins */sg13g2_tielo/L_LO] 0]
repair_tie_fanout [lindex [get_lib_pins */sg13g2_tiehi/L_HI] 0]
detailed_placement

# Clock nets split at the gates
# Each clock net that feeds both gates and registers is split: the gates and a
# root buffer share the original net, and the registers hang from the buffer on
# a net of their own. Every net then gets its own tree, and the trees are
# balanced afterwards. Gates, roots and delay cells stay where the placer left
# their logic, because a cluster of them at the clock pin pushed the lane's
# east-edge logic around and doubled the delay of its paths.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc near_point {inst x y} {
  set die [$::block getDieArea]
  set inset [expr {20 * [$::block getDbUnitsPerMicron]}]
  set x [expr {min(max($x, [$die xMin] + $inset), [$die xMax] - $inset)}]
  set y [expr {min(max($y, [$die yMin] + $inset), [$die yMax] - $inset)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set gate_master sg13g2_slgcp_1
set root_master [[ord::get_db] findMaster sg13g2_buf_16]
set tree_nets {}
set pending {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    lappend pending [[$block findBTerm [get_full_name $port]] getNet]
  }
}
while {[llength $pending]} {
  set pending [lassign $pending net]
  lappend tree_nets [$net getName]
  set gates {}
  set others {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[[$iterm getInst] getMaster] getName] eq $gate_master} {
      lappend gates $iterm
    } else {
      lappend others $iterm
    }
  }
  foreach iterm $gates {
    lappend pending [[[$iterm getInst] findITerm GCLK] getNet]
  }
  if {[llength $gates] == 0 || [llength $others] == 0} continue
  set name [$net getName]
  set registers [odb::dbNet_create $block ${name}_registers]
  set root [odb::dbInst_create $block $root_master ${name}_registers_root]
  [$root findITerm A] connect $net
  [$root findITerm X] connect $registers
  foreach iterm $others {
    $iterm disconnect
    $iterm connect $registers
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    set box [[lindex [$net getBTerms] 0] getBBox]
    near_point $root [$box xMin] [$box yMin]
  } else {
    near_point $root {*}[[$driver getInst] getLocation]
  }
  lappend tree_nets [$registers getName]
}
global_connect
detailed_placement

# The tree builder moves a gate to the middle of its registers, right into the
# logic there, so gates and roots are held until the tree is built.
set held {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $gate_master || [string match *_registers_root [$inst getName]]} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}

# Tree
# Liberty caps every IHP output at a fanout of 8, clock buffers included, so
# leaf clusters hold 8 sinks at most.
set tree_args {
  -sink_clustering_enable
  -sink_clustering_size 8
  -sink_clustering_max_diameter 60
  -macro_clustering_size 4
  -distance_between_buffers 200
  -root_buf sg13g2_buf_16
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  -repair_clock_nets
  -no_insertion_delay
}
if {$level eq "dpc_top"} {
  source flow/cts_top.tcl
} else {
  clock_tree_synthesis {*}$tree_args -clk_nets $tree_nets
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Spares stay where they were placed
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

proc centroid {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double([$::block getDbUnitsPerMicron])}]
}

# The lane's trees hang from clock gates spread over the band, which the top's
# trees do not, so the three fixes below are the lane's own.
if {$level eq "dpc_lane"} {
  # Root buffers beside the gates
  # The tree builder puts a gate's first buffer in the middle of its registers,
  # up to 500 um from the gate, and the gate's weak output then drives that wire.
  # Routed, such a gate output had a 1.2 ns slew and its tree came out 0.5 ns
  # later than the placement estimate, so each gate now drives one buffer placed
  # right beside it.
  set gate_roots 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $gate_master} continue
    set net [[$inst findITerm GCLK] getNet]
    set loads [net_loads $net]
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
      near_point [[lindex $loads 0] getInst] {*}[$inst getLocation]
    } else {
      set root [odb::dbInst_create $block $root_master [$inst getName]_root]
      set output [odb::dbNet_create $block [$inst getName]_rooted]
      [$root findITerm A] connect $net
      [$root findITerm X] connect $output
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
      }
      near_point $root {*}[$inst getLocation]
    }
    incr gate_roots
  }
  puts "clock gates with a root buffer beside them: $gate_roots"

  # Leaf buffers at their registers
  # With a few registers spread along the strip channel, the tree builder can
  # leave a leaf buffer 700 um from the registers it drives, which breaks the
  # clock pin slew limit, so such a buffer is moved to its registers' centroid.
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set loads [net_loads [[$inst findITerm X] getNet]]
    if {[llength $loads] == 0} continue
    set leaf 1
    foreach iterm $loads {
      if {[[$iterm getInst] findITerm X] ne "NULL" || [[$iterm getInst] findITerm GCLK] ne "NULL"} {
        set leaf 0
      }
    }
    if {!$leaf} continue
    lassign [centroid $loads] x y
    lassign [$inst getLocation] buffer_x buffer_y
    if {(abs($x - $buffer_x) + abs($y - $buffer_y)) > 100 * [$block getDbUnitsPerMicron]} {
      near_point $inst $x $y
      incr moved
    }
  }
  puts "leaf buffers moved to their registers: $moved"

  # Far registers on tree nets
  # A register hung straight on a branch net that spans the band (one had 1.1 mm
  # of wire to its driver) gets a buffer of its own beside it.
  set far 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    foreach iterm [net_loads $net] {
      set load [$iterm getInst]
      if {[$load findITerm Q] eq "NULL" || [distance $inst $load] < 300} continue
      set local [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] far_clock_buffer_$far]
      set output [odb::dbNet_create $block far_clock_$far]
      [$local findITerm A] connect $net
      [$local findITerm X] connect $output
      $iterm disconnect
      $iterm connect $output
      near_point $local {*}[$load getLocation]
      incr far
    }
  }
  puts "far registers given a local clock buffer: $far"
}

# Clock fanout
# The tree builder can leave 16 or 32 loads on the top buffer of a small tree,
# so such loads are split by position into groups of 8 behind new buffers.
set split 0
set clock_drivers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clkbuf_* $name] || [string match *_root $name]} {
    lappend clock_drivers [$inst findITerm X]
  } elseif {[[$inst getMaster] getName] eq $gate_master} {
    lappend clock_drivers [$inst findITerm GCLK]
  }
}
foreach driver $clock_drivers {
  set net [$driver getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      lappend loads [list [lindex [$iterm getAvgXY] 1] $iterm]
    }
  }
  if {[llength $loads] <= 8} continue
  set loads [lsort -integer -index 0 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group [lrange $loads $first [expr {$first + 7}]]
    set branch [odb::dbInst_create $block $root_master [$net getName]_split_$first]
    set output [odb::dbNet_create $block [$net getName]_branch_$first]
    [$branch findITerm A] connect $net
    [$branch findITerm X] connect $output
    foreach entry $group {
      [lindex $entry 1] disconnect
      [lindex $entry 1] connect $output
    }
    near_point $branch {*}[centroid [lmap entry $group {lindex $entry 1}]]
    incr split
  }
}
puts "clock loads split behind $split buffers"
global_connect
detailed_placement

# Balance the trees
# Trees behind different gates are built apart and differ by up to two
# nanoseconds, so each is delayed up to the latest tree's mean. The delay that
# all trees behind one gate share goes in front of that gate, which keeps the
# gate's clock late enough for its enable to arrive in time.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set tree_set [dict create]
foreach name $tree_nets {
  dict set tree_set $name 1
}

proc clock_input {inst} {
  if {[[$inst getMaster] getName] eq $::gate_master} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

# Tree net that a register's clock pin hangs from
proc tree_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[dict exists $::tree_set [$net getName]]} {
      return [$net getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Gate above a gate or root buffer, or "" for the clock port
proc parent_of {inst} {
  set net [[clock_input $inst] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set above [$driver getInst]
    if {[[$above getMaster] getName] eq $::gate_master} {
      return $above
    }
    set net [[clock_input $above] getNet]
  }
  return ""
}

# A delay cell per 0.65 ns, then buffers for the rest
# The chain always ends on a buffer, so the gate or root behind it sees a clock
# edge as sharp as a tree buffer's.
proc delay_input {inst amount} {
  set input [clock_input $inst]
  set net [$input getNet]
  lassign [$inst getLocation] x y
  set cells [lrepeat [expr {int(($amount - 0.11) / 0.65)}] sg13g2_dlygate4sd3_1]
  set rest [expr {$amount - 0.65 * [llength $cells]}]
  lappend cells {*}[lrepeat [expr {max(1, int(round($rest / 0.11)))}] sg13g2_buf_4]
  set previous $net
  set index 0
  foreach master $cells {
    incr index
    set name [$inst getName]_delay_$index
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $::block [$inst getName]_delayed_$index]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set previous $output
  }
  $input disconnect
  $input connect $previous
  return [llength $cells]
}

# Mean latency of each tree at the slow corner, in ns, over its registers only
# (macros are left out, as in the port budgets' mean arrival)
set sums [dict create]
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin corners} $pins {
    set tree [tree_of [sta::sta_to_db_pin $pin]]
    if {$tree eq "" || ![dict exists $corners slow]} continue
    dict lappend sums $tree [dict get $corners slow]
  }
}
if {[info exists lane_latency]} {
  foreach iterm $lane_pins {
    set arrival [get_property [get_pins [[$iterm getInst] getName]/clk_core] arrival_max_rise]
    dict lappend sums clk_core_lanes [expr {($arrival + $lane_latency) * 1e-9}]
  }
}
set means [dict map {tree values} $sums {expr {[tcl::mathop::+ {*}$values] / [llength $values] * 1e9}}]
set target [tcl::mathfunc::max {*}[dict values $means]]

# Delay each tree needs, then what a gate's trees share
set need [dict create]
set parent [dict create]
dict for {tree mean} $means {
  set owner [[net_driver [$block findNet $tree]] getInst]
  dict set need $owner [expr {$target - $mean}]
}
foreach owner [dict keys $need] {
  set inst $owner
  while {![dict exists $parent $inst]} {
    set above [parent_of $inst]
    dict set parent $inst $above
    if {$above eq ""} break
    set inst $above
  }
  set amount [dict get $need $owner]
  for {set inst [dict get $parent $owner]} {$inst ne ""} {set inst [dict get $parent $inst]} {
    if {![dict exists $need $inst] || [dict get $need $inst] > $amount} {
      dict set need $inst $amount
    }
  }
}

set balance [open $reports/4_cts_balance.txt w]
puts $balance [format "target %.3f ns" $target]
dict for {tree mean} $means {
  puts $balance [format "tree %-40s %5d sinks, mean %6.3f ns" $tree [llength [dict get $sums $tree]] $mean]
}
dict for {inst amount} $need {
  set above [dict get $parent $inst]
  set extra [expr {$above eq "" ? $amount : $amount - [dict get $need $above]}]
  set count 0
  if {$extra > 0.055} {
    set count [delay_input $inst $extra]
  }
  puts $balance [format "%-45s %6.3f ns %3d cells" [$inst getName] $extra $count]
}
close $balance
global_connect
detailed_placement

# Spare clock gates and flops are kept from repair, now that the tree is built
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# Constraints again, now against the built tree
# The SDC puts the port delays on the mean clock arrival that it finds when it
# is read, so the tree's wires are estimated first.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc constraints/${level}_func.sdc
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
report_clock_skew -scenes slow -digits 3 > $reports/4_cts_skew.txt
report_clock_latency -scenes slow -digits 3 > $reports/4_cts_latency.txt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_db $level_dir/4_1_tree.odb

# Setup first, then hold with a margin that sign-off keeps
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 200
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 15
detailed_placement
check_placement
estimate_parasitics -placement

write_db $level_dir/4_cts.odb

# Reports
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 3 \
  > $reports/4_cts_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > $reports/4_cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.txt
set summary [open $reports/4_cts_summary.txt w]
puts $summary "wns [format %.3f [sta::worst_slack -max -corner slow]]"
puts $summary "tns [format %.3f [sta::total_negative_slack -max -corner slow]]"
puts $summary "hold [format %.3f [sta::worst_slack -min -corner fast]]"
puts $summary "area [format %.0f [expr {[rsz::design_area] * 1e12}]]"
close $summary
