source flow/common.tcl
load_stage pdn
read_constraints $flow_sdc
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# GLOBAL PLACEMENT
global_placement -density $place_density -routability_driven -timing_driven -pad_left 1 -pad_right 1
check_constraints $build_dir/reports/place_constraints.rpt

# ELECTRICAL REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement

# SETUP REPAIR
# One setup pass with ideal clocks, so that the report shows the logic's own paths rather than
# repair_design's fanout trees. The clock tree stage repairs again with real latencies.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring

# LEGALITY AND SUPPLIES
global_connect
check_placement -verbose
check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build_dir/reports/place_$net.rpt
}

# TIMING
estimate_parasitics -placement
set report $build_dir/reports/place_timing.rpt
tee -quiet -file $report {report_wns -max}
tee -quiet -append -file $report {report_tns -max}
tee -quiet -append -file $report {report_worst_slack -min}
tee -quiet -append -file $report {report_checks -path_delay max -corner slow -group_path_count 30 -format end}
tee -quiet -append -file $report {report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3}
tee -quiet -append -file $report {report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 3}
tee -quiet -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout}
tee -quiet -append -file $report {report_design_area}
report_wns -max
report_tns -max
report_worst_slack -min
report_design_area

save_stage place
