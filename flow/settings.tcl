# LIBRARIES
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_cells {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set corner_libs [dict create \
    slow [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib] \
    fast [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]]
foreach cell $sram_cells {
    dict lappend corner_libs slow $sram_dir/lib/${cell}_slow_1p08V_125C.lib
    dict lappend corner_libs fast $sram_dir/lib/${cell}_fast_1p32V_m55C.lib
}
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set site CoreSite
set row_height 3.78
set site_width 0.48

# PARASITICS
# Sign-off times the slow corner with max RC and the fast corner with min RC, which are the
# extraction rules' capacitance x1.12 and x0.88. The flow's estimates and its own extraction are
# scaled alike, and vias take the kit's resistances (ohms) as sign-off's do.
set corner_capacitance_scale {slow 1.12 fast 0.88}
set extraction_rules $platform_dir/IHP_rcx_patterns.rules
set cut_resistances {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# CONSTRAINTS
set flow_sdc flow/constraints/sabf.sdc

# FLOORPLAN
set core_utilization 0.52             ;# cells and macros over the L core
set aspect_ratio 1.5                  ;# W / H of the bounding box
set notch_width_share [expr {1.0 / 3}] ;# of W
set notch_height_share 0.4            ;# of H
set core_margin_x 10.08
set core_margin_y 11.34
set macro_halo 15.0
set channel_width 50.0

# MACROS
# Each entry: instance pattern, orientation, and the core edges or line that the macro sits on.
# The line memory's middle word (bits 64 to 127) sits in the north-west corner, next to both
# others, because lanes 2 and 5 each straddle two macros.
set macro_plan {
    echo_buffer   *u_echo_buffer*u_macro   MX  {south notch}
    line_memory_0 *u_line_memory_0*u_macro R0  {north east}
    line_memory_1 *u_line_memory_1*u_macro R0  {north west}
    line_memory_2 *u_line_memory_2*u_macro MX  {notch_line west}
    pair_table    *u_pair_table*u_macro    MX  {notch_line east}
}
set macro_orientations {R0 MX}

# PINS
set pin_layer_west Metal3
set pin_layer_north Metal2
set pin_layer_notch Metal3
set west_pins {scan_* axi_* rst_n cfg_rst_n clk cfg_clk}
set north_pins {line_*}                ;# from west to east in falling bit order, as the macros hold them
set notch_pins {adc_*}

# ROUTING
set signal_layers {Metal2 Metal5}
set grid_layers {Metal5 TopMetal1}
set track_pitch_x 0.48
set track_pitch_y 0.42

# POWER GRID
set rail_width 0.44
set strap_width_top 2.2
set strap_pitch_top 75.6
set strap_offset_top 13.6
set strap_width_macro 2.0
set strap_pitch_macro 15.0

# PLACEMENT
set place_density 0.62

# SCAN
set scan_chain_clocks {clk clk clk clk clk clk clk cfg_clk} ;# clock of chains 0 to 7
set scan_band_height 20.0             ;# serpentine band inside a chain's strip
set scan_port_buffer sg13g2_buf_2
set reset_synchronizers {u_core_reset_sync u_cfg_reset_sync}

# CLOCK TREE
set clock_gate_region 150.0           ;# grid square of registers under one clock gate copy
set clock_gate_max_sinks 32
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_4     ;# also the master of every latency-balancing delay buffer
set cts_cluster_size 8                ;# the kit's fanout limit
set cts_cluster_diameter 60
set cts_macro_cluster_size 4          ;# clock gates and SRAMs
set cts_macro_cluster_diameter 150
set cts_buffer_distance 100
set crossing_bank_prefix u_register_port.u_crossing_bank.
set cfg_clk_delay_buffer sg13g2_buf_2
set cfg_clk_delay_limit 30
set setup_margin 0.1
set hold_margin 0.08
set hold_buffer_percent 20

# GLOBAL ROUTE
set grt_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set grt_congestion_iterations 50
set grt_slew_margin 20                ;# percent
set grt_cap_margin 20                 ;# percent
set grt_setup_margin 0.3

# DETAILED ROUTE
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set physical_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set route_seed 42
set route_iterations 64
set antenna_rounds 3
set antenna_ratio_margin 20

# ECO
set eco_setup_margin 0.05
set eco_hold_margin 0.05
