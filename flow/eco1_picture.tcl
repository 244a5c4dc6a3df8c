# Shapes for the picture of ECO 1: the outline, macros, cells of 1.0, new cells, and the wires of
# the nets that the route stage lists (nets whose pins changed, and the other nets of 1.0 that the
# router moved). Written as boxes in um for flow/eco1_picture.py.
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PICTURE_BOXES) w]
proc microns {value} {
    return [format %.2f [expr {double($value) / $::dbu}]]
}
set points {}
set outline [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$outline size]} {incr index} {
    set point [$outline get $index]
    lappend points [microns [$point x]] [microns [$point y]]
}
puts $out "die $points"

# CELLS
# A cell is new when its name is not in 1.0's final database.
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(PICTURE_START_DB)
set start_block [[$start_db getChip] getBlock]
set new_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
        continue
    }
    set box [$inst getBBox]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$start_block findInst [$inst getName]] eq "NULL"} {
        set kind new
        incr new_cells
    } else {
        set kind old
    }
    puts $out "$kind [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}
odb::dbDatabase_destroy $start_db

# WIRES
# Each path's consecutive points on one layer give a segment.
proc segments {kind net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last {}
    set count 0
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set last {}
        } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [expr {$op == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
            if {$last ne {}} {
                lassign $last x0 y0
                lassign $point x1 y1
                puts $::out "$kind [microns [expr {min($x0, $x1)}]] [microns [expr {min($y0, $y1)}]] [microns [expr {max($x0, $x1)}]] [microns [expr {max($y0, $y1)}]]"
                incr count
            }
            set last $point
        }
    }
    return $count
}
set file [open $::env(PICTURE_CHANGES)]
set lines [split [read $file] "\n"]
close $file
set first [lsearch -glob $lines "nets routed again:*"]
set listed [lsearch -all -inline -not -exact [lrange $lines [expr {$first + 1}] end] ""]
set file [open $::env(PICTURE_REROUTED)]
set others {}
foreach line [lrange [split [read $file] "\n"] 5 end] {
    if {$line ne ""} {
        lappend others [lindex [split $line " "] 0]
    }
}
close $file
set listed_segments 0
foreach name $listed {
    incr listed_segments [segments listed [$block findNet $name]]
}
set other_segments 0
foreach name $others {
    incr other_segments [segments moved [$block findNet $name]]
}
close $out
puts "eco1 picture: $new_cells new cells, [llength $listed] listed nets ($listed_segments segments), [llength $others] moved nets ($other_segments segments)"
if {$new_cells == 0 || $listed_segments == 0} {
    utl::error FLW 112 "nothing new to draw"
}
