# Spare map of a routed level: each cluster's place, its cells, the ones a change
# has taken and its bank
read_db $::env(MAP_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A spare is taken once an input leaves its tie net or its output drives a net.
# A bank flop or gate counts by its D or GATE alone, since its clock, reset and
# scan pins are joined from the start.
proc taken {inst} {
  set master [[$inst getMaster] getName]
  if {$master in {sg13g2_sdfrbpq_1 sg13g2_slgcp_1}} {
    set net [[$inst findITerm [expr {$master eq "sg13g2_slgcp_1" ? "GATE" : "D"}]] getNet]
    return [expr {$net eq "NULL" || ![string match spare_* [$net getName]]}]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && ![string match spare_* [$net getName]]} {
        return 1
      }
    } elseif {$net ne "NULL" && ![string match spare_* [$net getName]]} {
      return 1
    }
  }
  return 0
}

set clusters [dict create]
foreach inst [$block getInsts] {
  # The tree's delay cells in front of a bank gate carry the gate's name too.
  if {![regexp {^(spare_c\d+)_[a-z0-9]+(_\d+)?_\d+$} [$inst getName] -> cluster]} continue
  dict lappend clusters $cluster $inst
}
set banks [dict create]
foreach net [$block getNets] {
  if {![regexp {^spare_(\w+)_b(\d+)_clock$} [$net getName] -> clock index]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^(spare_c\d+)_} [[$iterm getInst] getName] -> cluster]} {
      dict set banks $cluster "$clock b$index"
    }
  }
}

set report [open $::env(MAP_REPORT) w]
puts $report "cluster\tx_um\ty_um\tcells\ttaken\tbank"
foreach cluster [lsort [dict keys $clusters]] {
  set x0 {}
  set y0 {}
  set x1 {}
  set y1 {}
  set used 0
  foreach inst [dict get $clusters $cluster] {
    set box [$inst getBBox]
    set x0 [expr {$x0 eq "" ? [$box xMin] : min($x0, [$box xMin])}]
    set y0 [expr {$y0 eq "" ? [$box yMin] : min($y0, [$box yMin])}]
    set x1 [expr {$x1 eq "" ? [$box xMax] : max($x1, [$box xMax])}]
    set y1 [expr {$y1 eq "" ? [$box yMax] : max($y1, [$box yMax])}]
    incr used [taken $inst]
  }
  set bank [expr {[dict exists $banks $cluster] ? [dict get $banks $cluster] : "-"}]
  puts $report [format "%s\t%.0f\t%.0f\t%d\t%d\t%s" $cluster [expr {($x0 + $x1) / 2.0 / $dbu}] \
    [expr {($y0 + $y1) / 2.0 / $dbu}] [llength [dict get $clusters $cluster]] $used $bank]
}
close $report
