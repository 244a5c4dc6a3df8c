source flow/common.tcl
load_stage synth
read_constraints $flow_sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NETLIST CLEAN-UP
# ABC's buffers are removed, and the placement stage buffers by wire length instead.
remove_buffers

# SCAN CELLS
# scan_replace crashes on IHP once the power grid exists, so it runs here.
scan_replace
set scan_enable [$block findNet scan_en]
set scan_cells 0
set clock_gates 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        incr scan_cells
    } elseif {[string match sg13g2_slgcp* $master]} {
        incr clock_gates
    } else {
        continue
    }
    set enable_pin [$inst findITerm SCE]
    $enable_pin disconnect
    $enable_pin connect $scan_enable
}
set tie_lib [get_name [get_property [lindex [get_lib_cells sg13g2_tielo] 0] library]]
repair_tie_fanout -separation 0 $tie_lib/sg13g2_tielo/L_LO
repair_tie_fanout -separation 0 $tie_lib/sg13g2_tiehi/L_HI
check_constraints $build_dir/reports/floorplan_constraints.rpt

# REGISTERS BEHIND CLOCK GATES
set flops 0
set gated_flops 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_*df* [[$inst getMaster] getName]]} {
        continue
    }
    incr flops
    foreach driver [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$driver isOutputSignal] && [string match sg13g2_slgcp* [[[$driver getInst] getMaster] getName]]} {
            incr gated_flops
        }
    }
}

# OUTLINE
# The L is fixed at RTL freeze. The floorplan document derives it from the frozen netlist's area.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set notch_width [expr {$die_width * $notch_width_share}]
set notch_height [expr {$die_height * $notch_height_share}]
set notch_x [expr {$die_width - $notch_width}]
set core_area [expr {($die_width - 2 * $core_margin_x) * ($die_height - 2 * $core_margin_y) - $notch_width * $notch_height}]

set x_west $core_margin_x
set x_east [expr {$die_width - $core_margin_x}]
set x_notch [expr {$notch_x - $core_margin_x}]
set y_south $core_margin_y
set y_north [expr {$die_height - $core_margin_y}]
set y_notch [expr {$notch_height + $core_margin_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $notch_x 0 $notch_x $notch_height $die_width $notch_height $die_width $die_height 0 $die_height] \
    -core_area [list $x_west $y_south $x_notch $y_south $x_notch $y_notch $x_east $y_notch $x_east $y_north $x_west $y_north]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# MACROS
set macro_boxes {}
foreach {name pattern orientation anchors} $macro_plan {
    set matches {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend matches $inst
        }
    }
    if {[llength $matches] != 1} {
        utl::error FLW 3 "$name: [llength $matches] macros match $pattern"
    }
    if {$orientation ni $macro_orientations} {
        utl::error FLW 8 "$name: orientation $orientation is not one of $macro_orientations"
    }
    set inst [lindex $matches 0]
    set macro_width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    set macro_height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    lassign $anchors vertical horizontal
    switch $vertical {
        north      { set y [expr {$y_north - $macro_height}] }
        notch_line { set y $y_notch }
        south      { set y $y_south }
    }
    switch $horizontal {
        west  { set x $x_west }
        east  { set x [expr {$x_east - $macro_width}] }
        notch { set x [expr {$x_notch - $macro_width}] }
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    dict set macro_boxes $name [list $x $y [expr {$x + $macro_width}] [expr {$y + $macro_height}]]
}

# KEEP-OUTS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Pins of 1 um length go on tracks inside the outline, spread evenly along their edge: line stream
# between the north macros, register port, clocks, resets and scan across the street's height on
# the west edge, and ADC inputs on the notch's west-facing edge above the echo buffer.
proc ports_matching {patterns {order -increasing}} {
    set names {}
    foreach pattern $patterns {
        set group {}
        foreach port [get_ports $pattern] {
            lappend group [get_name $port]
        }
        lappend names {*}[lsort -dictionary $order $group]
    }
    return $names
}
proc place_edge_pins {names layer edge inward first last} {
    set count [llength $names]
    set step [expr {($last - $first) / $count}]
    set index 0
    foreach name $names {
        set along [expr {$first + ($index + 0.5) * $step}]
        if {$edge eq "horizontal"} {
            set along [expr {round($along / $::track_pitch_x) * $::track_pitch_x}]
            place_pin -pin_name $name -layer $layer -location [list $along $inward] -pin_size {0.24 1.0}
        } else {
            set along [expr {round($along / $::track_pitch_y) * $::track_pitch_y}]
            place_pin -pin_name $name -layer $layer -location [list $inward $along] -pin_size {1.0 0.24}
        }
        incr index
    }
}
set street_bottom [expr {[lindex [dict get $macro_boxes pair_table] 3] + $macro_halo}]
set north_west [dict get $macro_boxes line_memory_1]
set north_east [dict get $macro_boxes line_memory_0]
set street_top [expr {[lindex $north_west 1] - $macro_halo}]
place_edge_pins [ports_matching $west_pins] $pin_layer_west vertical 0.5 $street_bottom $street_top
set output_stage_west [expr {[lindex $north_west 2] + $macro_halo}]
set output_stage_east [expr {[lindex $north_east 0] - $macro_halo}]
place_edge_pins [ports_matching $north_pins -decreasing] $pin_layer_north horizontal [expr {$die_height - 0.5}] \
    $output_stage_west $output_stage_east
set adc_bottom [expr {[lindex [dict get $macro_boxes echo_buffer] 3] + $macro_halo}]
place_edge_pins [ports_matching $notch_pins] $pin_layer_notch vertical [expr {$notch_x - 0.5}] \
    $adc_bottom [expr {$notch_height - $macro_halo}]

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    utl::error FLW 4 "ports without a side: $unplaced"
}

# MACRO LEGALITY
set names [dict keys $macro_boxes]
foreach name $names {
    lassign [dict get $macro_boxes $name] x1 y1 x2 y2
    if {$x1 < $x_west || $x2 > $x_east || $y1 < $y_south || $y2 > $y_north
        || ($x2 > $x_notch && $y1 < $y_notch)} {
        utl::error FLW 5 "$name lies outside the L core"
    }
    foreach other [lrange $names [expr {[lsearch $names $name] + 1}] end] {
        lassign [dict get $macro_boxes $other] u1 v1 u2 v2
        if {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2} {
            utl::error FLW 6 "$name overlaps $other"
        }
    }
}

# REPORT
set report [open $build_dir/reports/floorplan.txt w]
foreach {label value} [list \
    die_width_um [format %.2f $die_width] die_height_um [format %.2f $die_height] \
    notch_width_um [format %.2f $notch_width] notch_height_um [format %.2f $notch_height] \
    core_l_area_um2 [format %.0f $core_area] cell_area_um2 [format %.0f $cell_area] \
    macro_area_um2 [format %.0f $macro_area] \
    utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] \
    flops $flops gated_flops $gated_flops gated_pct [format %.1f [expr {100.0 * $gated_flops / $flops}]] \
    scan_cells $scan_cells clock_gates $clock_gates] {
    puts $report "$label $value"
    puts "$label $value"
}
close $report
if {100.0 * ($cell_area + $macro_area) / $core_area > 100.0 * $core_utilization + 0.5} {
    utl::error FLW 9 "cells and macros fill more of the fixed L core than the flow is set for ($core_utilization)"
}

save_stage floorplan
