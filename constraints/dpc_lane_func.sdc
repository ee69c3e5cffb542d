# Medick-DPC lane, functional mode
source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 8.695 [get_ports clk_core]
set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Functional mode holds scan enable and scan mode low, which closes the scan
# path into every flop and releases the reset from scan_mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Lane input edge
# The timing views are made on this edge in place of the driver above, and give
# it to every data input as its max_transition, so that the top holds each lane
# input to the edge that the view was made for.
set ::lane_input_edge 0.5

set outside [at_mean_arrival clk_core]

# West, pixel streams from the top's ports
set_input_delay {*}$outside -max 4.0 [get_ports px_test_*]
set_input_delay {*}$outside -max 4.8 [get_ports px_ref_*]
set_input_delay {*}$outside -min 0.0 [get_ports {px_test_* px_ref_*}]

# East, interface to the top's column
set from_top [get_ports {lane_id* shift_* slot_gnt slot_nak slot_id* pd_ready cfg_valid cfg_data* scan_in*}]
set to_top [get_ports {diff_* stat_* slot_req pd_valid pd_desc pd_slot* pd_addr* pd_free pd_data* evt_*}]
set_input_delay {*}$outside -max 4.0 $from_top
set_input_delay {*}$outside -min 0.0 $from_top
set_output_delay {*}$outside -max 4.5 $to_top
set_output_delay {*}$outside -min 0.0 $to_top

# East, table read-back, which passes through the lane without a register
set_input_delay {*}$outside -max 2.5 [get_ports cfg_addr*]
set_input_delay {*}$outside -min 0.0 [get_ports cfg_addr*]
set_output_delay {*}$outside -max 2.5 [get_ports cfg_rdata*]
set_output_delay {*}$outside -min 0.0 [get_ports cfg_rdata*]
# The register block sets cfg_addr on the edge that takes a request and captures
# cfg_rdata two edges later, in its commit state; cfg_addr changes only when a
# request is taken, so the read-back has two clock periods. The bench asserts,
# at every commit, that cfg_addr has held its value since the edge before.
set_multicycle_path -setup 2 -from [get_ports cfg_addr*] -to [get_ports cfg_rdata*]
# Hold stays on the launch edge for the two-cycle read-back above.
set_multicycle_path -hold 1 -from [get_ports cfg_addr*] -to [get_ports cfg_rdata*]

# Reset, already synchronized to clk_core in the top
set_input_delay {*}$outside -max 3.0 [get_ports rst_core_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_core_n]

# North and south, seams to the neighbouring lanes
set_input_delay {*}$outside -max 4.5 [get_ports {seam_prev_in_* seam_next_in_*}]
set_input_delay {*}$outside -min 0.0 [get_ports {seam_prev_in_* seam_next_in_*}]
set_output_delay {*}$outside -max 4.5 [get_ports {seam_prev_out_* seam_next_out_*}]
set_output_delay {*}$outside -min 0.0 [get_ports {seam_prev_out_* seam_next_out_*}]
