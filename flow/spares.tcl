# Spare cells
# Gate clusters stand on a grid over the standard-cell rows, and each clock domain
# gets banks of scan flops behind a spare clock gate. Every input is tied low
# and every output left open, except the bank gates' enables, which are tied
# high: with the enable held at 0 the timing tool stops the clock at the gate in
# shift mode too, and the chain through the spares was left unconstrained
# (run v1.2-base-1). The cells are placed here, before global
# placement, and held there (FIRM) through every later stage, and the repairs
# leave them alone (dont_touch; the flops and gates once the tree is built).
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Plan by level: grid pitch, cluster contents, banks per domain and bounds
if {$level eq "dpc_lane"} {
  set pitch 300.0
  set cluster_cells {
    sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_and2_1 1 sg13g2_or2_1 1
    sg13g2_xor2_1 1 sg13g2_xnor2_1 1 sg13g2_mux2_1 1 sg13g2_inv_1 2
    sg13g2_buf_1 1 sg13g2_buf_4 1 sg13g2_dlygate4sd3_1 1 sg13g2_antennanp 2
  }
  set banks_per_domain 2
  set max_share 0.0100
  set max_distance 300.0
} else {
  set pitch 240.0
  set cluster_cells {
    sg13g2_nand2_1 4 sg13g2_nor2_1 4 sg13g2_and2_1 2 sg13g2_or2_1 2
    sg13g2_xor2_1 2 sg13g2_xnor2_1 2 sg13g2_mux2_1 2 sg13g2_inv_1 3 sg13g2_inv_4 1
    sg13g2_buf_1 1 sg13g2_buf_2 1 sg13g2_buf_4 1 sg13g2_buf_8 1 sg13g2_buf_16 1
    sg13g2_dlygate4sd3_1 2 sg13g2_antennanp 2
  }
  set banks_per_domain 2
  set max_share 0.0550
  set max_distance 260.0
}
set bank_flops 8
set flop_master sg13g2_sdfrbpq_1
set gate_master sg13g2_slgcp_1
set tie_master sg13g2_tielo
set tie_fanout 8
set cluster_width 30.0

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc master {name} {
  set cell [$::db findMaster $name]
  if {$cell eq "NULL"} {
    error "spares: no cell $name"
  }
  return $cell
}

# Input pins of a cell that a tie holds low
proc tied_inputs {inst} {
  set pins {}
  if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
    return $pins
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
    lappend pins $iterm
  }
  return $pins
}

# Free row segments
# Rows are already cut around the macros. The keep-out blockages beside them
# are taken off too, so no spare stands in a macro's halo or escape channel,
# and so are pieces under 10 um, where hardly a cell fits.
set obstacles {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach obstacle $obstacles {
    lassign $obstacle ox0 oy0 ox1 oy1
    if {$oy1 <= [$box yMin] || $oy0 >= [$box yMax]} continue
    set cut {}
    foreach piece $pieces {
      lassign $piece x0 x1
      if {$ox1 <= $x0 || $ox0 >= $x1} {
        lappend cut $piece
        continue
      }
      if {$ox0 > $x0} {
        lappend cut [list $x0 $ox0]
      }
      if {$ox1 < $x1} {
        lappend cut [list $ox1 $x1]
      }
    }
    set pieces $cut
  }
  foreach piece $pieces {
    if {[lindex $piece 1] - [lindex $piece 0] < [um 10]} continue
    lappend segments [list [$box yMin] {*}$piece [$row getOrient] [$box xMin]]
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Segment of the row at y that holds x0 to x1 whole, or ""
proc segment_at {y x0 x1} {
  foreach segment $::segments {
    lassign $segment sy sx0 sx1
    if {$sy == $y && $sx0 <= $x0 && $sx1 >= $x1} {
      return $segment
    }
  }
  return ""
}

# Footprints already taken, as boxes
set taken {}

proc overlaps_taken {x0 y0 x1 y1} {
  foreach box $::taken {
    lassign $box tx0 ty0 tx1 ty1
    if {$x0 < $tx1 && $x1 > $tx0 && $y0 < $ty1 && $y1 > $ty0} {
      return 1
    }
  }
  return 0
}

# Rows of a footprint: the masters packed left to right up to the width
proc pack {masters width} {
  set rows {}
  set row {}
  set used 0
  foreach name $masters {
    set cell_width [[master $name] getWidth]
    if {$used > 0 && $used + $cell_width > $width} {
      lappend rows $row
      set row {}
      set used 0
    }
    lappend row $name
    incr used $cell_width
  }
  lappend rows $row
  return $rows
}

proc row_width {row} {
  set total 0
  foreach name $row {
    incr total [[master $name] getWidth]
  }
  return $total
}

# Lower left corner of the nearest free footprint to a point, searched outwards
proc find_place {x y rows} {
  set width 0
  foreach row $rows {
    set width [expr {max($width, [row_width $row])}]
  }
  set height [expr {[llength $rows] * $::row_height}]
  set best ""
  set best_distance 0
  foreach segment $::segments {
    lassign $segment sy sx0 sx1 orient origin
    if {abs($sy - $y) > [um 400]} continue
    set fx [expr {min(max($x - $width / 2, $sx0), $sx1 - $width)}]
    set fx [expr {$origin + (($fx - $origin + $::site_width - 1) / $::site_width) * $::site_width}]
    if {$fx + $width > $sx1} continue
    set fits 1
    for {set index 0} {$index < [llength $rows]} {incr index} {
      if {[segment_at [expr {$sy + $index * $::row_height}] $fx [expr {$fx + $width}]] eq ""} {
        set fits 0
        break
      }
    }
    if {!$fits || [overlaps_taken $fx $sy [expr {$fx + $width}] [expr {$sy + $height}]]} continue
    set distance [expr {abs($fx + $width / 2 - $x) + abs($sy + $height / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $fx $sy]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "spares: no room for a footprint near [expr {$x / $::dbu}] [expr {$y / $::dbu}] um"
  }
  lappend ::taken [list [lindex $best 0] [lindex $best 1] \
    [expr {[lindex $best 0] + $width}] [expr {[lindex $best 1] + $height}]]
  return $best
}

# Instances of a footprint, placed row by row in the rows' orientations
proc place_rows {prefix rows x y} {
  set insts {}
  set counts [dict create]
  for {set index 0} {$index < [llength $rows]} {incr index} {
    set row_y [expr {$y + $index * $::row_height}]
    set segment [segment_at $row_y $x [expr {$x + [row_width [lindex $rows $index]]}]]
    set orient [lindex $segment 3]
    set cell_x $x
    foreach name [lindex $rows $index] {
      set short [regsub {^sg13g2_} $name {}]
      set count [expr {[dict exists $counts $short] ? [dict get $counts $short] : 0}]
      dict set counts $short [expr {$count + 1}]
      set inst [odb::dbInst_create $::block [master $name] ${prefix}_${short}_$count]
      $inst setOrient $orient
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      incr cell_x [[master $name] getWidth]
      lappend insts $inst
    }
  }
  return $insts
}

# Tie cells for the loads given, each driving up to the tie fanout
proc tie_loads {prefix ties iterms} {
  set index 0
  foreach iterm $iterms {
    set tie [lindex $ties [expr {$index / $::tie_fanout}]]
    set net [[$tie findITerm L_LO] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block ${prefix}_tie_[expr {$index / $::tie_fanout}]]
      [$tie findITerm L_LO] connect $net
    }
    $iterm connect $net
    incr index
  }
}

proc tie_count {input_count} {
  return [expr {max(1, ($input_count + $::tie_fanout - 1) / $::tie_fanout)}]
}

# Standard-cell area and the grid over it
set x_min [lindex [lindex $segments 0] 1]
set x_max [lindex [lindex $segments 0] 2]
set y_min [lindex [lindex $segments 0] 0]
set y_max $y_min
foreach segment $segments {
  lassign $segment sy sx0 sx1
  set x_min [expr {min($x_min, $sx0)}]
  set x_max [expr {max($x_max, $sx1)}]
  set y_min [expr {min($y_min, $sy)}]
  set y_max [expr {max($y_max, $sy + $row_height)}]
}
set columns [expr {max(1, round(double($x_max - $x_min) / [um $pitch]))}]
set lines [expr {max(1, round(double($y_max - $y_min) / [um $pitch]))}]
set cell_dx [expr {double($x_max - $x_min) / $columns}]
set cell_dy [expr {double($y_max - $y_min) / $lines}]

# Cluster targets: the centroid of the free rows in each grid cell that holds at
# least a fifth of a cell's area in rows
set targets {}
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set gx0 [expr {$x_min + $column * $cell_dx}]
    set gx1 [expr {$gx0 + $cell_dx}]
    set gy0 [expr {$y_min + $line * $cell_dy}]
    set gy1 [expr {$gy0 + $cell_dy}]
    set area 0.0
    set sum_x 0.0
    set sum_y 0.0
    foreach segment $segments {
      lassign $segment sy sx0 sx1
      set cy [expr {$sy + $row_height / 2.0}]
      if {$cy < $gy0 || $cy >= $gy1} continue
      set lx0 [expr {max($sx0, $gx0)}]
      set lx1 [expr {min($sx1, $gx1)}]
      if {$lx1 <= $lx0} continue
      set piece [expr {($lx1 - $lx0) * double($row_height)}]
      set area [expr {$area + $piece}]
      set sum_x [expr {$sum_x + $piece * ($lx0 + $lx1) / 2.0}]
      set sum_y [expr {$sum_y + $piece * $cy}]
    }
    if {$area < 0.2 * $cell_dx * $cell_dy} continue
    lappend targets [list [expr {round($sum_x / $area)}] [expr {round($sum_y / $area)}]]
  }
}

# Clock domains: the clock ports, each with its scan enable, clock and reset nets
set scan_en_net [[$block findBTerm scan_en] getNet]
set domains {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    lappend domains [get_full_name $port]
  }
}
set domains [lsort -unique $domains]

# Clock port behind a clock pin, through gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [[$driver getInst] findITerm CLK]
    if {$input eq "NULL"} {
      set input [[$driver getInst] findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The reset of a domain's spare flops is the one that most of its flops use
set reset_net [dict create]
foreach domain $domains {
  set counts [dict create]
  foreach inst [$block getInsts] {
    set reset [$inst findITerm RESET_B]
    set clock [$inst findITerm CLK]
    if {$reset eq "NULL" || $clock eq "NULL" || [$inst findITerm Q] eq "NULL"} continue
    if {[clock_port $clock] ne $domain} continue
    set net [$reset getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set tied 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} continue
    dict incr counts [$net getName]
  }
  if {[dict size $counts] == 0} {
    error "spares: no reset net found for $domain"
  }
  set best [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 [dict get $counts]]] 0]
  dict set reset_net $domain $best
  puts "spares: $domain flops take their reset from $best"
}

# Banks: the grid clusters are ranked along the longer side of their spread,
# and the banks go to evenly spaced ranks. Domains take the banks in turn, in
# the clocks' alphabetical order.
set bank_count [expr {$banks_per_domain * [llength $domains]}]
set spread_x 0
set spread_y 0
foreach target $targets {
  foreach other $targets {
    set spread_x [expr {max($spread_x, abs([lindex $target 0] - [lindex $other 0]))}]
    set spread_y [expr {max($spread_y, abs([lindex $target 1] - [lindex $other 1]))}]
  }
}
set axis [expr {$spread_x >= $spread_y ? 0 : 1}]
set ranked {}
for {set index 0} {$index < [llength $targets]} {incr index} {
  lappend ranked [list $index [lindex $targets $index $axis] [lindex $targets $index [expr {1 - $axis}]]]
}
set ranked [lsort -integer -index 1 [lsort -integer -index 2 $ranked]]
set bank_at [dict create]
for {set bank 0} {$bank < $bank_count} {incr bank} {
  set rank [expr {int(($bank + 0.5) * [llength $ranked] / $bank_count)}]
  set index [lindex $ranked $rank 0]
  dict set bank_at $index [list [lindex $domains [expr {$bank % [llength $domains]}]] [expr {$bank / [llength $domains]}]]
}

# Clusters
set spares {}
set held_later {}
set cluster_masters {}
foreach {name count} $cluster_cells {
  for {set index 0} {$index < $count} {incr index} {
    lappend cluster_masters $name
  }
}
set input_count 0
foreach name $cluster_masters {
  if {$name eq "sg13g2_antennanp"} continue
  foreach mterm [[master $name] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr input_count
    }
  }
}
set cluster_ties [tie_count $input_count]

proc add_cluster {index target width bank} {
  set prefix [format "spare_c%02d" $index]
  set masters $::cluster_masters
  for {set tie 0} {$tie < $::cluster_ties} {incr tie} {
    lappend masters $::tie_master
  }
  if {$bank ne ""} {
    lassign $bank domain bank_index
    set bank [format "spare_%s_b%d" $domain $bank_index]
    lappend masters $::gate_master
    for {set flop 0} {$flop < $::bank_flops} {incr flop} {
      lappend masters $::flop_master
    }
    lappend masters sg13g2_tiehi
    for {set tie 0} {$tie < [tie_count $::bank_flops]} {incr tie} {
      lappend masters $::tie_master
    }
    set width [expr {max($width, 2 * [[master $::flop_master] getWidth] + [[master $::gate_master] getWidth])}]
  }
  set rows [pack $masters $width]
  lassign [find_place {*}$target $rows] x y
  set insts [place_rows $prefix $rows $x $y]

  # Cluster gates and their ties
  set ties {}
  set bank_ties {}
  set gates {}
  set flops {}
  set clock_gate ""
  foreach inst $insts {
    set name [[$inst getMaster] getName]
    if {$name eq "sg13g2_tiehi"} {
      set bank_ties [linsert $bank_ties 0 $inst]
    } elseif {$name eq $::tie_master} {
      if {[llength $ties] < $::cluster_ties} {
        lappend ties $inst
      } else {
        lappend bank_ties $inst
      }
    } elseif {$name eq $::flop_master} {
      lappend flops $inst
    } elseif {$name eq $::gate_master} {
      set clock_gate $inst
    } else {
      lappend gates $inst
    }
  }
  set loads {}
  foreach inst $gates {
    lappend loads {*}[tied_inputs $inst]
  }
  tie_loads $prefix $ties $loads
  lappend ::spares {*}$gates {*}$ties
  if {$bank eq ""} {
    return
  }

  # Bank: a gate on the domain's clock with its test enable on scan_en, and
  # flops on the domain's reset, their data tied low
  set clock_net [[$::block findBTerm $domain] getNet]
  [$clock_gate findITerm CLK] connect $clock_net
  [$clock_gate findITerm SCE] connect $::scan_en_net
  set gated [odb::dbNet_create $::block ${bank}_clock]
  [$clock_gate findITerm GCLK] connect $gated
  set enable_tie [lindex $bank_ties 0]
  set enable_net [odb::dbNet_create $::block ${bank}_enable]
  [$enable_tie findITerm L_HI] connect $enable_net
  [$clock_gate findITerm GATE] connect $enable_net
  set bank_ties [lrange $bank_ties 1 end]
  set loads {}
  set flop_index 0
  foreach flop $flops {
    [$flop findITerm CLK] connect $gated
    [$flop findITerm RESET_B] connect [$::block findNet [dict get $::reset_net $domain]]
    [$flop findITerm Q] connect [odb::dbNet_create $::block ${bank}_q_$flop_index]
    lappend loads [$flop findITerm D]
    incr flop_index
  }
  tie_loads $bank $bank_ties $loads
  lappend ::spares $enable_tie {*}$bank_ties
  lappend ::held_later $clock_gate {*}$flops
  puts [format "spares: %s at cluster %s, %.1f %.1f um" $bank $prefix [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

set cluster_count 0
foreach target $targets {
  set bank ""
  if {[dict exists $bank_at $cluster_count]} {
    set bank [dict get $bank_at $cluster_count]
  }
  add_cluster $cluster_count $target [um $cluster_width] $bank
  incr cluster_count
}

# Reach: the longest Manhattan distance from a point of the rows to the middle
# of its nearest cluster, sampled every 10 um along every fifth row. Where the
# grid leaves a point out of reach, as in a strip of rows too narrow for a grid
# cell to count, a narrower cluster goes there and the search starts again.
proc farthest_point {} {
  set middles {}
  foreach box $::taken {
    lassign $box bx0 by0 bx1 by1
    lappend middles [list [expr {($bx0 + $bx1) / 2}] [expr {($by0 + $by1) / 2}]]
  }
  set reach -1
  set point ""
  set row_index 0
  foreach segment [lsort -index 0 -integer $::segments] {
    if {[incr row_index] % 5} continue
    lassign $segment sy sx0 sx1
    for {set sx $sx0} {$sx <= $sx1} {incr sx [um 10]} {
      set nearest -1
      foreach middle $middles {
        set distance [expr {abs($sx - [lindex $middle 0]) + abs($sy - [lindex $middle 1])}]
        if {$nearest < 0 || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > $reach} {
        set reach $nearest
        set point [list $sx $sy [expr {$sx1 - $sx0}]]
      }
    }
  }
  return [list [expr {double($reach) / $::dbu}] $point]
}

set extra_clusters 0
while {1} {
  lassign [farthest_point] reach point
  if {$reach <= $max_distance || $extra_clusters >= 20} break
  lassign $point px py segment_width
  set width [expr {min([um $cluster_width], ($segment_width / $site_width - 1) * $site_width)}]
  add_cluster $cluster_count [list $px $py] $width ""
  incr cluster_count
  incr extra_clusters
}
lassign [farthest_point] reach point

# Supplies first, because global_connect passes over dont_touch cells
global_connect

# Kept from repair from now on. The clock gates and flops follow once the tree
# is built, because the tree builder stops on a dont_touch sink.
foreach inst $spares {
  set_dont_touch [get_cells [$inst getName]]
}
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      set_dont_touch [get_nets [$net getName]]
    }
  }
}

# Budget and reach
set spare_area 0.0
set cell_area 0.0
set counts [dict create]
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {[$cell isBlock]} continue
  set area [expr {double([$cell getWidth]) * [$cell getHeight] / $dbu / $dbu}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    dict incr counts [$cell getName]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set share [expr {$spare_area / $cell_area}]

set report [open $level_dir/reports/spares.txt w]
puts $report [format "clusters %d (%d on the grid, %d where it left a point out of reach)" $cluster_count [llength $targets] $extra_clusters]
puts $report [format "grid %d x %d, pitch %.1f x %.1f um" $columns $lines [expr {$cell_dx / $dbu}] [expr {$cell_dy / $dbu}]]
puts $report "banks $bank_count of $bank_flops flops"
dict for {name count} [lsort -stride 2 $counts] {
  puts $report "cells $name $count"
}
puts $report [format "area %.1f um2 of %.1f um2 of cells, share %.4f, bound %.4f" $spare_area $cell_area $share $max_share]
puts $report [format "reach %.1f um, bound %.1f um" $reach $max_distance]
close $report
puts [format "spares: %d cells, %.1f um2, share %.4f, reach %.1f um" [llength [concat $spares $held_later]] $spare_area $share $reach]

if {$share > $max_share} {
  error [format "spares: share %.4f of the cell area is over the bound %.4f" $share $max_share]
}
if {$reach > $max_distance} {
  error [format "spares: a row point is %.1f um from its nearest cluster, over the bound %.1f um" $reach $max_distance]
}
