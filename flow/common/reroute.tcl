# Timing and rerouting of a routed level after post-route edits (hold fix and ECO)

proc routed_timing {level spef} {
    global corners
    set ::flow_test_controls_free 1
    set ::clock_tree_built 1
    read_sdc constraints/$level.func.sdc
    set_propagated_clock [all_clocks]
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
    # Read again once the parasitics are in, since the port budgets count from the mean
    # register arrival at the time the SDC is read.
    read_sdc constraints/$level.func.sdc
    # A level that holds partitions may derate their timing views' delays further for
    # hold (holdfix_partition_derate, early), where the views run late against flat timing.
    if {[info exists ::holdfix_partition_derate]} {
        set partitions [get_cells -filter "ref_name == $::holdfix_partition_master" *]
        if {![llength $partitions]} {
            error "no instance of $::holdfix_partition_master to derate"
        }
        set_timing_derate -cell_delay -early $::holdfix_partition_derate $partitions
        puts "early delay derate $::holdfix_partition_derate on [llength $partitions] partitions"
    }
    est::set_parasitics_src placement
}

proc report_slacks {title} {
    puts "timing $title"
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
}

proc write_count {file count} {
    set out [open $file w]
    puts $out $count
    close $out
}

# Wires taken off, by net name
proc take_off_wire {net} {
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" && ![dict exists $::rerouted [$net getName]]} {
        dict set ::rerouted [$net getName] 1
        odb::dbWire_destroy [$net getWire]
    }
}

# Nets of the cells that are new or moved since "before" (name to {location master})
# lose their wires; a swap to a twin in "swapped" keeps the layout, so its wires stay.
# The nets of the cells within 1 um of a changed cell lose theirs too, ahead of the
# incremental global route: a run that routed the new nets alone stopped 775 markers
# short around them (wires and vias of the neighbours' pins where the buffers now stand).
# Clock nets and nets of more than beside_pins pins keep their wires, which the detailed
# router mends where they meet the new cells: routed again whole, the top's
# u_template_sequencer/net5033 (135 pins, BUFx10) came out at 343 ps of slew against the
# kit's 320 (layout of 5adacc7's stage), and clock wires moved under a frozen tree.
# Returns the changed cells and the cells beside them.
proc take_off_changed_wires {before swapped beside_pins} {
    set block [ord::get_db_block]
    set changed {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            continue
        }
        set name [$inst getName]
        set master_name [[$inst getMaster] getName]
        if {[dict exists $before $name]} {
            lassign [dict get $before $name] location old_master
            if {$location eq [$inst getLocation] && ($old_master eq $master_name || [lsearch -exact $swapped $name] >= 0)} {
                continue
            }
        }
        lappend changed $name
        foreach pin [$inst getITerms] {
            take_off_wire [$pin getNet]
        }
    }
    set reach [expr {round(1.0 * [$block getDefUnits])}]
    set beside {}
    foreach name $changed {
        set box [[$block findInst $name] getBBox]
        set x0 [expr {[$box xMin] - $reach}]
        set x1 [expr {[$box xMax] + $reach}]
        set y0 [expr {[$box yMin] - $reach}]
        set y1 [expr {[$box yMax] + $reach}]
        foreach other [$block getInsts] {
            set master [$other getMaster]
            if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [lsearch -exact $changed [$other getName]] >= 0} {
                continue
            }
            set other_box [$other getBBox]
            if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} {
                continue
            }
            dict set beside [$other getName] 1
            foreach pin [$other getITerms] {
                set net [$pin getNet]
                if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > $beside_pins} {
                    continue
                }
                take_off_wire $net
            }
        }
    }
    return [list $changed [dict keys $beside]]
}

# Detailed route after an edit. Each pin that DRT-1231 named in an earlier attempt has
# its net's wire taken off first. With route_all, every signal wire is taken off and the
# level is routed again in full on the global route kept in the database.
proc route_again {pins route_all report} {
    set block [ord::get_db_block]
    foreach pin_name [split [string trim $pins]] {
        if {$pin_name eq ""} {
            continue
        }
        set pin [$block findITerm $pin_name]
        if {$pin eq "NULL"} {
            error "$pin_name, named by DRT-1231, is not in the database"
        }
        set net [$pin getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "$pin_name had no access point; net [$net getName] is routed again"
    }
    if {$route_all} {
        set taken 0
        foreach net [$block getNets] {
            if {![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr taken
            }
        }
        puts "every signal wire taken off ($taken nets) for a full detailed route"
        detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
    } else {
        detailed_route -output_drc $report -droute_end_iter 16 -verbose 1
    }
}
