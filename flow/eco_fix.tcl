# Routed ECO for the slew, capacitance and fanout misses that the touch-up left
set ::env(VIEW_CORNER) {slow typ fast}
source flow/setup.tcl
source flow/extract.tcl
source flow/eco_procs.tcl
source flow/antenna_repair.tcl
set reports $level_dir/reports
set output $level_dir/5_4_fix

# Last touch-up round
set last 0
while {[file exists $level_dir/5_3_touchup_[expr {$last + 1}].odb]} {
  incr last
}
set previous $level_dir/5_3_touchup_$last
read_stage $previous.odb
set ::clock_tree_built 1
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4-Metal5 0.15

read_corners $previous {slow typ fast}
read_sdc constraints/${level}_func.sdc
unset_case_analysis [get_ports {scan_en scan_mode}]
read_corners $previous {slow typ fast}

# Violating pins
# A fanout one over its limit is printed without a slack, so every line that
# ends in VIOLATED counts.
proc violating_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)\s*$} $line -> name]} {
      lappend pins $name
    }
  }
  return $pins
}

proc violating_nets {} {
  set nets [dict create]
  foreach name [violating_pins] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {[llength $pin] == 0} {
      error "eco fix: violating pin $name not found"
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict set nets [$net getName] $net
  }
  return [dict values $nets]
}

proc summary_line {} {
  return [format "setup %.3f hold %.3f electrical %d" [sta::worst_slack -max] [sta::worst_slack -min] \
    [llength [violating_pins]]]
}

set nets [violating_nets]
puts "eco fix: [llength $nets] nets over a limit after touch-up round $last, [summary_line]"
set summary [open $reports/5_4_fix.txt w]
if {[llength $nets] == 0} {
  file copy -force $previous.odb $output.odb
  foreach corner {slow typ fast} {
    file copy -force ${previous}_$corner.spef ${output}_$corner.spef
  }
  puts $summary "repaired 0"
  puts $summary [summary_line]
  close $summary
  exit
}

# Driver and loads of a net, loads sorted by distance from the driver
proc net_ends {net} {
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [lrange [$iterm getAvgXY] 1 2]
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq {}} {
    set box [[lindex [$net getBTerms] 0] getBBox]
    set driver [list [$box xMin] [$box yMin]]
  }
  lassign $driver x0 y0
  set ranked {}
  foreach iterm $loads {
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    lappend ranked [list [expr {abs($x - $x0) + abs($y - $y0)}] $iterm $x $y]
  }
  return [list $driver [lsort -real -index 0 $ranked]]
}

# Clock nets: a copy of the driver takes the far half of the sinks
# Splitting a tree net behind a buffer would delay half of its sinks, while a
# copy of the driver on the same input keeps their arrival.
proc clone_driver {net index} {
  set driver_iterm {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_iterm $iterm
    }
  }
  if {$driver_iterm eq {}} {
    error "eco fix: clock net [$net getName] has no cell driver"
  }
  set driver [$driver_iterm getInst]
  set master [$driver getMaster]
  lassign [net_ends $net] origin ranked
  set far [lrange $ranked [expr {[llength $ranked] / 2}] end]
  set x 0
  set y 0
  foreach entry $far {
    set x [expr {$x + [lindex $entry 2]}]
    set y [expr {$y + [lindex $entry 3]}]
  }
  set copy [odb::dbInst_create $::block $master eco_fix_clock_$index]
  set copy_net [odb::dbNet_create $::block eco_fix_clock_net_$index]
  $copy_net setSigType CLOCK
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  [$copy findITerm [[$driver_iterm getMTerm] getName]] connect $copy_net
  foreach entry $far {
    set iterm [lindex $entry 1]
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation [expr {int($x / [llength $far])}] [expr {int($y / [llength $far])}]
  $copy setPlacementStatus PLACED
  puts "eco fix: clock net [$net getName], [llength $far] of [llength $ranked] sinks on a copy of [$driver getName]"
}

# Signal nets: the far half of the loads behind a buffer halfway to them
# The touch-up put its buffer at the far loads themselves, which leaves the long
# wire on the driver's side (a lane output in release-4 kept 2.58 ns of slew).
proc buffer_far_half {net index} {
  lassign [net_ends $net] origin ranked
  lassign $origin x0 y0
  set far [lrange $ranked [expr {[llength $ranked] / 2}] end]
  set x 0
  set y 0
  set pins {}
  foreach entry $far {
    set x [expr {$x + [lindex $entry 2]}]
    set y [expr {$y + [lindex $entry 3]}]
    set iterm [lindex $entry 1]
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  set x [expr {($x / [llength $far] + $x0) / 2.0}]
  set y [expr {($y / [llength $far] + $y0) / 2.0}]
  set dbu [$::block getDbUnitsPerMicron]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
    -buffer_name eco_fix_buffer_$index -net_name eco_fix_net_$index
  puts "eco fix: [$net getName], [llength $far] of [llength $ranked] loads behind a buffer halfway"
}

# Rounds of edits, each routed and extracted
# Rerouting beside a repaired net can push a neighbour over its limit (two
# 300 fF nets of release-4's top did so), so up to three rounds run.
set index 0
set round 0
while {[llength $nets] > 0 && $round < 3} {
  incr round
  take_snapshot
  remove_fillers
  global_route -start_incremental
  foreach net $nets {
    if {[$net getSigType] eq "CLOCK"} {
      clone_driver $net $index
    } else {
      buffer_far_half $net $index
    }
    incr index
  }
  global_connect
  lock_unchanged
  detailed_placement
  unlock
  check_placement

  set touched [take_up_changed]
  global_route -end_incremental -congestion_report_file $reports/5_4_fix_congestion.rpt
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && [slanted [$net getWire]]} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
  puts "eco fix round $round: wires taken up on $touched nets"

  detailed_route -output_drc $reports/5_4_fix_drc.rpt -droute_end_iter 64 -verbose 1
  set antenna_rounds 0
  while {[check_antennas -report_file $reports/5_4_fix_antenna.txt] && $antenna_rounds < 3} {
    repair_antenna_round
    detailed_route -output_drc $reports/5_4_fix_drc.rpt -droute_end_iter 64 -verbose 1
    incr antenna_rounds
  }
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement
  write_db $output.odb

  extract_corners $output
  read_corners $output {slow typ fast}
  set nets [violating_nets]
  puts "eco fix round $round: [llength $nets] nets over a limit, [summary_line]"
}

# Result
set split [split_nets ${output}_typ.spef]
puts "eco fix after: [llength $split] split nets, [summary_line]"
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts $summary "repaired $index in $round rounds"
puts $summary "[summary_line] split [llength $split]"
close $summary
