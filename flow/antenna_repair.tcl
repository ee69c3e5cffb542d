# Antenna repair round after detailed routing
# Jumpers go first and diodes take what they leave. A diode that no row can take
# within reach (the outer lanes' tied seam inputs lie on the die's margin, where
# the top has no rows) is removed again, so that the stage goes on and sign-off's
# antenna check reports the net.
proc overlaps {inst} {
  set box [$inst getBBox]
  foreach other [$::block getInsts] {
    if {$other eq $inst || [$other getPlacementStatus] in {NONE UNPLACED}} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      return 1
    }
  }
  return 0
}

proc on_a_row {inst} {
  set box [$inst getBBox]
  foreach row [$::block getRows] {
    set row_box [$row getBBox]
    if {[$box yMin] == [$row_box yMin] && [$box xMin] >= [$row_box xMin] && [$box xMax] <= [$row_box xMax]} {
      return 1
    }
  }
  return 0
}

proc repair_antenna_round {} {
  repair_antennas sg13g2_antennanp -ratio_margin 30 -jumper_only
  set before [dict create]
  foreach inst [$::block getInsts] {
    dict set before [$inst getName] 1
  }
  if {![catch {repair_antennas sg13g2_antennanp -ratio_margin 30 -diode_only} message]} {
    return
  }
  if {![string match *DPL-0036* $message]} {
    error $message
  }
  set removed {}
  foreach inst [$::block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || ![on_a_row $inst] || [overlaps $inst]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          lappend removed [[$iterm getNet] getName]
        }
      }
      odb::dbInst_destroy $inst
    }
  }
  puts "antenna repair: no row for the diodes of [llength $removed] nets, left to the antenna check: $removed"
  detailed_placement
}
