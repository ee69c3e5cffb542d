# A top stage script (STAGE_SCRIPT) with the top's own placement and repair settings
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

# Placement buffers on nets that ended short
# The timing-driven global placement repairs long nets while its cells still
# lie far apart (first round at 63% overflow in run v1.3) and keeps the buffers.
# Once the cells have spread and their logic has come together, such a buffer
# can sit on a few loads next to its driver, where it mends no limit and only
# adds its delay. Run v1.3's worst top path, from patch_ready through the
# arbiter's ready logic to pd_ready[0], passed 8 of them at 0.15 to 0.23 ns
# each, and the repairs after placement never looked at it, as it stood above
# their margin until the tree. At the top, a buffer that the global placement
# added and that drives at most 8 loads, with under 100 um of span on its input
# and output nets together, is taken out as soon as the placement ends; the
# repair that follows buffers the final nets where their limits need it.
set short_buffer_span 100.0
set short_buffer_loads 8

proc net_span_um {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set block [ord::get_db_block]
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                 [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([$block getDbUnitsPerMicron])}]
}

rename global_placement global_placement_base

proc global_placement {args} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  set result [uplevel 1 [list global_placement_base {*}$args]]
  set added 0
  set short {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    incr added
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {[llength [$input getBTerms]] > 0 || [llength [$output getBTerms]] > 0} continue
    set loads [expr {[llength [$output getITerms]] - 1}]
    if {$loads <= $::short_buffer_loads && [net_span_um $input] + [net_span_um $output] < $::short_buffer_span} {
      lappend short [$inst getName]
    }
  }
  puts "placement buffers: $added added by the global placement, [llength $short] on short nets taken out"
  # remove_buffers with no names takes out every buffer, so it runs only on a list.
  if {[llength $short] > 0} {
    remove_buffers {*}$short
  }
  return $result
}

# SRAM diodes in the escape channel
# The top's SRAMs keep a 30 um placement blockage in front of their pins, and
# the cells behind it crowd, so a diode at the nearest free site there can land
# over 100 um from its pin, and its wire then loads the pin. At the top each
# SRAM input that needs a diode therefore gets it inside the channel, in the
# row of its pin, next to the pin and FIRM, so no legalization moves it; the
# channel holds no other cell. Inputs of the top's gates keep the general
# placement.
proc place_sram_channel_diodes {tag} {
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set width [$master getWidth]
  set block $::block
  set added 0
  set index 0
  while {[$block findInst sram_diode_${tag}_$index] ne "NULL"} {
    incr index
  }
  foreach macro [$block getInsts] {
    if {![string match RM_* [[$macro getMaster] getName]]} continue
    set box [$macro getBBox]
    set west [$box xMin]
    # Cells and rows beside the macro's west edge
    set taken {}
    foreach inst [$block getInsts] {
      set other [$inst getBBox]
      if {[$other xMax] > $west - [$block micronsToDbu 40.0] && [$other xMin] < $west &&
          [$other yMax] > [$box yMin] && [$other yMin] < [$box yMax]} {
        lappend taken [list [$other xMin] [$other yMin] [$other xMax] [$other yMax]]
      }
    }
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set distance [input_diode_distance $iterm]
      if {$distance >= 0 && $distance <= $::input_diode_reach_um} continue
      set pin [$iterm getBBox]
      if {[$pin xMin] != $west} {
        error "sram channel diodes: [$macro getName]/[[$iterm getMTerm] getName] is not on the macro's west edge"
      }
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set row_found {}
      foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] <= $y && $y < [$row_box yMax] && [$row_box xMax] <= $west && [$row_box xMax] > $west - [$block micronsToDbu 10.0]} {
          set row_found $row
        }
      }
      if {$row_found eq {}} {
        error "sram channel diodes: no row ends beside [$macro getName]/[[$iterm getMTerm] getName]"
      }
      set row_box [$row_found getBBox]
      set site [[$row_found getSite] getWidth]
      set x [expr {[$row_box xMin] + (([$row_box xMax] - $width - [$row_box xMin]) / $site) * $site}]
      set y0 [$row_box yMin]
      set y1 [expr {$y0 + [$master getHeight]}]
      while 1 {
        set free 1
        foreach other $taken {
          lassign $other ox0 oy0 ox1 oy1
          if {$x < $ox1 && $ox0 < $x + $width && $y0 < $oy1 && $oy0 < $y1} {
            set free 0
            break
          }
        }
        if {$free} break
        set x [expr {$x - $site}]
        if {$x < $west - [$block micronsToDbu 28.0]} {
          error "sram channel diodes: no free site in the channel beside [$macro getName]/[[$iterm getMTerm] getName]"
        }
      }
      set inst [odb::dbInst_create $block $master sram_diode_${tag}_$index]
      incr index
      [$inst findITerm A] connect $net
      $inst setOrient [$row_found getOrient]
      $inst setLocation $x $y0
      $inst setPlacementStatus FIRM
      lappend taken [list $x $y0 [expr {$x + $width}] $y1]
      incr added
    }
  }
  if {$added > 0} {
    open_channel_sites
  }
  puts "sram channel diodes ($tag): $added diodes added"
  return $added
}

# The placement blockage around each SRAM is cut again so that it leaves open
# exactly the sites of the channel diodes: the legalizer then finds them on
# open sites, and no other cell can take the rest of the channel.
proc open_channel_sites {} {
  set block $::block
  set diodes {}
  foreach inst [$block getInsts] {
    if {[string match sram_diode_* [$inst getName]]} {
      set box [$inst getBBox]
      lappend diodes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set bx0 [$box xMin]; set by0 [$box yMin]; set bx1 [$box xMax]; set by1 [$box yMax]
    set inside {}
    foreach diode $diodes {
      lassign $diode x0 y0 x1 y1
      if {$x0 >= $bx0 && $x1 <= $bx1 && $y0 >= $by0 && $y1 <= $by1} {
        lappend inside $diode
      }
    }
    if {[llength $inside] == 0} continue
    # Bands of the diode rows, each cut around its diodes, and whole bands between
    set bands [dict create]
    foreach diode $inside {
      lassign $diode x0 y0 x1 y1
      dict lappend bands [list $y0 $y1] [list $x0 $x1]
    }
    set pieces {}
    set y $by0
    foreach band [lsort -integer -index 0 [dict keys $bands]] {
      lassign $band y0 y1
      if {$y0 < $y} {
        error "open channel sites: diode rows overlap at [$block dbuToMicrons $y0] um"
      }
      if {$y0 > $y} {
        lappend pieces [list $bx0 $y $bx1 $y0]
      }
      set x $bx0
      foreach span [lsort -integer -index 0 [dict get $bands $band]] {
        lassign $span x0 x1
        if {$x0 > $x} {
          lappend pieces [list $x $y0 $x0 $y1]
        }
        set x $x1
      }
      if {$x < $bx1} {
        lappend pieces [list $x $y0 $bx1 $y1]
      }
      set y $y1
    }
    if {$y < $by1} {
      lappend pieces [list $bx0 $y $bx1 $by1]
    }
    odb::dbBlockage_destroy $blockage
    foreach piece $pieces {
      odb::dbBlockage_create $block {*}$piece
    }
  }
}

rename source source_base

proc source {args} {
  set result [uplevel 1 [list source_base {*}$args]]
  if {[lindex $args end] eq "flow/input_diodes.tcl" && [info commands place_input_diodes_base] eq {}} {
    rename place_input_diodes place_input_diodes_base
    proc place_input_diodes {tag} {
      set added [place_sram_channel_diodes $tag]
      return [expr {$added + [place_input_diodes_base $tag]}]
    }
  }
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
