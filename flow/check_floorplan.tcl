# Holds the placed design to the floorplan and scan targets
source flow/setup.tcl
read_stage $level_dir/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc pass {message} {
  puts "ok   $message"
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc macros_of {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Edge that a pin touches
proc pin_edge {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box xMin] <= [$::die xMin]} { return west }
  if {[$box xMax] >= [$::die xMax]} { return east }
  if {[$box yMin] <= [$::die yMin]} { return south }
  if {[$box yMax] >= [$::die yMax]} { return north }
  return inside
}

# Side of a macro that its clock pin, and so its whole pin row, faces
proc pin_side {inst} {
  set box [[$inst findITerm A_CLK] getBBox]
  lassign [centre $box] px py
  lassign [centre [$inst getBBox]] cx cy
  set ibox [$inst getBBox]
  set dx [expr {($px - $cx) / ([$ibox xMax] - [$ibox xMin])}]
  set dy [expr {($py - $cy) / ([$ibox yMax] - [$ibox yMin])}]
  if {abs($dx) > abs($dy)} {
    return [expr {$dx > 0 ? "east" : "west"}]
  }
  return [expr {$dy > 0 ? "north" : "south"}]
}

# Planted fault for the check's own test
if {[info exists ::env(PLANT)]} {
  set victim [lindex [lsort [lmap inst [macros_of RM_IHPSG13_1P_512x64*] {$inst getName}]] 0]
  set inst [$block findInst $victim]
  $inst setPlacementStatus PLACED
  $inst setOrient R180
  puts "planted: $victim turned to R180"
}

# Placement
set status [catch {check_placement} message]
if {$status} {
  fail "placement is not legal: $message"
} else {
  pass "placement is legal"
}

# Starting utilization, from the floorplan's scan netlist
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $level_dir/2_1_floorplan.odb
set cell_area 0.0
set macro_area 0.0
foreach inst [[[$floorplan getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Spare cells are placed ahead of global placement and count as cells.
set spare_area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set cell_area [expr {$cell_area + $spare_area}]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
set target [expr {$level eq "dpc_lane" ? 0.52 : 0.0}]
if {$level eq "dpc_lane" && abs($utilization - $target) > 0.01} {
  fail [format "starting utilization %.3f, target %.2f" $utilization $target]
} else {
  pass [format "starting utilization %.3f of the core less macros, %.0f um2 of spares in it" $utilization $spare_area]
}

# Keep-outs: a hard blockage around every macro, and no cell inside it
set halos [expr {$level eq "dpc_lane" ? {RM_* {10 10 10 10}} : {dpc_lane {2 15 2 15} RM_* {10 10 10 10}}}]
set blockages [$block getBlockages]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set halo {}
  foreach {pattern sides} $halos {
    if {[string match $pattern [$master getName]] && $halo eq ""} {
      set halo $sides
    }
  }
  lassign $halo west south east north
  set box [$inst getBBox]
  set want [list [expr {max([$die xMin], [$box xMin] - round($west * $dbu))}] \
    [expr {max([$die yMin], [$box yMin] - round($south * $dbu))}] \
    [expr {min([$die xMax], [$box xMax] + round($east * $dbu))}] \
    [expr {min([$die yMax], [$box yMax] + round($north * $dbu))}]]
  set covered 0
  foreach blockage $blockages {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$area xMin] <= [lindex $want 0] && [$area yMin] <= [lindex $want 1] \
        && [$area xMax] >= [lindex $want 2] && [$area yMax] >= [lindex $want 3]} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "[$inst getName] has no keep-out of $halo um"
  }
  set intruders 0
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} continue
    set cbox [$cell getBBox]
    if {[$cbox xMax] > [lindex $want 0] && [$cbox xMin] < [lindex $want 2] \
        && [$cbox yMax] > [lindex $want 1] && [$cbox yMin] < [lindex $want 3]} {
      incr intruders
    }
  }
  if {$intruders} {
    fail "$intruders cells lie in the keep-out of [$inst getName]"
  }
}
pass "keep-outs checked on [llength [macros_of *]] macros"

# Pin sides
if {$level eq "dpc_lane"} {
  set edges {west {^px_} north {^seam_prev_} south {^seam_next_} east {^(?!px_|seam_)}}
} else {
  set edges {west {^px_} east {^(diff_|patch_|clk_core$|rst_core_n$)} north {^(s_axi_|clk_cfg$|rst_cfg_n$)} south {^scan_}}
}
set wrong 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set wanted ""
  foreach {edge pattern} $edges {
    if {[regexp $pattern $name]} {
      set wanted $edge
    }
  }
  set found [pin_edge $bterm]
  if {$found ne $wanted} {
    fail "port $name is on the $found edge, not the $wanted edge"
    incr wrong
  }
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  if {[$layer getRoutingLevel] > 5} {
    fail "port $name is on [$layer getName], above Metal5"
  }
}
if {!$wrong} {
  pass "every port is on its edge"
}
foreach name {clk_core rst_core_n} {
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  set y [um [lindex [centre $box] 1]]
  set middle [expr {[um [$die dy]] / 2}]
  if {abs($y - $middle) > 10.0} {
    fail [format "%s is %.1f um from mid-height" $name [expr {$y - $middle}]]
  }
}
if {$level eq "dpc_lane"} {
  set misaligned 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^seam_next_} $name]} continue
    set partner [string map {seam_next_out_ seam_prev_in_ seam_next_in_ seam_prev_out_} $name]
    set mine [lindex [centre [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]] 0]
    set theirs [lindex [centre [lindex [[lindex [[$block findBTerm $partner] getBPins] 0] getBoxes] 0]] 0]
    if {$mine != $theirs} {
      incr misaligned
    }
  }
  if {$misaligned} {
    fail "$misaligned seam pins on the south edge are not under their partners on the north edge"
  } else {
    pass "seam pins pair across the lane channel"
  }
}

# Macro orientation
if {$level eq "dpc_lane"} {
  set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
  foreach inst [macros_of RM_IHPSG13_1P_512x64*] {
    lassign [centre [$inst getBBox]] x y
    set row [expr {$y > $middle ? "north" : "south"}]
    set faces [pin_side $inst]
    set orient [$inst getOrient]
    if {($row eq "north" && ($orient ne "R0" || $faces ne "south")) || ($row eq "south" && ($orient ne "MX" || $faces ne "north"))} {
      fail "[$inst getName] in the $row row is $orient with its pins facing $faces"
    }
    set bank [expr {[regexp {even|bank_?0} [$inst getName]] ? "north" : "south"}]
    set buffer [expr {[regexp -nocase {test} [$inst getName]] ? "west" : "east"}]
    set column [expr {$x < ([$die xMax] / 2.0) ? "west" : "east"}]
    if {$row ne $bank} {
      fail "[$inst getName] is in the $row row"
    }
    set strips [lsort -real [lmap other [macros_of RM_IHPSG13_1P_512x64*] {lindex [centre [$other getBBox]] 0}]]
    set column [expr {$x == [lindex $strips 0] ? "west" : "east"}]
    if {$column ne $buffer} {
      fail "[$inst getName] is in the $column column"
    }
  }
} else {
  set previous ""
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [macros_of dpc_lane]] {
    lassign [centre [$inst getBBox]] x y
    if {[$inst getOrient] ne "R0"} {
      fail "[$inst getName] is [$inst getOrient]"
    }
    if {$previous ne "" && $y >= $previous} {
      fail "[$inst getName] is not south of the lane before it"
    }
    set previous $y
  }
  foreach inst [concat [macros_of RM_IHPSG13_1P_512x64*] [macros_of RM_IHPSG13_1P_256x32*]] {
    set faces [pin_side $inst]
    if {$faces ne "west"} {
      fail "[$inst getName] faces $faces, not the column's logic to the west"
    }
  }
}
pass "macro orientation checked"

# Routing layers
set top_level [$block getMaxRoutingLayer]
set bottom_level [$block getMinRoutingLayer]
if {$top_level < 1 || $top_level > 5 || $bottom_level < 1} {
  fail "signal routing runs from level $bottom_level to $top_level, not within Metal1 to Metal5"
} else {
  pass "signal routing within Metal1 to Metal5 (levels $bottom_level to $top_level)"
}

# Scan chains
proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# Scan inputs and gates reached from a net, through buffers
proc chain_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend found $inst
    } elseif {[string match scan_out_gate_* [$inst getName]] && $pin eq "A"} {
      lappend found $inst
    } elseif {[is_buffer $inst] && [$iterm isInputSignal]} {
      set found [concat $found [chain_loads [[$inst findITerm X] getNet]]]
    }
  }
  return $found
}

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
    set sce [[$inst findITerm SCE] getNet]
    if {$sce eq "NULL"} {
      fail "[$inst getName] has no scan enable"
    }
  }
}
# Lane pins reached from a net, through buffers
proc lane_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "dpc_lane"} {
      lappend found [list [$inst getName] [[$iterm getMTerm] getName]]
    } elseif {[is_buffer $inst] && [$iterm isInputSignal]} {
      set found [concat $found [lane_loads [[$inst findITerm X] getNet]]]
    }
  }
  return $found
}

# Chains through the lanes: scan_in[4k+c] and scan_out[4k+c] reach lane k's chain c
set through 0
foreach inst [macros_of dpc_lane] {
  regexp {(\d+)$} [$inst getName] -> lane
  for {set c 0} {$c < 4} {incr c} {
    set bit [expr {4 * $lane + $c}]
    set in_net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    if {[list [$inst getName] "scan_in\[$c\]"] ni [lane_loads $in_net]} {
      fail "scan_in\[$bit\] does not reach [$inst getName] scan_in\[$c\]"
      continue
    }
    set out_net [[$inst findITerm "scan_out\[$c\]"] getNet]
    set reached 0
    for {set depth 0} {$depth < 16 && $out_net ne "NULL"} {incr depth} {
      if {[lsearch -exact [lmap bterm [$out_net getBTerms] {$bterm getName}] "scan_out\[$bit\]"] >= 0} {
        set reached 1
        break
      }
      set next "NULL"
      foreach iterm [$out_net getITerms] {
        if {[is_buffer [$iterm getInst]] && [$iterm isInputSignal]} {
          set next [[[$iterm getInst] findITerm X] getNet]
        }
      }
      set out_net $next
    }
    if {!$reached} {
      fail "[$inst getName] scan_out\[$c\] does not reach scan_out\[$bit\]"
      continue
    }
    incr through
  }
}
if {$level eq "dpc_top"} {
  if {$through != 16} {
    fail "$through chains pass through the lanes, 16 wanted"
  } else {
    pass "16 chains pass through the lanes"
  }
}

# Chains of our own
set stitched 0
set lengths {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} continue
  set loads [chain_loads [$bterm getNet]]
  if {[llength [lane_loads [$bterm getNet]]]} continue
  set length 0
  set clocks {}
  set last ""
  while {1} {
    if {[llength $loads] != 1} {
      fail "chain $bit forks or breaks after $length flops"
      break
    }
    set inst [lindex $loads 0]
    if {[string match scan_out_gate_* [$inst getName]]} {
      set out [lindex [[[$inst findITerm X] getNet] getBTerms] 0]
      if {$out eq "" || [$out getName] ne "scan_out\[$bit\]"} {
        fail "chain $bit does not end on scan_out\[$bit\]"
      }
      break
    }
    incr length
    lappend clocks [clock_root $inst]
    set last $inst
    set loads [chain_loads [[$inst findITerm Q] getNet]]
  }
  if {[llength [lsort -unique $clocks]] != 1} {
    fail "chain $bit mixes clocks [lsort -unique $clocks]"
  }
  if {$last ne "" && [regexp {stage1} [$last getName]]} {
    fail "chain $bit ends on the synchronizer stage [$last getName]"
  }
  incr stitched $length
  lappend lengths $length
}
set chains [llength $lengths]
set wanted_chains 4
if {$chains != $wanted_chains} {
  fail "$chains chains of our own, $wanted_chains wanted"
}
if {$stitched != $scan_flops} {
  fail "$stitched of $scan_flops scan flops are on a chain"
}
if {$chains > 0} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  pass "scan: $chains chains, $stitched flops, lengths $shortest to $longest"
}

if {$failures} {
  puts "check_floorplan: FAIL ($failures)"
  exit 1
}
puts "check_floorplan: PASS"
