source flow/common.tcl
read_db $::env(CLOCK_DB)
source $platform_dir/setRC.tcl
set_corner_rc
set_dont_use $dont_use_cells
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF_PREFIX)]} {
    read_corner_spefs $::env(CLOCK_SPEF_PREFIX)
} else {
    estimate_parasitics -placement
}
set block [ord::get_db_block]

# CLOCK SOURCES
# Each clock net is traced up through buffers and inverters to its port, noting the nearest
# clock gate on the way. Results are kept per net because every branch is shared.
set sources [dict create]
proc clock_source {net} {
    set name [$net getName]
    if {[dict exists $::sources $name]} {
        return [dict get $::sources $name]
    }
    set result [list "" ""]
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
            set result [list [$port getName] ""]
        }
    }
    foreach pin [$net getITerms] {
        if {![$pin isOutputSignal]} {
            continue
        }
        set inst [$pin getInst]
        set inputs {}
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend inputs $input
            }
        }
        if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
            set result [list [lindex [clock_source [[$inst findITerm CLK] getNet]] 0] [$inst getName]]
        } elseif {[llength $inputs] == 1} {
            set result [clock_source [[lindex $inputs 0] getNet]]
        }
    }
    dict set ::sources $name $result
    return $result
}

# ARRIVALS
# Both corners are loaded together, so the late arrival is the slow corner's and the early
# arrival the fast corner's, each with its 5% derate.
proc arrival {pin side} {
    set value [get_property $pin arrival_${side}_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return ""
    }
    return $value
}

set groups [dict create]
set gate_copies [dict create]
set missing {}
set untraced {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set slow [arrival $pin max]
    set fast [arrival $pin min]
    if {$slow eq "" || $fast eq ""} {
        lappend missing $name
        continue
    }
    set db_pin [sta::sta_to_db_pin $pin]
    set inst [$db_pin getInst]
    lassign [clock_source [$db_pin getNet]] clock gate
    if {$clock eq ""} {
        lappend untraced $name
        continue
    }
    if {$gate ne ""} {
        dict lappend gate_copies [list $gate $clock] [list $slow $fast]
    }
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set group "SRAM clock pins"
    } elseif {$clock eq "cfg_clk"} {
        set group "cfg_clk registers"
    } elseif {$gate eq ""} {
        set group "$clock ungated registers"
    } else {
        set group "$clock gated registers"
    }
    dict lappend groups $group [list $slow $fast]
}
foreach inst [$block getInsts] {
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
        set pin [get_pins [$inst getName]/CLK]
        set slow [arrival $pin max]
        set fast [arrival $pin min]
        if {$slow eq "" || $fast eq ""} {
            lappend missing [get_full_name $pin]
            continue
        }
        set clock [lindex [clock_source [[$inst findITerm CLK] getNet]] 0]
        dict lappend groups "$clock clock gate CLK pins" [list $slow $fast]
    }
}
if {[llength $missing]} {
    utl::error FLW 50 "[llength $missing] register or clock gate clock pins have no clock arrival: [lrange $missing 0 9]"
}
if {[llength $untraced]} {
    utl::error FLW 51 "[llength $untraced] register clock pins trace to no clock port: [lrange $untraced 0 9]"
}

# TABLES
proc statistics {samples} {
    set result {}
    foreach index {0 1} {
        set values [lmap sample $samples {lindex $sample $index}]
        lappend result [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
            [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    return $result
}
set heading [format "%-30s %6s  %7s %7s %7s  %7s %7s %7s" group count "slow min" max mean "fast min" max mean]
set group_lines [list $heading]
foreach group {"clk ungated registers" "clk gated registers" "SRAM clock pins" "cfg_clk registers"
        "clk clock gate CLK pins" "cfg_clk clock gate CLK pins"} {
    if {[dict exists $groups $group]} {
        set samples [dict get $groups $group]
        lappend group_lines [format "%-30s %6d  %7.3f %7.3f %7.3f  %7.3f %7.3f %7.3f" $group \
            [llength $samples] {*}[statistics $samples]]
    }
}
set clk_samples [concat {*}[lmap group {"clk ungated registers" "clk gated registers" "SRAM clock pins"} {
    expr {[dict exists $groups $group] ? [dict get $groups $group] : {}}
}]]
lassign [statistics $clk_samples] slow_low slow_high - fast_low fast_high
lappend group_lines "" [format "clk registers and SRAMs: spread %.3f ns at slow, %.3f ns at fast" \
    [expr {$slow_high - $slow_low}] [expr {$fast_high - $fast_low}]]
# The speed grade clocks its SRAMs early on purpose (flow/s133), so the registers' spread is given apart.
set register_samples [concat {*}[lmap group {"clk ungated registers" "clk gated registers"} {
    expr {[dict exists $groups $group] ? [dict get $groups $group] : {}}
}]]
lassign [statistics $register_samples] slow_low slow_high - fast_low fast_high
lappend group_lines [format "clk registers: spread %.3f ns at slow, %.3f ns at fast" \
    [expr {$slow_high - $slow_low}] [expr {$fast_high - $fast_low}]]

set gate_rows {}
dict for {key samples} $gate_copies {
    lappend gate_rows [list {*}$key [llength $samples] {*}[statistics $samples]]
}
set gate_rows [lsort -real -index 5 $gate_rows]
set gate_lines [list [format "%-36s %-8s %5s  %7s %7s %7s  %7s %7s %7s" "clock gate copy" clock sinks \
    "slow min" max mean "fast min" max mean]]
foreach row $gate_rows {
    lappend gate_lines [format "%-36s %-8s %5d  %7.3f %7.3f %7.3f  %7.3f %7.3f %7.3f" {*}$row]
}

set report $build_dir/reports/clock_latency.txt
if {[info exists ::env(CLOCK_REPORT)]} {
    set report $::env(CLOCK_REPORT)
}
set out [open $report w]
puts $out "clock latency (ns), late arrivals at slow, early arrivals at fast, [file tail $::env(CLOCK_DB)]"
puts $out [join $group_lines "\n"]
puts $out "\nregisters behind each clock gate copy, by mean slow arrival"
puts $out [join $gate_lines "\n"]
close $out

puts [join $group_lines "\n"]
puts "\nearliest and latest clock gate copies by mean slow arrival"
puts [join [concat [lrange $gate_lines 0 5] [list ...] [lrange $gate_lines end-4 end]] "\n"]
puts "table in $report"
