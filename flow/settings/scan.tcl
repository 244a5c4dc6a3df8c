# SCAN
set scan_chain_clocks {clk clk clk clk clk clk clk cfg_clk} ;# clock of chains 0 to 7
set scan_band_height 20.0             ;# serpentine band inside a chain's strip
set scan_port_buffer sg13g2_buf_2
set reset_synchronizers {u_core_reset_sync u_cfg_reset_sync}
