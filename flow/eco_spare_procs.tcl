# Spare cells, wires and antennas shared by the metal-only ECO stages

proc mark {step} {
  set seconds [expr {[clock seconds] - $::started}]
  lappend ::times "[string map {{ } _} $step]=$seconds"
  puts "eco: $step done after $seconds s"
}

# Database names keep a bus index escaped, as read from the netlist
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_net {name} {
  set net [$::block findNet [escaped $name]]
  if {$net eq "NULL"} {
    set net [$::block findNet $name]
  }
  if {$net eq "NULL"} {
    error "eco: no net $name in the base"
  }
  return $net
}

proc find_iterm {path} {
  set split [string last / $path]
  set name [string range $path 0 [expr {$split - 1}]]
  set pin [string range $path [expr {$split + 1}] end]
  set inst [$::block findInst [escaped $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the base"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $name has no pin $pin"
  }
  return $iterm
}

proc um {dbu} {
  return [format %.2f [expr {double($dbu) / $::dbu}]]
}

proc iterm_point {iterm} {
  return [lrange [$iterm getAvgXY] 1 2]
}

proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Where a base net starts: its driving pin or its port
proc net_source {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [iterm_point $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  error "eco: net [$net getName] has no driver"
}

# Net at the start of the buffer chain that ends on a pin
proc buffer_root {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Free spares
# A spare gate is free while every input sits on a spare tie net and its output
# is open. A diode is free while its pin is open.
proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {$net ne "NULL" && ![string match spare_c*_tie_* [$net getName]]} {
      return 0
    }
  }
  return 1
}

proc collect_spares {} {
  set ::free_spares [dict create]
  foreach inst [$::block getInsts] {
    if {![regexp {^spare_c\d+_} [$inst getName]]} continue
    set type [[$inst getMaster] getName]
    if {$type in {sg13g2_tielo sg13g2_slgcp_1 sg13g2_sdfrbpq_1} || ![spare_is_free $inst]} continue
    dict lappend ::free_spares $type $inst
  }
}

# Nearest free spare of a type to a point, taken off the free list. With a
# reach, a spare farther away than that is left, and "" comes back.
proc take_spare {type point {reach ""}} {
  if {![dict exists $::free_spares $type] || [llength [dict get $::free_spares $type]] == 0} {
    if {$reach ne ""} {
      return ""
    }
    error "eco: no free spare $type left"
  }
  lassign $point x y
  set best ""
  set best_distance 0
  set index 0
  foreach inst [dict get $::free_spares $type] {
    lassign [inst_point $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  if {$reach ne "" && $best_distance > $reach} {
    return ""
  }
  set inst [lindex [dict get $::free_spares $type] $best]
  dict set ::free_spares $type [lreplace [dict get $::free_spares $type] $best $best]
  return $inst
}

# Moves a pin to another net and notes both nets as changed
# Spares and their tie nets are dont_touch, which odb enforces on every connect
# and disconnect, so the flag is lifted around the move and set back after it.
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    dict set ::changed_nets [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::changed_nets [$net getName] 1
  foreach object $held {
    $object setDoNotTouch 1
  }
}

proc add_report_line {inst role} {
  lassign [inst_point $inst] x y
  lappend ::report_lines [format "%-32s %-22s %-10s %-10s %s" [$inst getName] [[$inst getMaster] getName] [um $x] [um $y] $role]
}

# Wire contents of every routed signal net, to find what the router disturbed
proc wire_contents {} {
  set contents [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set data {}
    for {set index 0} {$index < [$wire length]} {incr index} {
      lappend data [$wire getOpcode $index] [$wire getData $index]
    }
    dict set contents [$net getName] [list [$wire length] $data]
  }
  return $contents
}

# Nets outside the change whose wiring differs from a saved copy, each with
# the size of its wire encoding before and after (0 for no wire)
proc disturbed_nets {before} {
  set after [wire_contents]
  set disturbed {}
  foreach name [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    if {[dict exists $::changed_nets $name]} continue
    set old {0 {}}
    set new {0 {}}
    if {[dict exists $before $name]} {
      set old [dict get $before $name]
    }
    if {[dict exists $after $name]} {
      set new [dict get $after $name]
    }
    if {$old ne $new} {
      lappend disturbed [list $name [lindex $old 0] [lindex $new 0]]
    }
  }
  return $disturbed
}

# Nets with an antenna violation in a check_antennas report, each with the
# pins that break the rule
proc antenna_nets {report} {
  set nets [dict create]
  set handle [open $report]
  set net ""
  set pin ""
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      dict set nets $net {}
    }
    regexp {^\s+Pin:\s+(\S+)} $line -> pin
    if {[string match *VIOLATED* $line] && $pin ni [dict get $nets $net]} {
      dict lappend nets $net $pin
    }
  }
  close $handle
  return $nets
}

proc write_spare_report {} {
  set handle [open $::spare_report w]
  puts $handle [format "%-32s %-22s %-10s %-10s %s" instance type x_um y_um role]
  puts $handle [join $::report_lines "\n"]
  close $handle
}

# Snapshot ahead of an edit
# Pins, wires, places and statuses are kept, and incremental global routing
# is opened, so that only the nets that the edit changes are routed again.
proc begin_edit {} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set_global_routing_layer_adjustment Metal2 0.35
  set_global_routing_layer_adjustment Metal3 0.25
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
  take_snapshot
  set ::wires_before [wire_contents]
  set ::placement_before [dict create]
  foreach inst [$::block getInsts] {
    dict set ::placement_before [$inst getName] \
      [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] [[$inst getMaster] getName]]
  }
  set ::changed_nets [dict create]
  global_route -start_incremental
}

# Jumpers on the global routes of some nets
# The antenna check behind repair_antennas writes wires from the global routes
# of nets that have none and leaves them in the database. The detailed router
# then takes them as routed: in a trial, 106 of 123 changed nets kept such
# wires and the first detailed routing pass ended with 12,858 violations and
# DRT-1231. So those wires are taken up again, and the guides, jumpers
# included, stay.
proc add_jumpers {names tag} {
  global_route -start_incremental
  repair_antennas sg13g2_antennanp -ratio_margin 30 -jumper_only
  global_route -end_incremental -congestion_report_file $::reports/${tag}_congestion.rpt
  foreach name $names {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Routing of the changed nets
# Every net whose pins changed loses its wire. Jumpers go into the new global
# routes before detailed routing, as in the route stage, because repair_antennas
# puts none into a detailed route. Every instance is held LOCKED through
# routing, gets its own status back after it, and is compared with the start.
# A net that still breaks an antenna rule gets a free spare diode beside each
# pin that breaks it and is routed again. No diode is ever added.
proc route_edit {tag} {
  set changed {}
  set emptied {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $::pins_before $name] && [dict get $::pins_before $name] eq [net_pins $net]} continue
    dict set ::changed_nets $name 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend changed $name
    } else {
      lappend emptied $name
    }
  }
  puts "eco: [llength $changed] nets to route, [llength $emptied] left with one pin"
  global_route -end_incremental -congestion_report_file $::reports/${tag}_congestion.rpt
  add_jumpers $changed $tag
  set slanted_nets {}
  foreach net [$::block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && [slanted [$net getWire]]} {
      lappend slanted_nets [$net getName]
      odb::dbWire_destroy [$net getWire]
    }
  }
  set unrouted 0
  foreach net [$::block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  puts "eco: [llength $slanted_nets] slanted wires taken up, $unrouted nets without a wire before detailed routing"
  if {$unrouted > [llength $changed] + [llength $slanted_nets]} {
    error "eco: $unrouted nets have no wire, more than the [llength $changed] changed and [llength $slanted_nets] slanted ones"
  }
  foreach inst [$::block getInsts] {
    $inst setPlacementStatus LOCKED
  }
  detailed_route -output_drc $::reports/${tag}_drc.rpt -droute_end_iter 64 -verbose 1
  mark "$tag detailed route"

  set antenna_report $::reports/${tag}_antenna.txt
  set antenna_first [check_antennas -report_file $antenna_report]
  set diodes {}
  for {set round 0} {$round < 2 && [check_antennas -report_file $antenna_report]} {incr round} {
    global_route -start_incremental
    dict for {name pins} [antenna_nets $antenna_report] {
      set net [find_net [string map {\\ {}} $name]]
      foreach pin $pins {
        set diode [take_spare sg13g2_antennanp [iterm_point [find_iterm [string map {\\ {}} $pin]]]]
        move_pin [$diode findITerm A] $net
        add_report_line $diode "antenna diode of [string map {\\ {}} $name] at $pin"
        lappend diodes [$diode getName]
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental -congestion_report_file $::reports/${tag}_congestion.rpt
    add_jumpers [dict keys [antenna_nets $antenna_report]] $tag
    detailed_route -output_drc $::reports/${tag}_drc.rpt -droute_end_iter 64 -verbose 1
  }
  set antenna_last [check_antennas -report_file $antenna_report]
  mark "$tag antennas"

  foreach inst [$::block getInsts] {
    set name [$inst getName]
    lassign [dict get $::placement_before $name] location orient status master
    $inst setPlacementStatus $status
    if {[list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne [list $location $orient $master]} {
      error "eco: $name moved or changed"
    }
  }
  if {[llength [$::block getInsts]] != [dict size $::placement_before]} {
    error "eco: the instance count changed"
  }
  set handle [open $::reports/${tag}_drc.rpt]
  set drc [regexp -all {violation type} [read $handle]]
  close $handle
  return [dict create nets_rerouted [llength $changed] ties_emptied [llength $emptied] \
    slanted_taken_up [llength $slanted_nets] nets_disturbed [disturbed_nets $::wires_before] \
    antenna_first $antenna_first antenna_diodes $diodes antenna_left $antenna_last drc $drc]
}

# Pins of the change, from its spare report: the bank's register inputs and
# clock gate enable, the outputs of its other cells, and the base pins that
# those outputs and the bank's drive (the scan chain leaves the bank into a
# base register, for one)
proc change_pins {} {
  set ::register_pins {}
  set ::register_outputs {}
  set ::change_outputs {}
  set ::change_insts [dict create]
  set handle [open $::spare_report]
  gets $handle
  while {[gets $handle line] >= 0} {
    set name [lindex $line 0]
    set role [lrange $line 4 end]
    set inst [$::block findInst $name]
    dict set ::change_insts $name $role
    if {[string match "register bit*" $role]} {
      lappend ::register_pins $name/D $name/RESET_B
      lappend ::register_outputs $name/Q
    } elseif {[string match "clock gate*" $role]} {
      lappend ::register_pins $name/GATE
    } elseif {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend ::change_outputs $name/[[$iterm getMTerm] getName]
        }
      }
    }
  }
  close $handle
  set ::base_loads {}
  foreach pin [concat $::change_outputs $::register_outputs] {
    set net [[find_iterm $pin] getNet]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ![dict exists $::change_insts [$inst getName]]} {
        lappend ::base_loads [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
      }
    }
  }
  set ::change_endpoints [lsort -unique [concat $::register_pins $::base_loads]]
}

# Timing takes a bus index in an instance name as written, without escapes
proc sta_pins {names} {
  return [get_pins $names]
}

# Worst slack of the change's paths: through one of its outputs, into the bank
# or out of it
proc change_selections {} {
  return [list [list -through [sta_pins $::change_outputs]] [list -to [sta_pins $::register_pins]] \
    [list -from [get_cells [lmap pin $::register_outputs {file dirname $pin}]]]]
}

proc change_slack {delay scene} {
  set worst ""
  foreach selection [change_selections] {
    foreach path [find_timing_paths -path_delay $delay -scenes $scene {*}$selection -sort_by_slack] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Database, extraction, timing and electrical reports of a round
proc report_round {stem tag figures} {
  write_spare_report
  write_db $stem.odb
  mark "$tag database"
  extract_corners $stem
  set ::clock_tree_built 1
  read_corners $stem {slow fast}
  read_sdc constraints/${::level}_func.sdc
  read_corners $stem {slow fast}
  mark "$tag extraction"

  change_pins
  report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 3 \
    > $::reports/${tag}_setup.txt
  report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > $::reports/${tag}_hold.txt
  set handle [open $::reports/${tag}_paths.txt w]
  close $handle
  foreach {delay scene} {max slow min fast} {
    foreach selection [change_selections] {
      report_checks -path_delay $delay -scenes $scene {*}$selection -group_path_count 5 -fields {slew cap fanout} \
        -digits 3 >> $::reports/${tag}_paths.txt
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/${tag}_electrical.txt
  read_pin_limits $::liberty_files(slow)
  set electrical [electrical_misses 0.95 [sta::find_scene slow]]
  set fanout [fanout_misses]

  set handle [open $::reports/${tag}_summary.txt w]
  dict for {key value} $figures {
    if {$key eq "nets_disturbed"} {
      puts $handle "nets_disturbed [llength $value]"
    } else {
      puts $handle "$key $value"
    }
  }
  puts $handle "wns [format %.3f [sta::worst_slack -max -corner slow]]"
  puts $handle "tns [format %.3f [sta::total_negative_slack -max -corner slow]]"
  puts $handle "hold [format %.3f [sta::worst_slack -min -corner fast]]"
  puts $handle "change_setup [format %.3f [change_slack max slow]]"
  puts $handle "change_hold [format %.3f [change_slack min fast]]"
  puts $handle "electrical_misses [dict size $electrical]"
  puts $handle "electrical_worst [lindex $::electrical_worst 0] [format %.3f [lindex $::electrical_worst 1]]"
  puts $handle "fanout_misses [dict size $fanout]"
  puts $handle "times $::times"
  if {[dict exists $figures nets_disturbed]} {
    foreach entry [dict get $figures nets_disturbed] {
      puts $handle "disturbed [lindex $entry 0] length [lindex $entry 1] to [lindex $entry 2]"
    }
  }
  dict for {net entry} $electrical {
    puts $handle "electrical $net [lindex $entry 0] [format %.3f [lindex $entry 1]]"
  }
  dict for {net entry} $fanout {
    puts $handle "fanout $net [lindex $entry 0]"
  }
  close $handle
  mark "$tag timing"
}
