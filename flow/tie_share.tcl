set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tie_outputs {sg13g2_tiehi L_HI sg13g2_tielo L_LO}
if {$tie_max_fanout < 1 || $tie_max_distance <= 0} {
    utl::error FLW 40 "tie sharing needs a fanout of at least 1 and a positive distance, not $tie_max_fanout and $tie_max_distance"
}

# TYPICAL LEAKAGE
# The session holds only the slow and fast corners, so the tie cells' leakage is read from the
# typical Liberty file.
set typical_lib $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set file [open $typical_lib]
set liberty [read $file]
close $file
if {![regexp {leakage_power_unit : "1pW"} $liberty]} {
    utl::error FLW 41 "$typical_lib gives leakage in another unit than pW"
}
set tie_leakage {}
foreach master [dict keys $tie_outputs] {
    if {![regexp "cell \\($master\\) \{\[^\}\]*cell_leakage_power : (\[0-9.eE+-\]+);" $liberty -> leakage]} {
        utl::error FLW 41 "no cell_leakage_power for $master in $typical_lib"
    }
    dict set tie_leakage $master $leakage
}
unset liberty

# Leakage in pW, lengths in database units
proc tie_inventory {block tie_outputs tie_leakage} {
    set summary [dict create cells 0 loads 0 area 0.0 leakage 0.0 fanout 0 distance 0 wire 0 nets {}]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $tie_outputs $master]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict incr summary cells
        dict set summary area [expr {[dict get $summary area] + [$box getDX] * [$box getDY]}]
        dict set summary leakage [expr {[dict get $summary leakage] + [dict get $tie_leakage $master]}]
        set net [[$inst findITerm [dict get $tie_outputs $master]] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set fanout [expr {[$net getITermCount] - 1 + [$net getBTermCount]}]
        dict incr summary loads $fanout
        dict set summary fanout [expr {max([dict get $summary fanout], $fanout)}]
        dict lappend summary nets [list [$net getName] $fanout]
        set net_box [$net getTermBBox]
        dict incr summary wire [expr {[$net_box dx] + [$net_box dy]}]
        foreach pin [$net getITerms] {
            if {[$pin getInst] ne $inst} {
                lassign [$pin getAvgXY] - pin_x pin_y
                dict set summary distance [expr {max([dict get $summary distance], abs($pin_x - $x) + abs($pin_y - $y))}]
            }
        }
    }
    return $summary
}

# A tie cell goes to the median of its loads. Where that falls on a macro, its halo or a fenced
# region (the read-register bands), the cell is moved straight out to the nearest clear point in
# the core, because the legalizer would otherwise push it well beyond the set distance.
proc tie_target {loads keep_outs core} {
    set count [llength $loads]
    set median_x [lindex [lsort -integer [lmap load $loads {lindex $load 0}]] [expr {$count / 2}]]
    set median_y [lindex [lsort -integer [lmap load $loads {lindex $load 1}]] [expr {$count / 2}]]
    lassign $core core_x1 core_y1 core_x2 core_y2
    set best [list $median_x $median_y]
    set best_move inf
    foreach direction {west east south north} {
        set x $median_x
        set y $median_y
        set moved 1
        while {$moved} {
            set moved 0
            foreach box $keep_outs {
                lassign $box x1 y1 x2 y2
                if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
                    set moved 1
                    switch $direction {
                        west { set x $x1 }
                        east { set x $x2 }
                        south { set y $y1 }
                        north { set y $y2 }
                    }
                }
            }
        }
        set move [expr {abs($x - $median_x) + abs($y - $median_y)}]
        if {$x >= $core_x1 && $x <= $core_x2 && $y >= $core_y1 && $y <= $core_y2 && $move < $best_move} {
            set best [list $x $y]
            set best_move $move
        }
    }
    return $best
}

proc tie_reach {loads x y} {
    set reach 0
    foreach load $loads {
        set reach [expr {max($reach, abs([lindex $load 0] - $x) + abs([lindex $load 1] - $y))}]
    }
    return $reach
}

# Seeds are taken from west to east. Each free seed takes its nearest free neighbours up to the
# fanout limit, and the farthest are dropped until all lie within reach of the tie cell. Two loads
# of a group are at most twice the reach apart, so two bins each way are searched.
proc tie_groups {loads limit reach keep_outs core} {
    set count [llength $loads]
    set bins [dict create]
    set seeds {}
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $loads $index] x y
        dict lappend bins [list [expr {$x / $reach}] [expr {$y / $reach}]] $index
        lappend seeds [list $index $x $y]
    }
    set seeds [lsort -integer -index 1 [lsort -integer -index 2 $seeds]]
    set assigned [lrepeat $count 0]
    set groups {}
    foreach seed $seeds {
        lassign $seed first seed_x seed_y
        if {[lindex $assigned $first]} {
            continue
        }
        set bin_x [expr {$seed_x / $reach}]
        set bin_y [expr {$seed_y / $reach}]
        set nearby {}
        for {set step_x -2} {$step_x <= 2} {incr step_x} {
            for {set step_y -2} {$step_y <= 2} {incr step_y} {
                set bin [list [expr {$bin_x + $step_x}] [expr {$bin_y + $step_y}]]
                if {![dict exists $bins $bin]} {
                    continue
                }
                foreach index [dict get $bins $bin] {
                    if {$index != $first && ![lindex $assigned $index]} {
                        lassign [lindex $loads $index] x y
                        lappend nearby [list $index [expr {abs($x - $seed_x) + abs($y - $seed_y)}]]
                    }
                }
            }
        }
        set members [list $first {*}[lmap entry [lrange [lsort -integer -index 1 $nearby] 0 [expr {$limit - 2}]] {lindex $entry 0}]]
        while 1 {
            set group [lmap index $members {lindex $loads $index}]
            set target [tie_target $group $keep_outs $core]
            if {[llength $members] == 1 || [tie_reach $group {*}$target] <= $reach} {
                break
            }
            set members [lrange $members 0 end-1]
        }
        foreach index $members {
            lset assigned $index 1
        }
        lappend groups [list $target $group]
    }
    return $groups
}

# BEFORE
set before [tie_inventory $block $tie_outputs $tie_leakage]
puts "tie cells before: [dict get $before cells], loads [dict get $before loads],\
    area [format %.1f [expr {[dict get $before area] / $dbu / $dbu}]] um2"

# LOADS
# Every load of a plain tie net joins the pool of its master. Macro pins get a pool of their own
# for each macro, so that no net mixes SRAM pins with register pins or runs between two macros.
# A tie net is left as it is if it reaches a port (scan outputs, which the scan stage takes over),
# has a second driver, or its cell or net is fixed or dont_touch.
set pools [dict create]
set left_alone 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $tie_outputs $master]} {
        continue
    }
    set output [$inst findITerm [dict get $tie_outputs $master]]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getBTermCount] || [$net isDoNotTouch] || [$inst isDoNotTouch] || [$inst isFixed]} {
        incr left_alone
        continue
    }
    set loads {}
    foreach pin [$net getITerms] {
        if {[$pin getInst] eq $inst} {
            continue
        }
        if {[$pin getIoType] ne "INPUT"} {
            set loads {}
            break
        }
        set load_inst [$pin getInst]
        set pool $master
        if {[[$load_inst getMaster] isBlock]} {
            set pool [list $master [$load_inst getName]]
        }
        lassign [$pin getAvgXY] - x y
        lappend loads [list $pool $x $y $pin]
    }
    if {![llength $loads]} {
        incr left_alone
        continue
    }
    foreach load $loads {
        lassign $load pool x y pin
        dict lappend pools $pool [list $x $y $pin $inst]
    }
}

# GROUPS
# Keep-outs are grown by half a row, so that a tie cell placed at a target clears them.
set margin [expr {round($row_height / 2 * $dbu)}]
set halo [expr {round($macro_halo * $dbu) + $margin}]
set keep_outs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend keep_outs [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}
set core_box [$block getCoreArea]
set core [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]]
set reach [expr {round($tie_max_distance * $dbu)}]
set group_sizes [dict create]
set claimed [dict create]
set added 0
dict for {pool loads} $pools {
    set master [lindex $pool 0]
    set output_name [dict get $tie_outputs $master]
    foreach group [tie_groups $loads $tie_max_fanout $reach $keep_outs $core] {
        lassign $group target members
        lassign $target x y
        dict incr group_sizes [llength $members]

        set tie NULL
        set best_distance inf
        foreach member $members {
            set candidate [lindex $member 3]
            if {[dict exists $claimed $candidate]} {
                continue
            }
            set box [$candidate getBBox]
            set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
            if {$distance < $best_distance} {
                set tie $candidate
                set best_distance $distance
            }
        }
        # A new cell is made only where a former tie net held loads of several groups.
        if {$tie eq "NULL"} {
            incr added
            set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] tie_share_$added]
            [$tie findITerm $output_name] connect [odb::dbNet_create $block tie_share_$added]
        }
        dict set claimed $tie 1
        set net [[$tie findITerm $output_name] getNet]
        foreach member $members {
            set pin [lindex $member 2]
            if {[$pin getNet] ne $net} {
                $pin disconnect
                $pin connect $net
            }
        }
        set master_object [$tie getMaster]
        $tie setLocation [expr {$x - [$master_object getWidth] / 2}] [expr {$y - [$master_object getHeight] / 2}]
        $tie setPlacementStatus PLACED
    }
}

# SPARE TIE CELLS
set removed 0
dict for {pool loads} $pools {
    foreach load $loads {
        set inst [lindex $load 3]
        if {[dict exists $claimed $inst]} {
            continue
        }
        dict set claimed $inst 1
        set net [[$inst findITerm [dict get $tie_outputs [[$inst getMaster] getName]]] getNet]
        if {[$net getITermCount] != 1} {
            utl::error FLW 42 "[$inst getName] still drives [expr {[$net getITermCount] - 1}] pins after sharing"
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
    }
}

# CHECKS
set open_loads {}
dict for {pool loads} $pools {
    set master [lindex $pool 0]
    foreach load $loads {
        set pin [lindex $load 2]
        set net [$pin getNet]
        set drivers {}
        if {$net ne "NULL"} {
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    lappend drivers [[$other getInst] getMaster]
                }
            }
        }
        if {[llength $drivers] != 1 || [[lindex $drivers 0] getName] ne $master} {
            lappend open_loads [[$pin getInst] getName]/[[$pin getMTerm] getName]
        }
    }
}
if {[llength $open_loads]} {
    utl::error FLW 43 "[llength $open_loads] tie loads left without their tie cell: [lrange $open_loads 0 9]"
}
set after [tie_inventory $block $tie_outputs $tie_leakage]
set crowded {}
foreach entry [dict get $after nets] {
    if {[lindex $entry 1] > $tie_max_fanout} {
        lappend crowded $entry
    }
}
if {[llength $crowded]} {
    utl::error FLW 44 "[llength $crowded] tie nets drive more than $tie_max_fanout loads: [lrange $crowded 0 9]"
}

# REPORT
# Distances are measured before legalization, which moves the tie cells again.
set sizes {}
foreach size [lsort -integer -decreasing [dict keys $group_sizes]] {
    lappend sizes $size:[dict get $group_sizes $size]
}
set report [open $build_dir/reports/tie_share.txt w]
foreach {label value} [list \
    max_fanout_setting $tie_max_fanout max_distance_setting_um $tie_max_distance \
    tie_cells_before [dict get $before cells] tie_cells_after [dict get $after cells] \
    tie_loads_before [dict get $before loads] tie_loads_after [dict get $after loads] \
    tie_area_before_um2 [format %.1f [expr {[dict get $before area] / $dbu / $dbu}]] \
    tie_area_after_um2 [format %.1f [expr {[dict get $after area] / $dbu / $dbu}]] \
    tie_leakage_typ_before_nw [format %.2f [expr {[dict get $before leakage] / 1000.0}]] \
    tie_leakage_typ_after_nw [format %.2f [expr {[dict get $after leakage] / 1000.0}]] \
    max_fanout_before [dict get $before fanout] max_fanout_after [dict get $after fanout] \
    max_load_distance_before_um [format %.1f [expr {double([dict get $before distance]) / $dbu}]] \
    max_load_distance_after_um [format %.1f [expr {double([dict get $after distance]) / $dbu}]] \
    tie_net_hpwl_before_um [format %.0f [expr {double([dict get $before wire]) / $dbu}]] \
    tie_net_hpwl_after_um [format %.0f [expr {double([dict get $after wire]) / $dbu}]] \
    tie_cells_left_alone $left_alone tie_cells_removed $removed tie_cells_added $added \
    groups_by_size $sizes] {
    puts $report "$label $value"
    puts "$label $value"
}
close $report
