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
set view $::env(VIEW)
set output $::env(VIEW_OUTPUT)

# CORNERS
# The typical corner is not used in the flow, so settings.tcl does not list it.
dict set corner_libs typ [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach cell $sram_cells {
    dict lappend corner_libs typ $sram_dir/lib/${cell}_typ_1p20V_25C.lib
}
set corner_names {}
dict for {role libs} $corner_libs {
    regexp {sg13g2_stdcell_(\S+)\.lib$} [lindex $libs 0] -> name
    dict set corner_names $name $role
}

# VIEW_SPEF holds % in place of the corner name.
proc spef_file {corner} {
    return [string map [list % $corner] $::env(VIEW_SPEF)]
}

proc read_view_constraints {sdc} {
    set ::clock_tree_built 1
    tee -variable sdc_log [list read_sdc $sdc]
    if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $sdc_log]} {
        utl::error FLW 30 "$sdc: constraints that match nothing or cannot be applied"
    }
    set_propagated_clock [all_clocks]
}

switch $view {
    liberty {
        # LIBRARIES
        # One corner a session: with several corners loaded, write_timing_model gives the fast
        # view the slow corner's clock-to-output delays.
        set corner $::env(CORNER)
        if {![dict exists $corner_names $corner]} {
            utl::error FLW 31 "no libraries for corner $corner, only for [dict keys $corner_names]"
        }
        foreach lib [dict get $corner_libs [dict get $corner_names $corner]] {
            read_liberty $lib
        }
        read_db $::env(VIEW_DB)
        read_spef [spef_file $corner]

        # PORT DRIVERS
        # write_timing_model counts the driving cell of each input into its arcs, and that of a
        # clock port into every check and clock-to-output arc. The chip's own drivers would then
        # count twice, so the constraints' set_driving_cell lines are skipped in this session.
        set skipped_drivers 0
        rename ::set_driving_cell {}
        proc ::set_driving_cell {args} {
            incr ::skipped_drivers
        }

        # FUNCTIONAL MODEL
        read_view_constraints [dict get $::mode_sdc func]
        puts "set_driving_cell skipped $skipped_drivers times"

        # OUTPUT LOADS
        # The timer keeps each net's reduced parasitics from the first delay calculation, which
        # the constraints' port budgets trigger. write_timing_model sets the output loads aside
        # but would still time each output with its 10 fF, and its tables then add the load again
        # (46 ps at the slow corner). The loads are cleared and the parasitics read again.
        set_load 0 [all_outputs]
        read_spef [spef_file $corner]
        write_timing_model -library_name sabf_$corner -cell_name sabf $output

        # SUPPLY PINS
        # write_timing_model gives the supply ports as plain inputs. They are made pg_pins, with
        # the corner's voltage, as in the kit's SRAM views.
        set file [open $output]
        set text [read $file]
        close $file
        regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
        set voltage_maps {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set type [$bterm getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set name [$bterm getName]
            set level [expr {$type eq "POWER" ? $voltage : 0.0}]
            set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
            lappend voltage_maps "  voltage_map ($name, $level);"
            set pin_pattern [format {pin\("%s"\) \{[^\}]*\}} $name]
            set pg_pin [format "pg_pin(\"%s\") {\n      voltage_name : %s;\n      pg_type : %s;\n    }" $name $name $pg_type]
            if {![regsub $pin_pattern $text $pg_pin text]} {
                utl::error FLW 34 "no pin $name in the timing model"
            }
        }
        regsub {(\n\s*nom_voltage[^\n]*)} $text "\\1\n[join $voltage_maps \n]" text

        # AREA
        # write_timing_model gives the sum of the cells' areas. The footprint of the L is given
        # instead, as in the kit's SRAM views.
        set block [ord::get_db_block]
        set points [[$block getDieAreaPolygon] getPoints]
        set twice_area 0.0
        for {set index 0} {$index < [$points size]} {incr index} {
            set point [$points get $index]
            set next [$points get [expr {($index + 1) % [$points size]}]]
            set twice_area [expr {$twice_area + double([$point x]) * [$next y] - double([$next x]) * [$point y]}]
        }
        set area [expr {abs($twice_area) / 2.0 / [$block getDbUnitsPerMicron] ** 2}]
        if {![regsub {(\n\s*area\s*:\s*)[0-9.]+[ \t]*;?} $text [format {\1%.3f;} $area] text]} {
            utl::error FLW 35 "no area in the timing model"
        }

        set file [open $output w]
        puts -nonewline $file $text
        close $file
    }

    sdc {
        # RESOLVED CONSTRAINTS
        # The mode's constraints as the flow reads them after the tree, with both sign-off
        # corners loaded, so that each port budget names the register nearest the mean clock
        # arrival at both.
        define_corners slow fast
        foreach role {slow fast} {
            foreach lib [dict get $corner_libs $role] {
                read_liberty -corner $role $lib
            }
        }
        read_db $::env(VIEW_DB)
        dict for {corner role} $corner_names {
            if {$role in {slow fast}} {
                read_spef -corner $role [spef_file $corner]
            }
        }
        read_view_constraints [dict get $::mode_sdc $::env(MODE)]
        write_sdc -no_timestamp -digits 4 $output
    }

    lef {
        read_db $::env(VIEW_DB)
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        write_abstract_lef $output.abstract

        # OUTLINE
        # The L is cut into rectangles at every x of its corners.
        set points [[$block getDieAreaPolygon] getPoints]
        set corners {}
        for {set index 0} {$index <= [$points size]} {incr index} {
            set point [$points get [expr {$index % [$points size]}]]
            lappend corners [$point x] [$point y]
        }
        set xs [lsort -integer -unique [lmap {x y} $corners {set x}]]
        set pieces {}
        foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
            set middle [expr {($left + $right) / 2.0}]
            set ys {}
            foreach {xa ya} [lrange $corners 0 end-2] {xb yb} [lrange $corners 2 end] {
                if {$ya == $yb && $middle > min($xa, $xb) && $middle < max($xa, $xb)} {
                    lappend ys $ya
                }
            }
            foreach {bottom top} [lsort -integer -unique $ys] {
                lappend pieces [odb::newSetFromRect $left $bottom $right $top]
            }
        }
        set outline [odb::orSets $pieces]

        # OBSTRUCTIONS
        # write_abstract_lef obstructs the notch on every layer, TopMetal2 and the approach to the
        # ADC pins included, and leaves gaps over the macros on Metal4 and Metal5. Its obstructions
        # are replaced: the L is covered on every layer up to TopMetal1, except for a window of one
        # spacing round each pin, TopMetal2 is left to the chip, and the L is drawn on the OVERLAP
        # layer, which tells placers the shape of the block.
        set windows {}
        foreach bterm [$block getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    set layer [$box getTechLayer]
                    set space [$layer getSpacing]
                    dict lappend windows [$layer getName] [odb::newSetFromRect [expr {[$box xMin] - $space}] \
                        [expr {[$box yMin] - $space}] [expr {[$box xMax] + $space}] [expr {[$box yMax] + $space}]]
                }
            }
        }
        proc rectangles {set} {
            set lines {}
            foreach rect [odb::getRectangles $set] {
                set corners [lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {
                    format %.3f [expr {double($value) / $::dbu}]
                }]
                lappend lines "      RECT [join $corners] ;"
            }
            return $lines
        }
        set obstruction [list "  OBS"]
        set top_layer [lindex $grid_layers end]
        foreach layer [[ord::get_db_tech] getLayers] {
            if {[$layer getType] ne "ROUTING"} {
                continue
            }
            set cover $outline
            if {[dict exists $windows [$layer getName]]} {
                set cover [odb::subtractSet $outline [odb::orSets [dict get $windows [$layer getName]]]]
            }
            lappend obstruction "    LAYER [$layer getName] ;" {*}[rectangles $cover]
            if {[$layer getName] eq $top_layer} {
                break
            }
        }
        lappend obstruction "    LAYER OVERLAP ;" {*}[rectangles $outline] "  END"

        set file [open $output.abstract]
        set text [read $file]
        close $file
        if {![regsub {\n  OBS\n.*?\n  END\n} $text "\n[join $obstruction \n]\n" text]} {
            utl::error FLW 32 "write_abstract_lef wrote no obstruction section"
        }
        set file [open $output w]
        puts -nonewline $file $text
        close $file
        file delete $output.abstract
    }

    default {
        utl::error FLW 33 "unknown view $view"
    }
}
