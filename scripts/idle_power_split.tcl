# WHERE THE IDLE POWER GOES
# Reads the idle window's activity that make idle-power left in build/power onto the same database,
# as scripts/idle_power.tcl does, and divides the standard-cell power at the typical corner into the
# clock tree above the clock gates, the clock gates, the tree below them, the registers behind gates,
# the ungated registers and every other cell, with the leakage of all standard cells apart.
# SPLIT_DB selects the database (the one make idle-power measured); the table goes to
# build/power/idle.split.txt.
set ::env(IDLE_POWER_STEP) power
set ::env(IDLE_POWER_WORK) build/power
set ::env(IDLE_POWER_DB) $::env(SPLIT_DB)
set ::env(IDLE_POWER_WINDOW) idle_split
set ::env(IDLE_POWER_SAIF) build/power/idle.saif
set ::env(IDLE_POWER_SCOPE) power_replay_tb/dut
foreach file {build/power/idle.saif build/power/idle.power.txt} {
    if {![file exists $file]} {
        utl::error FLW 80 "$file is missing: run make idle-power on this database first"
    }
}
source scripts/idle_power.tcl

# The tree above the gates is every buffer or inverter reached from the clock ports through buffers
# and inverters alone; the tree below them is every one reached so from a clock gate's output.
proc is_gate {inst} {
    return [string match sg13g2_slgcp* [[$inst getMaster] getName]]
}
proc is_repeater {inst} {
    return [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
}
proc reach {nets} {
    set found [dict create]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach load [$net getITerms] {
                set cell [$load getInst]
                if {[$load isInputSignal] && [is_repeater $cell] && ![dict exists $found [$cell getName]]} {
                    dict set found [$cell getName] 1
                    foreach pin [$cell getITerms] {
                        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                            lappend next [$pin getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}
set port_nets {}
foreach port {clk cfg_clk} {
    lappend port_nets [[$block findBTerm $port] getNet]
}
set above [reach $port_nets]
set gate_nets {}
foreach inst [$block getInsts] {
    if {[is_gate $inst]} {
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                lappend gate_nets [$pin getNet]
            }
        }
    }
}
set below [reach $gate_nets]
# A register is gated when its clock pin is reached, through buffers and inverters, from a gate.
proc clock_driver {inst} {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        return ""
    }
    foreach driver [[$pin getNet] getITerms] {
        if {[$driver isOutputSignal]} {
            return [$driver getInst]
        }
    }
    return ""
}
set totals [dict create]
foreach group {above gates below gated ungated other} {
    dict set totals $group 0.0
}
set leakage 0.0
set scene [sta::cmd_scene]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        continue
    }
    set power [sta::instance_power [get_cells [$inst getName]] $scene]
    set leakage [expr {$leakage + [lindex $power 2]}]
    set total [lindex $power 3]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[is_gate $inst]} {
        set group gates
    } elseif {[dict exists $below $name]} {
        set group below
    } elseif {[string match sg13g2_sdf* $master] || [string match sg13g2_dfr* $master]} {
        set driver [clock_driver $inst]
        set group ungated
        if {$driver ne "" && ([is_gate $driver] || [dict exists $below [$driver getName]])} {
            set group gated
        }
    } elseif {[dict exists $above $name]} {
        set group above
    } else {
        set group other
    }
    dict set totals $group [expr {[dict get $totals $group] + $total}]
}

set labels {above "clock tree above the gates" gates "clock gates" below "clock tree below the gates"
    gated "registers behind gates" ungated "ungated registers" other "every other cell"}
set sum 0.0
dict for {group value} $totals {
    set sum [expr {$sum + $value}]
}
set file [open build/power/idle.split.txt w]
puts $file [format "%-32s %10s %7s" "idle window, typical corner" mW share]
foreach {group label} $labels {
    set value [dict get $totals $group]
    puts $file [format "%-32s %10.3f %6.1f%%" $label [expr {$value * 1e3}] [expr {100.0 * $value / $sum}]]
}
puts $file [format "%-32s %10.3f" "standard cells in all" [expr {$sum * 1e3}]]
puts $file [format "%-32s %10.3f %6.1f%%" "of which leakage" [expr {$leakage * 1e3}] [expr {100.0 * $leakage / $sum}]]
puts $file [format "cells: %d above the gates, %d below" [dict size $above] [dict size $below]]
close $file
puts [exec cat build/power/idle.split.txt]
