source flow/common.tcl
load_stage eco
set ::clock_tree_built 1
read_constraints $flow_sdc
file mkdir $build_dir/final

# VIEWS
# The database and DEF are written before extraction, which drops the router's patches.
write_db $build_dir/final/sabf.odb
write_def $build_dir/final/sabf.def
write_verilog -remove_cells $physical_cells $build_dir/final/sabf.v
write_verilog -include_pwr_gnd -remove_cells $physical_cells $build_dir/final/sabf_pg.v

# PARASITICS AND TIMING
extract_corners $build_dir/final/sabf
read_corner_spefs $build_dir/final/sabf
set report $build_dir/reports/final_timing.rpt
tee -quiet -file $report {report_wns -max}
tee -quiet -append -file $report {report_tns -max}
tee -quiet -append -file $report {report_worst_slack -min}
tee -quiet -append -file $report {report_tns -min}
tee -quiet -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -quiet -append -file $report {report_checks -path_delay max -corner slow -group_path_count 20 -format end}
tee -quiet -append -file $report {report_checks -path_delay min -corner fast -group_path_count 20 -format end}
tee -quiet -append -file $report {report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3}
tee -quiet -append -file $report {report_design_area}
report_wns -max
report_worst_slack -min
