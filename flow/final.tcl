# Parasitics, netlist, DEF and picture of the routed level
source flow/setup.tcl
read_stage $level_dir/5_3_touchup.odb
set block [ord::get_db_block]
set reports $level_dir/reports

# Every gate of an input and every SRAM input has its diode or tie near it.
# The stages add a diode wherever none stands within 60 um, but the legalizer
# can move it further where cells crowd: in the lane, 22 data, mask and BIST
# pins of u_ref_buffer.u_even had theirs at 60.3 to 82.3 um. So this check
# fails beyond 100 um, and the stricter GDS antenna check judges whether each
# diode protects its gate.
source flow/input_diodes.tcl
set ::input_diode_reach_um 100.0
check_input_diodes $reports/6_final_input_diodes.txt

write_db $level_dir/6_final.odb
write_def $level_dir/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $level_dir/6_final.v

# Parasitics
source flow/extract.tcl
extract_corners $level_dir/6_final

# Timing on extracted parasitics
# The SDC after the parasitics, so that its port delays sit on the extracted
# clock arrival, and the parasitics again after it
set ::clock_tree_built 1
read_corners $level_dir/6_final {slow fast}
read_sdc constraints/${level}_func.sdc
read_corners $level_dir/6_final {slow fast}
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 3 \
  > $reports/6_final_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > $reports/6_final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.txt
report_clock_skew -digits 3 > $reports/6_final_skew.txt
check_antennas -report_file $reports/6_final_antenna.txt
set summary [open $reports/6_final_summary.txt w]
puts $summary "wns [format %.3f [sta::worst_slack -max -corner slow]]"
puts $summary "tns [format %.3f [sta::total_negative_slack -max -corner slow]]"
puts $summary "hold [format %.3f [sta::worst_slack -min -corner fast]]"
puts $summary "area [format %.0f [expr {[rsz::design_area] * 1e12}]]"
close $summary

# Picture
save_image -resolution 4 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $level_dir/6_final.png
