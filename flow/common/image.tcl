# Lists a database's outline, memories, blocks, cells and pins as boxes in um, for
# scripts/layout_image.py. IMAGE_ODB names the database and IMAGE_BOXES the list.

read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set listing [open $::env(IMAGE_BOXES) w]

proc box_line {kind box} {
    set dbu [[ord::get_db_block] getDefUnits]
    return [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Outline, as a polygon where the die is one
set points {}
set corners [[$block getDieAreaPolygon] getPoints]
for {set k 0} {$k < [$corners size]} {incr k} {
    set point [$corners get $k]
    lappend points [expr {[$point getX] / double($dbu)}] [expr {[$point getY] / double($dbu)}]
}
puts $listing "die $points"

# Kept-out channels
foreach blockage [$block getBlockages] {
    puts $listing [box_line channel [$blockage getBBox]]
}

# Instances
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        continue
    }
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind [expr {[string match fakeram* [$master getName]] ? "memory" : "block"}]
    } else {
        set kind cell
    }
    puts $listing [box_line $kind [$inst getBBox]]
}

# Signal pins
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        puts $listing [box_line pin [$pin getBBox]]
    }
}
close $listing
