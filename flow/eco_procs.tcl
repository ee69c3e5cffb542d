# Snapshot and wire take-up shared by the ECO and touch-up stages

# Every net's pins and every cell's place and master, so that the wires of
# whatever a repair touches can be taken up before detailed routing
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

proc take_snapshot {} {
  set ::cells_before [dict create]
  foreach inst [$::block getInsts] {
    dict set ::cells_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  set ::pins_before [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    dict set ::pins_before [$net getName] [net_pins $net]
  }
}

proc cell_changed {inst} {
  set name [$inst getName]
  return [expr {![dict exists $::cells_before $name] ||
                [dict get $::cells_before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]}]
}

# Wires of nets whose pins changed or whose cells moved or changed
proc take_up_changed {} {
  set touched 0
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set changed [expr {![dict exists $::pins_before $name] || [dict get $::pins_before $name] ne [net_pins $net]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        if {[cell_changed [$iterm getInst]]} {
          set changed 1
          break
        }
      }
    }
    if {$changed && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
  return $touched
}

# Cells that a repair left alone stay where they are
proc lock_unchanged {} {
  set ::locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![cell_changed $inst]} {
      $inst setPlacementStatus LOCKED
      lappend ::locked $inst
    }
  }
}

proc unlock {} {
  foreach inst $::locked {
    $inst setPlacementStatus PLACED
  }
  set ::locked {}
}

# A wire with a slanted, virtual or short segment
proc slanted {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while {[set step [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$step in [list $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      return 1
    } elseif {$step in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION]} {
      set previous {}
    } elseif {$step in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $previous] && [lindex $point 0] != [lindex $previous 0] && [lindex $point 1] != [lindex $previous 1]} {
        return 1
      }
      set previous $point
    }
  }
  return 0
}

# Electrical margin
# A pin counts as a miss once its capacitance or slew comes within the margin of
# its Liberty limit at the slow corner. Sign-off timed one lane pin at 300.5 fF
# that the flow's own timing had at 294.9 fF (run margin-2), so the stages keep
# clear of the limits instead of stopping at them. Antenna diodes are left out,
# as sign-off leaves them out.
proc read_pin_limits {libraries} {
  set ::pin_limits [dict create]
  foreach line [split [string trim [exec python3 flow/pin_limits.py {*}$libraries]] "\n"] {
    lassign $line cell pin capacitance transition
    dict set ::pin_limits $cell/$pin [list $capacitance $transition]
  }
}

proc pin_limit {cell pin} {
  if {[dict exists $::pin_limits $cell/$pin]} {
    return [dict get $::pin_limits $cell/$pin]
  }
  regsub {\[\d+\]$} $pin {} bus
  if {[dict exists $::pin_limits $cell/$bus]} {
    return [dict get $::pin_limits $cell/$bus]
  }
  error "no Liberty limits for $cell/$pin"
}

# Nets with a pin over the given share of its limit, as a dict of net name to
# the worst pin, its share and the database net; the worst pin of all goes to
# ::electrical_worst
proc electrical_misses {share scene} {
  set misses [dict create]
  set ::electrical_worst [list {} 0.0]
  foreach net [get_nets *] {
    set worst 0.0
    set worst_pin {}
    set pins [$net pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      set instance [$pin instance]
      if {[$pin is_top_level_port] || [$pin is_pwr_gnd] || $instance eq "NULL"} continue
      if {[[$instance cell] name] eq "sg13g2_antennanp"} continue
      lassign [pin_limit [[$instance cell] name] [$pin port_name]] capacitance transition
      set slew [get_property $pin slew_max]
      if {$transition ne "-" && [string is double -strict $slew] && $slew / $transition > $worst} {
        set worst [expr {$slew / $transition}]
        set worst_pin [get_full_name $pin]
      }
      if {$capacitance ne "-" && [$pin is_driver]} {
        set load [expr {[$net capacitance $scene max] * 1e12}]
        if {$load / $capacitance > $worst} {
          set worst [expr {$load / $capacitance}]
          set worst_pin [get_full_name $pin]
        }
      }
    }
    $pins finish
    if {$worst > [lindex $::electrical_worst 1]} {
      set ::electrical_worst [list $worst_pin $worst]
    }
    if {$worst > $share} {
      dict set misses [get_full_name $net] [list $worst_pin $worst [sta::sta_to_db_net $net]]
    }
  }
  return $misses
}

# Fanout misses
# A fanout one over its limit is printed without a slack, so every line that
# ends in VIOLATED counts. (sta::max_fanout_violation_count crashes in this build.)
# Antenna diodes do not count, as in sign-off: in run margin-3 the antenna repair
# of a lane round put two on a net of 8 loads.
proc fanout_misses {} {
  sta::redirect_string_begin
  report_check_types -max_fanout -violators
  set text [sta::redirect_string_end]
  set misses [dict create]
  foreach line [split $text "\n"] {
    if {![string match "*(VIOLATED)*" $line]} continue
    if {![regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s.*\(VIOLATED\)\s*$} $line -> name limit]} {
      error "fanout line not read: $line"
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {[llength $pin] == 0} {
      error "violating pin $name not found"
    }
    set net [get_nets -of_objects $pin]
    set db_net [sta::sta_to_db_net $net]
    set loads 0
    foreach iterm [$db_net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        incr loads
      }
    }
    foreach bterm [$db_net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr loads
      }
    }
    if {$loads <= $limit} continue
    dict set misses [get_full_name $net] [list $name fanout $db_net]
  }
  return $misses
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
proc clone_driver {net name} {
  set driver_iterm {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_iterm $iterm
    }
  }
  if {$driver_iterm eq {}} {
    error "clock net [$net getName] has no cell driver"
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
  set copy [odb::dbInst_create $::block $master ${name}_clock]
  set copy_net [odb::dbNet_create $::block ${name}_clock_net]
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
  puts "clock net [$net getName]: [llength $far] of [llength $ranked] sinks on a copy of [$driver getName]"
}

# Signal nets: the far loads behind a buffer halfway to them
# A buffer at the far loads themselves leaves the long wire on the driver's side
# (a lane output in release-4 kept 2.58 ns of slew that way). The far loads are
# those beyond half the farthest one's distance, so that a load and the antenna
# diode beside it move together, or the far half by count where that leaves
# more than 8.
proc buffer_far_half {net name} {
  lassign [net_ends $net] origin ranked
  lassign $origin x0 y0
  set reach [lindex $ranked end 0]
  set far {}
  foreach entry $ranked {
    if {[lindex $entry 0] >= $reach / 2.0} {
      lappend far $entry
    }
  }
  if {[llength $far] > 8} {
    set far [lrange $ranked [expr {[llength $ranked] / 2}] end]
  }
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
    -buffer_name ${name}_buffer -net_name ${name}_net
  puts "[$net getName]: [llength $far] of [llength $ranked] loads behind a buffer halfway"
}

# Slow drivers on paths short of a bound
# A driver whose output slew is over 0.5 ns on a path short of the bound gets a
# buf_8 beside it that drives the wire. Release-4's lane had an xnor2_1 (no
# larger size in the library) on 0.100 pF at 1.30 ns of slew on its worst path,
# which repair_timing could neither resize nor buffer. Each path's slack is
# compared again, because the search returned paths over its -slack_max.
proc buffer_slow_drivers {bound name} {
  set nets [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -slack_max $bound -sort_by_slack] {
    if {[get_property $path slack] > $bound} continue
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_hierarchical]} continue
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew] || $slew < 0.5} continue
      set net [get_nets -quiet -of_objects $pin]
      if {![llength $net]} continue
      set db_net [sta::sta_to_db_net $net]
      if {[$db_net getSigType] eq "CLOCK"} continue
      dict set nets [$db_net getName] [list $db_net $pin]
    }
  }
  set index 0
  set dbu [$::block getDbUnitsPerMicron]
  foreach {net_name entry} $nets {
    lassign $entry db_net pin
    lassign [net_ends $db_net] driver
    lassign $driver x y
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $pin] -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name ${name}_driver_$index -net_name ${name}_driven_$index
    puts "[get_full_name $pin] on $net_name drives its wire through a buffer"
    incr index
  }
  return $index
}

# Detailed route of what a round changed, antennas, fill, database and extraction
proc route_changes {stem reports extra_nets} {
  set touched [take_up_changed]
  set names [dict create]
  foreach net [$::block getNets] {
    dict set names [string map {\\ {}} [$net getName]] $net
  }
  foreach name $extra_nets {
    if {![dict exists $names $name]} {
      error "net $name is not in the database"
    }
    set net [dict get $names $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
  global_route -end_incremental -congestion_report_file ${reports}_congestion.rpt
  foreach net [$::block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && [slanted [$net getWire]]} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
  puts "wires taken up on $touched nets"

  detailed_route -output_drc ${reports}_drc.rpt -droute_end_iter 64 -verbose 1
  set antenna_rounds 0
  while {[check_antennas -report_file ${reports}_antenna.txt] && $antenna_rounds < 3} {
    repair_antenna_round
    detailed_route -output_drc ${reports}_drc.rpt -droute_end_iter 64 -verbose 1
    incr antenna_rounds
  }
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement
  write_db $stem.odb
  extract_corners $stem
  return $touched
}
