# Touch-up round on the extracted wiring of the round before
set ::env(VIEW_CORNER) {slow typ fast}
source flow/setup.tcl
source flow/extract.tcl
source flow/eco_procs.tcl
source flow/antenna_repair.tcl
set round $::env(TOUCHUP_ROUND)
set previous $level_dir/5_3_touchup_[expr {$round - 1}]
read_stage $previous.odb
set ::clock_tree_built 1
set block [ord::get_db_block]
set reports $level_dir/reports
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Constraints after the parasitics, as in the ECO
read_corners $previous {slow typ fast}
read_sdc constraints/${level}_func.sdc
unset_case_analysis [get_ports {scan_en scan_mode}]
read_corners $previous {slow typ fast}

# What the extracted wiring still misses
# (sta::max_fanout_violation_count crashes in this build, so fanout misses are
# counted from the report, where a fanout one over its limit has no slack printed.)
proc fanout_misses {} {
  sta::redirect_string_begin
  report_check_types -max_fanout -violators
  set text [sta::redirect_string_end]
  return [regexp -all -line {^\S+\s.*\(VIOLATED\)\s*$} $text]
}
proc misses {} {
  return [list [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] +
                      [fanout_misses]}] \
    [sta::worst_slack -max] [sta::worst_slack -min]]
}
set split [split_nets ${previous}_typ.spef]
lassign [misses] electrical setup hold
puts [format "touchup %d before: %d split nets, %d slew, capacitance or fanout violations, setup %.3f, hold %.3f" \
  $round [llength $split] $electrical $setup $hold]
set output $level_dir/5_3_touchup_$round
set summary [open $reports/5_3_touchup_$round.txt w]

if {[llength $split] == 0 && $electrical == 0 && $setup >= 0 && $hold >= 0} {
  file copy -force $previous.odb $output.odb
  foreach corner {slow typ fast} {
    file copy -force ${previous}_$corner.spef ${output}_$corner.spef
  }
  puts $summary "repaired 0"
  puts $summary [format "setup %.3f hold %.3f electrical 0 split 0" $setup $hold]
  close $summary
  exit
}

# Loads split on every net still over its slew, capacitance or fanout limit
# With extracted wiring loaded, repair_design judges the nets that it builds by
# wire load models, which have no wire: on release-2's lane it left a 305 fF
# miss that way, and in run fix-1 it mended a fanout of 11 with a buf_1 that
# then drove 0.215 pF of wire and cost a path 1.2 ns. So the touch-up does not
# run it. The far half of a violating net's loads by distance from the driver
# gets a buf_8 at their centroid, or halfway for a single load. A later round
# splits again if need be.
proc pin_location {iterm} {
  return [$iterm getAvgXY]
}

proc violating_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set text [sta::redirect_string_end]
  set nets [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s.*\(VIOLATED\)\s*$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {[llength $pin] == 0} {
      error "touchup: violating pin $name not found"
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict set nets [$net getName] $net
  }
  return [dict values $nets]
}

proc split_loads {} {
  set index 0
  foreach net [violating_nets] {
    if {[$net getSigType] eq "CLOCK"} {
      puts "touchup: clock net [$net getName] left to the tree"
      continue
    }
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
    lassign $driver driver_x driver_y
    set ranked {}
    foreach iterm $loads {
      lassign [lrange [$iterm getAvgXY] 1 2] x y
      lappend ranked [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm $x $y]
    }
    set ranked [lsort -real -index 0 $ranked]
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
    set x [expr {$x / [llength $far]}]
    set y [expr {$y / [llength $far]}]
    if {[llength $ranked] == 1} {
      set x [expr {($x + $driver_x) / 2}]
      set y [expr {($y + $driver_y) / 2}]
    }
    set dbu [$::block getDbUnitsPerMicron]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name touchup_${::round}_buffer_$index -net_name touchup_${::round}_net_$index
    puts "touchup: [$net getName] split, [llength $far] of [llength $ranked] loads behind a buffer"
    incr index
  }
}

# Repairs on the extracted wiring
# New and resized cells are placed around the rest, which stays locked. Setup is
# judged again after the splits. The nets that a repair builds have no wire until
# the next round extracts them, which read 0.117 ns worse than the repair's own
# figure in run fix-1, hence the repair's margin of 0.1 ns.
take_snapshot
remove_fillers
global_route -start_incremental
if {$electrical > 0} {
  split_loads
  set setup [sta::worst_slack -max]
}
if {$setup < 0} {
  repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_passes 50
}
if {$hold < 0} {
  repair_timing -hold -hold_margin 0.02 -setup_margin 0.05 -max_buffer_percent 1
}
lock_unchanged
detailed_placement
unlock
check_placement

# Wires of changed and split nets
# Cells that the repairs added, resized or moved count as repairs too: in
# incremental global routing their nets may have lost their wires already, and
# in run fix-1 a round that resized 8 cells counted no net and ended the rounds.
set changed_cells 0
foreach inst [$block getInsts] {
  if {[cell_changed $inst]} {
    incr changed_cells
  }
}
set touched [take_up_changed]
set names [dict create]
foreach net [$block getNets] {
  dict set names [string map {\\ {}} [$net getName]] $net
}
foreach name $split {
  if {![dict exists $names $name]} {
    error "touchup: split net $name is not in the database"
  }
  set net [dict get $names $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
global_route -end_incremental -congestion_report_file $reports/5_3_touchup_${round}_congestion.rpt
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL" && [slanted [$net getWire]]} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "touchup: $changed_cells cells added, resized or moved; wires taken up on $touched nets"

# Detailed route and antennas
detailed_route -output_drc $reports/5_3_touchup_${round}_drc.rpt -droute_end_iter 64 -verbose 1
set antenna_rounds 0
while {[check_antennas -report_file $reports/5_3_touchup_${round}_antenna.txt] && $antenna_rounds < 3} {
  repair_antenna_round
  detailed_route -output_drc $reports/5_3_touchup_${round}_drc.rpt -droute_end_iter 64 -verbose 1
  incr antenna_rounds
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
write_db $output.odb

# The new wiring
extract_corners $output
read_corners $output {slow typ fast}
lassign [misses] electrical setup hold
set split [split_nets ${output}_typ.spef]
puts [format "touchup %d after: %d split nets, %d slew, capacitance or fanout violations, setup %.3f, hold %.3f" \
  $round [llength $split] $electrical $setup $hold]
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts $summary "repaired [expr {$touched + $changed_cells}]"
puts $summary [format "setup %.3f hold %.3f electrical %d split %d" $setup $hold $electrical [llength $split]]
close $summary
