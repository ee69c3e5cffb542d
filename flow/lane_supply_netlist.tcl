# Lane netlist with supply pins, as LVS of the top reads it
read_db $::env(LEVEL_DIR)/6_final.odb
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $::env(NETLIST)
