# Utilization and clock insertion of one level at one corner
set build $::env(BUILD)
set level $::env(LEVEL)
set corner $::env(CORNER)
set report_file $::env(REPORT)

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

proc need_file {path} {
    if {![file readable $path]} { fail "missing $path" }
    return $path
}

if {[catch {

# Views
# The SRAM views come from the kit, because the flow's platform copy of the
# 512x64 view carries a wrong A_DOUT max load.
# The standard cells come from the flow's platform copy, which is the view that
# sign-off times with (revision 0.1.3). The kit's own copy is revision 0.1.4,
# whose input capacitance ranges reach about 12% above nominal at slow, so
# timing on it read release-4's lane 0.265 ns worse than sign-off on one path.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set views {
    slow {stdcell slow_1p08V_125C sram slow_1p08V_125C}
    fast {stdcell fast_1p32V_m40C sram fast_1p32V_m55C}
}
if {![dict exists $views $corner]} { fail "unknown corner $corner" }
set level_dir $build/$level
read_liberty [need_file $build/platform/lib/sg13g2_stdcell_[dict get $views $corner stdcell].lib]
read_db [need_file $level_dir/6_final.odb]
set block [ord::get_db_block]

foreach master [lsort -unique [lmap instance [$block getInsts] { [$instance getMaster] getName }]] {
    if {[string match RM_IHPSG13_* $master]} {
        read_liberty [need_file $kit/sg13g2_sram/lib/${master}_[dict get $views $corner sram].lib]
    } elseif {$master eq "dpc_lane"} {
        read_liberty [need_file $build/dpc_lane/dpc_lane_$corner.lib]
    }
}

# Utilization
# The band east of the level's western macros holds its logic: the datapath
# east of the buffer strips in a lane, the top's own column in dpc_top.
set west_master [expr {$level eq "dpc_top" ? "dpc_lane" : "RM_IHPSG13_*"}]
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set band_west [$core xMin]
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {[$master isBlock] && [string match $west_master [$master getName]]} {
        set band_west [expr {max($band_west, [[$instance getBBox] xMax])}]
    }
}
if {$band_west == [$core xMin]} { fail "no $west_master macro in $level" }
set band_box [list $band_west [$core yMin] [$core xMax] [$core yMax]]

proc overlap {box x0 y0 x1 y1} {
    lassign $box left bottom right top
    set width [expr {min($x1, $right) - max($x0, $left)}]
    set height [expr {min($y1, $top) - max($y0, $bottom)}]
    expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}
}

set units [expr {double([$block getDbUnitsPerMicron])}]
set area {}
foreach region {core band} {
    foreach kind {macro logic physical} { dict set area $region $kind 0.0 }
}
set instance_count 0
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    set shape [$instance getBBox]
    set bounds [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    set type [$master getType]
    if {[$master isBlock]} {
        set kind macro
    } elseif {$type eq "CORE_SPACER"} {
        continue
    } elseif {$type in {CORE_WELLTAP CORE_ANTENNACELL ENDCAP} || [string match sg13g2_decap* [$master getName]]} {
        set kind physical
    } else {
        set kind logic
        incr instance_count
    }
    foreach region {core band} box [list $core_box $band_box] {
        dict set area $region $kind [expr {[dict get $area $region $kind] + [overlap $box {*}$bounds] / $units / $units}]
    }
}

set report_lines [list "level $level"]
lappend report_lines "corner $corner"
lappend report_lines [format "logic_cells %d" $instance_count]
foreach region {core band} box [list $core_box $band_box] {
    lassign $box x0 y0 x1 y1
    set total [expr {double($x1 - $x0) * ($y1 - $y0) / $units / $units}]
    set free [expr {$total - [dict get $area $region macro]}]
    if {$free <= 0} { fail "$region of $level has no room beside its macros" }
    lappend report_lines [format "%s_box_um %.1f %.1f %.1f %.1f" $region {*}[lmap value $box { expr {$value / $units} }]]
    lappend report_lines [format "%s_area_um2 %.0f" $region $total]
    lappend report_lines [format "%s_macro_um2 %.0f" $region [dict get $area $region macro]]
    lappend report_lines [format "%s_logic_um2 %.0f" $region [dict get $area $region logic]]
    lappend report_lines [format "%s_physical_um2 %.0f" $region [dict get $area $region physical]]
    lappend report_lines [format "%s_utilization_pct %.1f" $region [expr {100 * [dict get $area $region logic] / $free}]]
    lappend report_lines [format "%s_utilization_all_pct %.1f" $region \
        [expr {100 * ([dict get $area $region logic] + [dict get $area $region physical]) / $free}]]
}

# Parasitics
proc read_parasitics {spef} {
    sta::redirect_string_begin
    set status [catch { read_spef [need_file $spef] } message]
    set text [sta::redirect_string_end]
    if {$status} { fail "read_spef $spef: $message" }
    foreach line [split $text \n] {
        if {[string trim $line] ne ""} { fail "SPEF line not annotated: $line" }
    }
}

read_parasitics $level_dir/6_final_$corner.spef
set ::clock_tree_built 1
read_sdc [need_file constraints/${level}_func.sdc]
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
read_parasitics $level_dir/6_final_$corner.spef

# Annotation
# A driver may go without parasitics only where it loads nothing (clkload
# cells, unread inputs).
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {[regexp -all {Found \d+} $text] != 2} { fail "cannot read report_parasitic_annotation" }
if {![regexp {Found 0 partially unannotated drivers} $text]} { fail "partially annotated drivers in $level" }
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set port [get_ports -quiet $name]
        if {[llength $port] == 1} { set pin [sta::get_port_pin_error pin $port] }
    }
    if {[llength $pin] != 1} { fail "unannotated driver $name not found" }
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} { fail "driver $name has loads and no parasitics" }
        }
        $edges finish
    }
}

# Insertion delay
# A sink's insertion is the middle of its early and late rising arrival, as
# the port budgets count it. Clock gates are no sinks, and macro clock pins
# are kept apart from the registers.
set groups {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
    set instance [$pin instance]
    set cell [$instance liberty_cell]
    set name [get_full_name $pin]
    set master [[sta::sta_to_db_inst $instance] getMaster]
    if {[$master isBlock]} {
        set group [expr {[$master getName] eq "dpc_lane" ? "lane_pins" : "sram_pins"}]
    } elseif {[string match *gcp* [$cell name]]} {
        continue
    } else {
        set group registers
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
        lappend unclocked $name
        continue
    }
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {[llength $clocks] != 1} { fail "$name is reached by [llength $clocks] clocks" }
    dict lappend groups [list [lindex $clocks 0] $group] [list [expr {($early + $late) / 2.0}] $name]
}
if {[llength $unclocked]} { fail "[llength $unclocked] clock pins have no arrival, first [lindex $unclocked 0]" }
if {![dict size $groups]} { fail "no register of $level is clocked" }

foreach clock [lsort -unique [lmap key [dict keys $groups] { lindex $key 0 }]] {
    foreach group {registers sram_pins lane_pins} {
        if {![dict exists $groups [list $clock $group]]} continue
        set sinks [lsort -real -index 0 [dict get $groups [list $clock $group]]]
        set times [lmap sink $sinks { lindex $sink 0 }]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        lassign [lindex $sinks 0] first first_pin
        lassign [lindex $sinks end] last last_pin
        lappend report_lines [format "insertion %s %s sinks %d min %.3f mean %.3f max %.3f skew %.3f" \
            $clock $group [llength $times] $first $mean $last [expr {$last - $first}]]
        lappend report_lines "earliest $clock $group $first_pin"
        lappend report_lines "latest $clock $group $last_pin"
    }
}
lappend report_lines end
set out [open $report_file w]
puts $out [join $report_lines \n]
close $out

} message]} {
    fail $message
}
