# Prints the top's IR-drop feed points as TOML for [power] in signoff/ccs_engine.toml.
#
#   SOURCES_ODB=build/ccs_engine/pdn.odb SOURCES_OUT=build/ccs_engine/sources.toml openroad -exit scripts/bump_sources.tcl
#
# The chip gives each rail a 16 um bump every 50 um in both directions, the two rails'
# bumps offset from each other by half that pitch in both directions. A bump's pad joins
# every M9 strap of its rail that lies wholly under the pad, and feeds each such strap at
# four points under the pad. A bump whose pad does not lie wholly on the die, or over no
# strap of its rail, is left out, and the script fails if a rail is left with none.

read_db $::env(SOURCES_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set pitch 50.0
set pad 16.0
# Along the straps, the first bump of each rail stands this far from the die's edge (um).
# Across them, the VDD bumps stand midway between two VDD straps, so that each pad
# joins two, and the VSS bumps half the bump pitch further on, which puts them midway
# between two VSS straps where the two rails' straps alternate evenly.
set first_along {VDD 25.0 VSS 50.0}

# M9 straps of a net: {centre low high width}, all in one direction
proc straps {net_name} {
    set found {}
    set directions {}
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL"} {
        error "no net $net_name"
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
                continue
            }
            set vertical [expr {[$wire getDY] > [$wire getDX]}]
            dict set directions $vertical 1
            if {$vertical} {
                lappend found [list [expr {([$wire xMin] + [$wire xMax]) / 2}] [$wire yMin] [$wire yMax] [$wire getDX]]
            } else {
                lappend found [list [expr {([$wire yMin] + [$wire yMax]) / 2}] [$wire xMin] [$wire xMax] [$wire getDY]]
            }
        }
    }
    if {![llength $found]} {
        error "$net_name has no M9 strap"
    }
    if {[dict size $directions] != 1} {
        error "$net_name has M9 straps in both directions"
    }
    return [list [dict keys $directions] $found]
}

set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set output {}
set total 0
lassign [straps VDD] vertical vdd_straps
set centres [lsort -integer -unique [lmap strap $vdd_straps {lindex $strap 0}]]
if {[llength $centres] < 2} {
    error "VDD has fewer than two M9 strap lines"
}
set strap_pitch [expr {([lindex $centres 1] - [lindex $centres 0]) / double($dbu)}]
set vdd_across [expr {[lindex $centres 0] / double($dbu) + $strap_pitch / 2.0}]
set first_across [dict create VDD $vdd_across VSS [expr {$vdd_across + $pitch / 2.0}]]
foreach net {VDD VSS} {
    lassign [straps $net] vertical all
    if {$vertical} {
        set first_x [dict get $first_across $net]
        set first_y [dict get $first_along $net]
    } else {
        set first_x [dict get $first_along $net]
        set first_y [dict get $first_across $net]
    }
    set points {}
    set bumps 0
    for {set bx $first_x} {$bx + $pad / 2 <= $die_width} {set bx [expr {$bx + $pitch}]} {
        for {set by $first_y} {$by + $pad / 2 <= $die_height} {set by [expr {$by + $pitch}]} {
            # Across the straps and along them, in um
            if {$vertical} {
                set across $bx
                set along $by
            } else {
                set across $by
                set along $bx
            }
            set fed 0
            foreach strap $all {
                lassign $strap centre low high width
                set centre_um [expr {$centre / double($dbu)}]
                set half_um [expr {$width / 2.0 / $dbu}]
                # The strap lies wholly under the pad across its width ...
                if {$centre_um - $half_um < $across - $pad / 2 || $centre_um + $half_um > $across + $pad / 2} {
                    continue
                }
                # ... and runs the pad's whole length.
                if {$low / double($dbu) > $along - $pad / 2 || $high / double($dbu) < $along + $pad / 2} {
                    continue
                }
                foreach offset {-6.0 -2.0 2.0 6.0} {
                    set position [expr {$along + $offset}]
                    if {$vertical} {
                        lappend points [format {    ["M9", %.3f, %.3f],} $centre_um $position]
                    } else {
                        lappend points [format {    ["M9", %.3f, %.3f],} $position $centre_um]
                    }
                }
                incr fed
            }
            if {$fed} {
                incr bumps
            }
        }
    }
    if {![llength $points]} {
        error "no feed point for $net"
    }
    puts stderr "$net: $bumps bumps, [llength $points] feed points"
    incr total [llength $points]
    lappend output "sources.$net = \[" {*}$points "\]"
}
set file [open $::env(SOURCES_OUT) w]
puts $file "# generated by scripts/bump_sources.tcl from the top's power grid"
foreach line $output {
    puts $file $line
}
close $file
puts stderr "feed points: $total"
