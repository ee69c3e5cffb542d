# Extraction at the three sign-off corners with the kit's rules
# The rules are nominal only. Slow and fast take the capacitance spread of the
# kit's other rule sets (+12% and -12%) through the SPEF's unit, as sign-off does.
# extract_parasitics drops the router's patches from the database in memory, so
# a stage writes its database before it extracts and never writes it again after.
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

proc extract_corners {stem} {
  if {![info exists ::extraction_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::extraction_corner X
  }
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef ${stem}_typ.spef
  set handle [open ${stem}_typ.spef]
  set nominal [read $handle]
  close $handle
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set handle [open ${stem}_$corner.spef w]
    puts -nonewline $handle [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $nominal]
    close $handle
  }
}

proc read_corners {stem corners} {
  foreach corner $corners {
    read_spef -corner $corner ${stem}_$corner.spef
  }
}

# Nets whose extracted RC network leaves a pin unreached
# The extractor can split a net whose router output meets a segment in its middle
# (seen on one top net after an ECO), although the wiring itself is connected.
# Such a net is routed again by the touch-up stage.
proc split_nets {spef} {
  set found [exec python3 [file join [file dirname [info script]] split_nets.py] $spef]
  return [split [string trim $found] "\n"]
}
