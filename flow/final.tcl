source flow/common.tcl
load_stage route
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
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/final/sabf.spef
set report $build_dir/reports/final_timing.rpt
tee -quiet -file $report {report_wns -max}
tee -quiet -append -file $report {report_tns -max}
tee -quiet -append -file $report {report_worst_slack -min}
tee -quiet -append -file $report {report_tns -min}
tee -quiet -append -file $report {report_checks -path_delay max -corner slow -group_path_count 20 -format end}
tee -quiet -append -file $report {report_checks -path_delay min -corner fast -group_path_count 20 -format end}
tee -quiet -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout}
tee -quiet -append -file $report {report_design_area}
report_wns -max
report_worst_slack -min
