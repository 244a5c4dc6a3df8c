source flow/settings.tcl
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PICTURE_BOXES) w]

proc microns {value} {
    return [format %.2f [expr {double($value) / $::dbu}]]
}

# OUTLINE
set points {}
set outline [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$outline size]} {incr index} {
    set point [$outline get $index]
    lappend points [microns [$point x]] [microns [$point y]]
}
puts $out "die $points"

# INSTANCES
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        continue
    }
    set box [$inst getBBox]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$master isFiller]} {
        continue
    } else {
        set kind [lindex [split [$inst getName] ./] 0]
    }
    puts $out "$kind [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}

# PINS
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        puts $out "pin [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
    }
}
close $out
