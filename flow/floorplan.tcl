# Scan flops, outline, macros and pins
source flow/setup.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lef_files {
  read_lef $lef
}
read_verilog $level_dir/1_synth.v
link_design $level
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan flops
# IHP's scan_replace crashes once the grid exists, so the swap is done here.
scan_replace

# ABC buffers
remove_buffers

# Scan netlist area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "scan netlist: %.0f um2 of cells, %.0f um2 of macros" $cell_area $macro_area]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc snap {value pitch} {
  return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}

proc macros_of {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [um $x] [um $y]
  set box [$inst getBBox]
  $inst setLocation [expr {[um $x] - ([$box xMin] - [um $x])}] [expr {[um $y] - ([$box yMin] - [um $y])}]
  $inst setPlacementStatus FIRM
}

# Hard keep-out around a macro, in um on each side
proc keep_out {inst west south east north} {
  set box [$inst getBBox]
  set die [$::block getDieArea]
  set x0 [expr {max([$die xMin], [$box xMin] - [um $west])}]
  set y0 [expr {max([$die yMin], [$box yMin] - [um $south])}]
  set x1 [expr {min([$die xMax], [$box xMax] + [um $east])}]
  set y1 [expr {min([$die yMax], [$box yMax] + [um $north])}]
  odb::dbBlockage_create $::block $x0 $y0 $x1 $y1
}

# Pins spread along one edge between two coordinates, in the given order
proc spread_pins {names edge layer from to} {
  set count [llength $names]
  if {$count == 0} return
  set die [$::block getDieArea]
  set width [expr {double([$die xMax]) / $::dbu}]
  set height [expr {double([$die yMax]) / $::dbu}]
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      west  { set location [list 0 [snap $along 0.42]]; set size {0.8 0.2} }
      east  { set location [list $width [snap $along 0.42]]; set size {0.8 0.2} }
      south { set location [list [snap $along 0.48] 0]; set size {0.2 0.8} }
      north { set location [list [snap $along 0.48] $height]; set size {0.2 0.8} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# Position along an edge from the pin order's symbols, such as middle+10
proc pin_position {text} {
  foreach name [regexp -all -inline {[A-Za-z_]\w*} $text] {
    if {![dict exists $::pin_symbols $name]} {
      error "pin order: unknown symbol $name in $text"
    }
  }
  return [expr "double([regsub -all {[A-Za-z_]\w*} $text {[dict get $::pin_symbols &]}])"]
}

# Outline
# The lane height closes the 3:2 die with four bands, their channels and the top's
# column, and its width then gives the starting utilization.
set utilization 0.52
set row_height 3.78
set site_width 0.48
set lane_channel 30.0
set die_margin 18.9

# The column is wider than the first estimate of 340 um, which left the lanes'
# east-edge signals too few tracks beside the top's SRAMs.
set column_width 500.0

# Rows stop short of the die by one row, so the followpin rails stay inside it and
# the core keeps to the row grid.
set rail_margin $row_height

if {$level eq "dpc_lane"} {
  # The outline was derived this way from the frozen RTL's cells and is now fixed
  # at 3,121.92 x 574.56 um. A later change of synthesis moves the starting
  # utilization a little, never the outline.
  set core_area [expr {$cell_area / $utilization + $macro_area}]
  set linear [expr {4.5 * $lane_channel + $die_margin - $column_width}]
  set height [expr {(-$linear + sqrt($linear * $linear + 24.0 * $core_area)) / 12.0}]
  set height [expr {[snap [expr {$height - 2 * $rail_margin}] $row_height] + 2 * $rail_margin}]
  set width [snap [expr {$core_area / ($height - 2 * $rail_margin)}] $site_width]
  puts [format "lane outline from this synthesis: %.2f x %.2f um" $width $height]
  set width 3121.92
  set height 574.56
  set start [expr {$cell_area / ($width * ($height - 2 * $rail_margin) - $macro_area)}]
  puts [format "lane outline: fixed, starting utilization %.3f" $start]
  if {$start > 0.55} {
    error "the fixed lane outline starts at [format %.3f $start], above 0.55"
  }
  set strip_master [[lindex [macros_of RM_IHPSG13_1P_512x64*] 0] getMaster]
  set strip_height [expr {double([$strip_master getHeight]) / $dbu}]
  set strip_width [expr {double([$strip_master getWidth]) / $dbu}]
  set strip_channel [expr {$height - 2 * $rail_margin - 2 * $strip_height}]
  puts [format "lane outline: %.2f x %.2f um, %.1f um between strip rows" $width $height $strip_channel]
  if {$strip_channel < 60.0} {
    error "the strip channel of $strip_channel um is too narrow for the bank select and read registers"
  }
} else {
  set lanes [macros_of dpc_lane]
  set lane_master [[lindex $lanes 0] getMaster]
  set lane_width [expr {double([$lane_master getWidth]) / $dbu}]
  set lane_height [expr {double([$lane_master getHeight]) / $dbu}]
  set height [expr {4 * $lane_height + 3 * $lane_channel + 2 * $die_margin}]
  set width [snap [expr {1.5 * $height}] $site_width]
  set column [expr {$width - 2 * $die_margin - $lane_width}]
  puts [format "top outline: %.2f x %.2f um, column %.1f um" $width $height $column]
}

# The top's core spans the lane bands only, so no strip of grid is left north of
# lane 0 or south of lane 3.
set core_margin [expr {$level eq "dpc_lane" ? $rail_margin : $die_margin}]
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list 0 $core_margin $width [expr {$height - $core_margin}]] -site CoreSite
set die [$block getDieArea]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

if {$level eq "dpc_lane"} {
  # Strips
  # Test buffer west, reference east, bank 0 in the north row facing down and
  # bank 1 in the south row mirrored, so each bit's two DOUT pins face each other.
  set strip_halo 10.0
  set strips [macros_of RM_IHPSG13_1P_512x64*]
  if {[llength $strips] != 4} {
    error "expected 4 buffer strips, found [llength $strips]"
  }
  set east_column [snap [expr {$strip_width + 2 * $strip_halo}] $site_width]
  foreach inst $strips {
    set name [$inst getName]
    if {[regexp -nocase {test} $name]} {
      set x 0.0
    } elseif {[regexp -nocase {ref} $name]} {
      set x $east_column
    } else {
      error "strip $name belongs to neither buffer"
    }
    if {[regexp {even|bank_?0} $name]} {
      place_fixed $inst $x [expr {$height - $rail_margin - $strip_height}] R0
    } elseif {[regexp {odd|bank_?1} $name]} {
      place_fixed $inst $x $rail_margin MX
    } else {
      error "strip $name has no bank in its name"
    }
    keep_out $inst $strip_halo $strip_halo $strip_halo $strip_halo
  }
  set block_east [expr {$east_column + $strip_width + $strip_halo}]

  set pin_symbols [dict create block_east $block_east halo $strip_halo \
    strips_south [expr {$rail_margin + $strip_height}] strips_north [expr {$height - $rail_margin - $strip_height}]]
} else {
  # Lanes as bands, lane 0 north
  if {[llength $lanes] != 4} {
    error "expected 4 lanes, found [llength $lanes]"
  }
  foreach inst $lanes {
    regexp {(\d+)$} [$inst getName] -> index
    set y [expr {$die_margin + (3 - $index) * ($lane_height + $lane_channel)}]
    place_fixed $inst $die_margin $y R0
    # 3 um west and east: with 2 um, the NWell of the top's cells came 1.7 um from
    # the lane's own NWell at its edge, and rule NW.b1 wants 1.8 um (release-1).
    keep_out $inst 3.0 [expr {$lane_channel / 2}] 3.0 [expr {$lane_channel / 2}]
  }
  set column_west [expr {$die_margin + $lane_width}]

  # SRAMs against the east edge at the ends of the column, pins facing its logic
  # to the west, so the middle of the column keeps its full width for the lanes'
  # signals that meet there. The staging SRAM sits south, near the patch pins.
  set middle [expr {$height / 2}]
  set sram_halo 10.0
  set staging [macros_of RM_IHPSG13_1P_512x64*]
  set queue [macros_of RM_IHPSG13_1P_256x32*]
  if {[llength $staging] != 1 || [llength $queue] != 1} {
    error "expected one staging and one queue SRAM"
  }
  set staging_master [$staging getMaster]
  set queue_master [$queue getMaster]
  set staging_x [expr {$width - $die_margin - double([$staging_master getHeight]) / $dbu}]
  set queue_x [expr {$width - $die_margin - double([$queue_master getHeight]) / $dbu}]
  set queue_y [expr {$height - $die_margin - double([$queue_master getWidth]) / $dbu}]
  place_fixed $staging [expr {floor($staging_x / $site_width) * $site_width}] $die_margin R270
  place_fixed $queue [expr {floor($queue_x / $site_width) * $site_width}] $queue_y R270

  # The pin side keeps 30 um clear, so the SRAM pins and their tie cells have
  # room to escape.
  set sram_escape 30.0
  foreach inst [list $staging $queue] {
    keep_out $inst $sram_escape $sram_halo $die_margin $sram_halo
  }
  set staging_top [expr {double([[$staging getBBox] yMax]) / $dbu}]
  set queue_bottom [expr {double([[$queue getBBox] yMin]) / $dbu}]

  set pin_symbols [dict create column_west $column_west halo $sram_halo escape $sram_escape \
    queue_west [expr {double([[$queue getBBox] xMin]) / $dbu}] queue_bottom $queue_bottom \
    staging_west [expr {double([[$staging getBBox] xMin]) / $dbu}] staging_top $staging_top]
}

# Pin order
set pin_file flow/pins/$level.pins
set handle [open $pin_file]
set pin_lines {}
foreach line [split [read $handle] "\n"] {
  set line [string trim [regsub {#.*} $line {}]]
  if {$line ne ""} {
    lappend pin_lines $line
  }
}
close $handle
dict set pin_symbols width $width
dict set pin_symbols height $height
dict set pin_symbols middle [expr {$height / 2}]

# Ports of each line, every port on exactly one line
set tech [[ord::get_db] getTech]
set port_edge [dict create]
set edge_ports [dict create]
set pin_groups {}
set edge_directions {west HORIZONTAL east HORIZONTAL north VERTICAL south VERTICAL}
foreach line $pin_lines {
  lassign $line edge layer span spacing
  if {![dict exists $edge_directions $edge] || [llength $line] < 5} {
    error "$pin_file: $line is not edge, layer, span, spacing and ports"
  }
  set wanted [dict get $edge_directions $edge]
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer eq "NULL" || [$tech_layer getDirection] ne $wanted} {
    error "$pin_file: $layer is no [string tolower $wanted] layer for the $edge edge"
  }
  if {!($spacing eq "even" || ($span eq "loads" && $spacing eq "-") || ([string is double -strict $spacing] && $spacing > 0))} {
    error "$pin_file: spacing $spacing is neither even nor a pitch"
  }
  set names {}
  foreach pattern [lrange $line 4 end] {
    set found {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    if {$found eq {}} {
      error "$pin_file: $pattern matches no port"
    }
    lappend names {*}[lsort -dictionary $found]
  }
  foreach name $names {
    if {[dict exists $port_edge $name]} {
      error "$pin_file: port $name is on two lines"
    }
    dict set port_edge $name $edge
    dict lappend edge_ports $edge $name
  }
  lappend pin_groups [list $edge $layer $span $spacing $names]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $port_edge [$bterm getName]]} {
    error "$pin_file: port [$bterm getName] is on no line"
  }
}

# Seam pins pair up across the channel between lanes: what lane k sends south
# lies exactly under what lane k+1 takes in on its north edge.
if {$level eq "dpc_lane"} {
  set partners [lmap name [dict get $edge_ports north] {
    string map {seam_prev_in_ seam_next_out_ seam_prev_out_ seam_next_in_} $name
  }]
  if {$partners ne [dict get $edge_ports south]} {
    error "$pin_file: the south edge does not list the partners of the north edge in order"
  }
}

# Pins
foreach group $pin_groups {
  lassign $group edge layer span spacing names

  # Pixel pins at the height of the lane pins that they feed
  if {$span eq "loads"} {
    if {$edge ni {west east}} {
      error "$pin_file: loads needs the west or east edge"
    }
    foreach name $names {
      set net [[$block findBTerm $name] getNet]
      set total 0.0
      set count 0
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "dpc_lane"} {
          lassign [$iterm getAvgXY] found x y
          set total [expr {$total + double($y) / $dbu}]
          incr count
        }
      }
      if {$count == 0} {
        error "port $name feeds no lane"
      }
      set x [expr {$edge eq "west" ? 0 : $width}]
      place_pin -pin_name $name -layer $layer -location [list $x [snap [expr {$total / $count}] 0.42]] \
        -pin_size {0.8 0.2} -force_to_die_boundary
    }
    continue
  }

  # Equal parts over one or more spans
  set spans [split $span ,]
  set count [llength $names]
  for {set part 0} {$part < [llength $spans]} {incr part} {
    set members [lrange $names [expr {$part * $count / [llength $spans]}] \
      [expr {($part + 1) * $count / [llength $spans] - 1}]]
    set ends [split [string map {.. |} [lindex $spans $part]] |]
    if {[llength $ends] != 2} {
      error "$pin_file: span [lindex $spans $part] is not from..to"
    }
    set from [pin_position [lindex $ends 0]]
    set to [pin_position [lindex $ends 1]]
    if {$from > $to} {
      set members [lreverse $members]
      lassign [list $to $from] from to
    }
    if {$spacing ne "even"} {
      set length [expr {[llength $members] * $spacing}]
      set from [expr {($from + $to - $length) / 2}]
      set to [expr {$from + $length}]
    }
    spread_pins $members $edge $layer $from $to
  }
}

# Rows under macros and their keep-outs
# Rows in the lane channels and the die margins are cut too, so that no rail is
# left there for the grid to reach.
if {$level eq "dpc_lane"} {
  cut_rows -halo_width_x $strip_halo -halo_width_y $strip_halo
} else {
  cut_rows -halo_width_x 2.0 -halo_width_y [expr {$lane_channel / 2}]
}

write_db $level_dir/2_1_floorplan.odb
report_design_area
