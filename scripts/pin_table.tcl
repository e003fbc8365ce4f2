# Pin table of a routed level for the integration notes
#
# Reads PIN_ODB and prints one RST table row for each port group (a bus is one group):
# the edge it stands on, its layers and the span of its pin centres along that edge, in
# um. The edge is found from the die's outline, which may be an L: a pin on no side of
# the bounding box stands on the notch's edge. PIN_TITLE heads the table.
#
#     PIN_ODB=build/ccs_engine/final.odb openroad -exit -no_splash scripts/pin_table.tcl

read_db $::env(PIN_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set x0 [$die xMin]; set y0 [$die yMin]; set x1 [$die xMax]; set y1 [$die yMax]
set groups [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    regsub {\[[0-9]+\]$} $name {} group
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        error "pin table: port $name has no pin"
    }
    foreach bpin $pins {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$box xMin] <= $x0} {
                set edge west; set along $y
            } elseif {[$box xMax] >= $x1} {
                set edge east; set along $y
            } elseif {[$box yMin] <= $y0} {
                set edge south; set along $x
            } elseif {[$box yMax] >= $y1} {
                set edge north; set along $x
            } else {
                # On the notch: which of its two edges is decided for the whole group below
                set edge notch; set along [list [$box xMax] [$box yMax] $x $y]
            }
            dict lappend groups $group [list $edge $layer $along]
        }
    }
}
# A group on the notch stands on its vertical edge if its pins share their east side,
# and on its horizontal edge if they share their north side.
foreach group [dict keys $groups] {
    set pins [dict get $groups $group]
    if {[lindex $pins 0 0] ne "notch"} {
        continue
    }
    set xs [lsort -unique [lmap pin $pins {lindex $pin 2 0}]]
    set ys [lsort -unique [lmap pin $pins {lindex $pin 2 1}]]
    set fixed {}
    foreach pin $pins {
        lassign [lindex $pin 2] xmax ymax x y
        if {[llength $xs] == 1} {
            lappend fixed [list "notch, vertical (x [format %.3f [expr {double($xmax) / $dbu}]])" [lindex $pin 1] $y]
        } elseif {[llength $ys] == 1} {
            lappend fixed [list "notch, horizontal (y [format %.3f [expr {double($ymax) / $dbu}]])" [lindex $pin 1] $x]
        } else {
            error "pin table: group $group on the notch shares neither its east nor its north side"
        }
    }
    dict set groups $group $fixed
}
set rows {}
foreach group [lsort -dictionary [dict keys $groups]] {
    set edges {}; set layers {}; set lo {}; set hi {}
    foreach pin [dict get $groups $group] {
        lassign $pin edge layer along
        if {$edge ni $edges} { lappend edges $edge }
        if {$layer ni $layers} { lappend layers $layer }
        if {$lo eq "" || $along < $lo} { set lo $along }
        if {$hi eq "" || $along > $hi} { set hi $along }
    }
    if {[llength $edges] != 1} {
        error "pin table: group $group stands on several edges: $edges"
    }
    set count [llength [dict get $groups $group]]
    set span [format %.3f [expr {double($lo) / $dbu}]]
    if {$hi != $lo} {
        append span " to [format %.3f [expr {double($hi) / $dbu}]]"
    }
    lappend rows [list "``$group``" $count [lindex $edges 0] [join [lsort $layers] /] $span]
}
set header {Port Pins Edge Layers {Span (um)}}
set widths {}
foreach i {0 1 2 3 4} {
    set w [string length [lindex $header $i]]
    foreach row $rows {
        set w [expr {max($w, [string length [lindex $row $i]])}]
    }
    lappend widths $w
}
proc line {cells widths} {
    set out {}
    foreach cell $cells w $widths {
        lappend out [format "%-${w}s" $cell]
    }
    return [string trimright [join $out "  "]]
}
set border [line [lmap w $widths {string repeat = $w}] $widths]
if {[info exists ::env(PIN_TITLE)]} {
    puts $::env(PIN_TITLE)
}
puts $border
puts [line $header $widths]
puts $border
foreach row $rows {
    puts [line $row $widths]
}
puts $border
