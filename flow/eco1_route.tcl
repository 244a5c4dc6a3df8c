source flow/common.tcl
source flow/settings/eco1.tcl
load_stage eco1_placed
set ::clock_tree_built 1
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
proc antenna_repair {} {
    if {[catch {repair_antennas -ratio_margin $::antenna_ratio_margin} message]} {
        puts "repair_antennas stopped: $message\n$::errorInfo"
    }
    global_connect
}

# DETAILED ROUTE OF EVERY NET
# Every signal net is routed again in detail along the global route that the database keeps: 1.0's
# for the nets that the ECO left, the incremental one for the rest. Routing only the ECO's nets did
# not converge. With the wires of 1.0 kept, the router read them back with 20,404 violations and had
# 16,986 after three passes (eco1-d). With them held as special wires, 181 to 185 violations against
# held nets remained after 14 to 20 passes (eco1-f, eco1-g), and the router then crashed while it
# wrote pin access points (eco1-g) or stopped with DRT-0053 (eco1-h).
set rerouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco1 route: wires of $rerouted nets of 1.0 removed, every signal net routed again"
set route_arguments [list -output_drc $build_dir/reports/eco1_drc.rpt -or_seed $route_seed \
    -droute_end_iter $route_iterations -verbose 1]
detailed_route {*}$route_arguments

set round 0
while {[check_antennas -report_file $build_dir/reports/eco1_antennas.rpt] && $round < $antenna_rounds} {
    remove_fillers
    antenna_repair
    filler_placement $fill_cells
    global_connect
    detailed_route {*}$route_arguments
    incr round
}


# CHECKS
if {![design_is_routed]} {
    utl::error FLW 107 "unrouted nets remain after the ECO"
}
check_supplies
report_design_area
save_stage eco
