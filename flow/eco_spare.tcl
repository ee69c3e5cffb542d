# Metal-only ECO of a routed level onto its spare cells
source flow/setup.tcl
source flow/extract.tcl
source flow/eco_procs.tcl
source flow/eco_spare_procs.tcl
package require json

set change $::env(ECO_CHANGE)
set route [expr {![info exists ::env(ECO_ROUTE)] || $::env(ECO_ROUTE)}]
set started [clock seconds]
read_stage $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $level_dir/reports
file mkdir $reports
set stem $level_dir/6_1_eco
set times {}

# Change netlist
set handle [open $level_dir/eco_$change.json]
set module [dict get [json::json2dict [read $handle]] modules eco_$change]
close $handle
set ports [dict get $module ports]
set cells [dict get $module cells]

set bit_ports [dict create]
dict for {port entry} $ports {
  set bits [dict get $entry bits]
  for {set index 0} {$index < [llength $bits]} {incr index} {
    set name [expr {[llength $bits] == 1 ? $port : "$port\[$index\]"}]
    dict lappend bit_ports [lindex $bits $index] [list $name [dict get $entry direction]]
  }
}
set bit_names [dict create]
dict for {name entry} [dict get $module netnames] {
  set bits [dict get $entry bits]
  if {[dict get $entry hide_name] || [dict exists $ports $name] || [llength $bits] != 1} continue
  dict set bit_names [lindex $bits 0] $name
}

# Port bindings
# A port written name[*] stands for each of its bits, with * in the object and
# the name replaced by the bit index and any sum such as 16+* worked out.
proc expand {text index} {
  if {$index eq ""} {
    return $text
  }
  set text [string map [list * $index] $text]
  while {[regexp {(\d+)\+(\d+)} $text sum first second]} {
    set text [string map [list $sum [expr {$first + $second}]] $text]
  }
  return $text
}

set bit_net [dict create]
set bit_point [dict create]
set bit_loads [dict create]
set bit_rename [dict create]
set cuts {}
set bank_pins {}
set bank_clock ""
set handle [open eco/$change.nets]
foreach line [split [read $handle] "\n"] {
  set line [string trim [regsub {#.*$} $line {}]]
  if {$line eq ""} continue
  lassign $line port kind object name
  if {![regexp {^(\w+)(\[\*\])?$} $port -> base bus] || ![dict exists $ports $base]} {
    error "eco: $port is not a port of the change"
  }
  set bits [dict get $ports $base bits]
  set indices [list ""]
  if {$bus ne ""} {
    set indices [lsearch -all $bits *]
  }
  foreach index $indices {
    set bit [lindex $bits [expr {$index eq "" ? 0 : $index}]]
    set target [expand $object $index]
    if {$name ne ""} {
      dict set bit_rename $bit [expand $name $index]
    }
    switch $kind {
      net {
        set net [find_net $target]
        dict set bit_net $bit $net
        dict set bit_point $bit [net_source $net]
      }
      pin {
        set iterm [find_iterm $target]
        if {[$iterm getNet] eq "NULL"} {
          error "eco: pin $target is open"
        }
        dict set bit_net $bit [$iterm getNet]
        dict set bit_point $bit [iterm_point $iterm]
      }
      root {
        set net [buffer_root [find_iterm $target]]
        dict set bit_net $bit $net
        dict set bit_point $bit [net_source $net]
      }
      cut {
        set iterm [find_iterm $target]
        lappend cuts [list $iterm $bit]
        dict lappend bit_loads $bit [list $iterm [iterm_point $iterm]]
      }
      bank {
        lassign [split $target /] clock pin
        if {$bank_clock ne "" && $clock ne $bank_clock} {
          error "eco: the change names banks of $bank_clock and $clock"
        }
        set bank_clock $clock
        lappend bank_pins [list $pin $index $bit]
      }
      default {
        error "eco: unknown kind $kind for $port"
      }
    }
  }
}
close $handle

# Bank
# The tree builder may have put buffers between a bank's clock gate and its
# flops, so the flops are found through them.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks $inst
    } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend sinks {*}[clock_sinks [[$inst findITerm X] getNet]]
    }
  }
  return $sinks
}

# The free bank of the clock nearest to the base pins of the change. A bank is
# free while its clock gate's enable is still on its spare tie net.
set bank ""
if {$bank_clock ne ""} {
  set points [dict values $bit_point]
  foreach {iterm bit} [concat {*}$cuts] {
    lappend points [iterm_point $iterm]
  }
  set target [centroid $points]
  set best_distance 0
  foreach net [$block getNets] {
    if {![regexp "^spare_${bank_clock}_b\\d+_clock\$" [$net getName]]} continue
    set gate ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
      }
    }
    set enable [[$gate findITerm GATE] getNet]
    if {$enable eq "NULL" || ![string match spare_*_enable [$enable getName]]} continue
    set flops {}
    foreach flop [clock_sinks $net] {
      regexp {_q_(\d+)$} [[[$flop findITerm Q] getNet] getName] -> order
      lappend flops [list $order $flop]
    }
    lassign [inst_point $gate] x y
    set distance [expr {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])}]
    if {$bank eq "" || $distance < $best_distance} {
      set bank [list [$net getName] $gate [lmap entry [lsort -integer -index 0 $flops] {lindex $entry 1}]]
      set best_distance $distance
    }
  }
  if {$bank eq ""} {
    error "eco: no free spare bank of $bank_clock"
  }
  lassign $bank bank_net bank_gate bank_flops
  puts "eco: bank $bank_net, [um $best_distance] um from the change's base pins"
}

set bank_loads {}
foreach entry $bank_pins {
  lassign $entry pin index bit
  if {$pin eq "GATE"} {
    set insts [list $bank_gate]
  } elseif {$index eq ""} {
    set insts $bank_flops
  } elseif {$index < [llength $bank_flops]} {
    set insts [list [lindex $bank_flops $index]]
  } else {
    error "eco: the bank has no flop $index"
  }
  foreach inst $insts {
    set iterm [$inst findITerm $pin]
    if {[$iterm isOutputSignal]} {
      dict set bit_net $bit [$iterm getNet]
      dict set bit_point $bit [iterm_point $iterm]
    } else {
      dict lappend bit_loads $bit [list $iterm [iterm_point $iterm]]
      lappend bank_loads [list $iterm $bit]
    }
  }
}

# Cells in topological order
set driver [dict create]
dict for {name cell} $cells {
  dict for {pin bits} [dict get $cell connections] {
    if {[dict get $cell port_directions $pin] eq "output"} {
      dict set driver [lindex $bits 0] $name
    }
  }
}
set known [dict create]
foreach bit [dict keys $bit_net] {
  dict set known $bit 1
}
set order {}
set waiting [dict keys $cells]
while {[llength $waiting]} {
  set next {}
  foreach name $waiting {
    set ready 1
    dict for {pin bits} [dict get $cells $name connections] {
      set bit [lindex $bits 0]
      if {[dict get $cells $name port_directions $pin] ne "input"} continue
      if {![string is integer -strict $bit]} {
        error "eco: cell $name has the constant $bit on $pin"
      }
      if {![dict exists $known $bit]} {
        if {![dict exists $driver $bit]} {
          error "eco: nothing drives bit $bit of the change"
        }
        set ready 0
      }
    }
    if {$ready} {
      lappend order $name
      dict for {pin bits} [dict get $cells $name connections] {
        if {[dict get $cells $name port_directions $pin] eq "output"} {
          dict set known [lindex $bits 0] 1
        }
      }
    } else {
      lappend next $name
    }
  }
  if {[llength $next] == [llength $waiting]} {
    error "eco: the change has a loop"
  }
  set waiting $next
}

# Roles: the output ports that each bit reaches
set reach [dict create]
foreach name [lreverse $order] {
  set outputs {}
  dict for {pin bits} [dict get $cells $name connections] {
    set bit [lindex $bits 0]
    if {[dict get $cells $name port_directions $pin] ne "output"} continue
    if {[dict exists $bit_ports $bit]} {
      foreach entry [dict get $bit_ports $bit] {
        if {[lindex $entry 1] eq "output"} {
          lappend outputs [lindex $entry 0]
        }
      }
    }
    dict for {other cell} $cells {
      dict for {other_pin other_bits} [dict get $cell connections] {
        if {[lindex $other_bits 0] == $bit && [dict get $cell port_directions $other_pin] eq "input"} {
          dict for {out_pin out_bits} [dict get $cell connections] {
            if {[dict get $cell port_directions $out_pin] eq "output" && [dict exists $reach [lindex $out_bits 0]]} {
              lappend outputs {*}[dict get $reach [lindex $out_bits 0]]
            }
          }
        }
      }
    }
    dict set reach $bit [lsort -unique $outputs]
  }
}

proc bus_list {names} {
  set groups [dict create]
  foreach name $names {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
      dict lappend groups $base $index
    } else {
      dict set groups $name {}
    }
  }
  set text {}
  dict for {base indices} $groups {
    if {$indices eq ""} {
      lappend text $base
      continue
    }
    set ranges {}
    set indices [lsort -integer -unique $indices]
    set first [lindex $indices 0]
    set last $first
    foreach index [concat [lrange $indices 1 end] end] {
      if {$index ne "end" && $index == $last + 1} {
        set last $index
        continue
      }
      lappend ranges [expr {$first == $last ? $first : "$first-$last"}]
      set first $index
      set last $index
    }
    lappend text "$base\[[join $ranges ,]\]"
  }
  return [join $text " "]
}

# Spares for the cells
# Every cell first takes the free spare of its type nearest to the centroid of
# the pins where the change's results are used (the cut pins and the bank). The
# bank's clock leaves the tree ahead of the base registers' clocks, so paths
# into the bank are short of time, and the wire is better spent on the way in
# from the base than between the change's own cells.
collect_spares
set base_point $bit_point
set result_points {}
dict for {bit loads} $bit_loads {
  foreach load $loads {
    lappend result_points [lindex $load 1]
  }
}
set result_centroid [centroid $result_points]
set cell_spare [dict create]
set cell_bits [dict create]
set bit_cells [dict create]
foreach name $order {
  dict for {pin bits} [dict get $cells $name connections] {
    dict lappend cell_bits $name [lindex $bits 0]
    dict lappend bit_cells [lindex $bits 0] $name
  }
  dict set cell_spare $name [take_spare [dict get $cells $name type] $result_centroid]
}

# Moves and swaps
# Cells then move to a free spare or swap spares with a cell of their type
# wherever that shortens the change's wires (half perimeter of each of its
# nets, counting a base net from its driver). A pass repeats until nothing
# improves.
set fixed [dict create]
dict for {bit point} $base_point {
  dict lappend fixed $bit $point
}
dict for {bit loads} $bit_loads {
  foreach load $loads {
    dict lappend fixed $bit [lindex $load 1]
  }
}
set spare_point [dict create]
dict for {type insts} $free_spares {
  foreach inst $insts {
    dict set spare_point $inst [inst_point $inst]
  }
}
dict for {name inst} $cell_spare {
  dict set spare_point $inst [inst_point $inst]
}

proc bit_length {bit} {
  set points {}
  if {[dict exists $::fixed $bit]} {
    set points [dict get $::fixed $bit]
  }
  foreach name [dict get $::bit_cells $bit] {
    lappend points [dict get $::spare_point [dict get $::cell_spare $name]]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc bits_length {bits} {
  set total 0
  foreach bit [lsort -unique $bits] {
    incr total [bit_length $bit]
  }
  return $total
}

set spare_cell [dict create]
dict for {name inst} $cell_spare {
  dict set spare_cell $inst $name
}
set greedy_length [bits_length [dict keys $bit_cells]]
for {set pass 0} {$pass < 20} {incr pass} {
  set improved 0
  foreach name $order {
    set type [dict get $cells $name type]
    set own [dict get $cell_spare $name]
    set candidates [dict get $free_spares $type]
    dict for {other inst} $cell_spare {
      if {$other ne $name && [dict get $cells $other type] eq $type} {
        lappend candidates $inst
      }
    }
    set best ""
    set best_gain 0
    foreach inst $candidates {
      set other ""
      if {[dict exists $spare_cell $inst]} {
        set other [dict get $spare_cell $inst]
      }
      set bits [dict get $cell_bits $name]
      if {$other ne ""} {
        lappend bits {*}[dict get $cell_bits $other]
      }
      set before [bits_length $bits]
      dict set cell_spare $name $inst
      if {$other ne ""} {
        dict set cell_spare $other $own
      }
      set gain [expr {$before - [bits_length $bits]}]
      dict set cell_spare $name $own
      if {$other ne ""} {
        dict set cell_spare $other $inst
      }
      if {$gain > $best_gain} {
        set best $inst
        set best_gain $gain
      }
    }
    if {$best eq ""} continue
    set improved 1
    if {[dict exists $spare_cell $best]} {
      set other [dict get $spare_cell $best]
      dict set cell_spare $other $own
      dict set spare_cell $own $other
    } else {
      set free [dict get $free_spares $type]
      set index [lsearch -exact $free $best]
      dict set free_spares $type [lreplace $free $index $index $own]
      dict unset spare_cell $own
    }
    dict set cell_spare $name $best
    dict set spare_cell $best $name
  }
  if {!$improved} break
}
set final_length [bits_length [dict keys $bit_cells]]
puts "eco: change wires [um $greedy_length] um from the first choice, [um $final_length] um after $pass passes of moves and swaps"

set report_lines {}
foreach name $order {
  set inst [dict get $cell_spare $name]
  foreach {pin bits} [dict get $cells $name connections] {
    if {[dict get $cells $name port_directions $pin] eq "output"} {
      set output_bit [lindex $bits 0]
    }
  }
  set role "logic of [bus_list [dict get $reach $output_bit]]"
  if {[dict exists $bit_ports $output_bit]} {
    set role "drives [bus_list [lmap entry [dict get $bit_ports $output_bit] {lindex $entry 0}]]"
  }
  add_report_line $inst $role
}
if {$bank ne ""} {
  add_report_line $bank_gate "clock gate of the register"
  set index 0
  foreach flop $bank_flops {
    add_report_line $flop "register bit $index"
    incr index
  }
}
mark mapping

# Snapshot and incremental routing
if {$route} {
  begin_edit
  mark "incremental global route start"
} else {
  take_snapshot
  set changed_nets [dict create]
}

# Rewiring
# Cell outputs go on new nets first, in topological order, so that every input
# finds its net. Then the cut pins and the bank pins join the change's nets.
set change_loads {}
foreach name $order {
  set cell [dict get $cells $name]
  set inst [dict get $cell_spare $name]
  dict for {pin bits} [dict get $cell connections] {
    set bit [lindex $bits 0]
    if {[dict get $cell port_directions $pin] ne "output"} continue
    if {[dict exists $bit_rename $bit]} {
      set net_name [dict get $bit_rename $bit]
    } elseif {[dict exists $bit_ports $bit]} {
      set net_name eco_$change.[lindex [dict get $bit_ports $bit] 0 0]
    } elseif {[dict exists $bit_names $bit]} {
      set net_name eco_$change.[dict get $bit_names $bit]
    } else {
      set net_name eco_$change.n$bit
    }
    set net [odb::dbNet_create $block [escaped $net_name]]
    move_pin [$inst findITerm $pin] $net
    dict set bit_net $bit $net
  }
}
foreach name $order {
  set cell [dict get $cells $name]
  set inst [dict get $cell_spare $name]
  dict for {pin bits} [dict get $cell connections] {
    if {[dict get $cell port_directions $pin] ne "input"} continue
    set iterm [$inst findITerm $pin]
    move_pin $iterm [dict get $bit_net [lindex $bits 0]]
    lappend change_loads $iterm
  }
}
foreach entry [concat $cuts $bank_loads] {
  lassign $entry iterm bit
  move_pin $iterm [dict get $bit_net $bit]
  lappend change_loads $iterm
}
dict for {bit name} $bit_rename {
  set net [dict get $bit_net $bit]
  if {![string match eco_* [$net getName]] && [$net getName] ne [escaped $name]} {
    dict set changed_nets [escaped $name] 1
    $net rename [escaped $name]
  }
}

# Fanout
# A base net that the change takes past the library's fanout limit hands the
# change's loads to spare buffers beside them, each taking up to the limit.
# Where the change's loads are too few to bring the net within the limit, the
# base loads nearest to the buffer go with them.
set handle [open [lindex $liberty_files(slow) 0]]
regexp {default_max_fanout\s*:\s*([\d.]+)} [read $handle] -> max_fanout
close $handle
set buffer_index 0
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [string match eco_* $name]} continue
  set ours {}
  set others {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
    if {$iterm in $change_loads} {
      lappend ours $iterm
    } else {
      lappend others $iterm
    }
  }
  set loads [expr {[llength $ours] + [llength $others] + [llength [$net getBTerms]]}]
  while {$loads > $max_fanout && [llength $ours]} {
    set buffer [take_spare sg13g2_buf_2 [centroid [lmap iterm $ours {iterm_point $iterm}]]]
    lassign [inst_point $buffer] x y
    set ranked [lsort -integer -index 0 [lmap iterm $ours {
      lassign [iterm_point $iterm] ox oy
      list [expr {abs($ox - $x) + abs($oy - $y)}] $iterm
    }]]
    set moved [lmap entry [lrange $ranked 0 [expr {$max_fanout - 1}]] {lindex $entry 1}]
    set ours [lmap entry [lrange $ranked $max_fanout end] {lindex $entry 1}]
    set ranked [lsort -integer -index 0 [lmap iterm $others {
      lassign [iterm_point $iterm] ox oy
      list [expr {abs($ox - $x) + abs($oy - $y)}] $iterm
    }]]
    set base_moved 0
    while {$loads - [llength $moved] + 1 > $max_fanout && [llength $ours] == 0 && [llength $moved] < $max_fanout} {
      lappend moved [lindex $ranked $base_moved 1]
      incr base_moved
    }
    set others [lmap entry [lrange $ranked $base_moved end] {lindex $entry 1}]
    set buffered [odb::dbNet_create $block eco_$change.buffer_$buffer_index]
    move_pin [$buffer findITerm A] $net
    move_pin [$buffer findITerm X] $buffered
    foreach iterm $moved {
      move_pin $iterm $buffered
    }
    set text "fanout buffer of [string map {\\ {}} $name], [llength $moved] of $loads loads ($base_moved of the base)"
    add_report_line $buffer $text
    puts "eco: $text"
    set loads [expr {$loads - [llength $moved] + 1}]
    incr buffer_index
  }
}

set spare_report $reports/eco_${change}_spares.txt
write_spare_report
if {!$route} {
  write_db $stem.odb
  mark rewiring
  exit
}

set figures [route_edit eco_$change]
set figures [dict merge [dict create cells [llength $order]] $figures]
report_round $stem eco_$change $figures
if {[dict get $figures antenna_left]} {
  error "eco: [dict get $figures antenna_left] antenna violations left, see $reports/eco_${change}_antenna.txt"
}
