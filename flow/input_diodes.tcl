# Antenna diodes beside the gates of the block's inputs and beside SRAM inputs
# A net that enters the block through a pin carries the wire that the level
# above draws to it, which this level's antenna check doesn't see. A diode beside
# each gate that an input drives is joined to that gate on the lowest metal, so
# it protects the gate on every layer, whatever wire comes to the pin. An SRAM's
# own wire behind each input pin takes up to 41% of the limit, and the repair
# doesn't count it, so each SRAM input gets a diode beside it too, unless its
# tie cell already stands there: the tie's output diffusion protects the pin as
# a diode does.
#
# place_input_diodes adds a diode wherever one is missing and may run again after
# any repair; check_input_diodes fails when a pin has no diode or tie within
# reach. Both count a diode or tie by its distance from the pin.

# Farthest that a diode or tie may stand from the pin it protects. SRAM pins
# keep a placement blockage of up to 30 um in front of them (the top's escape
# channel), and where cells crowd at the SRAM pins and behind the lane's input
# pins the legalizer moved diodes up to 49 um from the pin (lane, on the tree
# stage's database), so the reach is 60 um.
set ::input_diode_reach_um 60.0

# The pins to protect: inputs of the cells that the block's input pins drive,
# and the inputs of the SRAMs
proc input_diode_pins {} {
  set pins {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [$master getName] eq "sg13g2_antennanp"} continue
      if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
        lappend pins $iterm
      }
    }
  }
  foreach inst [$::block getInsts] {
    if {![string match RM_* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Distance in um from a pin to the nearest diode or tie output on its net, or
# -1 where there is none
proc input_diode_distance {iterm} {
  lassign [iterm_centre $iterm] x y
  set best -1
  foreach other [[$iterm getNet] getITerms] {
    set master [[$other getInst] getMaster]
    set name [$master getName]
    if {$name ne "sg13g2_antennanp" && !([string match sg13g2_tie* $name] && [[$other getMTerm] getIoType] eq "OUTPUT")} {
      continue
    }
    set box [[$other getInst] getBBox]
    set ox [expr {([$box xMin] + [$box xMax]) / 2}]
    set oy [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [$::block dbuToMicrons [expr {abs($ox - $x) + abs($oy - $y)}]]
    if {$best < 0 || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Nearest point of a row to (x, y), for a diode's first location; the next
# legalization moves it clear of cells and blockages.
proc input_diode_site {x y} {
  set width [$::input_diode_master getWidth]
  set best {}
  set best_distance {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set px [expr {min(max($x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
    set py [$box yMin]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best [list $px $py]
      set best_distance $distance
    }
  }
  return $best
}

# Adds a diode beside every pin that lacks one; the caller legalizes, joins the
# supplies and routes.
proc place_input_diodes {tag} {
  set ::input_diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$::input_diode_master eq "NULL"} {
    error "input diodes: sg13g2_antennanp not found"
  }
  set pins [input_diode_pins]
  set added 0
  set index 0
  while {[$::block findInst input_diode_${tag}_$index] ne "NULL"} {
    incr index
  }
  foreach iterm $pins {
    set distance [input_diode_distance $iterm]
    if {$distance >= 0 && $distance <= $::input_diode_reach_um} continue
    lassign [iterm_centre $iterm] x y
    set inst [odb::dbInst_create $::block $::input_diode_master input_diode_${tag}_$index]
    incr index
    [$inst findITerm A] connect [$iterm getNet]
    $inst setLocation {*}[input_diode_site $x $y]
    $inst setPlacementStatus PLACED
    incr added
  }
  puts "input diodes ($tag): [llength $pins] pins, $added diodes added"
  return $added
}

# Every pin has a diode or tie within reach, or the stage fails. Writes the
# count and the farthest distance to the report.
proc check_input_diodes {report} {
  set pins [input_diode_pins]
  set missing {}
  set worst 0.0
  set sram_pins 0
  foreach iterm $pins {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      incr sram_pins
    }
    set distance [input_diode_distance $iterm]
    if {$distance < 0 || $distance > $::input_diode_reach_um} {
      lappend missing "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([expr {$distance < 0 ? "none" : [format %.1f $distance]}])"
    } elseif {$distance > $worst} {
      set worst $distance
    }
  }
  set handle [open $report w]
  puts $handle "pins [llength $pins]"
  puts $handle "sram_pins $sram_pins"
  puts $handle "input_gate_pins [expr {[llength $pins] - $sram_pins}]"
  puts $handle "farthest_um [format %.1f $worst]"
  puts $handle "reach_um $::input_diode_reach_um"
  puts $handle "missing [llength $missing]"
  foreach line $missing {
    puts $handle "  $line"
  }
  close $handle
  if {[llength $pins] == 0} {
    error "input diodes: no pins to protect found"
  }
  if {[llength $missing] > 0} {
    error "input diodes: [llength $missing] pins have no diode or tie within $::input_diode_reach_um um, see $report"
  }
  puts "input diodes: [llength $pins] pins protected, farthest [format %.1f $worst] um"
}
