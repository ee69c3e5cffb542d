# Post-route repair on extracted parasitics at every sign-off corner
# The typical corner joins slow and fast here, because hold and the clock pins'
# slew are judged there too.
set ::env(VIEW_CORNER) {slow typ fast}
source flow/setup.tcl
source flow/spare_hold.tcl
read_stage $level_dir/5_route.odb
set ::clock_tree_built 1
set block [ord::get_db_block]
set reports $level_dir/reports
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4-Metal5 0.15

source flow/extract.tcl
source flow/eco_procs.tcl
source flow/antenna_repair.tcl
source flow/input_diodes.tcl

proc report_corners {tag} {
  foreach corner {slow typ fast} {
    puts [format "%s %s setup %.3f hold %.3f" $tag $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Constraints after the parasitics
# The SDC puts the port delays on the mean clock arrival that it finds when it
# is read, so it is read once the extracted wiring is in, and the wiring is read
# again after it. Read first, it took the arrival of a tree without wire. In
# release-3 that put the lane's input delays 0.15 ns early here, which showed
# input paths better for setup and worse for hold than sign-off: lane_id[0]
# got 0.97 ns of hold delay and missed setup by 0.083 ns at sign-off.
read_corners $level_dir/5_route {slow typ fast}
read_sdc constraints/${level}_func.sdc
unset_case_analysis [get_ports {scan_en scan_mode}]
read_corners $level_dir/5_route {slow typ fast}
report_corners before
take_snapshot

remove_fillers
global_route -start_incremental

# Port buffers
# Placement buffers every port, but the scan ports are wired only after that,
# by the chain stitching, so any port that still meets logic gets its buffer here.
# Scan enable and scan mode are held by case analysis in both modes, so they
# are left as placement wired them.
set skipped {scan_en scan_mode}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend skipped [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $skipped} continue
  set cells {}
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} continue
    lappend cells [[$inst getMaster] getName]
    lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
  }
  if {[llength $cells] == 0 || ([llength $cells] == 1 && [regexp {^sg13g2_(buf|dlygate)} [lindex $cells 0]])} continue
  set box [$bterm getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set name [regsub -all {[\[\]]} [$bterm getName] _]
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -location $location \
      -buffer_name port_buffer_$name -net_name port_net_$name
  } else {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -location $location \
      -buffer_name port_buffer_$name -net_name port_net_$name
  }
  puts "port buffer on [$bterm getName]"
}

# Slew, capacitance, setup, then hold at every corner, and slew and capacitance
# again on what the hold repair added.
# The margins come from release-1. Flat timing of the top with the lanes read
# setup 0.081 ns and hold 0.031 ns worse on paths inside a lane than the lane
# alone, so both are repaired past zero by more than that. With margins of 5%,
# nine top nets kept their slew misses and an SRAM output its capacitance miss
# on the extracted wiring, so the margins are 20%. The hold repair's delay
# cells left 1.79 ns of slew on the lane's A_REN pins, hence the second pass.
# Hold repair keeps 0.1 ns of setup slack on every path that it delays, as the
# wiring stands before this stage reroutes it, and setup is repaired again after
# it. What the new wiring still misses is repaired by the touch-up rounds.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_passes 50
repair_timing -hold -hold_margin 0.05 -setup_margin 0.1 -max_buffer_percent 5
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_passes 50
repair_design -slew_margin 20 -cap_margin 20
# Cells that the repairs put on an input's net get their diodes.
place_input_diodes eco
global_connect
detailed_placement
check_placement

# Wires of changed nets
puts "eco: wires taken up on [take_up_changed] nets"

# Pin access for the new and moved cells, as before the first global route
# Without it the incremental global route left slanted segments on about a
# thousand nets, SRAM and block pins among them, and the detailed router
# stopped on them (DRT-1010). With it no signal wire was left in the database,
# so the router takes up every net again on the new guides.
pin_access
global_route -end_incremental -congestion_report_file $reports/5_2_eco_congestion.rpt

# Any wire still with a slanted, virtual or short segment, or ending on an SRAM
# or block pin, is taken up before detailed routing.
set slanted_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set edge [expr {[llength [$net getBTerms]] > 0}]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set edge 1
    }
  }
  if {$edge || [slanted [$net getWire]]} {
    lappend slanted_nets [$net getName]
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $slanted_nets] slanted or edge wires taken up"

# Detailed route and antennas
detailed_route -output_drc $reports/5_2_eco_drc.rpt -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1
set antenna_rounds 0
while {[check_antennas -report_file $reports/5_2_eco_antenna.txt] && $antenna_rounds < 3} {
  repair_antenna_round
  detailed_route -output_drc $reports/5_2_eco_drc.rpt -droute_end_iter 64 -verbose 1
  incr antenna_rounds
}

# Fill
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

write_db $level_dir/5_2_eco.odb

# Timing on the new wiring
extract_corners $level_dir/5_2_eco
read_corners $level_dir/5_2_eco {slow typ fast}
report_corners after
set handle [open $reports/5_2_eco_drc.rpt]
set violations [regexp -all {violation type} [read $handle]]
close $handle
set summary [open $reports/5_2_eco_summary.txt w]
foreach corner {slow typ fast} {
  puts $summary "setup_$corner [format %.3f [sta::worst_slack -max -corner $corner]]"
  puts $summary "hold_$corner [format %.3f [sta::worst_slack -min -corner $corner]]"
}
puts $summary "tns [format %.3f [sta::total_negative_slack -max -corner slow]]"
puts $summary "drc $violations"
puts $summary "area [format %.0f [expr {[rsz::design_area] * 1e12}]]"
close $summary
