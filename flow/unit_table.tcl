# Cells, flops and area by unit of one level
yosys -import

set level $::env(LEVEL)
set out_dir $::env(LEVEL_DIR)
source $::env(PLATFORM_TCL)
file mkdir $out_dir

set slow_lib [lindex $libs(slow) 0]
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

set sdc [open constraints/${level}_func.sdc]
regexp {create_clock[^\n]*-period\s+([0-9.]+)[^\n]*clk_core} [read $sdc] -> period_ns
close $sdc
set period_ps [expr {round($period_ns * 1000)}]

foreach lib $libs(slow) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set sources {}
set list [open $::env(FILELIST)]
foreach line [split [read $list] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend sources $line
  }
}
close $list

set slang_args [list --top $level --ignore-assertions --keep-hierarchy]
if {$level eq "dpc_top"} {
  lappend slang_args --blackboxed-module dpc_lane
}
read_slang {*}$slang_args {*}$sources
setattr -unset init
hierarchy -check -top $level

# Units
# Each module instantiated in the level itself keeps its hierarchy, and all
# below it is flattened into it. Nothing is shared or dropped across a unit
# boundary, so the sum differs a little from the flow's flat synthesis.
set units {}
foreach path [split [string trim [tee -q -s result.string select -list $level/t:dpc_*]] "\n"] {
  foreach object [split [string trim [tee -q -s result.string select -list $path %M]] "\n"] {
    if {[string first / $object] < 0} {
      lappend units [lindex [split $path /] end] $object
    }
  }
}
setattr -mod -set keep_hierarchy 1 {*}[lsort -unique [dict values $units]]

# Synthesis as in the flow
synth -top $level -flatten -run :fine \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $level -run fine:check \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
opt -purge

# The gate threshold is read from the flow's synthesis script, so the table
# follows it. The inferred gates keep SCE open, because scan_en is a port of the
# level alone and the tie adds no cell.
set handle [open flow/synth.tcl]
regexp {clockgate[^\n]*-min_net_size\s+(\d+)} [read $handle] -> gate_net_size
close $handle
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -min_net_size $gate_net_size

dfflibmap -liberty $slow_lib {*}$dont_use_args
opt
set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 6.0"
close $handle
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $slow_lib \
  {*}$dont_use_args -constr $constraints -D $period_ps
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

tee -q -o $out_dir/unit_stat.json stat -liberty $slow_lib -json

# Cell areas from the slow Liberty
# The area that stat gives a module includes its submodules, so each module's
# own area is summed here from its cell counts.
set handle [open $slow_lib]
set cell_area [dict create]
foreach {-> name area} [regexp -all -inline {\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*area\s*:\s*([0-9.]+)} [read $handle]] {
  dict set cell_area $name $area
}
close $handle

# Counts per module
set counts [dict create]
set module ""
set json [open $out_dir/unit_stat.json]
foreach line [split [read $json] "\n"] {
  if {[regexp {^\s*"\\\\([^"]+)": \{$} $line -> name]} {
    set module $name
  } elseif {[regexp {^\s*"design": \{} $line]} {
    set module ""
  } elseif {$module ne "" && [regexp {^\s*"([A-Za-z]\w*)":\s*([0-9]+),?$} $line -> type number]} {
    dict set counts $module type $type $number
  }
}
close $json

proc unit_row {counts module} {
  set area 0.0
  set cells 0
  set flops 0
  set gates 0
  set buffers 0
  set macros 0
  if {[dict exists $counts $module type]} {
    dict for {type number} [dict get $counts $module type] {
      if {[string match RM_* $type]} {
        incr macros $number
      } elseif {[string match sg13g2_* $type]} {
        incr cells $number
        set area [expr {$area + $number * [dict get $::cell_area $type]}]
        if {[regexp {^sg13g2_s?df} $type]} { incr flops $number }
        if {$type eq "sg13g2_slgcp_1"} { incr gates $number }
        if {[string match sg13g2_buf_* $type]} { incr buffers $number }
      }
    }
  }
  return [list $cells $buffers $flops $gates $macros $area]
}

proc grouped {number} {
  set text [format %.0f $number]
  while {[regsub {^(-?\d+)(\d{3})} $text {\1,\2} text]} {}
  return $text
}

# Table
set rows {}
set totals {0 0 0 0 0 0.0}
foreach {instance module} $units {
  if {![dict exists $counts $module]} continue
  set row [unit_row $counts $module]
  lappend rows [list $instance [lindex [split $module \$] 0] {*}$row]
  set totals [lmap total $totals value $row {expr {$total + $value}}]
}
set rows [lsort -integer -decreasing -index 2 $rows]
set row [unit_row $counts $level]
lappend rows [list "(level logic)" $level {*}$row]
set totals [lmap total $totals value $row {expr {$total + $value}}]

set widths {20 22 7 8 6 11 6 11 10}
set format [join [lmap width $widths {format "%%%ds" $width}] " "]
set format [string map {%20s %-20s %22s %-22s} $format]
set rule [format $format {*}[lmap width $widths {string repeat = $width}]]
set table [list $rule \
  [format $format Instance Module Cells Buffers Flops "Clock gates" SRAMs "Area (um2)" "Area share"] \
  $rule]
set total_area [lindex $totals 5]
foreach row $rows {
  lassign $row instance module cells buffers flops gates macros area
  lappend table [format $format $instance $module [grouped $cells] [grouped $buffers] \
    [grouped $flops] $gates $macros [grouped $area] [format %.1f%% [expr {100.0 * $area / $total_area}]]]
}
lassign $totals cells buffers flops gates macros area
lappend table [format $format Total "" [grouped $cells] [grouped $buffers] [grouped $flops] \
  $gates $macros [grouped $area] 100%] $rule
set handle [open $out_dir/unit_table.txt w]
puts $handle [join $table "\n"]
close $handle
