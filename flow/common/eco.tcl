# ECO on a routed, hold-fixed level, for the level that the calling script names
#
# The last hold misses and router markers that the hold-fix stage leaves are mended on
# its database (eco_input, normally holdfix.odb), which is otherwise kept as it is. Runs
# as five sessions or more (scripts/eco.sh), chosen by ECO_STEP:
#
# input   Extraction of the input database (eco_input.spef). The hold-fix stage writes
#         its extraction as final.spef, which this stage overwrites, so the input is
#         extracted again in a session of its own: the stage then depends on the input
#         database alone and can run again without the hold fix.
# edit    The input is timed on that extraction. Each hold endpoint below the margin
#         (eco_margin, ps) gets its data-path cells swapped to RVT where that is enough
#         (flow/common/vt_swap.tcl), and delay buffers straight ahead of it otherwise
#         (flow/common/hold_mend.tcl). Fill comes out only around those endpoints' cells,
#         every other cell is locked, and what the new buffers leave of the gaps takes
#         filler cells. The new cells' nets, the nets of the cells within 1 um of them
#         (clock nets and nets of more than eco_beside_pins pins excepted, as in the hold
#         fix), and every net that the input's router report (eco_markers) names in a
#         marker lose their wires and get an incremental global route. A marker against a
#         macro puts keep-out strips on its layer along the macros' edges for the route.
#         Writes eco_edit.odb and eco_edit.nets (the number of nets to route), which
#         is 0 where there is nothing to mend and the input goes through as it is.
# route   Detailed route of eco_edit.odb, which keeps every other wire (or, for a level
#         that sets eco_route_all, a full detailed route), and the keep-outs come out
#         again. The router stops
#         (DRT-1231) on a pin whose wire lost its access point; the driver then starts
#         this step again with that pin's net in ECO_PINS, whose wire is taken off
#         first. Writes eco_routed.odb and the router's report eco_drc.rpt.
# mend    Where the route left markers, up to two rounds of their own: their nets are
#         routed again incrementally, with a keep-out strip along a macro edge that one
#         of them faces. Writes eco_mended_ROUND.odb and eco_mend_drc_ROUND.rpt.
# extract Extraction of the last routed database (ECO_ROUTED): final.spef.
# finish  A second round of RVT swaps on that extraction (no routing), and the hand-off
#         files: final.*, eco.odb.

source flow/common/platform.tcl
source flow/common/hold_mend.tcl
source flow/common/vt_swap.tcl
source flow/common/cut_resistance.tcl
source flow/common/reroute.tcl

set step $::env(ECO_STEP)
# Setup slack that a swapped cell must keep (ps), and the data slew limit (ps, slow
# corner), as in the hold-fix stage
set swap_setup_guard 25.0
set data_slew_limit 300.0
# Nets of cells beside a new buffer with more pins than this keep their wires
set eco_beside_pins 16
# Fill around an endpoint's cell that comes out for its buffers (um either side, rows
# above and below)
set eco_fill_reach_x 3.0
set eco_fill_rows 1
# A router marker against a macro keeps the route this far off every macro's edges on the
# marker's layer (um)
set eco_keepout 0.1

# Markers of a router report, each as {nets instances layer box}: the nets and
# instances of its "srcs:" line and its box in um ("bbox = (x0, y0) - (x1, y1) on Layer
# L"). A marker without a net, or a line of the report that is neither, is an error,
# since nothing could then mend it.
proc eco_read_markers {report} {
    set markers {}
    set file [open $report]
    set nets {}
    set insts {}
    foreach line [split [read $file] \n] {
        set line [string trim $line]
        if {$line eq ""} {
            continue
        }
        if {[string match "violation type:*" $line]} {
            set nets {}
            set insts {}
        } elseif {[regexp {^srcs:(.*)$} $line -> sources]} {
            foreach source [split [string trim $sources]] {
                # The report writes names as the database holds them.
                set name [join [lrange [split $source :] 1 end] :]
                if {[string match "net:*" $source]} {
                    lappend nets $name
                } elseif {[string match "inst:*" $source]} {
                    lappend insts $name
                }
            }
            if {![llength $nets]} {
                error "eco: a marker of $report names no net: $line"
            }
        } elseif {[regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $line -> x0 y0 x1 y1 layer]} {
            lappend markers [list $nets $insts $layer [list $x0 $y0 $x1 $y1]]
        } else {
            error "eco: line of $report not understood: $line"
        }
    }
    close $file
    puts "eco: [llength $markers] markers in $report: $markers"
    return $markers
}

switch $step {
input {
    read_db build/$level/$eco_input.odb
    source flow/common/design.tcl
    puts "cut layers with a resistance: [set_cut_resistances $platform]"
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef build/$level/eco_input.spef
}
edit {
    read_db build/$level/$eco_input.odb
    puts "RVT views read: [load_rvt_views] Liberty files"
    source flow/common/design.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
    puts "cut layers with a resistance: [set_cut_resistances $platform]"
    routed_timing $level build/$level/eco_input.spef
    report_slacks "before the ECO"
    report_checks -path_delay min -group_path_count 5 -fields {slew cap input_pins}
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]

    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }

    # Endpoints below the margin, and the cells that hold them
    set ends {}
    foreach path [find_timing_paths -path_delay min -slack_max $eco_margin -group_path_count 1000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        lappend ends $pin
        puts "eco: hold endpoint [get_full_name $pin] at [format %.1f [get_property $path slack]] ps"
    }
    set markers [eco_read_markers build/$level/$eco_markers]
    set marker_nets {}
    foreach marker $markers {
        foreach name [lindex $marker 0] {
            if {[lsearch -exact $marker_nets $name] < 0} {
                lappend marker_nets $name
            }
        }
    }
    if {![llength $ends] && ![llength $marker_nets]} {
        puts "eco: no hold endpoint below $eco_margin ps and no marker, so the input goes through"
        write_db build/$level/eco_edit.odb
        write_count build/$level/eco_edit.nets 0
        close [open build/$level/eco_keepouts.txt w]
        return
    }

    # Fill comes out around the endpoints' cells only, and the rest is locked, so that
    # legalization moves only the new buffers.
    set reach_x [expr {round($eco_fill_reach_x * $dbu)}]
    set row_height [[lindex [$block getRows] 0] getSite]
    set reach_y [expr {$eco_fill_rows * [$row_height getHeight]}]
    set windows {}
    foreach pin $ends {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} {
            error "eco: hold endpoint [get_full_name $pin] is not in the database"
        }
        set box [[$iterm getInst] getBBox]
        lappend windows [list [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - $reach_y}] \
            [expr {[$box xMax] + $reach_x}] [expr {[$box yMax] + $reach_y}]]
    }
    set removed 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
            continue
        }
        set box [$inst getBBox]
        foreach window $windows {
            lassign $window x0 y0 x1 y1
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                odb::dbInst_destroy $inst
                incr removed
                break
            }
        }
    }
    puts "eco: $removed fill cells taken out around [llength $ends] endpoints"
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    global_route -start_incremental
    lassign [swap_hold_vt $eco_margin $swap_setup_guard $data_slew_limit] swapped swap_left
    puts "eco: [llength $swapped] cells swapped to RVT, $swap_left endpoints still below $eco_margin ps"
    set mended [mend_hold_endpoints BUFx2_ASAP7_75t_L $eco_margin eco_hold]
    puts "eco: hold endpoints mended (buffers, endpoints left): $mended"
    if {[lindex $mended 1] > 0} {
        error "eco: [lindex $mended 1] hold endpoints below $eco_margin ps have no setup slack for a buffer"
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    report_slacks "after the edits, new nets unrouted"

    # Nets of the new cells and of the small cells beside them lose their wires
    set ::rerouted {}
    lassign [take_off_changed_wires $before $swapped $eco_beside_pins] changed beside
    if {[llength $changed] != [lindex $mended 0]} {
        error "eco: [llength $changed] cells changed for [lindex $mended 0] buffers made"
    }
    foreach name $marker_nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco: net $name of a router marker is not in the database"
        }
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            error "eco: net $name of a router marker has no signal wire to take off"
        }
        take_off_wire $net
    }
    puts "eco: [llength $changed] cells new: $changed; [llength $beside] cells beside them; [dict size $::rerouted] nets to route again: [dict keys $::rerouted]"
    # A marker against a macro gets keep-out strips on its layer for the route, eco_keepout
    # um wide along every edge of every macro: the router then keeps that layer's wires
    # and vias off the macros' edges, where no wire of that layer needs to go (the macros'
    # pins are on M4, and the tap cells' halo keeps the rows 2 um away). A keep-out
    # around the marker alone moved the same net's via one row along the edge. The route
    # step takes the strips away again once it is done.
    set keepouts [open build/$level/eco_keepouts.txt w]
    set tech [ord::get_db_tech]
    set grow [expr {round($eco_keepout * $dbu)}]
    set strip_layers {}
    foreach marker $markers {
        lassign $marker nets insts layer_name box
        foreach name $insts {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "eco: instance $name of a router marker is not in the database"
            }
            if {[[$inst getMaster] isBlock] && [lsearch -exact $strip_layers $layer_name] < 0} {
                lappend strip_layers $layer_name
            }
        }
    }
    set strips 0
    foreach layer_name $strip_layers {
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
            error "eco: layer $layer_name of a router marker is not in the technology"
        }
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} {
                continue
            }
            set macro [$inst getBBox]
            set x0 [$macro xMin]
            set y0 [$macro yMin]
            set x1 [$macro xMax]
            set y1 [$macro yMax]
            foreach rect [list [list [expr {$x0 - $grow}] [expr {$y0 - $grow}] $x0 [expr {$y1 + $grow}]] \
                    [list $x1 [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]] \
                    [list $x0 [expr {$y0 - $grow}] $x1 $y0] [list $x0 $y1 $x1 [expr {$y1 + $grow}]]] {
                odb::dbObstruction_create $block $layer {*}$rect
                puts $keepouts "$layer_name $rect"
                incr strips
            }
        }
    }
    close $keepouts
    puts "eco: $strips keep-out strips on $strip_layers along the macros' edges for the route"
    global_route -end_incremental

    # What the new buffers leave of the gaps takes plain filler cells, which hold no
    # shape but the rails.
    filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
    global_connect
    check_placement
    write_db build/$level/eco_edit.odb
    write_count build/$level/eco_edit.nets [dict size $::rerouted]
}
route {
    read_db build/$level/eco_edit.odb
    source flow/common/design.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set block [ord::get_db_block]
    # A level that sets eco_route_all is routed again in full (see the level's script)
    route_again $::env(ECO_PINS) [expr {[info exists eco_route_all] && $eco_route_all}] build/$level/eco_drc.rpt
    # The keep-outs of the edit step come out again: they served the route alone.
    set file [open build/$level/eco_keepouts.txt]
    set wanted [split [string trim [read $file]] \n]
    close $file
    set taken 0
    foreach line $wanted {
        if {$line eq ""} {
            continue
        }
        lassign $line layer_name x0 y0 x1 y1
        set found 0
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[[$box getTechLayer] getName] eq $layer_name && [$box xMin] == $x0 && [$box yMin] == $y0 \
                    && [$box xMax] == $x1 && [$box yMax] == $y1} {
                odb::dbObstruction_destroy $obstruction
                set found 1
                incr taken
                break
            }
        }
        if {!$found} {
            error "eco: keep-out $line of the edit step is not in the database"
        }
    }
    puts "eco: $taken keep-outs taken out after the route"
    write_db build/$level/eco_routed.odb
}
mend {
    # A round of its own for the markers that the route left (ECO_MEND_INPUT names the
    # routed database, ECO_MEND_REPORT its router report, ECO_MEND_ROUND the round).
    # The markers' nets lose their wires; a marker against a macro gets a keep-out strip
    # eco_keepout um wide on its layer along the whole macro edge that it faces, since a
    # keep-out around the marker alone moved the same net's via one row along that edge.
    # The route is incremental, every other wire kept, and the strips come out after it.
    set round $::env(ECO_MEND_ROUND)
    read_db build/$level/$::env(ECO_MEND_INPUT).odb
    source flow/common/design.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set tech [ord::get_db_tech]
    set grow [expr {round($eco_keepout * $dbu)}]
    set markers [eco_read_markers build/$level/$::env(ECO_MEND_REPORT)]
    if {![llength $markers]} {
        error "eco: mend round $round has no marker to mend"
    }
    set strips {}
    set taken {}
    foreach marker $markers {
        lassign $marker nets insts layer_name box
        foreach name $nets {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "eco: net $name of a router marker is not in the database"
            }
            if {![$net isSpecial] && [$net getWire] ne "NULL" && [lsearch -exact $taken $name] < 0} {
                odb::dbWire_destroy [$net getWire]
                lappend taken $name
            }
        }
        set layer [$tech findLayer $layer_name]
        lassign $box mx0 my0 mx1 my1
        set mx0 [expr {round($mx0 * $dbu)}]
        set my0 [expr {round($my0 * $dbu)}]
        set mx1 [expr {round($mx1 * $dbu)}]
        set my1 [expr {round($my1 * $dbu)}]
        foreach name $insts {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
                continue
            }
            set macro [$inst getBBox]
            set x0 [$macro xMin]
            set y0 [$macro yMin]
            set x1 [$macro xMax]
            set y1 [$macro yMax]
            # The edge nearest the marker
            set edges [list \
                [list [expr {abs($mx1 - $x0)}] [list [expr {$x0 - $grow}] $y0 $x0 $y1]] \
                [list [expr {abs($mx0 - $x1)}] [list $x1 $y0 [expr {$x1 + $grow}] $y1]] \
                [list [expr {abs($my1 - $y0)}] [list $x0 [expr {$y0 - $grow}] $x1 $y0]] \
                [list [expr {abs($my0 - $y1)}] [list $x0 $y1 $x1 [expr {$y1 + $grow}]]]]
            set rect [lindex [lsort -integer -index 0 $edges] 0 1]
            if {[lsearch -exact $strips [list $layer_name $rect]] < 0} {
                odb::dbObstruction_create $block $layer {*}$rect
                lappend strips [list $layer_name $rect]
                puts "eco: mend round $round, keep-out strip on $layer_name at $rect (dbu) along $name"
            }
        }
    }
    puts "eco: mend round $round routes again: $taken"
    detailed_route -output_drc build/$level/eco_mend_drc_$round.rpt -droute_end_iter 16 -verbose 1
    foreach strip $strips {
        lassign $strip layer_name rect
        set found 0
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[[$box getTechLayer] getName] eq $layer_name && [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $rect} {
                odb::dbObstruction_destroy $obstruction
                set found 1
                break
            }
        }
        if {!$found} {
            error "eco: keep-out strip $strip of mend round $round is not in the database"
        }
    }
    puts "eco: mend round $round: [llength $strips] keep-out strips taken out after the route"
    write_db build/$level/eco_mended_$round.odb
}
extract {
    read_db build/$level/$::env(ECO_ROUTED).odb
    source flow/common/design.tcl
    puts "cut layers with a resistance: [set_cut_resistances $platform]"
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef build/$level/final.spef
}
finish {
    # The routed database is read again rather than kept from the extraction's session,
    # since extraction drops the router's patches from the database (see the hold fix).
    read_db build/$level/$::env(ECO_ROUTED).odb
    puts "RVT views read: [load_rvt_views] Liberty files"
    source flow/common/design.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
    routed_timing $level build/$level/final.spef
    report_slacks "on the extracted route"
    lassign [swap_hold_vt $eco_margin $swap_setup_guard $data_slew_limit] swapped swap_left
    puts "eco, extracted route: [llength $swapped] cells swapped to RVT, $swap_left endpoints still below $eco_margin ps"

    write_db build/$level/final.odb
    write_verilog build/$level/final.v
    write_def build/$level/final.def

    report_slacks "after the ECO"
    report_checks -path_delay min -group_path_count 5 -fields {slew cap input_pins}
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    write_db build/$level/eco.odb
}
default {
    error "eco: ECO_STEP is $step, not input, edit, route, mend, extract or finish"
}
}
