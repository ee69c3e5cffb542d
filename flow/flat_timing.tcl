# Flat timing of dpc_top with its four lanes, one mode and corner a session
set build $::env(BUILD)
set mode $::env(MODE)
set corner $::env(CORNER)
set report_file $::env(REPORT)
set lane_count 4
# With LANE_MODEL set, the lanes are timed by their Liberty views instead, as
# the top's own sign-off times them, for the comparison with flat timing.
set lane_model [expr {[info exists ::env(LANE_MODEL)] && $::env(LANE_MODEL)}]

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
set top_netlist [need_file $build/dpc_top/6_final.v]
set netlists [list $top_netlist]
if {!$lane_model} {
    set lane_netlist [need_file $build/dpc_lane/6_final.v]
    set netlists [list $lane_netlist $top_netlist]
}
read_liberty [need_file $build/platform/lib/sg13g2_stdcell_[dict get $views $corner stdcell].lib]
if {$lane_model} {
    read_liberty [need_file $build/dpc_lane/dpc_lane_$corner.lib]
}
set macros {}
foreach netlist $netlists {
    set channel [open $netlist]
    set text [read $channel]
    close $channel
    foreach name [regexp -all -inline {\mRM_IHPSG13_\w+} $text] { dict set macros $name 1 }
}
foreach name [dict keys $macros] {
    read_liberty [need_file $kit/sg13g2_sram/lib/${name}_[dict get $views $corner sram].lib]
}

# Netlists
foreach netlist $netlists {
    read_verilog $netlist
}
link_design dpc_top

set unlinked {}
foreach instance [sta::network_leaf_instances] {
    if {[$instance liberty_cell] eq "NULL"} { lappend unlinked "[get_full_name $instance] ([[$instance cell] name])" }
}
if {[llength $unlinked]} { fail "[llength $unlinked] instances have no timing view, first [lindex $unlinked 0]" }
set lanes [lsort [lmap cell [get_cells -filter "ref_name == dpc_lane" *] { get_full_name $cell }]]
if {[llength $lanes] != $lane_count} { fail "dpc_top holds [llength $lanes] lanes ($lanes), not $lane_count" }

# Parasitics
# A lane output that the top leaves open (diff_valid of lanes 1 to 3, for
# example) has no net outside the lane, so the timer can't join the SPEF's
# port node to it. Only that warning is let through, and only for such a pin.
proc read_parasitics {spef args} {
    sta::redirect_string_begin
    set status [catch { read_spef {*}$args [need_file $spef] } message]
    set text [sta::redirect_string_end]
    if {$status} { fail "read_spef $args $spef: $message" }
    set open 0
    foreach line [split $text \n] {
        if {[string trim $line] eq ""} continue
        if {[regexp {^Warning 1655: .* line \d+, (\S+) not connected to net (\S+)\.$} $line -> port net]} {
            set pins [get_pins -quiet $net]
            if {[llength $pins] == 1 && [get_property $pins is_hierarchical] && [$pins net] eq "NULL"} {
                incr open
                continue
            }
        }
        fail "SPEF line not annotated: $line"
    }
    return $open
}

proc annotate {} {
    global build corner lanes
    set open [read_parasitics $build/dpc_top/6_final_$corner.spef]
    if {$::lane_model} {
        return $open
    }
    foreach lane $lanes {
        incr open [read_parasitics $build/dpc_lane/6_final_$corner.spef -path $lane]
    }
    return $open
}

# On the lane model the SDC times the design for the mean clock arrival, so the
# parasitics are read before it and again after it (below). The flat session
# takes its reference from the lane model and times nothing in the SDC, so it
# reads them once, after the SDC: read twice with no timing between, the
# lanes' clocks came out 0.5 ns later at slow than with one read (run on
# release-4's layout; the cause inside the timer was not traced).
if {$lane_model} {
    set open_nodes [annotate]
}

# Port reference
# The top's port budgets count from the mean clock arrival at its registers. The
# top's sign-off times each lane by its timing view, so the lanes' registers are
# not among them; in flat timing they are, and the mean moves (0.117 ns later at
# the fast corner in run release-4). The session on the lane model writes the
# register that the SDC chose there (REFERENCE_OUT), and the flat session hands
# it to the SDC in ::port_reference (PORT_REFERENCE), so that both time the ports
# against the same register.
proc lane_of {name} {
    foreach lane $::lanes {
        if {[string first $lane/ $name] == 0} { return $lane }
    }
    return ""
}
proc find_pin {name} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]] }
    return $pin
}
if {!$lane_model} {
    if {![info exists ::env(PORT_REFERENCE)]} { fail "no PORT_REFERENCE from the session on the lane model" }
    set channel [open [need_file $::env(PORT_REFERENCE)]]
    set text [read $channel]
    close $channel
    # (Nothing is timed before the SDC: a query here left the lanes' clock
    # nets timed on stale parasitics, 0.5 ns late at slow.)
    set ::port_reference {}
    foreach line [split $text \n] {
        if {[string trim $line] eq ""} continue
        if {![regexp {^(\S+) (\S+)$} $line -> clock name]} { fail "unparsed port reference line: $line" }
        if {[dict exists $::port_reference $clock]} { fail "two port references for $clock" }
        if {[lane_of $name] ne ""} { fail "port reference $name of $clock is inside [lane_of $name]" }
        dict set ::port_reference $clock $name
    }
    if {![dict size $::port_reference]} { fail "PORT_REFERENCE $::env(PORT_REFERENCE) names no register" }
}

# Constraints
set ::clock_tree_built 1
need_file constraints/dpc_top_$mode.sdc
read_sdc constraints/dpc_top_$mode.sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The SDC asks for the mean clock arrival, after which the timer keeps each
# net's reduced model. Read the parasitics again so that the SDC's loads count.
if {$lane_model} {
    annotate
} else {
    set open_nodes [annotate]
}

# Derates and annotation
set effective_sdc [file rootname $report_file].sdc
write_sdc -no_timestamp -digits 4 $effective_sdc
set channel [open $effective_sdc]
set text [read $channel]
close $channel
# Every port delay must count from one register of its clock: in the flat
# session the one handed in, which must have been taken up.
set references {}
foreach line [split $text \n] {
    if {![regexp {^set_(input|output)_delay } $line]} continue
    if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $line -> clock] ||
        ![regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> name]} {
        fail "port delay without a clock and reference register: $line"
    }
    if {[dict exists $references $clock] && [dict get $references $clock] ne $name} {
        fail "port delays of $clock count from [dict get $references $clock] and $name"
    }
    dict set references $clock $name
}
if {![dict size $references]} { fail "the SDC sets no port delay" }
set register_pins {}
foreach pin [all_registers -clock_pins] { dict set register_pins [get_full_name $pin] 1 }
dict for {clock name} $references {
    if {[llength [find_pin $name]] != 1 || ![dict exists $register_pins $name]} {
        fail "port delays of $clock count from $name, which is no register clock pin"
    }
    if {[lane_of $name] ne ""} { fail "port delays of $clock count from $name inside [lane_of $name]" }
    if {!$lane_model && (![dict exists $::port_reference $clock] || [dict get $::port_reference $clock] ne $name)} {
        fail "port delays of $clock count from $name, not from the reference of the lane model"
    }
}
if {$lane_model && [info exists ::env(REFERENCE_OUT)]} {
    set channel [open $::env(REFERENCE_OUT) w]
    dict for {clock name} $references { puts $channel "$clock $name" }
    close $channel
}

set derates {}
foreach line [split $text \n] {
    if {![regexp {^set_timing_derate(?: -(cell_delay|net_delay))? -(early|late) ([0-9.]+)$} $line -> kind side value]} continue
    # write_sdc folds equal cell and net derates into one line without a type.
    foreach type [expr {$kind eq "" ? {cell_delay net_delay} : $kind}] { dict set derates $type $side $value }
}
foreach type {cell_delay net_delay} {
    foreach {side value} {early 0.95 late 1.05} {
        if {![dict exists $derates $type $side] || abs([dict get $derates $type $side] - $value) > 1e-6} {
            fail "the SDC sets no $side $type derate of $value"
        }
    }
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {[regexp -all {Found \d+} $text] != 2} { fail "cannot read report_parasitic_annotation" }
set unloaded 0
foreach line [lrange [split $text \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set port [get_ports -quiet $name]
        if {[llength $port] == 1} { set pin [sta::get_port_pin_error pin $port] }
    }
    if {[llength $pin] != 1} { fail "unannotated driver $name not found" }
    # An unannotated driver that loads nothing (clkload cells, unread AXI bits) times nothing.
    set loads 0
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} { incr loads }
        }
        $edges finish
    }
    if {$loads} { fail "driver $name has $loads loads and no parasitics" }
    incr unloaded
}
if {![regexp {Found 0 partially unannotated drivers} $text]} { fail "partially annotated drivers: [lindex [split $text \n] end]" }

# Slack
set_cmd_units -time ns
set out [open $report_file w]
puts $out "mode $mode"
puts $out "corner $corner"
puts $out "lanes $lanes"
puts $out "open_lane_port_nodes $open_nodes"
dict for {clock name} $references { puts $out "port_reference $clock $name" }
puts $out "unannotated_unloaded_drivers $unloaded"
foreach {side check} {max setup min hold} {
    set worst [sta::worst_slack_cmd $side]
    if {$worst > 1e20} { fail "no $check path is constrained" }
    puts $out [format "%s_wns %.4f" $check [sta::time_sta_ui $worst]]
    puts $out [format "%s_tns %.4f" $check [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}

# Clock latency by owner
# Each register's latency is the middle of its early and late rising arrival.
# Lane registers are grouped by lane, so the top's and the lanes' trees can be
# compared at the lane interface.
set latencies {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
    set instance [$pin instance]
    if {[string match *gcp* [[$instance liberty_cell] name]] || [string match RM_IHPSG13_* [[$instance cell] name]]} continue
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set owner top
    regexp {^(u_lane\d+)/} [get_full_name $pin] -> owner
    # A register that no clock reaches in this mode is counted apart.
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
        dict incr unclocked $owner
        continue
    }
    foreach clock [get_property $pin clocks] {
        dict lappend latencies [list [get_name $clock] $owner] [expr {($early + $late) / 2.0}]
    }
}
dict for {owner count} $unclocked { puts $out "unclocked $owner $count" }
foreach key [lsort [dict keys $latencies]] {
    set times [lsort -real [dict get $latencies $key]]
    puts $out [format "latency %s %s sinks %d min %.3f mean %.3f max %.3f" {*}$key [llength $times] \
        [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end]]
}

foreach {side check} {max setup min hold} {
    puts $out "section worst_${check}_path"
    sta::redirect_string_begin
    report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 4
    puts $out [sta::redirect_string_end]
}
puts $out "end"
close $out

# Slack at each lane pin
# In flat timing a lane input's slack is the worst of the lane's cell inputs on
# its net, and an output's that of the cell that drives it, so both count only
# paths that cross the pin. With the lane model it is the model pin's own.
if {[info exists ::env(PIN_SLACKS)]} {
    set pins_out [open $::env(PIN_SLACKS) w]
    puts $pins_out "pin\tdirection\tsetup_ns\thold_ns"
    set written 0
    foreach lane $lanes {
        foreach pin [get_pins $lane/*] {
            set name [get_full_name $pin]
            set direction [get_property $pin direction]
            if {$lane_model} {
                set targets [list $pin]
            } else {
                set net [get_nets -quiet $lane/[string range $name [string length $lane/] end]]
                if {![llength $net]} continue
                set targets {}
                foreach leaf [get_pins -quiet -of_objects $net] {
                    if {[get_property $leaf is_hierarchical]} continue
                    set leaf_direction [get_property $leaf direction]
                    if {($direction eq "input" && $leaf_direction eq "input") ||
                        ($direction eq "output" && $leaf_direction eq "output")} {
                        lappend targets $leaf
                    }
                }
            }
            set setup {}
            set hold {}
            foreach target $targets {
                foreach {property list} {slack_max setup slack_min hold} {
                    set value [get_property $target $property]
                    if {[string is double -strict $value] && abs($value) < 1e6} { lappend $list $value }
                }
            }
            if {![llength $setup] && ![llength $hold]} continue
            puts $pins_out [format "%s\t%s\t%s\t%s" $name $direction \
                [expr {[llength $setup] ? [tcl::mathfunc::min {*}$setup] : "-"}] \
                [expr {[llength $hold] ? [tcl::mathfunc::min {*}$hold] : "-"}]]
            incr written
        }
    }
    close $pins_out
    if {$written == 0} { fail "no lane pin has a constrained path" }
}

} message]} {
    fail $message
}
