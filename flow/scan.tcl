source flow/common.tcl
load_stage place
read_constraints $flow_sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK DOMAINS
# A register's clock is traced back through buffers, inverters and clock gates to its port.
proc clock_port {pin} {
    set net [$pin getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set input [[$driver getInst] findITerm CLK]
        if {$input eq "NULL"} {
            set input [[$driver getInst] findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return open
}

set domains [dict create]
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        dict lappend domains [clock_port [$inst findITerm CLK]] $inst
    }
}
foreach clock [dict keys $domains] {
    if {$clock ni $scan_chain_clocks} {
        utl::error FLW 20 "[llength [dict get $domains $clock]] scan registers clocked from $clock, which has no chain"
    }
}

# CHAIN MEMBERS
# Each clock's registers are split into equal vertical strips from west to east, one for each of
# its chains, and every chain runs through its strip in bands from south to north, alternating
# direction from band to band.
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}]]
}
proc serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [center $inst] x y
        set row [expr {int($y / $band)}]
        if {$row % 2} {
            set x [expr {-$x}]
        }
        lappend keyed [list $row $x $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

set band [expr {2 * $scan_band_height * $dbu}]  ;# centers are kept doubled
set chains [dict create]
foreach clock [lsort -unique $scan_chain_clocks] {
    set indices [lsearch -all $scan_chain_clocks $clock]
    set members {}
    foreach inst [dict get $domains $clock] {
        lappend members [list [lindex [center $inst] 0] $inst]
    }
    set members [lsort -real -index 0 $members]
    set count [llength $members]
    set strips [llength $indices]
    for {set strip 0} {$strip < $strips} {incr strip} {
        set first [expr {$strip * $count / $strips}]
        set last [expr {($strip + 1) * $count / $strips - 1}]
        set insts {}
        foreach entry [lrange $members $first $last] {
            lappend insts [lindex $entry 1]
        }
        dict set chains [lindex $indices $strip] [serpentine $insts $band]
    }
}

# RESET SYNCHRONIZERS
# A synchronizer's first stage is moved to sit just ahead of its second stage, so that its output
# still reaches nothing but the second stage and no chain can end on it.
foreach synchronizer $reset_synchronizers {
    set stages {}
    foreach stage {stage_1 stage_2} {
        set matches {}
        dict for {index chain} $chains {
            foreach inst $chain {
                if {[string match $synchronizer.$stage* [$inst getName]]} {
                    lappend matches [list $index $inst]
                }
            }
        }
        if {[llength $matches] != 1} {
            utl::error FLW 21 "$synchronizer.$stage: [llength $matches] scan registers match"
        }
        lappend stages {*}$matches
    }
    lassign $stages first_stage second_stage
    lassign $first_stage first_index first_inst
    lassign $second_stage second_index second_inst
    if {$first_index != $second_index} {
        utl::error FLW 22 "$synchronizer: its stages fall in chains $first_index and $second_index"
    }
    set chain [dict get $chains $first_index]
    set chain [lreplace $chain [lsearch -exact $chain $first_inst] [lsearch -exact $chain $first_inst]]
    set chain [linsert $chain [lsearch -exact $chain $second_inst] $first_inst]
    dict set chains $first_index $chain
}
dict for {index chain} $chains {
    foreach synchronizer $reset_synchronizers {
        if {[string match $synchronizer.stage_1* [[lindex $chain end] getName]]} {
            utl::error FLW 23 "chain $index ends on [[lindex $chain end] getName]"
        }
    }
}

# STITCHING
# Each chain starts at a buffer beside scan_in and ends at a buffer beside scan_out, which takes
# the place of the tie cell that held the port low until now.
set port_buffer [[ord::get_db] findMaster $scan_port_buffer]
proc port_location {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc output_net {inst name} {
    set pin [$inst findITerm Q]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $pin connect $net
    }
    return $net
}
proc place_beside {inst bterm} {
    lassign [port_location $bterm] x y
    set x [expr {max($x, round($::core_margin_x * $::dbu))}]
    $inst setLocation $x [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

set report [open $build_dir/reports/scan_chains.rpt w]
puts $report [format "%-6s %-8s %7s %10s  %-50s %s" chain clock length wire_um first last]
dict for {index chain} [lsort -stride 2 -integer -index 0 $chains] {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]

    set input_buffer [odb::dbInst_create $block $port_buffer scan_in_buffer_$index]
    set chain_net [odb::dbNet_create $block scan_chain_${index}_in]
    [$input_buffer findITerm A] connect [$scan_in getNet]
    [$input_buffer findITerm X] connect $chain_net
    place_beside $input_buffer $scan_in

    set wire 0
    set previous [port_location $scan_in]
    foreach inst $chain {
        [$inst findITerm SCD] connect $chain_net
        set chain_net [output_net $inst [$inst getName]_q]
        set here [center $inst]
        set wire [expr {$wire + abs([lindex $here 0] / 2 - [lindex $previous 0]) \
            + abs([lindex $here 1] / 2 - [lindex $previous 1])}]
        set previous [list [expr {[lindex $here 0] / 2}] [expr {[lindex $here 1] / 2}]]
    }

    set out_net [$scan_out getNet]
    foreach pin [$out_net getITerms] {
        if {[string match sg13g2_tie* [[[$pin getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$pin getInst]
        }
    }
    set output_buffer [odb::dbInst_create $block $port_buffer scan_out_buffer_$index]
    [$output_buffer findITerm A] connect $chain_net
    [$output_buffer findITerm X] connect $out_net
    place_beside $output_buffer $scan_out
    set here [port_location $scan_out]
    set wire [expr {$wire + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]

    set clock [lindex $scan_chain_clocks $index]
    puts $report [format "%-6d %-8s %7d %10.0f  %-50s %s" $index $clock [llength $chain] [expr {$wire / $dbu}] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    puts "chain $index on $clock: [llength $chain] registers, [format %.0f [expr {$wire / $dbu}]] um"
}
close $report

# REPAIR AND LEGALITY
# Every Q pin now has one more load, so fanout and slew are repaired once more.
estimate_parasitics -placement
repair_design
detailed_placement
global_connect
check_placement -verbose
check_supplies
check_constraints $build_dir/reports/scan_constraints.rpt

set open_scan 0
foreach inst [$block getInsts] {
    set pin [$inst findITerm SCD]
    if {$pin ne "NULL" && [$pin getNet] eq "NULL"} {
        incr open_scan
    }
}
if {$open_scan} {
    utl::error FLW 24 "$open_scan scan data pins left open"
}

save_stage scan
