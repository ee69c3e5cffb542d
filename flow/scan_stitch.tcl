# Scan chains stitched by location, one clock per chain
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set and_master [[ord::get_db] findMaster sg13g2_and2_1]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock port that a flop's clock pin traces back to, through gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Scan flops by clock
set domains [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    error "scan flop [$inst getName] has no clock port behind it"
  }
  dict lappend domains $root $inst
}

# Chains of our own: scan inputs that drive nothing yet
set free_inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      lappend free_inputs $bit
    }
  }
}
set free_inputs [lsort -integer $free_inputs]
set chain_count [llength $free_inputs]
if {$chain_count < [dict size $domains]} {
  error "[dict size $domains] clocks need a chain each, but only $chain_count scan inputs are free"
}

# Chains shared out over the clocks by their flop counts, at least one each
set total 0
dict for {root flops} $domains {
  incr total [llength $flops]
}
set shares [dict create]
set given 0
foreach root [lsort [dict keys $domains]] {
  set share [expr {max(1, int(double([llength [dict get $domains $root]]) * $chain_count / $total))}]
  dict set shares $root $share
  incr given $share
}
set largest [lindex [lsort -command {apply {{a b} {
  expr {[llength [dict get $::domains $a]] - [llength [dict get $::domains $b]]}}}} [dict keys $domains]] end]
dict incr shares $largest [expr {$chain_count - $given}]

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc by_x {a b} {
  expr {[lindex [location $a] 0] - [lindex [location $b] 0]}
}

# Serpentine order inside a slice, in bands 40 um high
proc serpentine {flops} {
  set band [expr {40 * $::dbu}]
  set rows [dict create]
  foreach inst $flops {
    lassign [location $inst] x y
    dict lappend rows [expr {$y / $band}] $inst
  }
  set ordered {}
  set flip 0
  foreach row [lsort -integer [dict keys $rows]] {
    set sorted [lsort -command by_x [dict get $rows $row]]
    if {$flip} {
      set sorted [lreverse $sorted]
    }
    set ordered [concat $ordered $sorted]
    set flip [expr {!$flip}]
  }
  return $ordered
}

proc is_first_stage {inst} {
  return [regexp {stage1} [$inst getName]]
}

set scan_en [[$block findBTerm scan_en] getNet]
set report [open $level_dir/reports/scan_chains.txt w]
set chain 0
foreach root [lsort [dict keys $domains]] {
  set flops [lsort -command by_x [dict get $domains $root]]
  set count [dict get $shares $root]
  set length [expr {int(ceil(double([llength $flops]) / $count))}]
  for {set slice 0} {$slice < $count} {incr slice} {
    set members [serpentine [lrange $flops [expr {$slice * $length}] [expr {($slice + 1) * $length - 1}]]]
    if {[llength $members] == 0} {
      error "chain $slice of $root has no flops"
    }

    # A chain never ends on a synchronizer's first stage, so the tail is swapped
    # with the nearest earlier flop that is not one.
    if {[is_first_stage [lindex $members end]]} {
      for {set index [expr {[llength $members] - 2}]} {$index >= 0} {incr index -1} {
        if {![is_first_stage [lindex $members $index]]} {
          set tail [lindex $members end]
          lset members end [lindex $members $index]
          lset members $index $tail
          break
        }
      }
    }

    set bit [lindex $free_inputs $chain]
    set previous [[$block findBTerm "scan_in\[$bit\]"] getNet]
    foreach inst $members {
      set scd [$inst findITerm SCD]
      $scd disconnect
      $scd connect $previous
      set sce [$inst findITerm SCE]
      $sce disconnect
      $sce connect $scan_en
      set previous [[$inst findITerm Q] getNet]
    }

    # The chain tail reaches scan_out through an AND with scan_en, so the port
    # stays at 0 outside shift as the RTL ties it.
    set out_port [$block findBTerm "scan_out\[$bit\]"]
    set old_net [$out_port getNet]
    $out_port disconnect
    if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
      set tie [[lindex [$old_net getITerms] 0] getInst]
      if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old_net
      }
    }
    set out_net [odb::dbNet_create $block "scan_out_net_$bit"]
    $out_port connect $out_net
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$bit"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_en
    [$gate findITerm X] connect $out_net
    set pin [$out_port getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - 10 * $dbu)}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - 4 * $dbu)}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED

    puts $report "chain $bit clock $root length [llength $members] first [[lindex $members 0] getName] last [[lindex $members end] getName]"
    incr chain
  }
}
close $report
puts "scan: $chain chains over [dict size $domains] clocks, $total flops"
