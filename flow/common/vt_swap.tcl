# Hold repair by threshold voltage, for the hold-fix stage
#
# The flow maps every cell in LVT. A data-path cell's RVT twin has the same layout
# (only the implant differs), so a swap changes no wire and needs no routing, and it
# delays every path through the cell: at the fast corner an LVT INVx1 of 20 ps becomes
# about 23 ps. Hold endpoints below the margin get their data-path cells swapped, from
# the endpoint back, while the cell keeps setup slack; a swap that leaves the cell's
# setup slack under the guard, or a pin after it over the slew limit, is undone.

# RVT layouts and timing views beside the flow's LVT ones, after read_db. Each LVT
# Liberty file that the platform script reads gets its RVT twin of the same release.
proc load_rvt_views {} {
    global platform lib_dir corners corner_tags
    if {[[ord::get_db] findMaster INVx1_ASAP7_75t_R] eq "NULL"} {
        read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
    }
    set count 0
    foreach corner $corners {
        set tag [dict get $corner_tags $corner]
        foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_LVT_${tag}_nldm_2*.lib*]] {
            set twin [string map {_LVT_ _RVT_} $lib]
            if {![file exists $twin]} {
                error "vt swap: no RVT twin of [file tail $lib]"
            }
            read_liberty -corner $corner $twin
            incr count
        }
    }
    return $count
}

# Worst setup slack (ps) over a cell's output pins, and the worst slew (ps, slow corner)
# over the pins its outputs drive
proc cell_setup_and_slew {sta_inst} {
    set setup 1e9
    set slew 0.0
    foreach pin [get_pins -of_objects $sta_inst -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $setup} {
            set setup $slack
        }
        set net [get_nets -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            set s [get_property $load slew_max]
            if {$s > $slew} {
                set slew $s
            }
        }
    }
    return [list $setup $slew]
}

proc endpoint_hold_slack {pin} {
    set paths [find_timing_paths -path_delay min -to $pin]
    if {![llength $paths]} {
        return 1e9
    }
    return [get_property [lindex $paths 0] slack]
}

# Swaps data-path cells of each hold endpoint below margin (ps) to RVT while their setup
# slack stays at guard (ps) or more and no pin they drive exceeds slew_limit (ps, slow).
# Returns the cells swapped and the endpoints still below the margin.
proc swap_hold_vt {margin guard slew_limit} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set swapped {}
    set left 0
    set ends {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 2000 -endpoint_path_count 1] {
        lappend ends [get_property $path endpoint]
    }
    foreach end $ends {
        set name [get_full_name $end]
        set paths [find_timing_paths -path_delay min -to $end]
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        set start_slack $slack
        # Instances of the data path, endpoint first; the path's first and last cells
        # are its launching and capturing registers (or ports), which stay.
        set names {}
        set insts {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set inst [get_cells -quiet -of_objects $pin]
            if {$inst ne "" && [lsearch -exact $names [get_full_name $inst]] < 0} {
                lappend names [get_full_name $inst]
                lappend insts $inst
            }
        }
        set insts [lrange $insts 1 end-1]
        set count 0
        foreach sta_inst [lreverse $insts] {
            if {$slack >= $margin} {
                break
            }
            set inst [sta::sta_to_db_inst $sta_inst]
            if {$inst eq "NULL" || $inst eq ""} {
                error "vt swap: [get_full_name $sta_inst] is not in the database"
            }
            set inst_name [$inst getName]
            set master [$inst getMaster]
            if {![regsub {_ASAP7_75t_L$} [$master getName] {_ASAP7_75t_R} twin_name]} {
                continue
            }
            set twin [$db findMaster $twin_name]
            if {$twin eq "NULL"} {
                continue
            }
            lassign [cell_setup_and_slew $sta_inst] setup slew
            if {$setup < $guard} {
                continue
            }
            $inst swapMaster $twin
            lassign [cell_setup_and_slew $sta_inst] setup slew
            if {$setup < $guard || $slew > $slew_limit} {
                $inst swapMaster $master
                continue
            }
            lappend swapped $inst_name
            incr count
            set slack [endpoint_hold_slack $end]
        }
        puts "vt swap: $name [format %.1f $start_slack] -> [format %.1f $slack] ps, $count cells to RVT"
        if {$slack < $margin} {
            incr left
        }
    }
    return [list $swapped $left]
}
