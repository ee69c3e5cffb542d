# Power grid
source flow/setup.tcl
read_stage $level_dir/2_1_floorplan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps over the cells
# Metal5 runs at 30.24 um a net, so that every SRAM's 38.8 um strip of VDD! pins
# next to its pin edge is crossed by at least one VDD strap. Metal4 and TopMetal1
# run in VDD and VSS pairs, so the top's narrow margin west of the lanes holds a
# pair of each.
if {$level eq "dpc_lane"} {
  define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
} else {
  define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 2.2 -spacing 2.0 -pitch 75.6 -offset 4.0
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch 30.24 -offset 7.56
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 2.0 -pitch 75.6 -offset 2.0
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
if {$level eq "dpc_top"} {
  add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 60.0 -offset 20.0
  add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}
}

# SRAMs upright, Metal5 straps onto their Metal4 pins
define_pdn_grid -name upright_srams -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid upright_srams -layers {Metal4 Metal5}

if {$level eq "dpc_top"} {
  # Lanes, joined from TopMetal2 onto their TopMetal1 supply pins
  # The halo covers the channels between lanes, which hold no rows.
  define_pdn_grid -name lanes -voltage_domains CORE -macro -cells dpc_lane -halo {2.0 15.0 2.0 15.0}
  add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

  # SRAMs turned into the column
  # Their Metal4 pins run east to west here, parallel to Metal5, so TopMetal1
  # straps cross them with stacked vias down to Metal4.
  define_pdn_grid -name turned_srams -voltage_domains CORE -macro -default \
    -orient {R90 R270 MXR90 MYR90} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
  add_pdn_stripe -grid turned_srams -layer TopMetal1 -width 2.0 -pitch 20.0 -offset 4.0
  add_pdn_connect -grid turned_srams -layers {TopMetal1 Metal4}
  add_pdn_connect -grid turned_srams -layers {TopMetal1 TopMetal2}
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $level_dir/2_2_pdn.odb
