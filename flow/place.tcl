# Placement, scan stitching and repair
source flow/setup.tcl
read_stage $level_dir/2_2_pdn.odb
read_sdc constraints/${level}_func.sdc

# Scan enable and scan mode are freed here, which the functional constraints hold
# at 0, so that their nets are buffered like any other.
unset_case_analysis [get_ports {scan_en scan_mode}]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Port buffers
buffer_ports

# Tie cells
# Synthesis leaves one tie cell for every constant, which here drives all the
# SRAMs' BIST pins, so each load gets its own tie cell beside it.
foreach {cell pin} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set library [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
  repair_tie_fanout -separation 5.0 $library/$cell/$pin
}

# Spare cells
source flow/spares.tcl

# Global placement
global_placement -timing_driven -density 0.62

# Scan chains
source flow/scan_stitch.tcl

# Electrical repair and legal placement
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100
if {$level eq "dpc_lane"} {
  source flow/seam_diodes.tcl
}
detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement

# Supplies of the port, tie and repair buffers added above
global_connect

write_db $level_dir/3_place.odb

# Timing at the slow corner
set reports $level_dir/reports
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 3 \
  > $reports/3_place_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $reports/3_place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.txt

set summary [open $reports/3_place_summary.txt w]
puts $summary "wns [format %.3f [sta::worst_slack -max -corner slow]]"
puts $summary "tns [format %.3f [sta::total_negative_slack -max -corner slow]]"
puts $summary "hold [format %.3f [sta::worst_slack -min -corner fast]]"
puts $summary "area [format %.0f [expr {[rsz::design_area] * 1e12}]]"
close $summary

# Congestion estimate
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion -verbose -congestion_report_file $reports/3_place_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $reports/3_place_global_route_wns.txt

# Picture
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $level_dir/3_place.png
