# Medick-DPC lane, scan shift at 25 MHz
source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Shift holds scan enable and scan mode high, so every flop takes its chain
# input, every clock gate is open and the reset is released.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set outside [at_mean_arrival clk_core]

# Scan chains
set_input_delay {*}$outside -max 12.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 12.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# Every other port keeps a budget at the shift clock
set inputs [get_ports {px_* lane_id* shift_* slot_gnt slot_nak slot_id* pd_ready cfg_valid cfg_addr* cfg_data* rst_core_n seam_prev_in_* seam_next_in_*}]
set outputs [get_ports {diff_* stat_* slot_req pd_valid pd_desc pd_slot* pd_addr* pd_free pd_data* cfg_rdata* evt_* seam_prev_out_* seam_next_out_*}]
set_input_delay {*}$outside -max 12.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 12.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs
