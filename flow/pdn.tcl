source flow/common.tcl
load_stage floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The block's supply pins are the TopMetal1 straps. TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width_top -pitch $strap_pitch_top \
    -offset $strap_offset_top
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# MACRO GRID
# The SRAMs' supply pins run upright on Metal4, so horizontal Metal5 straps cross them and
# reach up to the TopMetal1 straps.
define_pdn_grid -name macros -macro -cells $sram_cells -grid_over_boundary
add_pdn_stripe -grid macros -layer Metal5 -width $strap_width_macro -pitch $strap_pitch_macro \
    -offset [expr {$strap_pitch_macro / 4}]
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen

# SUPPLY CHECKS
check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $build_dir/reports/pdn_$net.rpt
}

save_stage pdn
