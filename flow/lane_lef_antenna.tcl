# Antenna areas on the pins of the lane's abstract
source $::env(PLATFORM_TCL)
set level_dir $::env(LEVEL_DIR)
read_db $level_dir/6_final.odb
set block [ord::get_db_block]

# Cell pin areas
# The Tcl binding of getGateArea and getDiffArea wants an output vector and cannot
# be called, so the areas are read from the LEF files that the database was built
# from. A pin with an area on several layers counts its largest, which covers
# the gates seen from every layer.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set lef_files [list $cell_lef]
foreach name [dict keys $masters] {
  if {[string match RM_* $name]} {
    lappend lef_files $platform_dir/lef/$name.lef
  }
}
foreach file $lef_files {
  set handle [open $file]
  set macro ""
  set pin ""
  foreach line [split [read $handle] "\n"] {
    regexp {^\s*MACRO\s+(\S+)} $line -> macro
    regexp {^\s*PIN\s+(\S+)} $line -> pin
    if {[regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line -> kind value]} {
      set key [list $macro $pin $kind]
      if {![info exists area($key)] || $value > $area($key)} {
        set area($key) $value
      }
    }
  }
  close $handle
}

# Gate area of every antenna model
dict for {name master} $masters {
  foreach mterm [$master getMTerms] {
    if {[$mterm hasDefaultAntennaModel] && ![info exists area([list $name [$mterm getName] GATE])]} {
      error "lane LEF antenna: no gate area found for $name/[$mterm getName]"
    }
  }
}

# Lane pin areas
set pin_areas [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  if {[llength $layers] != 1} {
    error "lane LEF antenna: pin [$bterm getName] has shapes on [llength $layers] layers"
  }
  set gate 0.0
  set diff 0.0
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set key [list [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]
      if {[info exists area([concat $key GATE])]} {
        set gate [expr {$gate + $area([concat $key GATE])}]
      }
      if {[info exists area([concat $key DIFF])]} {
        set diff [expr {$diff + $area([concat $key DIFF])}]
      }
    }
  }
  dict set pin_areas [$bterm getName] [list [$bterm getIoType] $layers $gate $diff]
}

# Annotated abstract
# Old antenna lines are dropped first, so a second run gives the same file.
set lef_in $level_dir/dpc_lane.lef
set handle [open $lef_in]
set lef_lines [split [read $handle] "\n"]
close $handle
set annotated {}
set pin ""
set output {}
foreach line $lef_lines {
  regexp {^\s*PIN\s+(\S+)} $line -> pin
  if {$pin ne "" && [regexp {^\s*ANTENNA} $line]} {
    continue
  }
  if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
    set pin ""
  }
  lappend output $line
  if {$pin ne "" && [regexp {^\s*USE\s+(SIGNAL|CLOCK)\s*;} $line]} {
    if {![dict exists $pin_areas $pin]} {
      error "lane LEF antenna: the abstract's pin $pin is no signal port of the database"
    }
    lassign [lrange [dict get $pin_areas $pin] 1 end] layer gate diff
    if {$diff > 0} {
      lappend output [format "    ANTENNADIFFAREA %.4f LAYER %s ;" $diff $layer]
    }
    if {$gate > 0} {
      lappend output "    ANTENNAMODEL OXIDE1 ;"
      lappend output [format "    ANTENNAGATEAREA %.4f LAYER %s ;" $gate $layer]
    }
    lappend annotated $pin
  }
}
foreach name [dict keys $pin_areas] {
  if {$name ni $annotated} {
    error "lane LEF antenna: port $name has no signal pin in $lef_in"
  }
}

set lef_out $lef_in
if {[info exists ::env(LEF_OUT)]} {
  set lef_out $::env(LEF_OUT)
}
set handle [open $lef_out.new w]
puts -nonewline $handle [join $output "\n"]
close $handle
file rename -force $lef_out.new $lef_out

# Counts by direction and area
set counts [dict create]
dict for {name areas} $pin_areas {
  lassign $areas direction layer gate diff
  set kind [expr {$gate > 0 ? ($diff > 0 ? "gate and diffusion" : "gate") : ($diff > 0 ? "diffusion" : "none")}]
  dict incr counts "[string tolower $direction] pins with $kind area on $layer"
}
dict for {kind count} $counts {
  puts "lane LEF antenna: $count $kind"
}
puts "lane LEF antenna: [llength $annotated] pins annotated in $lef_out"
