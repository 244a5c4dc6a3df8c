source flow/settings.tcl

# The views model the functional timing, so the clear and set arcs that a build's settings enable
# stay out. The changes that a reset causes through them are timed inside the block by
# scripts/reset_arcs.tcl.
set sta_preset_clear_arcs_enabled 0
if {[info exists ::env(NUM_CORES)]} {
    set_thread_count $::env(NUM_CORES)
} else {
    set_thread_count 4
}
set side $::env(READBACK)
set corner $::env(CORNER)
set views_dir $::env(VIEWS_DIR)
set readback_dir $::env(READBACK_DIR)
file mkdir $readback_dir
set reference_file $readback_dir/block_$corner.tcl

# Port slacks and insertion delays of the views may differ from the block's by this much (ns).
set tolerance 0.005

# PORT CONSTRAINTS
# The views' sabf_func.sdc counts every budget from a register clock pin inside the block, which a
# top with the Liberty view cannot name. Both sessions read the commented functional constraints
# before the tree counts as built, so that every budget counts from its clock port, and both leave
# out the drivers and derates, as the timing views do.
proc read_port_constraints {} {
    rename ::set_driving_cell {}
    proc ::set_driving_cell {args} {}
    set ::clock_tree_built 0
    tee -variable sdc_log [list read_sdc [dict get $::mode_sdc func]]
    if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $sdc_log]} {
        utl::error FLW 70 "functional constraints that match nothing or cannot be applied"
    }
    set_propagated_clock [all_clocks]
    unset_timing_derate
}

# {port {setup hold bounded}}: the worst slack through each data port in ns, empty where no path
# is timed, and whether its worst setup path is a set_max_delay.
proc port_slacks {} {
    set slacks {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in {clk cfg_clk}} {
            continue
        }
        set key [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        set values {}
        set bounded 0
        foreach delay {max min} {
            set ends [find_timing_paths $key $port -path_delay $delay -group_path_count 1]
            if {![llength $ends]} {
                lappend values ""
                continue
            }
            set end [lindex $ends 0]
            lappend values [format %.4f [sta::time_sta_ui [$end slack]]]
            if {$delay eq "max"} {
                set bounded [$end is_path_delay]
            }
        }
        dict set slacks $name [list {*}$values $bounded]
    }
    return $slacks
}

# {clock {min max}}: the earliest and latest insertion delay of the rising edge.
proc insertion_delays {args} {
    set delays {}
    foreach clock {clk cfg_clk} {
        tee -quiet -variable text [list report_clock_latency -clocks $clock -digits 4 {*}$args]
        if {![regexp {\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\n} $text -> early late]} {
            utl::error FLW 71 "no insertion delay of $clock:\n$text"
        }
        dict set delays $clock [list $early $late]
    }
    return $delays
}

proc rectangles {set} {
    return [lsort [lmap rect [odb::getRectangles $set] {list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]}]]
}

# Port names with the bits of each bus gathered, as in scan_in[0,1].
proc port_list {names} {
    set bits {}
    foreach name $names {
        if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus index]} {
            dict lappend bits $bus $index
        } else {
            dict set bits $name {}
        }
    }
    set gathered {}
    dict for {bus indices} $bits {
        lappend gathered [expr {[llength $indices] ? "$bus\[[join [lsort -integer $indices] ,]\]" : $bus}]
    }
    return [join $gathered ", "]
}

proc finish {} {
    set file [open $::report_file w]
    puts $file [join $::report \n]
    puts $file "differences: [llength $::faults]"
    puts $file [join $::faults \n]
    close $file
    puts [join $::report \n]
    if {[llength $::faults]} {
        puts [join [lrange $::faults 0 19] \n]
        utl::error FLW 75 "[llength $::faults] differences between the views and the block at $::corner, listed in $::report_file"
    }
}

switch $side {
    block {
        # BLOCK AS BUILT
        set role [lindex [split $corner _] 0]
        if {![dict exists $corner_libs $role]} {
            utl::error FLW 72 "the flow has no libraries for corner $corner"
        }
        foreach lib [dict get $corner_libs $role] {
            read_liberty $lib
        }
        read_db $::env(VIEWS_DB)
        tee -variable spef_log [list read_spef [string map [list % $corner] $::env(VIEWS_SPEF)]]
        if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $spef_log]} {
            utl::error FLW 73 "the parasitics do not fit the database"
        }
        set block [ord::get_db_block]
        set die [$block getDieArea]

        # OUTLINE
        # The die polygon is cut into rectangles at every x of its corners. Their union, in the
        # rectangles that odb gives for it, is what the LEF's OVERLAP shape must give.
        set corners [[$block getDieAreaPolygon] getPoints]
        set points {}
        for {set index 0} {$index < [$corners size]} {incr index} {
            set point [$corners get $index]
            lappend points [list [$point x] [$point y]]
        }
        set edges {}
        foreach start $points end [list {*}[lrange $points 1 end] [lindex $points 0]] {
            if {$start ne $end} {
                lappend edges [list {*}$start {*}$end]
            }
        }
        set xs [lsort -integer -unique [lmap point $points {lindex $point 0}]]
        set pieces {}
        foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
            set middle [expr {($left + $right) / 2.0}]
            set ys {}
            foreach edge $edges {
                lassign $edge xa ya xb yb
                if {$ya == $yb && $middle > min($xa, $xb) && $middle < max($xa, $xb)} {
                    lappend ys $ya
                }
            }
            foreach {bottom top} [lsort -integer $ys] {
                lappend pieces [odb::newSetFromRect $left $bottom $right $top]
            }
        }
        set outline [odb::orSets $pieces]
        set notch [odb::subtractSet [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]] $outline]

        # PINS
        set pins {}
        foreach bterm [$block getBTerms] {
            set boxes {}
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            dict set pins [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [lsort $boxes]]
        }

        # TIMING
        read_port_constraints
        set file [open $reference_file w]
        puts $file [list set reference [dict create corner $corner database $::env(VIEWS_DB) \
            size [list [$die dx] [$die dy]] edges $edges outline [rectangles $outline] notch [rectangles $notch] \
            pins $pins slacks [port_slacks] insertion [insertion_delays]]]
        close $file
        puts "block reference for $corner in $reference_file"
    }

    top {
        if {![file exists $reference_file]} {
            utl::error FLW 74 "no block reference $reference_file"
        }
        source $reference_file
        set report_file $readback_dir/readback_$corner.rpt
        set report [list "views $views_dir against [dict get $reference database], $corner"]
        set faults {}

        # ABSTRACT
        set kit_lef_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef
        read_lef $kit_lef_dir/sg13g2_tech.lef
        read_lef $kit_lef_dir/sg13g2_stdcell.lef
        read_lef $views_dir/sabf.lef
        set master [[ord::get_db] findMaster sabf]
        if {$master eq "NULL" || ![$master isBlock]} {
            utl::error FLW 76 "$views_dir/sabf.lef has no block macro sabf"
        }
        set size [list [$master getWidth] [$master getHeight]]
        if {$size ne [dict get $reference size]} {
            lappend faults "macro size $size, block [dict get $reference size] (dbu)"
        }
        lappend report [format "size: %.2f x %.2f um, block %.2f x %.2f um" {*}[lmap value [concat $size [dict get $reference size]] {
            expr {$value / 1000.0}
        }]]

        # OUTLINE AND NOTCH
        # The OVERLAP shape must be the L, and no layer may be obstructed in the notch.
        set overlap {}
        set obstructions {}
        foreach box [$master getObstructions] {
            set rect [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[[$box getTechLayer] getType] eq "OVERLAP"} {
                lappend overlap $rect
            } else {
                dict lappend obstructions [[$box getTechLayer] getName] $rect
            }
        }
        set overlap_rects {}
        if {[llength $overlap]} {
            set overlap_rects [rectangles [odb::orSets $overlap]]
        }
        if {$overlap_rects ne [dict get $reference outline]} {
            lappend faults "OVERLAP shape {$overlap_rects} is not the block's outline {[dict get $reference outline]}"
        }
        set notch [odb::orSets [lmap rect [dict get $reference notch] {odb::newSetFromRect {*}$rect}]]
        set crossing {}
        dict for {layer rects} $obstructions {
            if {[llength [odb::getRectangles [odb::andSet $notch [odb::orSets $rects]]]]} {
                lappend crossing $layer
            }
        }
        if {[llength $crossing]} {
            lappend faults "obstructions in the notch on $crossing"
        }
        lappend report "outline: OVERLAP {$overlap_rects}, notch {[dict get $reference notch]}, obstructed layers\
            [dict keys $obstructions], in the notch: [llength $crossing]"

        # PINS
        # Every pin box must be the block's own. Each is named by the outline edge it touches.
        proc edge_of {box} {
            lassign $box layer xmin ymin xmax ymax
            lassign [dict get $::reference size] width height
            foreach edge [dict get $::reference edges] {
                lassign $edge xa ya xb yb
                if {$xa == $xb && $xa >= $xmin && $xa <= $xmax && $ymin >= min($ya, $yb) && $ymax <= max($ya, $yb)} {
                    return [expr {$xa == 0 ? "west" : $xa == $width ? "east" : "notch west"}]
                }
                if {$ya == $yb && $ya >= $ymin && $ya <= $ymax && $xmin >= min($xa, $xb) && $xmax <= max($xa, $xb)} {
                    return [expr {$ya == 0 ? "south" : $ya == $height ? "north" : "notch north"}]
                }
            }
            return inside
        }
        set pins {}
        foreach mterm [$master getMTerms] {
            set boxes {}
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            dict set pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort $boxes]]
        }
        set block_pins [dict get $reference pins]
        foreach name [lsort -unique [concat [dict keys $pins] [dict keys $block_pins]]] {
            if {![dict exists $pins $name]} {
                lappend faults "pin $name is missing from the LEF"
            } elseif {![dict exists $block_pins $name]} {
                lappend faults "pin $name of the LEF is not a port of the block"
            } elseif {[dict get $pins $name] ne [dict get $block_pins $name]} {
                lappend faults "pin $name differs: LEF {[dict get $pins $name]}, block {[dict get $block_pins $name]}"
            }
        }
        set places {}
        set bits {}
        dict for {name pin} $pins {
            regsub {\[[0-9]+\]$} $name {} bus
            set sides [lsort -unique [lmap box [lindex $pin 2] {concat [edge_of $box] [lindex $box 0]}]]
            dict set places $bus [list [string tolower [lindex $pin 0]] [join $sides ", "]]
            dict lappend bits $bus $name
        }
        lappend report "pins: [dict size $pins] in the LEF, [dict size $block_pins] on the block"
        dict for {bus place} $places {
            lappend report [format "  %-14s %-6s %3d  %s" $bus [lindex $place 0] [llength [dict get $bits $bus]] [lindex $place 1]]
        }

        # The top's ports are the LEF's, so it is not built when they differ from the block's.
        if {[llength $faults]} {
            finish
        }

        # TIMING VIEW
        read_liberty $views_dir/sabf_$corner.lib
        set library [get_name [lindex [get_libs *] 0]]
        if {$library ne "sabf_$corner"} {
            lappend faults "$views_dir/sabf_$corner.lib holds library $library"
        }
        set liberty_pins {}
        set ports [[get_lib_cells $library/sabf] liberty_port_iterator]
        while {[$ports has_next]} {
            set port [$ports next]
            if {![$port is_bus]} {
                lappend liberty_pins [get_name $port]
                continue
            }
            set members [$port member_iterator]
            while {[$members has_next]} {
                lappend liberty_pins [get_name [$members next]]
            }
            $members finish
        }
        $ports finish
        foreach name [dict keys $pins] {
            if {$name ni $liberty_pins} {
                lappend faults "pin $name of the LEF is not in $library"
            }
        }
        foreach name $liberty_pins {
            if {![dict exists $pins $name]} {
                lappend faults "pin $name of $library is not in the LEF"
            }
        }

        # TOP LEVEL
        # Every signal pin of the block is brought to a top port of the same name.
        set directions {}
        set indices {}
        dict for {name pin} $pins {
            if {[lindex $pin 1] in {POWER GROUND}} {
                continue
            }
            if {[regexp {^(.*)\[([0-9]+)\]$} $name -> name index]} {
                dict lappend indices $name $index
            }
            dict set directions $name [string tolower [lindex $pin 0]]
        }
        set declarations {}
        set connections {}
        dict for {name direction} $directions {
            set range ""
            if {[dict exists $indices $name]} {
                set range "\[[tcl::mathfunc::max {*}[dict get $indices $name]]:[tcl::mathfunc::min {*}[dict get $indices $name]]\] "
            }
            lappend declarations "  $direction $range$name;"
            lappend connections "    .$name\($name\)"
        }
        set top_file $readback_dir/sabf_top.v
        set file [open $top_file w]
        puts $file "module sabf_top ([join [dict keys $directions] {, }]);"
        puts $file [join $declarations \n]
        puts $file "  sabf u_sabf (\n[join $connections ",\n"]\n  );"
        puts $file "endmodule"
        close $file
        read_verilog $top_file
        link_design sabf_top
        read_port_constraints

        # PORTS AGAINST THE BLOCK
        set slacks [port_slacks]
        set bounded {}
        set untimed {}
        set compared 0
        set groups {}
        dict for {name values} [dict get $reference slacks] {
            lassign $values block_setup block_hold block_bounded
            if {[lindex [dict get $block_pins $name] 1] ne "SIGNAL"} {
                continue
            }
            if {$block_bounded} {
                lappend bounded $name
                continue
            }
            if {![dict exists $slacks $name]} {
                lappend faults "port $name is not at the top"
                continue
            }
            if {$values eq "{} {} 0" && [dict get $slacks $name] eq "{} {} 0"} {
                lappend untimed $name
                continue
            }
            set group "[lindex [split $name _] 0] [get_property [get_ports $name] direction]"
            foreach check {setup hold} block_value [list $block_setup $block_hold] top_value [lrange [dict get $slacks $name] 0 1] {
                if {$block_value eq "" || $top_value eq ""} {
                    lappend faults "$check at $name: block {$block_value}, top {$top_value}"
                    continue
                }
                incr compared
                set difference [expr {$top_value - $block_value}]
                if {abs($difference) > $tolerance} {
                    lappend faults "$check at $name: block $block_value, top $top_value ns"
                }
                foreach {key value} [list block $block_value top $top_value] {
                    if {![dict exists $groups $group $check $key] || $value < [dict get $groups $group $check $key]} {
                        dict set groups $group $check $key $value
                    }
                }
                if {![dict exists $groups $group $check difference] || abs($difference) > abs([dict get $groups $group $check difference])} {
                    dict set groups $group $check difference $difference
                }
            }
        }
        if {!$compared} {
            lappend faults "no port timed at $corner"
        }
        lappend report "worst slack at the ports (ns), budgets from the clock ports, without drivers or derates" \
            [format "  %-12s %-6s %9s %9s  %s" ports check block top "largest difference"]
        dict for {group checks} $groups {
            dict for {check values} $checks {
                lappend report [format "  %-12s %-6s %9.4f %9.4f %9.4f" $group $check \
                    [dict get $values block] [dict get $values top] [dict get $values difference]]
            }
        }
        lappend report "  $compared port checks compared" \
            "  not compared, only a set_max_delay in the block: [port_list $bounded]" \
            "  no timed path in the block or at the top: [port_list $untimed]"

        # CLOCK INSERTION
        set insertion [insertion_delays -include_internal_latency]
        lappend report "clock insertion (ns)" [format "  %-8s %-5s %9s %9s %9s" clock side block top difference]
        dict for {clock values} [dict get $reference insertion] {
            foreach side {min max} block_value $values top_value [dict get $insertion $clock] {
                set difference [expr {$top_value - $block_value}]
                if {abs($difference) > $tolerance} {
                    lappend faults "$clock insertion $side: block $block_value, top $top_value ns"
                }
                lappend report [format "  %-8s %-5s %9.4f %9.4f %9.4f" $clock $side $block_value $top_value $difference]
            }
        }

        finish
        puts "views read back at $corner: no difference beyond $tolerance ns"
    }

    default {
        utl::error FLW 77 "READBACK is block or top, not $side"
    }
}
