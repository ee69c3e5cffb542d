# Hold and drive repair of a spare-cell ECO on its extracted wiring, one round a session
source flow/setup.tcl
source flow/extract.tcl
source flow/eco_procs.tcl
source flow/eco_spare_procs.tcl

set change $::env(ECO_CHANGE)
set round $::env(ECO_ROUND)
set started [clock seconds]
set times {}
set reports $level_dir/reports
set previous $level_dir/6_2_eco_repair_[expr {$round - 1}]
if {$round == 1} {
  set previous $level_dir/6_1_eco
}
set stem $level_dir/6_2_eco_repair_$round
set tag eco_${change}_repair_$round
read_stage $previous.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_corners $previous {slow fast}
read_sdc constraints/${level}_func.sdc
read_corners $previous {slow fast}

set spare_report $reports/eco_${change}_spares.txt
set handle [open $spare_report]
set report_lines [lrange [split [string trimright [read $handle] "\n"] "\n"] 1 end]
close $handle
change_pins
collect_spares

# Margins of the closure targets, and the delay that one delay cell is counted
# for (its fast-corner delay on a light load in the Liberty is 0.24 to 0.32 ns,
# and 0.66 to 0.85 ns at the slow corner)
set setup_margin 0.1
set hold_margin 0.05
set delay_fast 0.28
set delay_slow 0.9
set slow_slew 0.5

# Reach of a repair cell from the pin it serves, a little over one cluster pitch
set reach [expr {300 * $dbu}]

proc worst_path {pin delay scene} {
  foreach kind {-to -through} {
    set paths [find_timing_paths -path_delay $delay -scenes $scene $kind [sta_pins [list $pin]] -sort_by_slack]
    if {[llength $paths]} {
      return [lindex $paths 0]
    }
  }
  return ""
}

# Setup slack through a pin, 0 where no path is found, so that nothing is
# spent on a pin whose slack is unknown
proc setup_through {pin} {
  set path [worst_path $pin max slow]
  if {$path eq ""} {
    return 0.0
  }
  return [get_property $path slack]
}

# Hold
# Each path of the change that misses hold gets delay cells in front of the pin
# along it whose setup slack pays best for them: one of the change's own cell
# inputs or the endpoint itself. Paths from the bank are the usual case, because
# its clock leaves the tree early. Pins of one net that need delay share one
# chain, as long as the setup slack of every pin behind it pays for the chain.
set hold_plans [dict create]
foreach pin $change_endpoints {
  set path [worst_path $pin min fast]
  if {$path eq ""} continue
  set slack [get_property $path slack]
  if {$slack >= $hold_margin} continue
  set need [expr {$hold_margin - $slack + 0.03}]
  # A path object is gone once the next search runs, so its pins are read first.
  set path_pins [lmap point [lrange [get_property $path points] 1 end] {get_property $point pin}]
  set best ""
  set best_setup 0
  foreach candidate $path_pins {
    if {[get_property $candidate direction] ne "input"} continue
    set name [get_full_name $candidate]
    set inst [file dirname $name]
    if {$name ne $pin && (![dict exists $change_insts $inst] || [string match "register bit*" [dict get $change_insts $inst]]
                          || [string match "clock gate*" [dict get $change_insts $inst]])} continue
    set setup [setup_through $name]
    if {$best eq "" || $setup > $best_setup} {
      set best $name
      set best_setup $setup
    }
  }
  if {$best eq ""} continue
  set net [[[find_iterm $best] getNet] getName]
  dict lappend hold_plans $net [list $best $need $best_setup]
}

# Slow drivers
# A driver on a change path short of setup whose output slew is over 0.5 ns
# gets a spare buffer for the change's loads (all loads where the driver is one
# of the change's own cells), and so does the driver of a change net with a pin
# beyond 95% of its slew or capacitance limit.
set drive_plans [dict create]
foreach pin $change_endpoints {
  set path [worst_path $pin max slow]
  if {$path eq "" || [get_property $path slack] >= $setup_margin} continue
  foreach point [get_property $path points] {
    set driver [get_property $point pin]
    if {[get_property $driver direction] ne "output"} continue
    set slew [get_property $driver slew_max]
    if {![string is double -strict $slew] || $slew < $slow_slew} continue
    dict set drive_plans [get_full_name $driver] [format "%.2f ns slew" $slew]
  }
}
read_pin_limits $liberty_files(slow)
dict for {name entry} [electrical_misses 0.95 [sta::find_scene slow]] {
  lassign $entry pin share net
  set ours 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[dict exists $change_insts [[$iterm getInst] getName]]} {
      set ours 1
    }
    if {[$iterm isOutputSignal]} {
      set driver [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {$ours && $driver ne ""} {
    dict set drive_plans $driver [format "%.0f%% of a limit at %s" [expr {100 * $share}] $pin]
  }
}

set handle [open $reports/${tag}.txt w]
if {[dict size $hold_plans] == 0 && [dict size $drive_plans] == 0} {
  file copy -force $previous.odb $stem.odb
  foreach corner {slow typ fast} {
    file copy -force ${previous}_$corner.spef ${stem}_$corner.spef
  }
  puts $handle "repaired 0"
  close $handle
  exit
}

begin_edit
set index 0

# Delay cells between a net and some of its loads, each next to the one before.
# Only spares within reach of the pin are taken: in a trial, chains that ran
# to clusters 1.5 mm away put 0.47 pF on a delay cell and 5 ns on its path.
proc insert_delays {loads point count name} {
  set start $point
  for {set cell 0} {$cell < $count} {incr cell} {
    set delay [take_spare sg13g2_dlygate4sd3_1 $point]
    lassign [inst_point $delay] x y
    if {abs($x - [lindex $start 0]) + abs($y - [lindex $start 1]) > $::reach} {
      dict lappend ::free_spares sg13g2_dlygate4sd3_1 $delay
      return $cell
    }
    set source [[lindex $loads 0] getNet]
    set net [odb::dbNet_create $::block eco_$::change.delay_${::round}_$::index]
    incr ::index
    move_pin [$delay findITerm A] $source
    move_pin [$delay findITerm X] $net
    foreach iterm $loads {
      move_pin $iterm $net
    }
    add_report_line $delay "hold delay $cell of $count for $name"
    set point [inst_point $delay]
  }
  return $count
}

set repaired 0
set touched [dict create]
dict for {net entries} $hold_plans {
  set need 0
  set setup 1e3
  set loads {}
  foreach entry $entries {
    lassign $entry pin pin_need pin_setup
    set need [expr {max($need, $pin_need)}]
    set setup [expr {min($setup, $pin_setup)}]
    lappend loads [find_iterm $pin]
  }
  set loads [lsort -unique $loads]
  set count [expr {int(ceil($need / $delay_fast))}]
  set affordable [expr {max(0, int(floor(($setup - $setup_margin) / $delay_slow)))}]
  set names [lmap iterm $loads {string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  if {$count > $affordable} {
    puts $handle "hold on $names needs $count delay cells, setup slack [format %.3f $setup] ns pays for $affordable"
    set count $affordable
  }
  if {$count == 0} continue
  set inserted [insert_delays $loads [iterm_point [lindex $loads 0]] $count [join $names ,]]
  if {$inserted == 0} {
    puts $handle "hold on $names: no delay cell within [um $reach] um"
    continue
  }
  dict set touched $net 1
  puts $handle "hold on $names: $inserted of $count delay cells for [format %.3f $need] ns"
  incr repaired $inserted
}

set drive_types {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_16 sg13g2_buf_2}
dict for {name reason} $drive_plans {
  set driver [find_iterm $name]
  set net [$driver getNet]
  if {[dict exists $touched [$net getName]]} continue
  set own [dict exists $change_insts [[$driver getInst] getName]]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ($own || [dict exists $change_insts [[$iterm getInst] getName]])} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} continue
  set point [iterm_point $driver]
  set best ""
  foreach type $drive_types {
    if {![dict exists $free_spares $type] || [llength [dict get $free_spares $type]] == 0} continue
    set candidate [lindex [lsort -integer -index 0 [lmap inst [dict get $free_spares $type] {
      lassign [inst_point $inst] x y
      list [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}] $type
    }]] 0]
    if {[lindex $candidate 0] <= $reach && ($best eq "" || [lindex $candidate 0] < [lindex $best 0])} {
      set best $candidate
    }
  }
  if {$best eq ""} {
    puts $handle "drive $name: no free spare buffer within [um $reach] um"
    continue
  }
  set buffer [take_spare [lindex $best 1] $point]
  set buffered [odb::dbNet_create $block eco_$change.drive_${round}_$index]
  incr index
  move_pin [$buffer findITerm A] $net
  move_pin [$buffer findITerm X] $buffered
  foreach iterm $loads {
    move_pin $iterm $buffered
  }
  dict set touched [$net getName] 1
  add_report_line $buffer "drive buffer of $name ($reason)"
  puts $handle "drive $name: [$buffer getName] for [llength $loads] loads, $reason"
  incr repaired
}
puts $handle "repaired $repaired"
close $handle
if {$repaired == 0} {
  file copy -force $previous.odb $stem.odb
  foreach corner {slow typ fast} {
    file copy -force ${previous}_$corner.spef ${stem}_$corner.spef
  }
  exit
}
mark "$tag edits"

set figures [route_edit $tag]
report_round $stem $tag $figures
if {[dict get $figures antenna_left]} {
  error "eco: [dict get $figures antenna_left] antenna violations left, see $reports/${tag}_antenna.txt"
}
