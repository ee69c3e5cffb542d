# Global route, antenna repair, detailed route and fill
source flow/setup.tcl
source flow/spare_hold.tcl
read_stage $level_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
unset_case_analysis [get_ports {scan_en scan_mode}]
set block [ord::get_db_block]
set reports $level_dir/reports

# Diodes at the lanes' pins
# The lane's abstract carries no antenna areas, so the repair below can't see
# the nets that cross its edge.
if {$level eq "dpc_top"} {
  source flow/lane_antennas.tcl
}

# Diodes beside the gates of this block's inputs and beside SRAM inputs
source flow/input_diodes.tcl
place_input_diodes route
global_connect
detailed_placement
check_placement

# Layers
# The band carries nearly all of its wiring east to west, through the channel
# between the strip rows, so the horizontal layers overflow first. Metal2 and
# Metal3 are derated less than usual here (0.65 and 0.5 left 4494 overflows
# and 0.45 and 0.35 left 240, all on Metal3 and Metal5).
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Clock rules
# The tree builder's double-spacing rules on the tree tops cost tracks at the
# channel mouth, and the global router dropped them there anyway.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Global route
# No -allow_congestion, so an overflow stops the stage before detailed routing.
pin_access
global_route -congestion_iterations 100 -congestion_report_file $reports/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing

# Constraints again on the routed tree's arrival, as the SDC takes it when read
read_sdc constraints/${level}_func.sdc
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair on global-route parasitics
repair_design
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 100
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5
place_input_diodes route_repair
global_connect
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_route_congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Antennas
global_route -start_incremental
# Jumpers first, then diodes for what they leave. With antenna areas in the
# lane abstract, the tied seam inputs of the outer lanes show their long wires
# from distant tie cells, and no row lies within reach of those pins for a diode.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30 -jumper_only
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30 -diode_only
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_route_congestion_antenna.rpt
check_placement
write_db $level_dir/5_1_global.odb

source flow/antenna_repair.tcl

# Detailed route
detailed_route -output_drc $reports/5_route_drc.rpt -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1
set antenna_rounds 0
while {[check_antennas -report_file $reports/5_route_antenna.txt] && $antenna_rounds < 3} {
  repair_antenna_round
  detailed_route -output_drc $reports/5_route_drc.rpt -droute_end_iter 64 -verbose 1
  incr antenna_rounds
}

# Fill
# Plain fill cells only, because IHP's decap cells break M1.b beside some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

write_db $level_dir/5_route.odb

# Reports on the extracted wiring, whose SPEF the ECO starts from
source flow/extract.tcl
extract_corners $level_dir/5_route
read_corners $level_dir/5_route $corners
read_sdc constraints/${level}_func.sdc
unset_case_analysis [get_ports {scan_en scan_mode}]
read_corners $level_dir/5_route $corners
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 3 > $reports/5_route_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > $reports/5_route_hold.txt
set handle [open $reports/5_route_drc.rpt]
set violations [regexp -all {violation type} [read $handle]]
close $handle
set summary [open $reports/5_route_summary.txt w]
puts $summary "wns [format %.3f [sta::worst_slack -max -corner slow]]"
puts $summary "tns [format %.3f [sta::total_negative_slack -max -corner slow]]"
puts $summary "hold [format %.3f [sta::worst_slack -min -corner fast]]"
puts $summary "drc $violations"
puts $summary "area [format %.0f [expr {[rsz::design_area] * 1e12}]]"
close $summary
