source flow/common.tcl
source flow/settings/eco1.tcl
load_stage eco1_placed
set ::clock_tree_built 1
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# HELD NETS
# The router reads the wires of 1.0 back with spacing, short and off-grid faults that are not in the
# layout (20,407 after the first pass in eco1-d, mostly on clock nets with their wider rule), and
# did not converge (16,986 after the third). Every net that keeps its wires is therefore given to
# the router as a special net, its wires drawn as special shapes of the same geometry, so that only
# the nets of the ECO are routed. The held wires are then taken from the placed database unchanged.
# A net with a non-default rule (the clock nets) is drawn at the rule's width on every layer.
proc layer_width {net layer} {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL"} {
            return [$layer_rule getWidth]
        }
    }
    return [$layer getWidth]
}
proc special_shapes {net} {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer NULL
    set width 0
    set last {}
    set last_extension {}
    set shapes 0
    while 1 {
        set code [$decoder next]
        if {$code == 12} {
            break
        }
        switch $code {
            0 - 1 - 2 - 3 {
                set layer [$decoder getLayer]
                set width [layer_width $net $layer]
                set last {}
            }
            4 - 5 {
                if {$code == 5} {
                    lassign [$decoder getPoint_ext] x y extension
                } else {
                    lassign [$decoder getPoint] x y
                    set extension [expr {$width / 2}]
                }
                if {$last ne {}} {
                    lassign $last u v
                    set half [expr {$width / 2}]
                    if {$u == $x} {
                        set box [list [expr {$x - $half}] [expr {min($v, $y) - ($v < $y ? $last_extension : $extension)}] \
                            [expr {$x + $half}] [expr {max($v, $y) + ($v < $y ? $extension : $last_extension)}]]
                    } else {
                        set box [list [expr {min($u, $x) - ($u < $x ? $last_extension : $extension)}] [expr {$y - $half}] \
                            [expr {max($u, $x) + ($u < $x ? $extension : $last_extension)}] [expr {$y + $half}]]
                    }
                    odb::dbSBox_create $swire $layer {*}$box NONE
                    incr shapes
                }
                set last [list $x $y]
                set last_extension $extension
            }
            6 - 7 {
                lassign $last x y
                if {$code == 7} {
                    odb::dbSBox_create $swire [$decoder getTechVia] $x $y NONE
                } else {
                    odb::dbSBox_create $swire [$decoder getVia] $x $y NONE
                }
                incr shapes
                set layer [$decoder getLayer]
                set width [layer_width $net $layer]
                set last_extension [expr {$width / 2}]
            }
            8 {
                incr ::patches
            }
        }
    }
    return $shapes
}
set held {}
set shapes 0
set patches 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        incr shapes [special_shapes $net]
        odb::dbWire_destroy [$net getWire]
        $net clearGuides
        $net setSpecial
        lappend held [$net getName]
    }
}
set routed {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        lappend routed [$net getName]
    }
}
puts "eco1 route: [llength $held] nets held as $shapes special shapes ($patches patches left out), [llength $routed] nets to route"

# ROUTE OF THE ECO'S NETS
# The nets to route get new guides around the held wires, since guides from the placed stage do
# not reach every pin of the nets cleared after its global route (DRT-0218 in eco1-e). Where the
# router is left with violations against a held net (185 after 14 passes in eco1-f), that net is
# released and routed again with the others, for at most eco1_release_rounds rounds.
foreach {layer adjustment} $grt_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
proc violating_held_nets {report} {
    set found {}
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {![regexp {srcs:(.*)} $line -> sources]} {
            continue
        }
        foreach source $sources {
            if {[string match net:* $source]} {
                set net [$::block findNet [string range $source 4 end]]
                if {$net ne "NULL" && [$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                    lappend found $net
                }
            }
        }
    }
    close $file
    return [lsort -unique $found]
}
set released {}
for {set round 0} {1} {incr round} {
    global_route -congestion_iterations $grt_congestion_iterations \
        -congestion_report_file $build_dir/reports/eco1_route_overflow.rpt
    set iterations [expr {$round < $eco1_release_rounds ? $eco1_release_iterations : $route_iterations}]
    set report $build_dir/reports/eco1_drc_$round.rpt
    if {[catch {detailed_route -output_drc $report -or_seed $route_seed -droute_end_iter $iterations -verbose 1} message]} {
        utl::error FLW 109 "detailed route stopped: $message"
    }
    set nets [violating_held_nets $report]
    puts "eco1 route: round $round, [llength $nets] held nets in violations"
    if {[llength $nets] == 0 || $round >= $eco1_release_rounds} {
        break
    }
    foreach net $nets {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        lappend released [$net getName]
        lappend routed [$net getName]
    }
}
set file [open $build_dir/reports/eco1_released.rpt w]
puts $file "held nets released and routed again: [llength $released]"
puts $file [join $released "\n"]
close $file

# SPLICE
# The routed nets' wires are appended to the same nets of the placed database, where the held nets
# still have their own wires. Both databases come from one file, so layers, vias and pins agree.
set placed [odb::dbDatabase_create]
odb::read_db $placed $build_dir/eco1_placed.odb
set placed_block [[$placed getChip] getBlock]
set missing {}
foreach name $routed {
    set source [[$block findNet $name] getWire]
    set target [$placed_block findNet $name]
    if {$source eq "NULL" || $target eq "NULL"} {
        lappend missing $name
        continue
    }
    if {[$target getWire] ne "NULL"} {
        if {$name ni $released} {
            lappend missing $name
            continue
        }
        odb::dbWire_destroy [$target getWire]
    }
    [odb::dbWire_create $target] append $source
}
if {[llength $missing]} {
    utl::error FLW 110 "[llength $missing] routed nets not spliced: [lrange $missing 0 9]"
}
odb::write_db $placed $build_dir/eco.odb
puts "eco1 route: [llength $routed] nets spliced into the placed database"
