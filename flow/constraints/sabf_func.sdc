set clk_period 8.333
set cfg_clk_period 16.666
source flow/constraints/sabf_clocks.sdc

# FUNCTIONAL MODE
# Scan is idle, so the chains and the clock gates' test pins are held off and the reset
# synchronizers act.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source flow/constraints/sabf_interfaces.sdc

# SCAN PORTS
# The chains carry data only in shift mode, which sabf_shift.sdc times. The scan flops' data checks
# have no condition on the scan enable, so these paths stay live here and are cut.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
