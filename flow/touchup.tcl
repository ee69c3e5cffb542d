# Touch-up round on the extracted wiring of the round before
set ::env(VIEW_CORNER) {slow typ fast}
source flow/setup.tcl
source flow/spare_hold.tcl
source flow/extract.tcl
source flow/eco_procs.tcl
source flow/antenna_repair.tcl
source flow/input_diodes.tcl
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

# Margins
# The rounds go on until setup and hold hold the specification's closure margins
# and every pin is 5% inside its capacitance and slew limits (specification,
# Closure margins and Electrical margins).
set setup_margin 0.1
set hold_margin 0.05
set electrical_share 0.95
read_pin_limits $liberty_files(slow)
set slow [sta::find_scene slow]

proc misses {} {
  set misses [electrical_misses $::electrical_share $::slow]
  dict for {net entry} [fanout_misses] {
    dict set misses $net $entry
  }
  return [list $misses [sta::worst_slack -max] [sta::worst_slack -min]]
}

proc summary_line {misses setup hold split} {
  lassign $::electrical_worst pin share
  return [format "setup %.3f hold %.3f electrical %d split %d worst share %.3f at %s" \
    $setup $hold [dict size $misses] [llength $split] $share $pin]
}

set split [split_nets ${previous}_typ.spef]
lassign [misses] misses setup hold
puts "touchup $round before: [summary_line $misses $setup $hold $split]"
dict for {net entry} $misses {
  puts "  $net: [lrange $entry 0 1]"
}
set output $level_dir/5_3_touchup_$round
set summary [open $reports/5_3_touchup_$round.txt w]

if {[llength $split] == 0 && [dict size $misses] == 0 && $setup >= $setup_margin && $hold >= $hold_margin} {
  file copy -force $previous.odb $output.odb
  foreach corner {slow typ fast} {
    file copy -force ${previous}_$corner.spef ${output}_$corner.spef
  }
  puts $summary "repaired 0"
  puts $summary [summary_line $misses $setup $hold $split]
  close $summary
  exit
}

# Nets near a limit
# repair_design is not run here: with extracted wiring loaded, it judges the
# nets that it builds by wire load models, which have no wire (release-2's lane
# kept a 305 fF miss that way). A clock net gets a copy of its driver for its
# far sinks, and any other net a buf_8 halfway to its far loads.
take_snapshot
remove_fillers
global_route -start_incremental
set index 0
dict for {name entry} $misses {
  set net [lindex $entry 2]
  if {[$net getSigType] eq "CLOCK"} {
    clone_driver $net touchup_${round}_$index
  } else {
    buffer_far_half $net touchup_${round}_$index
  }
  incr index
}
global_connect

# Timing repair to the margins
# The setup repair aims 0.1 ns past the margin, because the nets that it builds
# have no wire until the next extraction, which read 0.117 ns worse than the
# repair's own figure in run fix-1. Slow drivers are buffered before the repair:
# chosen after it, release-4's xnor2_1 was not among them, as the repair had put
# the nets that it touched on placement estimates. The hold repair keeps the
# setup margin on every path that it delays.
set setup [sta::worst_slack -max]
if {$setup < $setup_margin} {
  buffer_slow_drivers [expr {$setup_margin + 0.1}] touchup_$round
  repair_timing -setup -setup_margin [expr {$setup_margin + 0.1}] -repair_tns 100 -max_passes 50
}
if {$hold < $hold_margin} {
  repair_timing -hold -hold_margin [expr {$hold_margin + 0.02}] -setup_margin $setup_margin -max_buffer_percent 1
}
# Cells that the repairs put on an input's net get their diodes.
place_input_diodes touchup_$round
global_connect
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
set touched [route_changes $output $reports/5_3_touchup_$round $split]
puts "touchup: $changed_cells cells added, resized or moved"

# The new wiring
read_corners $output {slow typ fast}
lassign [misses] misses setup hold
set split [split_nets ${output}_typ.spef]
puts "touchup $round after: [summary_line $misses $setup $hold $split]"
dict for {net entry} $misses {
  puts "  $net: [lrange $entry 0 1]"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts $summary "repaired [expr {$touched + $changed_cells}]"
puts $summary [summary_line $misses $setup $hold $split]
close $summary
