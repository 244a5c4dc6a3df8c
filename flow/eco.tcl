source flow/common.tcl
load_stage route
set ::clock_tree_built 1
read_constraints $flow_sdc
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $grt_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# PARASITICS FROM THE ROUTED LAYOUT
# Estimates missed the long nets' detours, so the repairs here time the extracted wires at sign-off's
# corners. A net that a repair creates has no extracted wire until the next extraction.
read_corner_spefs $build_dir/eco/route
proc timing_summary {report} {
    tee -quiet -file $report {report_wns -max}
    tee -quiet -append -file $report {report_tns -max}
    tee -quiet -append -file $report {report_worst_slack -min}
    tee -quiet -append -file $report {report_tns -min}
    tee -quiet -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    tee -quiet -append -file $report {report_checks -path_delay max -corner slow -group_path_count 20 -format end}
    tee -quiet -append -file $report {report_checks -path_delay min -corner fast -group_path_count 20 -format end}
}
timing_summary $build_dir/reports/eco_before.rpt

# STATE BEFORE THE REPAIRS
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
proc net_pins {net} {
    set pins {}
    foreach pin [$net getITerms] {
        lappend pins [[$pin getInst] getName]/[[$pin getMTerm] getName]
    }
    return [lsort $pins]
}
set net_state [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set net_state [$net getName] [net_pins $net]
    }
}

# REPAIRS
# The route stage's antenna diodes count as loads in the timer, though sign-off leaves them out of
# fanout, and the fanout repair of eco-9a put unloaded-looking sg13g2_buf_1 drivers on them, which
# routed to 2.8 ns of slew. They are removed here and placed again after the repairs.
remove_fillers
set diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $antenna_cell} {
        odb::dbInst_destroy $inst
        incr diodes
    }
}
puts "eco: $diodes antenna diodes removed"
global_route -start_incremental
# A buffer that repair_design inserts here drives a net that has no extracted parasitics until it is
# routed again, so the timer sees only its pin loads. In run 10 a sg13g2_buf_1 so put on the pair
# table's A_DOUT[47] drove 46 fF once routed, 0.31 ns at slow, and missed setup by 0.003 ns. The
# design repair therefore leaves out the weakest buffers, and the timing repairs may use them.
set_dont_use $eco_design_dont_use
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
unset_dont_use $eco_design_dont_use
repair_timing -setup -repair_tns 100 -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent

# LEGALIZATION
# Cells that the repairs left as they were are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set moved {}
foreach inst [$block getInsts] {
    if {![dict exists $masters [$inst getName]] || [dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
        dict set moved [$inst getName] 1
    }
}

# TOUCHED NETS
# A net whose pins changed, or that reaches a new or resized cell, loses its wires and is routed again.
set touched 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set pins [net_pins $net]
    set changed [expr {![dict exists $net_state $name] || [dict get $net_state $name] ne $pins}]
    if {!$changed} {
        foreach pin $pins {
            if {[dict exists $moved [string range $pin 0 [expr {[string last / $pin] - 1}]]]} {
                set changed 1
                break
            }
        }
    }
    if {$changed && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
    }
}
puts "eco: [dict size $moved] new or resized cells, $touched nets routed again"
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_overflow.rpt

# ANTENNAS
# Diodes go in on the global routes while the rows have room, as in the route stage. In this
# session repair_antennas once stopped with a Tcl error after it had inserted its diodes, so an
# error is printed and the stage goes on to the checks of the routed result.
proc antenna_repair {} {
    if {[catch {repair_antennas -ratio_margin $::antenna_ratio_margin} message]} {
        puts "repair_antennas stopped: $message\n$::errorInfo"
    }
    global_connect
}
antenna_repair

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
set route_arguments [list -output_drc $build_dir/reports/eco_drc.rpt -or_seed $route_seed \
    -droute_end_iter $route_iterations -verbose 1]

# DETAILED ROUTE OF EVERY NET
# Every signal net is routed again in detail along its global route, which the database keeps, so
# that the wires follow the routes that the repairs were timed against. A detailed route of only
# the touched nets, with every other wire in place, stopped on pins without an access point
# (DRT-1231) on untouched nets, and retries that freed those nets diverged. A new global route of
# every net instead changed the long nets' detours and lost the repairs (-1.46 ns).
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
detailed_route {*}$route_arguments

set round 0
while {[check_antennas -report_file $build_dir/reports/eco_antennas.rpt] && $round < $antenna_rounds} {
    remove_fillers
    antenna_repair
    filler_placement $fill_cells
    global_connect
    detailed_route {*}$route_arguments
    incr round
}

# CHECKS
if {![design_is_routed]} {
    utl::error FLW 10 "unrouted nets remain after the repairs"
}
check_supplies
report_design_area

save_stage eco
