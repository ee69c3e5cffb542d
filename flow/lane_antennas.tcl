# Antenna diodes at the lanes' edges
# Diodes beside the lane pins, within reach of the lane's gates on every layer
# that the top draws. Seam nets between lanes have no top cell, and the outer
# lanes' tied seam inputs have no top row within reach: the lane carries its own
# diode at every seam input (flow/seam_diodes.tcl), and its abstract gives that
# diffusion on the pin.

set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
  error "lane antennas: sg13g2_antennanp not found"
}
set diode_width [$diode_master getWidth]
set diode_height [$diode_master getHeight]

# Row boxes, for the site nearest a pin
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box xMin] [expr {[$box xMax] - $diode_width}] [$box yMin]]
}

# Farthest that a diode may stand from its pin and still protect it
set diode_reach [$block micronsToDbu 50.0]

proc nearest_row_point {x y} {
  set best {}
  set best_distance {}
  foreach box $::row_boxes {
    lassign $box x0 x1 py
    set px [expr {min(max($x, $x0), $x1)}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best [list $px $py $distance]
      set best_distance $distance
    }
  }
  return $best
}

proc add_lane_diode {net x y} {
  lassign [nearest_row_point $x $y] site_x site_y distance
  if {$distance > $::diode_reach} {
    incr ::diodes_out_of_reach
    return 0
  }
  set name "lane_diode_[incr ::lane_diode_count]"
  set inst [odb::dbInst_create $::block $::diode_master $name]
  [$inst findITerm A] connect $net
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus PLACED
  return 1
}

proc driven_by_top_cell {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && ![[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

set lane_diode_count 0
set diodes_out_of_reach 0
set lane_input_diodes 0
set top_gate_diodes 0
set lanes 0
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "dpc_lane"} {
    continue
  }
  incr lanes
  foreach pin [$lane getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set direction [[$pin getMTerm] getIoType]

    # Lane inputs fed from the top
    if {$direction eq "INPUT" && [driven_by_top_cell $net]} {
      set box [$pin getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2 - $diode_height / 2}]
      incr lane_input_diodes [add_lane_diode $net $x $y]
    }

    # Top gates fed from a lane
    if {$direction eq "OUTPUT"} {
      foreach sink [$net getITerms] {
        set cell [$sink getInst]
        if {[[$cell getMaster] isBlock] || [[$sink getMTerm] getIoType] ne "INPUT"} {
          continue
        }
        incr top_gate_diodes [add_lane_diode $net {*}[$cell getLocation]]
      }
    }
  }
}
if {$lanes != 4} {
  error "lane antennas: expected 4 lanes, found $lanes"
}
puts "lane antennas: $lane_input_diodes diodes at lane inputs, $top_gate_diodes at top gates driven by lanes,\
  $diodes_out_of_reach pins with no row within [$block dbuToMicrons $diode_reach] um"

global_connect
detailed_placement
check_placement -verbose
