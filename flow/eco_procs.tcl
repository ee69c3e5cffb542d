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
