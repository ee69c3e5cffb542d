# Libraries, corners and wire models for every OpenROAD stage
source $::env(PLATFORM_TCL)
set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set_thread_count $::env(NUM_THREADS)

# Macros that the netlist instantiates
set handle [open $level_dir/1_synth.v]
set used_macros [lsort -unique [regexp -all -inline {RM_IHPSG13_\w+} [read $handle]]]
close $handle
set macro_lef_files {}
foreach macro $used_macros {
  lappend macro_lef_files $platform_dir/lef/$macro.lef
}
if {$level eq "dpc_top"} {
  set lane_dir $::env(LANE_DIR)
  lappend macro_lef_files $lane_dir/dpc_lane.lef
}

# Slow and fast corners, or the one corner that a view is written for
set corners {slow fast}
if {[info exists ::env(VIEW_CORNER)]} {
  set corners $::env(VIEW_CORNER)
}
define_corners {*}$corners
foreach corner $corners {
  set liberty_files($corner) {}
  foreach lib $libs($corner) {
    set cell [file rootname [file tail $lib]]
    if {[string match sg13g2_* $cell] || [regsub {_(slow|typ|fast)_.*} $cell {}] in $used_macros} {
      lappend liberty_files($corner) $lib
    }
  }
  if {$level eq "dpc_top"} {
    lappend liberty_files($corner) $lane_dir/dpc_lane_$corner.lib
  }
  foreach lib $liberty_files($corner) {
    read_liberty -corner $corner $lib
  }
}

proc read_stage {odb} {
  read_db $odb
  source $::platform_dir/setRC.tcl

  # Clock wires
  # The platform's clock wire RC put the lane's two long trees up to 0.37 ns
  # later than their extracted latency, and trees balanced on it ended 0.47 ns
  # apart. The average of Metal3 and Metal4 followed the extracted tree latencies
  # best of the settings tried (error spread 0.029 ns against 0.051 ns).
  set_wire_rc -clock -layers {Metal3 Metal4}
  set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
}
