# Ports of the change and what they join in the base top's final netlist
# A net or pin names an object of the base, a root is the net at the start of
# the buffer chain that ends on the pin, and a cut moves the pin onto the net
# that the port drives. An object clock/PIN is a pin of one spare bank of
# that clock: the flop of the port's bit, or every flop for a one-bit port.
# A name, where given, is the new name of the net that the port drives.
# port               kind    object                                 name
status_queued[*]     net     status_queued[*]
commit               net     u_regs.commit
sel_status           net     u_regs.sel_status
hold_write           net     u_regs.hold_write
hold_strobe_2        net     u_regs.byte_mask[16]
rst_n                root    u_regs.hold_write$_DFF_PN0_/RESET_B
rst_n                bank    clk_core/RESET_B
high_water[*]        bank    clk_core/Q                             u_regs.queue_high_water[*]
high_water_next[*]   bank    clk_core/D
high_water_enable    bank    clk_core/GATE
rdata_in[*]          pin     rsp_rdata[16+*]$_DFF_PN0_/D
rdata_out[*]         cut     rsp_rdata[16+*]$_DFF_PN0_/D
