# Timing view of the lane on the edges the top delivers

# View constraints
# The functional SDC without port drivers, derates, uncertainty and case
# analysis: the top adds its own, a driver would be counted into every arc, and
# the scan pins need their arcs in shift. Data inputs take the lane input edge
# for setup and an ideal edge for hold. The clock keeps an ideal edge: made on
# the slowest edge that the top delivered to the four lane pins (run
# clock-edge-1), the view's output arcs launched later than lane 1's sharper
# edge does, and flat hold failed at lane 1's outputs.
proc write_view_sdc {path} {
  set source [open constraints/${::level}_func.sdc]
  set view_sdc [open $path w]
  foreach line [split [read $source] "\n"] {
    if {![regexp {^\s*(set_driving_cell|set_timing_derate|set_clock_uncertainty|set_case_analysis)} $line]} {
      puts $view_sdc $line
    }
  }
  close $source
  puts $view_sdc "set_input_transition -max \$::lane_input_edge \[all_inputs -no_clocks\]"
  puts $view_sdc "set_input_transition -min 0.0 \[all_inputs -no_clocks\]"
  close $view_sdc
}

# Input edge bound
# The view's input constraints are single numbers made on the lane input edge,
# so every data input carries that edge as its max_transition, and the top's
# timing holds each lane input to the edge that its model was made for.
proc bound_view_inputs {path edge} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set count [regsub -all {(\n(\s*)pin\("(?!clk_core")[^"]+"\) \{\n\s*direction : input;\n)} $text "\\1\\2  max_transition : $edge;\n" text]
  if {$count == 0} {
    error "no data input found in $path"
  }
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
  return $count
}

# Worst setup and hold slack from each data input to a timing check inside the
# lane, as a dict of input to {setup hold}
proc input_slacks {} {
  set slacks [dict create]
  foreach port [all_inputs -no_clocks] {
    set worst {}
    foreach delay {max min} {
      set slack {}
      foreach path [find_timing_paths -from $port -path_delay $delay -group_path_count 50 -endpoint_path_count 1] {
        if {[[get_property $path endpoint] is_top_level_port]} continue
        set path_slack [get_property $path slack]
        if {$slack eq {} || $path_slack < $slack} {
          set slack $path_slack
        }
      }
      lappend worst $slack
    }
    dict set slacks [get_full_name $port] $worst
  }
  return $slacks
}

# Liberty view
# write_timing_model leaves derates out (it wrote the same view with and
# without them), while flat timing applies the lane's 5% to the data path and
# capture clock behind each input, up to 0.44 ns at slow on one path of
# candidate-1. Each input's setup and hold values are therefore shifted by the
# slack that the lane's own derates take from its worst path.
proc write_view {path corner} {
  write_timing_model -scene $corner -library_name ${::level}_$corner -cell_name $::level $path
  set nominal [input_slacks]
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
  set derated [input_slacks]
  unset_timing_derate
  set handle [open $path.shifts w]
  dict for {pin slacks} $nominal {
    lassign $slacks setup hold
    lassign [dict get $derated $pin] derated_setup derated_hold
    if {$setup eq {} || $hold eq {}} continue
    puts $handle [format "%s %.5f %.5f" $pin [expr {$setup - $derated_setup}] [expr {$hold - $derated_hold}]]
  }
  close $handle
  puts [exec python3 flow/view_derates.py $path $path.shifts]
  puts "[bound_view_inputs $path $::lane_input_edge] data inputs bounded to $::lane_input_edge ns"
}
