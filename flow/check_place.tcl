# Placed design against its constraints, macros and supplies
source flow/setup.tcl
read_stage $level_dir/3_place.odb
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# Constraints of one mode
# OpenSTA only warns on a name that matches nothing and on unconstrained
# endpoints, so flow/check_place.sh fails on those lines of this log.
set mode $::env(MODE)
read_sdc constraints/${level}_$mode.sdc
check_setup -unconstrained_endpoints

# Macros
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED COVER}} {
    fail "[$inst getName] is not placed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "[$inst getName] lies outside the die"
  }
  if {[$box xMin] % 10 != 0 || [$box yMin] % 10 != 0} {
    fail "[$inst getName] is off the 5 nm manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "[$first getName] overlaps [$second getName]"
    }
  }
}
puts "macros checked: [llength $macros]"

# Legal placement of the standard cells
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# Supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "$net grid: $message"
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      fail "[$inst getName]/[$mterm getName] has no supply net"
    }
  }
}

if {$failures} {
  puts "check_place: $failures failures"
  exit 1
}
puts "check_place: PASS"
