source flow/common.tcl
load_stage grt
set ::clock_tree_built 1
read_constraints $flow_sdc
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $grt_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ANTENNAS ON THE GLOBAL ROUTES
# Diodes go in while the rows still have free sites, before the fill takes them.
repair_antennas -ratio_margin $antenna_ratio_margin
global_connect

# FILL
# Plain fill cells only: the kit's decap cells break rule M1.b. They go in before detailed routing,
# which then routes around them.
filler_placement $fill_cells
global_connect
check_placement -verbose

# DETAILED ROUTE
set route_arguments [list -output_drc $build_dir/reports/route_drc.rpt -or_seed $route_seed \
    -droute_end_iter $route_iterations -verbose 1]
detailed_route {*}$route_arguments

# ANTENNAS ON THE ROUTED WIRES
# Each round lifts the fill, adds diodes where check_antennas still finds a violation, fills again
# and routes the touched nets again.
set round 0
while {[check_antennas -report_file $build_dir/reports/route_antennas.rpt] && $round < $antenna_rounds} {
    remove_fillers
    repair_antennas -ratio_margin $antenna_ratio_margin
    filler_placement $fill_cells
    global_connect
    detailed_route {*}$route_arguments
    incr round
}
if {[check_antennas -report_file $build_dir/reports/route_antennas.rpt]} {
    puts "antenna violations remain after $round rounds"
}

# CHECKS
if {![design_is_routed]} {
    utl::error FLW 9 "unrouted nets remain"
}
check_supplies
report_design_area

save_stage route
