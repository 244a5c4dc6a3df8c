# PATHS OF THE FLOORPLAN REVIEW
# The worst setup path at the slow corner of each path set that the floorplan review named, with
# the window's read port for comparison.
# Register names in the database keep the backslashes before their brackets.
proc registers_named {pattern} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [$inst getName]] && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
            lappend cells [get_cells [$inst getName]]
        }
    }
    return $cells
}
proc line_memory_2_read_registers {} {
    set registers {}
    set macro [[ord::get_db_block] findInst u_line_memory_2.u_macro]
    foreach pin [$macro getITerms] {
        if {[string match A_DOUT* [[$pin getMTerm] getName]] && [$pin getNet] ne "NULL"} {
            foreach load [[$pin getNet] getITerms] {
                if {[$load getInst] ne $macro} {
                    lappend registers [get_cells [[$load getInst] getName]]
                }
            }
        }
    }
    return $registers
}
proc review_paths {report} {
    set sets [list \
        "lane 5 sums into both macros" [list -to [get_pins -of_objects [registers_named {^u_line_memory_control\.memory_write_data\\\[(12[0-9]|13[0-9]|14[0-3])\\\]}] -filter "direction == input"]] \
        "u_line_memory_2 read registers onward" [list -from [line_memory_2_read_registers]] \
        "into u_line_memory_2 inputs" [list -to [get_pins -of_objects [get_cells u_line_memory_2.u_macro] -filter "direction == input"]] \
        "clock gate enables" [list -to [get_pins */GATE]] \
        "window read port" [list -to [get_pins -of_objects [registers_named {^u_window\.read_sample}] -filter "direction == input"]]]
    set file [open $report w]
    puts $file [format "%-40s %8s  %s" "path set" "slack" "worst path"]
    foreach {name arguments} $sets {
        set ends [find_timing_paths {*}$arguments -path_delay max -corner slow -group_path_count 1]
        if {![llength $ends]} {
            utl::error FLW 50 "review path set '$name' has no timed path"
        }
        set end [lindex $ends 0]
        puts $file [format "%-40s %8.3f  %s -> %s" $name [get_property $end slack] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
    close $file
}
