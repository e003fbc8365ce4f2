# Obstructions of the partition's routed abstract at the top
#
# The top is routed on the partition's early abstract, whose obstructions come from the
# clock-tree database. The routed partition reaches 0.45 um further up on M1 to M6, and a
# top wire that the early abstract let through there shorts to the partition's own metal
# (sign-off LVS, fourth layout: net7200 into u_aligner2). Reading the routed LEF does not
# replace a master that the database already holds, so what the routed abstract adds is
# put in as routing obstructions of the top, and the nets whose wires lie on them are
# routed again.

# Rectangle a less rectangle b, as up to four rectangles
proc rect_minus {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    if {$bx0 >= $ax1 || $bx1 <= $ax0 || $by0 >= $ay1 || $by1 <= $ay0} {
        return [list $a]
    }
    set pieces {}
    if {$ay1 > $by1} {
        lappend pieces [list $ax0 $by1 $ax1 $ay1]
    }
    if {$ay0 < $by0} {
        lappend pieces [list $ax0 $ay0 $ax1 $by0]
    }
    set y0 [expr {max($ay0, $by0)}]
    set y1 [expr {min($ay1, $by1)}]
    if {$ax0 < $bx0} {
        lappend pieces [list $ax0 $y0 $bx0 $y1]
    }
    if {$ax1 > $bx1} {
        lappend pieces [list $bx1 $y0 $ax1 $y1]
    }
    return $pieces
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Obstructions of the LEF's macro that the database's master lacks, placed as routing
# obstructions on every instance; returns them as {layer x0 y0 x1 y1}
proc add_partition_obstructions {lef} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]

    # OBS rectangles of the routed abstract
    set file [open $lef]
    set text [read $file]
    close $file
    if {![regexp {\nMACRO (\S+)} $text -> macro]} {
        error "$lef: no MACRO"
    }
    if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> section]} {
        error "$lef: no OBS section"
    }
    set wanted {}
    set layer ""
    foreach line [split $section \n] {
        if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
            continue
        }
        if {[regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
            dict lappend wanted $layer [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
            continue
        }
        if {[string trim $line] ne ""} {
            error "$lef: unread OBS line '$line'"
        }
    }
    if {![dict size $wanted]} {
        error "$lef: OBS section without rectangles"
    }

    # What the master lacks, layer by layer
    set master [[ord::get_db] findMaster $macro]
    if {$master eq "NULL"} {
        error "no master $macro in the database"
    }
    set missing {}
    dict for {layer rects} $wanted {
        set tech_layer [$tech findLayer $layer]
        if {$tech_layer eq "NULL" || [$tech_layer getType] ne "ROUTING"} {
            continue
        }
        set pieces $rects
        foreach box [$master getObstructions] {
            if {[$box getTechLayer] ne $tech_layer} {
                continue
            }
            set have [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            set pieces [concat {*}[lmap piece $pieces {rect_minus $piece $have}]]
        }
        foreach piece $pieces {
            lappend missing [list $layer {*}$piece]
        }
    }

    # Placed on every instance of the master
    set placed {}
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $master} {
            continue
        }
        set bbox [$inst getBBox]
        set orient [$inst getOrient]
        foreach item $missing {
            lassign $item layer x0 y0 x1 y1
            switch $orient {
                R0 {
                    set rect [list [expr {[$bbox xMin] + $x0}] [expr {[$bbox yMin] + $y0}] [expr {[$bbox xMin] + $x1}] [expr {[$bbox yMin] + $y1}]]
                }
                MY {
                    set rect [list [expr {[$bbox xMax] - $x1}] [expr {[$bbox yMin] + $y0}] [expr {[$bbox xMax] - $x0}] [expr {[$bbox yMin] + $y1}]]
                }
                default {
                    error "[$inst getName]: orientation $orient not handled"
                }
            }
            odb::dbObstruction_create $block [$tech findLayer $layer] {*}$rect
            lappend placed [list $layer {*}$rect]
        }
    }
    return $placed
}

# Signal nets with a wire or via shape on any of the given {layer x0 y0 x1 y1}
proc nets_on_obstructions {obstructions} {
    set areas [lsort -unique [lmap item $obstructions {lrange $item 1 4}]]
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL"} {
            continue
        }
        set hit 0
        $paths begin $wire
        while {!$hit && [$paths getNextPath $path]} {
            while {!$hit && [$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                set near 0
                foreach area $areas {
                    if {[overlaps $rect $area]} {
                        set near 1
                        break
                    }
                }
                if {!$near} {
                    continue
                }
                # A via is taken at its full extent on both of its metals
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                } else {
                    set layers [list [[$shape getTechLayer] getName]]
                }
                foreach item $obstructions {
                    if {[lindex $item 0] in $layers && [overlaps $rect [lrange $item 1 4]]} {
                        set hit 1
                    }
                }
            }
        }
        if {$hit} {
            lappend found $net
        }
    }
    return $found
}
