# CLOCKS
# cfg_clk comes from the same source as clk with its rising edges on every other clk edge, so both
# are declared from time zero and every path between them is timed as a synchronous path.
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period $cfg_clk_period [get_ports cfg_clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -setup 0.5 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk cfg_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DESIGN RULES
set_max_fanout 8 [current_design]
