# One level on one stdcell Liberty revision, one corner a session
set build $::env(BUILD)
set level $::env(LEVEL)
set revision $::env(REVISION)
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

# Liberty
# Revision 0.1.3 is the flow platform's copy, which the build was signed off
# with, and 0.1.4 the kit's own. The SRAM views come from the kit, as in flat
# timing, because the platform's 512x64 view carries a wrong A_DOUT max load.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set views {
    slow {stdcell slow_1p08V_125C sram slow_1p08V_125C}
    fast {stdcell fast_1p32V_m40C sram fast_1p32V_m55C}
}
if {![dict exists $views $corner]} { fail "unknown corner $corner" }
set stdcell_dirs [dict create 0.1.3 $build/platform/lib 0.1.4 $kit/sg13g2_stdcell/lib]
if {![dict exists $stdcell_dirs $revision]} { fail "unknown revision $revision" }
set stdcell [need_file [dict get $stdcell_dirs $revision]/sg13g2_stdcell_[dict get $views $corner stdcell].lib]

set channel [open $stdcell]
set header [read $channel 4096]
close $channel
if {![regexp {revision\s*:\s*"\$Revision:\s*(\S+)\s*\$"} $header revision_line file_revision]} {
    fail "$stdcell has no revision line"
}
if {$file_revision ne $revision} { fail "$stdcell is revision $file_revision, not $revision" }

proc load_liberty {path} {
    sta::redirect_string_begin
    set status [catch { read_liberty [need_file $path] } message]
    set text [sta::redirect_string_end]
    if {$status} { fail "read_liberty $path: $message" }
    if {[string trim $text] ne ""} { fail "read_liberty $path: [lindex [split [string trim $text] \n] 0]" }
}

load_liberty $stdcell
set netlist [need_file $build/$level/6_final.v]
if {$level eq "dpc_top"} {
    load_liberty $build/dpc_lane/dpc_lane_$corner.lib
} elseif {$level ne "dpc_lane"} {
    fail "unknown level $level"
}
set channel [open $netlist]
set macros [lsort -unique [regexp -all -inline {\mRM_IHPSG13_\w+} [read $channel]]]
close $channel
foreach name $macros {
    load_liberty $kit/sg13g2_sram/lib/${name}_[dict get $views $corner sram].lib
}

# Netlist
read_verilog $netlist
link_design $level

set unlinked {}
foreach instance [sta::network_leaf_instances] {
    if {[$instance liberty_cell] eq "NULL"} { lappend unlinked "[get_full_name $instance] ([[$instance cell] name])" }
}
if {[llength $unlinked]} { fail "[llength $unlinked] instances have no timing view, first [lindex $unlinked 0]" }

# Parasitics
# Every message of read_spef names a SPEF node that found no pin or net.
set spef [need_file $build/$level/6_final_$corner.spef]
proc read_parasitics {spef} {
    sta::redirect_string_begin
    set status [catch { read_spef $spef } message]
    set text [sta::redirect_string_end]
    if {$status} { fail "read_spef $spef: $message" }
    foreach line [split $text \n] {
        if {[string trim $line] ne ""} { fail "SPEF line not annotated: $line" }
    }
}

# The SDC times the design for the mean clock arrival, so the parasitics are
# read before it, and again after it so that the SDC's loads count.
read_parasitics $spef

# Constraints
set ::clock_tree_built 1
read_sdc [need_file constraints/${level}_func.sdc]
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

read_parasitics $spef

# Annotation
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {[regexp -all {Found \d+} $text] != 2} { fail "cannot read report_parasitic_annotation" }
if {![regexp {Found 0 partially unannotated drivers} $text]} { fail "partially annotated drivers in $level" }
foreach line [lrange [split $text \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set port [get_ports -quiet $name]
        if {[llength $port] == 1} { set pin [sta::get_port_pin_error pin $port] }
    }
    if {[llength $pin] != 1} { fail "unannotated driver $name not found" }
    # A driver without parasitics is let through only where it loads nothing.
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} { fail "driver $name has loads and no parasitics" }
        }
        $edges finish
    }
}

# Slack
set_cmd_units -time ns
set out [open $report_file w]
puts $out "level $level"
puts $out "revision $revision"
puts $out "corner $corner"
puts $out "liberty $stdcell"
puts $out "liberty_revision_line $revision_line"
foreach {side check} {max setup min hold} {
    set worst [sta::worst_slack_cmd $side]
    if {$worst > 1e20} { fail "no $check path is constrained" }
    puts $out [format "%s_wns %.4f" $check [sta::time_sta_ui $worst]]
    puts $out [format "%s_tns %.4f" $check [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
    puts $out "${check}_failing [sta::endpoint_violation_count $side]"

    # A path end is freed by the next slack query, so it is read at once.
    set end [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
    if {$end eq "" || abs([$end slack] - $worst) > 1e-15} { fail "the worst $check path does not carry the worst slack" }
    puts $out "${check}_check [$end check_role]"
    puts $out "${check}_startpoint [get_full_name [get_property $end startpoint]]"
    puts $out "${check}_endpoint [get_full_name [$end pin]]"
}

# Cells on one path
# The session on 0.1.3 takes its worst setup path and writes its pins and
# edges to PATH_OUT. The session on 0.1.4 times that same path (PATH_IN), so the
# two list the same cells even where the worst path moves.
if {[info exists ::env(PATH_IN)]} {
    set channel [open [need_file $::env(PATH_IN)]]
    set text [read $channel]
    close $channel
    set points {}
    foreach line [split $text \n] {
        if {[string trim $line] eq ""} continue
        if {![regexp {^(\S+) (rise|fall)$} $line -> name transition]} { fail "unparsed path line: $line" }
        set pin [get_pins -quiet $name]
        if {![llength $pin]} { set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]] }
        if {![llength $pin]} { set pin [get_ports -quiet $name] }
        if {[llength $pin] != 1} { fail "path pin $name not found" }
        lappend points $pin $transition
    }
    if {[llength $points] < 4} { fail "PATH_IN $::env(PATH_IN) holds no path" }
    lassign $points first first_transition
    lassign [lrange $points end-1 end] last last_transition
    set options [list -${first_transition}_from $first -${last_transition}_to $last]
    foreach {pin transition} [lrange $points 2 end-2] { lappend options -${transition}_through $pin }
    set path_end [lindex [find_timing_paths -path_delay max {*}$options] 0]
    if {$path_end eq ""} { fail "the path of PATH_IN is not timed" }
} elseif {[info exists ::env(PATH_OUT)]} {
    set path_end [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
}
if {[info exists path_end]} {
    set slack [$path_end slack]
    set points {}
    foreach point [get_property $path_end points] {
        lappend points [list [get_property $point pin] [expr {[$point edge] eq "^" ? "rise" : "fall"}] [get_property $point arrival]]
    }

    # Launch register
    # The points begin at the register's output, so its clock pin is found
    # through the clock-to-output arc, for the arc's delay.
    set first [lindex $points 0 0]
    if {![$first is_top_level_port]} {
        set edges [[lindex [$first vertices] 0] in_edge_iterator]
        while {[$edges has_next]} {
            set arc [$edges next]
            if {[$arc role] ne "Reg Clk to Q"} continue
            set clock_pin [[$arc from] pin]
            set clock_transition [[lindex [$arc timing_arcs] 0] from_edge_name]
        }
        $edges finish
        if {![info exists clock_pin]} { fail "[get_full_name $first] is driven by no register clock" }
        set launch [get_property $clock_pin arrival_max_$clock_transition]
        if {![string is double -strict $launch] || abs($launch) > 1e6} { fail "no clock arrival at [get_full_name $clock_pin]" }
        set points [linsert $points 0 [list $clock_pin $clock_transition $launch]]
    }

    set scene [sta::cmd_scene]
    set previous ""
    foreach point $points {
        lassign $point pin transition arrival
        # An arc is an input and an output of one instance next to each other.
        if {$previous ne "" && ![$pin is_top_level_port] && ![[lindex $previous 0] is_top_level_port]
            && [get_full_name [$pin instance]] eq [get_full_name [[lindex $previous 0] instance]]} {
            set instance [$pin instance]
            set load [[$pin net] capacitance $scene max]
            puts $out [format "arc %s %s %s %s %.4f %.4f" [get_full_name $instance] [[$instance liberty_cell] name] \
                [[lindex $previous 0] port_name] [$pin port_name] [expr {$arrival - [lindex $previous 2]}] [expr {$load * 1e12}]]
        }
        set previous $point
    }
    puts $out [format "path_slack %.4f" [sta::time_sta_ui $slack]]
    if {[info exists ::env(PATH_OUT)]} {
        set channel [open $::env(PATH_OUT) w]
        foreach point $points { puts $channel "[get_full_name [lindex $point 0]] [lindex $point 1]" }
        close $channel
    }
}

foreach {side check} {max setup min hold} {
    puts $out "section worst_${check}_path"
    sta::redirect_string_begin
    report_checks -path_delay $side -sort_by_slack -group_path_count 1 -fields {slew cap fanout} -digits 4
    puts $out [sta::redirect_string_end]
}
puts $out "end"
close $out

} message]} {
    fail $message
}
