# Hold repair with the spare flops open
# A functional flop can feed the scan input of a dont_touch spare flop besides
# its own loads. Hold repair on such a driver drops the spare's pin from its
# load list and stops on the list left empty (RSZ-3009: at the top on
# patch_last, and in the lane on u_horizontal.next_column[83], which feeds the
# SCD pin of spare_c17_sdfrbpq_1_7). So the spare flops lose dont_touch for each
# hold repair and get it back after. The repair only buffers, and each spare
# flop is checked to keep its cell.
if {[info commands repair_timing_base] eq {}} {
  rename repair_timing repair_timing_base

  proc repair_timing {args} {
    if {"-hold" ni $args} {
      return [uplevel 1 [list repair_timing_base {*}$args]]
    }
    set opened {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1" && [$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend opened $inst
      }
    }
    set status [catch {uplevel 1 [list repair_timing_base {*}$args]} result options]
    foreach inst $opened {
      $inst setDoNotTouch 1
      if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
        error "spare flop [$inst getName] was resized to [[$inst getMaster] getName] by hold repair"
      }
    }
    return -options $options $result
  }
}
