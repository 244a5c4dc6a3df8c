# ECO 1
# Registers of 1.0 whose next state the patch changes: the register port's response and request
# logic, which now decodes LOST_FIRINGS as a core resource, and the status clear mask, whose low
# bits now follow only a STATUS write. Sign-off's equivalence check against the patched netlist
# shows whether the list is whole.
set eco1_changed_registers {
    u_register_port.state*
    u_register_port.axi_bvalid*
    u_register_port.axi_bresp*
    u_register_port.axi_rvalid*
    u_register_port.axi_rresp*
    u_register_port.axi_rdata*
    u_register_port.core_error*
    u_register_port.request_toggle*
    u_register_port.u_crossing_bank.clear_mask*
}
set eco1_cell_prefix eco1_           ;# names of the copied cells and nets
set eco1_scan_register sg13g2_sdfrbpq_1
set eco1_gate_cell sg13g2_slgcp_1
set eco1_tie_high sg13g2_tiehi
set eco1_tie_low sg13g2_tielo
set eco1_attract_pins 12             ;# larger nets do not pull new cells towards them
set eco1_place_rounds 20
set eco1_fanout_buffer sg13g2_buf_2
set eco1_padding_sites 1
set eco1_clock_buffer sg13g2_buf_4      ;# below each new gate copy
