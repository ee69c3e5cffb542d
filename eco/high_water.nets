# Ports of the change and what they join in the base top's final netlist
# port               kind    base netlist object
status_queued[*]     net     status_queued[*]
commit               net     u_regs.commit
sel_status           net     u_regs.sel_status
hold_write           net     u_regs.hold_write
hold_strobe_2        net     u_regs.byte_mask[16]
rst_n                pin     u_regs.hold_write$_DFF_PN0_/RESET_B
high_water[*]        bank    Q
high_water_next[*]   bank    D
high_water_enable    bank    GATE
rdata_in[*]          pin     rsp_rdata[16+*]$_DFF_PN0_/D
rdata_out[*]         cut     rsp_rdata[16+*]$_DFF_PN0_/D
