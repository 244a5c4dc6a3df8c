source flow/settings.tcl
set_thread_count 2                    ;# beside the flow runs that share the machine

# CORNER
# One corner a session, with only its libraries, as sign-off times them. With both corners loaded,
# the output ports' slacks at the fast corner moved by up to 15 ps, though the registers' and
# macros' agreed. The slow corner starts the report, and the fast corner adds its section, checks
# that the slow one is there for the same database and prints the summary.
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
set corner $::env(RESET_ARCS_CORNER)
if {![dict exists $corner_names $corner]} {
    utl::error FLW 120 "RESET_ARCS_CORNER is $corner, not one of [dict keys $corner_names]"
}
define_corners $corner
foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
}

# DATABASE AND PARASITICS
# The parasitics go in ahead of the constraints, so that the port budgets count from the clock
# arrival with wires. Estimates serve only when they are asked for, and never beside a SPEF.
set database $::env(RESET_ARCS_DB)
read_db $database
set estimate [expr {[info exists ::env(RESET_ARCS_ESTIMATE)] && $::env(RESET_ARCS_ESTIMATE) eq "1"}]
set spef_pattern ""
if {[info exists ::env(RESET_ARCS_SPEF)]} {
    set spef_pattern $::env(RESET_ARCS_SPEF)
}
if {$estimate && $spef_pattern ne ""} {
    utl::error FLW 121 "RESET_ARCS_ESTIMATE=1 and RESET_ARCS_SPEF are both set"
} elseif {$estimate} {
    source $::platform_dir/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement with the platform's nominal RC"
} elseif {$spef_pattern ne ""} {
    set parasitics [string map [list % [dict get $corner_names $corner]] $spef_pattern]
    tee -variable spef_log [list read_spef -corner $corner $parasitics]
    if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $spef_log]} {
        utl::error FLW 122 "$parasitics does not match $database"
    }
} else {
    utl::error FLW 123 "neither RESET_ARCS_SPEF nor RESET_ARCS_ESTIMATE=1 is set"
}

# ANNOTATION
# Drivers of nets without loads (clock tree dummy loads, unused SRAM outputs and ports) have no
# parasitics in the flow's SPEF. Any other driver without them fails.
if {!$estimate} {
    tee -quiet -variable annotation [list report_parasitic_annotation -report_unannotated]
    set lines [split [string trim $annotation] "\n"]
    set partial_line [lsearch -regexp $lines {^Found [0-9]+ partially unannotated drivers\.$}]
    if {![regexp {^Found ([0-9]+) unannotated drivers\.$} [lindex $lines 0] -> count]
        || $partial_line != $count + 1
        || ![regexp {^Found ([0-9]+)} [lindex $lines $partial_line] -> partial]
        || [llength $lines] != $partial_line + 1 + $partial} {
        utl::error FLW 124 "annotation of $parasitics not understood:\n[join [lrange $lines 0 20] "\n"]"
    }
    if {$partial > 0} {
        utl::error FLW 125 "$partial drivers partly annotated in $parasitics: [lrange $lines $partial_line+1 $partial_line+10]"
    }
    set unloaded 0
    set loaded {}
    foreach name [lrange $lines 1 $count] {
        set name [string trim $name]
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 1} {
            set net [[sta::sta_to_db_pin $pin] getNet]
        } elseif {[[ord::get_db_block] findBTerm $name] ne "NULL"} {
            set net [[[ord::get_db_block] findBTerm $name] getNet]
        } else {
            utl::error FLW 126 "unannotated driver $name is neither a pin nor a port"
        }
        set loads 0
        if {$net ne "NULL"} {
            foreach load [$net getITerms] {
                incr loads [$load isInputSignal]
            }
            foreach port [$net getBTerms] {
                incr loads [expr {[$port getIoType] eq "OUTPUT"}]
            }
        }
        if {$loads} {
            lappend loaded $name
        } else {
            incr unloaded
        }
    }
    if {[llength $loaded]} {
        utl::error FLW 127 "[llength $loaded] loaded drivers without parasitics in $parasitics: [lrange $loaded 0 9]"
    }
    append parasitics " ($unloaded drivers of unloaded nets not annotated)"
}

# CONSTRAINTS
# Only the functional mode has these paths, because in shift mode scan_mode holds every clear
# pin inactive.
set ::clock_tree_built 1
set sdc [dict get $mode_sdc func]
tee -variable sdc_log [list read_sdc $sdc]
if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $sdc_log]} {
    utl::error FLW 128 "$sdc: constraints that match nothing or cannot be applied"
}

# ENDPOINTS
proc endpoint_kind {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        return macro
    }
    if {[get_property [get_cells -of_objects $pin] is_clock_gate]} {
        return "clock gate"
    }
    return register
}

# A path that only set_max_delay bounds (the scan outputs) has no capturing clock.
proc clock_name {clock {path_delay 0}} {
    if {$path_delay} {
        return max_delay
    }
    if {$clock eq "NULL"} {
        return none
    }
    return [get_name $clock]
}

# RESET LEGS
# A leg starts at a reset synchronizer's clock, passes a clear or preset pin to that register's
# output and ends at a data pin. The second -through leaves out the legs that end at the clear
# pins, whose recovery and removal checks are timed already.
set sta_preset_clear_arcs_enabled 1
set clear_pins [all_registers -async_pins]
set register_outputs [all_registers -output_pins]
set is_clear_pin [dict create]
foreach pin $clear_pins {
    dict set is_clear_pin [get_full_name $pin] 1
}
# A row holds the slack, the launching and capturing clocks, the endpoint kind, the synchronizer,
# the clear pin passed, and the endpoint's name and pin.
set legs [dict create]
set full_reports [dict create]
foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -through $clear_pins -through $register_outputs -path_delay $side \
        -corner $corner -group_path_count 1000000 -endpoint_path_count 1]
    if {![llength $paths]} {
        utl::error FLW 129 "no $check path through a clear or preset pin at $corner"
    }
    set rows {}
    foreach path $paths {
        set cleared ""
        foreach point [get_property $path points] {
            set name [get_full_name [get_property $point pin]]
            if {[dict exists $is_clear_pin $name]} {
                set cleared $name
                break
            }
        }
        set endpoint [get_property $path endpoint]
        lappend rows [list [get_property $path slack] [clock_name [get_property $path startpoint_clock]] \
            [clock_name [get_property $path endpoint_clock] [$path is_path_delay]] [endpoint_kind $endpoint] \
            [get_name [get_cells -of_objects [get_property $path startpoint]]] $cleared \
            [get_full_name $endpoint] $endpoint]
    }
    set rows [lsort -real -index 0 $rows]
    dict set legs $check $rows
    foreach clock [all_clocks] {
        if {[lsearch -exact -index 1 $rows [get_name $clock]] < 0} {
            utl::error FLW 130 "no $check path through a clear pin launched by [get_name $clock] at $corner"
        }
    }

    # Worst leg in full
    set worst [lindex $rows 0]
    tee -quiet -variable text [list report_checks -through [get_pins [lindex $worst 5]] \
        -to [lindex $worst 7] -path_delay $side -corner $corner -format full_clock_expanded -digits 3]
    dict set full_reports $check $text
}

# SAME ENDPOINTS WITHOUT THE ARCS
set sta_preset_clear_arcs_enabled 0
if {[llength [find_timing_paths -through $clear_pins -through $register_outputs -corner $corner]]} {
    utl::error FLW 131 "paths through clear pins remain with the arcs disabled"
}
set slack_without [dict create]
foreach {check side} {setup max hold min} {
    set endpoints [lmap row [dict get $legs $check] {lindex $row 7}]
    foreach path [find_timing_paths -to $endpoints -path_delay $side -corner $corner \
            -group_path_count 1000000 -endpoint_path_count 1] {
        dict set slack_without $check [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
}

# REGISTERS HELD IN RESET
# A register that the same synchronizer clears ignores its data pin for as long as the reset
# lasts, so a late change there is lost. The report counts these endpoints apart.
set held [dict create]
foreach start [lsort -unique [lmap row [dict get $legs setup] {lindex $row 4}]] {
    foreach path [find_timing_paths -from [get_cells $start] -to $clear_pins -path_delay max \
            -corner $corner -group_path_count 1000000 -endpoint_path_count 1] {
        dict set held $start [get_name [get_cells -of_objects [get_property $path endpoint]]] 1
    }
}

proc is_held {row} {
    lassign $row - - - kind start - - pin
    if {$kind eq "port"} {
        return 0
    }
    return [dict exists $::held $start [get_name [get_cells -of_objects $pin]]]
}

# REPORT
proc slack_text {value} {
    if {$value eq ""} {
        return untimed
    }
    return [format %+.3f $value]
}

proc slack_without {check endpoint} {
    if {[dict exists $::slack_without $check $endpoint]} {
        return [dict get $::slack_without $check $endpoint]
    }
    return ""
}

proc write_paths {out check rows} {
    puts $out [format "%8s %8s %-4s %-8s %-9s %-10s %s" slack "arcs off" held from to endpoint \
        "synchronizer, cleared register pin, endpoint"]
    foreach row $rows {
        lassign $row slack from to kind start cleared endpoint
        puts $out [format "%8s %8s %-4s %-8s %-9s %-10s %s" [slack_text $slack] \
            [slack_text [slack_without $check $endpoint]] [expr {[is_held $row] ? "yes" : "no"}] \
            $from $to $kind "$start -> $cleared -> $endpoint"]
    }
}

# Sections of earlier corners
set report $::env(RESET_ARCS_REPORT)
set kept ""
if {$corner ne [lindex [dict keys $corner_names] 0] && [file exists $report]} {
    set file [open $report]
    set kept [read $file]
    close $file
    set cut [string first "CORNER $corner: " $kept]
    if {$cut >= 0} {
        set kept [string range $kept 0 [expr {$cut - 1}]]
    }
}
set out [open $report w]
puts -nonewline $out $kept
puts $out "CORNER $corner: database $database, parasitics $parasitics, constraints $sdc\n"
foreach check {setup hold} {
    set rows [dict get $legs $check]
    set counts [dict create]
    set group_row [dict create]
    set group_without [dict create]
    set worst_without ""

    # Groups
    foreach row $rows {
        lassign $row slack from to kind - - endpoint
        set key [list $from $to $kind]
        if {![dict exists $group_row $key]} {
            dict set group_row $key $row
            dict set group_without $key ""
        }
        set without [slack_without $check $endpoint]
        set flags [list endpoints 1 held [is_held $row] violated [expr {$slack < 0}] \
            "violated, not held" [expr {$slack < 0 && ![is_held $row]}] \
            worse [expr {$without eq "" || $slack < $without}]]
        foreach {name value} $flags {
            dict incr counts [list $key $name] $value
            dict incr counts [list all $name] $value
        }
        if {$without ne "" && ($worst_without eq "" || $without < $worst_without)} {
            set worst_without $without
        }
        if {$without ne "" && ([dict get $group_without $key] eq "" || $without < [dict get $group_without $key])} {
            dict set group_without $key $without
        }
    }

    puts $out [format "%s %s: worst slack %s ns, %d endpoints, %d violated, %d violated and not held in reset,\
        %d worse than with the arcs disabled (worst there %s ns)" $corner $check [slack_text [lindex $rows 0 0]] \
        [dict get $counts {all endpoints}] [dict get $counts {all violated}] \
        [dict get $counts {all {violated, not held}}] [dict get $counts {all worse}] [slack_text $worst_without]]
    puts $out "\nBy launching and capturing clock and endpoint kind. Held counts the endpoints that the same"
    puts $out "reset clears. Arcs off is the worst slack of the same endpoints with the preset and clear arcs"
    puts $out "disabled, as every other timing run sees them, and worse counts the endpoints whose reset leg"
    puts $out "has less slack than that."
    puts $out [format "\n%-8s %-9s %-10s %9s %6s %8s %9s %6s %8s %8s  %s" from to endpoint endpoints held violated \
        "not held" worse slack "arcs off" "worst path: cleared register pin, endpoint"]
    dict for {key row} $group_row {
        lassign $row slack from to kind start cleared endpoint
        puts $out [format "%-8s %-9s %-10s %9d %6d %8d %9d %6d %8s %8s  %s" $from $to $kind \
            [dict get $counts [list $key endpoints]] [dict get $counts [list $key held]] \
            [dict get $counts [list $key violated]] [dict get $counts [list $key {violated, not held}]] \
            [dict get $counts [list $key worse]] [slack_text $slack] [slack_text [dict get $group_without $key]] \
            "$cleared -> $endpoint"]
    }
    # Worst legs
    puts $out "\nworst $check paths"
    write_paths $out $check [lrange $rows 0 19]
    puts $out "\n[dict get $full_reports $check]\n"
}
puts $out "Each endpoint below is listed with its worst leg, and every other leg to it has more slack.\n"
foreach check {setup hold} {
    puts $out "every $check endpoint"
    write_paths $out $check [dict get $legs $check]
    puts $out ""
}
close $out

# SUMMARY
# Every corner so far, same database
set file [open $report]
set text [read $file]
close $file
set summary {}
set failures {}
foreach name [dict keys $corner_names] {
    if {![string match "*\nCORNER $name: *" "\n$text"]} {
        utl::error FLW 132 "$report has no section for the $name corner"
    }
    if {[string first "CORNER $name: database $database, " $text] < 0} {
        utl::error FLW 133 "$report has the $name corner of another database"
    }
    foreach check {setup hold} {
        if {![regexp -line "^$name $check: worst slack (\\S+) ns, (\[0-9\]+) endpoints, (\[0-9\]+) violated" \
                $text -> slack count violated]} {
            utl::error FLW 134 "$report has no $name $check line"
        }
        lappend summary "$name $check $slack ns ($count endpoints)"
        if {$violated > 0} {
            lappend failures "$name $check: $violated endpoints violated"
        }
    }
    if {$name eq $corner} {
        break
    }
}
puts "reset arcs: [join $summary {, }]"
if {[llength $failures]} {
    utl::error FLW 135 "reset arcs: [join $failures {, }], listed in $report"
}
