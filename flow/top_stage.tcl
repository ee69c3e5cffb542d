# A top stage script (STAGE_SCRIPT) with the spare flops open to hold repair
# At the top a functional flop can feed both an output and the scan input of a
# spare flop. Hold repair in shift mode then buffers the scan input, but with
# the spare flop dont_touch it drops that load from its list and stops on the
# empty list (RSZ-3009 on patch_data[59], run v1.2-base), so the spare flops
# lose dont_touch for each hold repair and get it back after. The repair only
# buffers, and the spares are checked to keep their cells.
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

source $::env(STAGE_SCRIPT)
