source flow/common.tcl
source flow/settings/eco1.tcl
package require json
read_db build/flow/final/sabf.odb
source $platform_dir/setRC.tcl
set_corner_rc
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints $flow_sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $grt_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The incremental global route follows every net that the edits below change.
global_route -start_incremental

# Release 1.0's own extraction times every net that the ECO leaves as it was.
read_corner_spefs build/flow/final/sabf
set file [open $build_dir/cones/plan.json]
set plan [json::json2dict [read $file]]
close $file

# STATE OF RELEASE 1.0
set start_master [dict create]
set start_place [dict create]
foreach inst [$block getInsts] {
    dict set start_master [$inst getName] [[$inst getMaster] getName]
    dict set start_place [$inst getName] [$inst getLocation]
}
proc net_pins {net} {
    set pins {}
    foreach pin [$net getITerms] {
        lappend pins [[$pin getInst] getName]/[[$pin getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set start_nets [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set start_nets [$net getName] [net_pins $net]
    }
}

# NAMES
# The database keeps bus brackets escaped, the netlist does not.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}
proc find_inst {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        utl::error FLW 101 "no instance $name in the database"
    }
    return $inst
}
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc fanout {net} {
    set loads [$net getBTermCount]
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal] && [[[$pin getInst] getMaster] getName] ne $::antenna_cell} {
            incr loads
        }
    }
    return $loads
}
proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [$inst getName]_$pin]
        $iterm connect $net
    }
    return $net
}
proc reconnect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# NEW REGISTERS AND GATES
set scan_master [$db findMaster $eco1_scan_register]
set gate_master [$db findMaster $eco1_gate_cell]
set clock_buffer_master [$db findMaster $eco1_clock_buffer]
set new_insts [dict create]
foreach entry [dict get $plan new_registers] {
    set name [dict get $entry register]
    set inst [odb::dbInst_create $block $scan_master [db_name $name]]
    dict set new_insts $name $inst
}
# A gate clocks at most max_fanout registers, so a larger group is split into copies. Each copy
# drives its registers through a clock buffer: the gate cell alone gave 357 ps of clock slew at
# the typical corner on 8 registers (eco1-i), against a limit of 150 ps.
set gate_copies [dict create]
foreach entry [dict get $plan new_gates] {
    set gate [dict get $entry gate]
    set members {}
    foreach register [dict get $plan new_registers] {
        if {[dict exists $register gate] && [dict get $register gate] eq $gate} {
            lappend members [dict get $register register]
        }
    }
    set count [expr {([llength $members] + $max_fanout - 1) / $max_fanout}]
    for {set copy 0} {$copy < $count} {incr copy} {
        set inst [odb::dbInst_create $block $gate_master ${eco1_cell_prefix}gate[string trim $gate _]_$copy]
        set buffer [odb::dbInst_create $block $clock_buffer_master \
            ${eco1_cell_prefix}clockbuf[string trim $gate _]_$copy]
        set share [lrange $members [expr {$copy * [llength $members] / $count}] \
            [expr {($copy + 1) * [llength $members] / $count - 1}]]
        dict lappend gate_copies $gate [list $inst $share $buffer]
    }
}

# CONE CELLS
set net_cache [dict create]
proc eco_net {name} {
    if {![dict exists $::net_cache $name]} {
        dict set ::net_cache $name [odb::dbNet_create $::block $::eco1_cell_prefix[string range $name 5 end]]
    }
    return [dict get $::net_cache $name]
}
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 102 "no port $name"
    }
    set net [$bterm getNet]
    # inputs are buffered beside their pins
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] findITerm X] ne "NULL"} {
        return [[[[lindex $loads 0] getInst] findITerm X] getNet]
    }
    return $net
}
set ties {}
proc resolve {reference} {
    set kind [lindex $reference 0]
    switch $kind {
        new { return [eco_net [lindex $reference 1]] }
        q {
            set name [lindex $reference 1]
            if {[dict exists $::new_insts $name]} {
                return [pin_net [dict get $::new_insts $name] Q]
            }
            return [pin_net [find_inst $name] Q]
        }
        port { return [port_net [lindex $reference 1]] }
        macro { return [pin_net [find_inst [lindex $reference 1]] [lindex $reference 2]] }
        const {
            set master [expr {[lindex $reference 1] ? $::eco1_tie_high : $::eco1_tie_low}]
            set inst [odb::dbInst_create $::block [$::db findMaster $master] \
                $::eco1_cell_prefix tie[llength $::ties]]
            lappend ::ties $inst
            return [pin_net $inst [expr {[lindex $reference 1] ? "L_HI" : "L_LO"}]]
        }
    }
    utl::error FLW 103 "unknown reference $reference"
}
set cone_insts {}
foreach cell [dict get $plan cells] {
    set master [$db findMaster [dict get $cell master]]
    set inst [odb::dbInst_create $block $master $eco1_cell_prefix[string trim [dict get $cell name] _]]
    dict for {pin reference} [dict get $cell pins] {
        [$inst findITerm $pin] connect [resolve $reference]
    }
    lappend cone_insts $inst
}

# TARGETS
# Register data pins of changed and new registers, and the enables of every copy of a changed gate.
proc clock_gates_of {inst} {
    set gates {}
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        if {[[$driver getMaster] getName] eq $::eco1_gate_cell} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    utl::error FLW 104 "[$inst getName]: no clock gate ahead of its clock pin"
}
set changed_gate_insts {}
foreach target [dict get $plan targets] {
    set net [resolve [dict get $target net]]
    if {[dict exists $target register]} {
        set name [dict get $target register]
        if {[dict exists $new_insts $name]} {
            [[dict get $new_insts $name] findITerm D] connect $net
        } else {
            reconnect [find_inst $name] D $net
        }
        continue
    }
    set gate [dict get $target gate]
    if {[dict exists $gate_copies $gate]} {
        foreach copy [dict get $gate_copies $gate] {
            [[lindex $copy 0] findITerm GATE] connect $net
        }
        continue
    }
    set copies {}
    foreach register [dict get $target registers] {
        if {![dict exists $new_insts $register]} {
            lappend copies [clock_gates_of [find_inst $register]]
        }
    }
    foreach copy [lsort -unique $copies] {
        reconnect $copy GATE $net
        lappend changed_gate_insts $copy
    }
}

# DEAD GATES
# A cell of 1.0 whose outputs reach nothing any more is removed, and so on back along the old cone.
# Registers, clock gates, macros and physical cells stay.
set removed {}
set sweep 1
while {$sweep} {
    set sweep 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master getType] ne "CORE" || [string match sg13g2_sdf* $name] || $name eq $eco1_gate_cell
            || $name in $physical_cells || $name eq $antenna_cell
            || ![dict exists $start_master [$inst getName]]} {
            continue
        }
        set used 0
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [fanout [$pin getNet]] > 0} {
                set used 1
            }
        }
        if {!$used} {
            lappend removed [$inst getName]
            odb::dbInst_destroy $inst
            set sweep 1
        }
    }
}
# Antenna diodes left on a net without a driver go too.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $antenna_cell} {
        set net [[$inst findITerm A] getNet]
        set driven [expr {$net ne "NULL" && [$net getBTermCount] > 0}]
        if {$net ne "NULL"} {
            foreach pin [$net getITerms] {
                if {[$pin isOutputSignal]} {
                    set driven 1
                }
            }
        }
        if {!$driven} {
            lappend removed [$inst getName]
            odb::dbInst_destroy $inst
        }
    }
}
set dead_nets 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getITermCount] == 0 && [$net getBTermCount] == 0} {
        odb::dbNet_destroy $net
        incr dead_nets
    }
}
puts "eco1: [llength $removed] cells of 1.0 removed, $dead_nets nets left empty"

# FIRST PLACES
# Each new cell starts at the mean of the fixed pins that it connects, and then moves to the mean
# of its neighbours, fixed or new. Nets with more than eco1_attract_pins pins do not pull.
set new_cells [concat [dict values $new_insts] $cone_insts $ties]
foreach copies [dict values $gate_copies] {
    foreach copy $copies {
        lappend new_cells [lindex $copy 0] [lindex $copy 2]
    }
}
set is_new [dict create]
foreach inst $new_cells {
    dict set is_new [$inst getName] 1
}
proc neighbours {inst} {
    set found {}
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > $::eco1_attract_pins} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lappend found [$other getInst]
            }
        }
    }
    return $found
}
set place [dict create]
foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach other [neighbours $inst] {
        if {![dict exists $is_new [$other getName]]} {
            lassign [center $other] x y
            lappend xs $x
            lappend ys $y
        }
    }
    dict set place [$inst getName] [list $xs $ys]
}
set core [$block getCoreArea]
set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set position [dict create]
dict for {name lists} $place {
    lassign $lists xs ys
    if {[llength $xs]} {
        dict set position $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
            [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    } else {
        dict set position $name $middle
    }
}
for {set round 0} {$round < $eco1_place_rounds} {incr round} {
    foreach inst $new_cells {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach other [neighbours $inst] {
            if {[dict exists $is_new [$other getName]]} {
                lassign [dict get $position [$other getName]] x y
            } else {
                lassign [center $other] x y
            }
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        if {$count} {
            dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
foreach inst $new_cells {
    lassign [dict get $position [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

# GATE COPIES BY PLACE
# The registers of a new gate are shared among its copies by place, and each copy and its clock
# buffer stand at the middle of their registers. Placed by their nets, the buffers had none yet and
# went to the middle of the core, 300 um from their registers, and the register pins read 178.63 ps
# of clock slew at typical (eco1-j).
dict for {gate copies} $gate_copies {
    set keyed {}
    foreach copy $copies {
        foreach member [lindex $copy 1] {
            lassign [center [dict get $new_insts $member]] x y
            lappend keyed [list $x $y $member]
        }
    }
    set keyed [lsort -integer -index 0 $keyed]
    set count [llength $copies]
    set shared {}
    for {set index 0} {$index < $count} {incr index} {
        set share [lrange $keyed [expr {$index * [llength $keyed] / $count}] \
            [expr {($index + 1) * [llength $keyed] / $count - 1}]]
        set sum_x 0
        set sum_y 0
        set names {}
        foreach entry $share {
            lassign $entry x y name
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            lappend names $name
        }
        lassign [lindex $copies $index] inst members buffer
        foreach cell [list $inst $buffer] {
            set master [$cell getMaster]
            $cell setLocation [expr {round($sum_x / [llength $share] - [$master getWidth] / 2)}] \
                [expr {round($sum_y / [llength $share] - [$master getHeight] / 2)}]
        }
        lappend shared [list $inst $names $buffer]
    }
    dict set gate_copies $gate $shared
}

# CLOCKS, RESETS AND SCAN ENABLES
# Each pin goes on the net of its kind, among those of the registers named in the plan, whose
# driver is nearest and which has room under the fanout limit.
proc nearest_net {inst nets what} {
    set best NULL
    set best_distance 0
    set here [center $inst]
    foreach net [lsort -unique $nets] {
        if {[fanout $net] >= $::max_fanout} {
            continue
        }
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set far [distance $here [center [$pin getInst]]]
                if {$best eq "NULL" || $far < $best_distance} {
                    set best $net
                    set best_distance $far
                }
            }
        }
    }
    if {$best eq "NULL"} {
        utl::error FLW 105 "[$inst getName]: no $what net with room"
    }
    return $best
}
proc sibling_nets {names pin} {
    set nets {}
    foreach name $names {
        set net [[[find_inst $name] findITerm $pin] getNet]
        if {$net ne "NULL"} {
            lappend nets $net
        }
    }
    return $nets
}
# The clock of a new gate must come through buffers alone, never through a gate of 1.0.
proc ungated {net} {
    while {$net ne "NULL"} {
        if {[$net getBTermCount]} {
            return 1
        }
        set driver NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "NULL" || [[$driver getMaster] getName] eq $::eco1_gate_cell} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}
set all_gates {}
set all_scan {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name eq $eco1_gate_cell && ![dict exists $is_new [$inst getName]]} {
        lappend all_gates $inst
    } elseif {[string match sg13g2_sdf* $name] && ![dict exists $is_new [$inst getName]]} {
        lappend all_scan $inst
    }
}
# Scan enables of registers and gates come from the leaves of one buffered net.
set scan_enable_nets {}
foreach inst [concat $all_gates $all_scan] {
    lappend scan_enable_nets [[$inst findITerm SCE] getNet]
}
set scan_enable_nets [lsort -unique $scan_enable_nets]
proc nearby {inst candidates count} {
    set here [center $inst]
    set keyed {}
    foreach other $candidates {
        lappend keyed [list [distance $here [center $other]] $other]
    }
    set found {}
    foreach entry [lrange [lsort -integer -index 0 $keyed] 0 [expr {$count - 1}]] {
        lappend found [lindex $entry 1]
    }
    return $found
}
set clock_report {}
foreach entry [dict get $plan new_gates] {
    set gate [dict get $entry gate]
    set nets {}
    foreach net [sibling_nets [dict get $entry clock_siblings] CLK] {
        if {[ungated $net]} {
            lappend nets $net
        }
    }
    foreach copy [dict get $gate_copies $gate] {
        lassign $copy inst members buffer
        set gclk [odb::dbNet_create $block [$inst getName]_gclk]
        [$inst findITerm GCLK] connect $gclk
        [$buffer findITerm A] connect $gclk
        set leaf [odb::dbNet_create $block [$buffer getName]_leaf]
        [$buffer findITerm X] connect $leaf
        foreach member $members {
            [[dict get $new_insts $member] findITerm CLK] connect $leaf
        }
        lappend clock_report "[$buffer getName] A [$gclk getName]"
        set net [nearest_net $inst $nets "ungated clock"]
        [$inst findITerm CLK] connect $net
        [$inst findITerm SCE] connect [nearest_net $inst $scan_enable_nets "scan enable"]
        lappend clock_report "[$inst getName] CLK [$net getName]"
    }
}
foreach entry [dict get $plan new_registers] {
    set inst [dict get $new_insts [dict get $entry register]]
    if {![dict exists $entry gate]} {
        set net [nearest_net $inst [sibling_nets [dict get $entry clock_siblings] CLK] clock]
        [$inst findITerm CLK] connect $net
        lappend clock_report "[$inst getName] CLK [$net getName]"
    }
    [$inst findITerm RESET_B] connect [nearest_net $inst [sibling_nets [dict get $entry reset_siblings] RESET_B] reset]
    [$inst findITerm SCE] connect [nearest_net $inst $scan_enable_nets "scan enable"]
}

# SCAN CHAINS
# Each chain is traced from its scan input. The new registers of a clock are stitched in, in order
# of their places, after the chain register of that clock nearest to the first of them. A reset
# synchronizer's first stage is never the one before them, since its output may reach only its
# second stage.
proc chain_of {index} {
    set net [port_net "scan_in\[$index\]"]
    set chain {}
    while 1 {
        set next NULL
        foreach pin [$net getITerms] {
            if {[[$pin getMTerm] getName] eq "SCD"} {
                set next [$pin getInst]
            }
        }
        if {$next eq "NULL"} {
            break
        }
        lappend chain $next
        set net [[$next findITerm Q] getNet]
    }
    return $chain
}
set chain_clock [dict create]
set chains [dict create]
for {set index 0} {$index < [llength $scan_chain_clocks]} {incr index} {
    dict set chains $index [chain_of $index]
    dict set chain_clock $index [lindex $scan_chain_clocks $index]
}
set groups [dict create]
foreach entry [dict get $plan new_registers] {
    set name [dict get $entry register]
    set clock [expr {[string match u_register_port.* $name] && ![string match *u_crossing_bank* $name] ? "cfg_clk" : "clk"}]
    dict lappend groups $clock [dict get $new_insts $name]
}
set scan_report {}
dict for {clock members} $groups {
    set keyed {}
    foreach inst $members {
        lassign [center $inst] x y
        lappend keyed [list $x $y $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    set best {}
    dict for {index chain} $chains {
        if {[dict get $chain_clock $index] ne $clock} {
            continue
        }
        foreach inst $chain {
            set name [$inst getName]
            if {[string match *reset_sync.stage_1* $name]} {
                continue
            }
            set far [distance [center [lindex $ordered 0]] [center $inst]]
            if {$best eq {} || $far < [lindex $best 0]} {
                set best [list $far $index $inst]
            }
        }
    }
    lassign $best far index after
    set net [[$after findITerm Q] getNet]
    set onward {}
    foreach pin [$net getITerms] {
        set pin_name [[$pin getMTerm] getName]
        if {$pin_name eq "SCD" || ([string match scan_out_buffer_* [[$pin getInst] getName]] && $pin_name eq "A")} {
            lappend onward $pin
        }
    }
    foreach pin $onward {
        $pin disconnect
    }
    set previous $net
    foreach inst $ordered {
        [$inst findITerm SCD] connect $previous
        set previous [pin_net $inst Q]
    }
    foreach pin $onward {
        $pin connect $previous
    }
    lappend scan_report "chain $index ($clock): [llength $ordered] registers after [$after getName]"
}
puts [join $scan_report "\n"]

# LEGALIZATION
# Fillers are lifted and every cell of 1.0 is locked, so that only the new cells move.
remove_fillers
set locked {}
# New cells keep a site free on each side, so that no pin of 1.0 loses its router access to them.
foreach inst $new_cells {
    set_placement_padding -instances [get_cells [$inst getName]] -left $eco1_padding_sites -right $eco1_padding_sites
}
foreach inst [$block getInsts] {
    if {![dict exists $is_new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
puts "eco1: [llength $new_cells] new cells placed"

# REPAIRS WITH NEW CELLS ONLY
# Cells of 1.0 and the nets that the ECO did not touch are dont_touch. New nets have no extracted
# wires yet, so they are estimated from their placement.
set touched [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
        dict set touched $name 1
    }
}
set_dont_touch [get_nets *]
foreach name [dict keys $touched] {
    unset_dont_touch [get_nets $name]
}
estimate_parasitics -placement

# CROWDED NETS
# A net of 1.0 that the copied cones load beyond the fanout limit gets a new buffer, placed among
# the new loads, which drives them apart from the loads of 1.0.
set fanout_buffer [$db findMaster $eco1_fanout_buffer]
set split 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![dict exists $start_nets $name] || [fanout $net] <= $max_fanout} {
        continue
    }
    set moved_pins {}
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal] && [dict exists $is_new [[$pin getInst] getName]]} {
            lappend moved_pins $pin
        }
    }
    if {[llength $moved_pins] == 0 || [llength $moved_pins] > $max_fanout} {
        utl::error FLW 108 "$name: [fanout $net] loads, [llength $moved_pins] of them new"
    }
    set buffer [odb::dbInst_create $block $fanout_buffer ${eco1_cell_prefix}fanout_$split]
    set branch [odb::dbNet_create $block ${eco1_cell_prefix}fanout_${split}_net]
    set sum_x 0
    set sum_y 0
    foreach pin $moved_pins {
        lassign [center [$pin getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        $pin disconnect
        $pin connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $buffer setLocation [expr {$sum_x / [llength $moved_pins]}] [expr {$sum_y / [llength $moved_pins]}]
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
    dict set is_new [$buffer getName] 1
    dict set touched [$branch getName] 1
    set_placement_padding -instances [get_cells [$buffer getName]] -left $eco1_padding_sites -right $eco1_padding_sites
    incr split
}
puts "eco1: $split nets of 1.0 split by a buffer for the new loads"
detailed_placement
estimate_parasitics -placement
tee -quiet -file $build_dir/reports/eco1_before_repair.rpt {report_worst_slack -max}
tee -quiet -append -file $build_dir/reports/eco1_before_repair.rpt {report_worst_slack -min}
tee -quiet -append -file $build_dir/reports/eco1_before_repair.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -quiet -append -file $build_dir/reports/eco1_before_repair.rpt {report_checks -path_delay max -corner slow -group_path_count 10 -format end}
tee -quiet -append -file $build_dir/reports/eco1_before_repair.rpt {report_checks -path_delay min -corner fast -group_path_count 10 -format end}
tee -quiet -append -file $build_dir/reports/eco1_before_repair.rpt {report_checks -path_delay min -corner fast -digits 3}
# The repairs may size a cell of 1.0 that drives a touched net, since only dont_touch nets can be
# kept from them and a dont_touch cell stops their buffering (RSZ-3006). Such a cell gets its
# master of 1.0 back after each repair.
proc restore_masters {} {
    set restored 0
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::start_master $name] && [dict get $::start_master $name] ne [[$inst getMaster] getName]} {
            $inst swapMaster [$::db findMaster [dict get $::start_master $name]]
            incr restored
        }
    }
    puts "eco1: $restored cells of 1.0 given their masters back"
}
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
restore_masters
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
restore_masters
repair_timing -hold -hold_margin $eco_hold_margin
restore_masters
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
unset_dont_touch [get_nets *]
foreach inst $new_cells {
    set_placement_padding -instances [get_cells [$inst getName]] -left 0 -right 0
}

# MOVES
set moved {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_place $name]} {
        if {[dict get $start_place $name] ne [$inst getLocation]} {
            lappend moved $name
        }
        if {[dict get $start_master $name] ne [[$inst getMaster] getName]} {
            lappend resized $name
        }
    }
}
if {[llength $moved] || [llength $resized]} {
    utl::error FLW 106 "cells of 1.0 moved ([llength $moved]) or resized ([llength $resized]): [lrange [concat $moved $resized] 0 9]"
}

# TOUCHED NETS
# A net whose pins changed loses its wires and is routed again. Every other net keeps its wires.
set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend rerouted $name
    }
}
global_route -end_incremental -congestion_report_file $build_dir/reports/eco1_overflow.rpt
puts "eco1: [llength $rerouted] nets routed again"

# ANTENNAS, FILL AND DETAILED ROUTE
proc antenna_repair {} {
    if {[catch {repair_antennas -ratio_margin $::antenna_ratio_margin} message]} {
        puts "repair_antennas stopped: $message\n$::errorInfo"
    }
    global_connect
}
antenna_repair

filler_placement $fill_cells
global_connect
check_placement -verbose

# The report of what changed is written here, and the routed stage adds its own.
set report [open $build_dir/reports/eco1_changes.rpt w]
puts $report "new cells: [llength $new_cells] before repair"
puts $report "cells of 1.0 removed: [llength $removed]"
puts $report [join $removed "\n"]
puts $report "clock gates of 1.0 with a new enable: [llength $changed_gate_insts]"
foreach inst $changed_gate_insts {
    puts $report "  [$inst getName]"
}
puts $report "clock pins of new cells"
puts $report [join $clock_report "\n"]
puts $report "scan"
puts $report [join $scan_report "\n"]
puts $report "nets routed again: [llength $rerouted]"
puts $report [join $rerouted "\n"]
close $report
save_stage eco1_placed
