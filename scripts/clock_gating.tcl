set database build/flow/final/sabf.odb
if {[info exists ::env(GATING_DB)]} {
    set database $::env(GATING_DB)
}

proc stop {message} {
    puts "FAIL clock gating: $message"
    exit 1
}

# DATABASE
if {![file exists $database]} {
    stop "no database $database"
}
set db [odb::dbDatabase_create]
if {[catch {odb::read_db $db $database} message]} {
    stop "cannot read $database: $message"
}
if {[$db getChip] eq "NULL" || [[$db getChip] getBlock] eq "NULL"} {
    stop "$database holds no block"
}
set block [[$db getChip] getBlock]
puts "database $database, block [$block getName]"

# CELL CLASSES
# Registers are told apart by name, with the clock pin of each family. The database's own
# sequential flag is a second opinion, so that a register cell missing from this list stops the
# check instead of dropping out of the count.
set register_cells {
    sg13g2_*df*  CLK
    sg13g2_dlh*  GATE
    sg13g2_dll*  GATE_N
}
set clock_gate_cells {sg13g2_slgcp_* sg13g2_lgcp_*}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}
proc signal_pins {inst direction} {
    set pins {}
    foreach pin [$inst getITerms] {
        set terminal [$pin getMTerm]
        if {[$terminal getSigType] ni {POWER GROUND} && [$terminal getIoType] eq $direction} {
            lappend pins $pin
        }
    }
    return $pins
}

# CLOCK TRACE
# Each net resolves to "ok PORT GATED" or "error MESSAGE". Results are kept per net, since every
# branch of the tree is shared by many registers, and a net is marked before it is followed so
# that a loop ends as an error.
set traced [dict create]
proc trace_pin {pin} {
    set net [$pin getNet]
    if {$net eq "NULL"} {
        return [list error "[[$pin getInst] getName]/[[$pin getMTerm] getName] is on no net"]
    }
    return [trace_net $net]
}
proc trace_net {net} {
    set name [$net getName]
    if {[dict exists $::traced $name]} {
        return [dict get $::traced $name]
    }
    dict set ::traced $name [list error "loop through net $name"]

    set drivers {}
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            lappend drivers $pin
        }
    }
    set ports {}
    foreach port [$net getBTerms] {
        if {[$port getIoType] in {INPUT INOUT}} {
            lappend ports $port
        }
    }

    if {[llength $drivers] + [llength $ports] != 1} {
        set result [list error "net $name has [expr {[llength $drivers] + [llength $ports]}] drivers"]
    } elseif {[llength $ports]} {
        set result [list ok [[lindex $ports 0] getName] 0]
    } else {
        set driver [lindex $drivers 0]
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set inputs [signal_pins $inst INPUT]
        set outputs [signal_pins $inst OUTPUT]
        if {[matches_any $master $::clock_gate_cells] && [[$driver getMTerm] getName] eq "GCLK"} {
            set result [trace_pin [$inst findITerm CLK]]
            if {[lindex $result 0] eq "ok"} {
                set result [list ok [lindex $result 1] 1]
            }
        } elseif {[llength $inputs] == 1 && [llength $outputs] == 1} {
            set result [trace_pin [lindex $inputs 0]]
        } else {
            set result [list error "clock of net $name comes from $master [$inst getName]"]
        }
    }

    dict set ::traced $name $result
    return $result
}

# REGISTERS
set counts [dict create]
set ungated_units [dict create]
set problems {}
set registers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master getType] ne "CORE" || [matches_any $master_name $clock_gate_cells]} {
        continue
    }
    set clock_pin ""
    foreach {pattern pin_name} $register_cells {
        if {[string match $pattern $master_name]} {
            set clock_pin $pin_name
            break
        }
    }
    if {$clock_pin eq ""} {
        if {[$master isSequential]} {
            lappend problems "$master_name [$inst getName] is sequential but not a known register or clock gate"
        }
        continue
    }
    incr registers

    set pin [$inst findITerm $clock_pin]
    if {$pin eq "NULL"} {
        lappend problems "$master_name has no pin $clock_pin"
        continue
    }
    set result [trace_pin $pin]
    if {[lindex $result 0] ne "ok"} {
        lappend problems "[$inst getName]: [lindex $result 1]"
        continue
    }
    lassign $result - clock gated
    dict incr counts "$clock $gated"
    if {!$gated} {
        regexp {^[^.]+} [$inst getName] unit
        dict incr ungated_units "$clock $unit"
    }
}

if {$registers == 0} {
    stop "no register cells in $database"
}
if {[llength $problems]} {
    puts [join [lrange $problems 0 19] "\n"]
    stop "[llength $problems] clock pins or cells traced to neither a clock gate nor a port, the first listed above"
}

# RESULTS
puts ""
puts [format "%-10s %10s %8s %8s %8s" clock registers gated ungated gated%]
set total_gated 0
foreach clock [lsort -unique [lmap key [dict keys $counts] {lindex $key 0}]] {
    set gated 0
    set ungated 0
    if {[dict exists $counts "$clock 1"]} {
        set gated [dict get $counts "$clock 1"]
    }
    if {[dict exists $counts "$clock 0"]} {
        set ungated [dict get $counts "$clock 0"]
    }
    incr total_gated $gated
    puts [format "%-10s %10d %8d %8d %7.1f%%" $clock [expr {$gated + $ungated}] $gated $ungated \
        [expr {100.0 * $gated / ($gated + $ungated)}]]
}
set share [expr {100.0 * $total_gated / $registers}]
puts [format "%-10s %10d %8d %8d %7.1f%%" total $registers $total_gated [expr {$registers - $total_gated}] $share]

if {[dict size $ungated_units]} {
    puts ""
    puts [format "%-10s %-36s %8s" clock "ungated registers in" count]
    foreach key [lsort [dict keys $ungated_units]] {
        lassign $key clock unit
        puts [format "%-10s %-36s %8d" $clock $unit [dict get $ungated_units $key]]
    }
}

# VERDICT
set required_share 85.0
puts ""
set figure [format "%.1f%% of %d registers behind clock gates (at least %g%%)" $share $registers $required_share]
if {$share < $required_share} {
    stop $figure
}
puts "PASS clock gating: $figure"
