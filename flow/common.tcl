source flow/settings.tcl
set build_dir build/flow
file mkdir $build_dir/reports

if {[info exists ::env(NUM_CORES)]} {
    set_thread_count $::env(NUM_CORES)
} else {
    set_thread_count 8
}

# LIBRARIES
define_corners {*}[dict keys $corner_libs]
dict for {corner libs} $corner_libs {
    foreach lib $libs {
        read_liberty -corner $corner $lib
    }
}

# The flow stops on any warning while the SDC is read, so that a constraint which matches
# nothing cannot pass unnoticed.
proc read_constraints {sdc} {
    tee -variable sdc_log [list read_sdc $sdc]
    if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $sdc_log]} {
        utl::error FLW 1 "$sdc: constraints that match nothing or cannot be applied"
    }
}

# Scan data pins are left open until the chains are stitched, and are counted apart. An endpoint
# that only a set_max_delay bounds (a reset pin into its synchronizer) counts as constrained.
# Every other endpoint must have a clocked check.
proc check_constraints {report} {
    tee -quiet -variable setup_log [list check_setup -verbose -unconstrained_endpoints \
        -multiple_clock -no_clock -loops -generated_clocks]
    set open_scan 0
    set bounded {}
    set faults {}
    foreach line [split $setup_log "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Warning:*" $name]} {
            continue
        }
        set pins [get_pins -quiet $name]
        if {[llength $pins] == 1 && [string match */SCD $name]
            && [[sta::sta_to_db_pin $pins] getNet] eq "NULL"} {
            incr open_scan
            continue
        }
        if {[llength $pins] == 1} {
            set ends [find_timing_paths -to $pins -path_delay max]
            if {[llength $ends] && [[lindex $ends 0] is_path_delay]} {
                lappend bounded $name
                continue
            }
        }
        lappend faults $line
    }
    set file [open $report w]
    puts $file "unstitched scan data pins: $open_scan"
    puts $file "bounded by set_max_delay only: [llength $bounded]"
    puts $file [join $bounded "\n"]
    puts $file "unconstrained or unclocked: [llength $faults]"
    puts $file [join $faults "\n"]
    close $file
    puts "unstitched scan data pins: $open_scan, bounded by set_max_delay only: [llength $bounded]"
    if {[llength $faults]} {
        puts [join [lrange $faults 0 20] "\n"]
        utl::error FLW 2 "[llength $faults] unconstrained or unclocked endpoints or clock faults, listed in $report"
    }
}

proc load_stage {stage} {
    read_db $::build_dir/$stage.odb
    source $::platform_dir/setRC.tcl
    set_dont_use $::dont_use_cells
}

proc check_supplies {} {
    set open_supplies {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pin [$inst getITerms] {
            if {[$pin getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
                lappend open_supplies [$inst getName]/[[$pin getMTerm] getName]
            }
        }
    }
    if {[llength $open_supplies]} {
        utl::error FLW 7 "[llength $open_supplies] supply pins on no net: [lrange $open_supplies 0 9]"
    }
}

proc save_stage {stage} {
    write_db $::build_dir/$stage.odb
}
