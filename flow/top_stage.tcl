# A top stage script (STAGE_SCRIPT) with the top's own repair settings
# Hold repair opens the spare flops at both levels (flow/spare_hold.tcl, sourced
# by each stage script).

# Clock pins at every corner
# The clock-pin slew limit (150 ps) binds at every corner, while the stage
# judges Liberty limits at slow only. Run v1.2-base read 150.61 ps at typical on
# one reset-synchronizer copy that passed at slow, so at the top a clock net
# with a register or gate clock pin within 5% of the limit at any loaded corner
# is a miss as well, and the touch-up gives its far sinks a copy of the driver.
set clock_pin_share 0.95
set clock_pin_slew 0.150

proc clock_pin_misses {} {
  set misses [dict create]
  foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net getSigType] ne "CLOCK"} continue
    set worst 0.0
    set worst_pin {}
    set pins [$net pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[$pin is_top_level_port] || [$pin is_driver] || ![get_property $pin is_clock]} continue
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew / $::clock_pin_slew > $worst} {
        set worst [expr {$slew / $::clock_pin_slew}]
        set worst_pin [get_full_name $pin]
      }
    }
    $pins finish
    if {$worst > $::clock_pin_share} {
      dict set misses [get_full_name $net] [list $worst_pin $worst $db_net]
    }
  }
  return $misses
}

# Lane launch for hold
# The lane views hold one clock-to-output delay an arc, and flat timing of
# v1.2-base read hold at slow 0.086 ns worse than the top with the views on one
# lane output (u_lane0/stat_xe[12] to u_estimator.xe_q[12]). The top's repair
# stages therefore take the lanes' early delays 5% lower than the SDC's early
# derate, about 0.17 ns at slow and 0.08 ns at fast on a lane's 3.5 ns and
# 1.6 ns clock-to-output, which is hold margin only. Sign-off reads the SDC alone.
set lane_early_derate 0.90
rename read_sdc read_sdc_base

proc read_sdc {args} {
  set result [uplevel 1 [list read_sdc_base {*}$args]]
  set_timing_derate -early -cell_delay $::lane_early_derate [get_cells u_lane*]
  return $result
}

rename source source_base

proc source {args} {
  set result [uplevel 1 [list source_base {*}$args]]
  if {[lindex $args end] eq "flow/eco_procs.tcl" && [info commands electrical_misses_base] eq {}} {
    rename electrical_misses electrical_misses_base
    proc electrical_misses {share scene} {
      set misses [electrical_misses_base $share $scene]
      dict for {net entry} [clock_pin_misses] {
        if {![dict exists $misses $net]} {
          dict set misses $net $entry
        }
      }
      return $misses
    }
  }
  return $result
}

source $::env(STAGE_SCRIPT)
