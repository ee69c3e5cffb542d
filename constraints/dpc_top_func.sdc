# Medick-DPC top, functional mode
source /opt/signoff/sdc.tcl

# Port reference
# Port budgets count from the mean clock arrival at the registers. The top's own
# timing sees each lane through its timing view, so the lanes' registers are not
# among them; flat timing of the top with its lanes sees them, and its mean moves
# (0.117 ns later at the fast corner in run release-4). Flat timing therefore
# first times the top on the lane views, takes the register that the SDC chose
# there and hands it in ::port_reference, so that the budgets count from the
# same register in both. Without ::port_reference this is at_mean_arrival.
proc port_edge {clock} {
    if {[info exists ::port_reference] && [dict exists $::port_reference $clock]} {
        return [list -clock $clock -reference_pin [get_pins [dict get $::port_reference $clock]]]
    }
    return [at_mean_arrival $clock]
}

# clk_core
create_clock -name clk_core -period 8.695 [get_ports clk_core]

# clk_cfg
# The chip divides clk_core by two with rising edges aligned at the ports, so
# clk_cfg is a clock of its own at twice the period, timed as related to clk_core.
create_clock -name clk_cfg -period 17.39 [get_ports clk_cfg]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Functional mode holds scan enable and scan mode low, which closes the scan
# path into every flop and leaves the resets to their synchronizers.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Lane inputs
# The lanes' timing views give every data input the lane input edge as its
# max_transition, since set_max_transition here names no instance pin.

# West, pixel streams on clk_core
set core_edge [port_edge clk_core]
set_input_delay {*}$core_edge -max 3.5 [get_ports px_test*]
set_input_delay {*}$core_edge -max 4.3 [get_ports px_ref*]
set_input_delay {*}$core_edge -min 0.0 [get_ports {px_test* px_ref*}]

# East, difference and patch streams on clk_core
set_output_delay {*}$core_edge -max 3.9 [get_ports diff_*]
set_output_delay {*}$core_edge -min 0.0 [get_ports diff_*]
set_input_delay {*}$core_edge -max 4.3 [get_ports patch_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports patch_ready]
set_output_delay {*}$core_edge -max 4.3 [get_ports {patch_valid patch_last patch_data*}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {patch_valid patch_last patch_data*}]

# South, scan chains, idle while scan enable is low
set_input_delay {*}$core_edge -max 4.0 [get_ports scan_in*]
set_input_delay {*}$core_edge -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_edge -max 4.0 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0.0 [get_ports scan_out*]

# North, AXI4-Lite on clk_cfg
set cfg_edge [port_edge clk_cfg]
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_input_delay {*}$cfg_edge -max 7.8 $axi_inputs
set_input_delay {*}$cfg_edge -min 0.0 $axi_inputs
set_output_delay {*}$cfg_edge -max 7.8 $axi_outputs
set_output_delay {*}$cfg_edge -min 0.0 $axi_outputs

# Asynchronous resets
# Both resets are asserted at any time and released through two-flop
# synchronizers, so each is bounded to one clk_core period and has no hold check.
set_max_delay 8.695 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
