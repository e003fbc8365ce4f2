# Hold fix on a routed level, for the level that the calling script names
#
# Runs as four sessions (scripts/holdfix.sh), chosen by HOLDFIX_STEP:
#
# edit    The level's extracted route (holdfix_input names the database and the SPEF
#         beside it) is timed. A pin over the slew limit gets a buffer of its own
#         (flow/common/slew_mend.tcl); each hold endpoint below the margin (holdfix_margin,
#         ps) gets its data-path cells swapped to RVT, which changes no wire
#         (flow/common/vt_swap.tcl), and a delay buffer straight ahead of it only where
#         the swaps fall short (flow/common/hold_mend.tcl). Every other cell is locked;
#         the new cells' nets lose their wires and get a global route. Writes
#         holdfix_edit.odb and holdfix_edit.nets (the number of nets to route).
# route   Detailed route of holdfix_edit.odb, which keeps every other net's wires (or, for
#         a level that sets holdfix_route_all, a full detailed route). The
#         router stops (DRT-1231) on a pin beside a new cell whose wire lost its access
#         point; the driver then starts this step again in a new session with that pin's
#         net in HOLDFIX_PINS, whose wire is taken off first. A second route in the
#         session that stopped rerouted the whole partition and left 863 markers.
#         Writes holdfix_routed.odb.
# extract Extraction of the routed database: final.spef.
# finish  A second round of RVT swaps on that extraction (no routing), and the hand-off
#         files: final.*, holdfix.odb.

source flow/common/platform.tcl
source flow/common/hold_mend.tcl
source flow/common/vt_swap.tcl
source flow/common/slew_mend.tcl
source flow/common/cut_resistance.tcl
source flow/common/reroute.tcl

set step $::env(HOLDFIX_STEP)
# Setup slack that a swapped cell must keep (ps), and the slew limits (ps, slow corner)
set swap_setup_guard 25.0
set data_slew_limit 300.0
set clock_slew_limit 58.0
# Nets of cells beside a new buffer with more pins than this keep their wires (edit step)
set holdfix_beside_pins 16

switch $step {
edit {
    read_db build/$level/$holdfix_input.odb
    puts "RVT views read: [load_rvt_views] Liberty files"
    source flow/common/design.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
    puts "cut layers with a resistance: [set_cut_resistances $platform]"
    routed_timing $level build/$level/$holdfix_input.spef
    report_slacks "before the hold fix"

    # Where every cell stands now
    set block [ord::get_db_block]
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }

    # The fill comes out so that new buffers find room, and goes back where it was
    # wherever no new buffer stands: the route was made around it, and fill placed
    # afresh lands under wires (a run that placed all fill again stopped with over 2,000
    # markers that the router did not clear). Every placed cell is locked first, so that
    # legalization moves only the new buffers. A buffer put in while the route is
    # incremental is legalized at once, for which the detailed placer must have run in
    # the session.
    set fill {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} {
            lappend fill [list [$inst getName] [$master getName] [$inst getLocation] [$inst getOrient]]
        }
    }
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    global_route -start_incremental
    # A level may ask for crowded nets to be split first (holdfix_split_limit, _pins,
    # _size and _guard; flow/common/slew_mend.tcl).
    set split_buffers 0
    if {[info exists ::holdfix_split_limit]} {
        set split_buffers [mend_slew_nets BUFx6f_ASAP7_75t_L $::holdfix_split_limit $::holdfix_split_pins \
            $::holdfix_split_size $::holdfix_split_guard holdfix_split]
    }
    set slew_buffers [expr {$split_buffers + [mend_slew_pins BUFx4_ASAP7_75t_L $data_slew_limit $clock_slew_limit holdfix_slew]}]
    lassign [swap_hold_vt $holdfix_margin $swap_setup_guard $data_slew_limit] swapped swap_left
    puts "hold fix: [llength $swapped] cells swapped to RVT, $swap_left endpoints still below $holdfix_margin ps"
    set mended [mend_hold_endpoints BUFx2_ASAP7_75t_L $holdfix_margin holdfix]
    puts "hold endpoints mended (buffers, endpoints left): $mended"
    if {[lindex $mended 1] > 0} {
        error "hold fix: [lindex $mended 1] hold endpoints below $holdfix_margin ps have no setup slack for a buffer"
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    report_slacks "after the edits, new nets unrouted"
    report_checks -path_delay max -fields {slew cap input_pins}

    # Nets of new or moved cells and of the small cells beside them lose their wires
    set ::rerouted {}
    lassign [take_off_changed_wires $before $swapped $holdfix_beside_pins] changed beside
    set made [expr {$slew_buffers + [lindex $mended 0]}]
    if {[llength $changed] != $made} {
        error "hold fix: [llength $changed] cells changed for $made buffers made"
    }
    puts "hold fix: [llength $changed] cells new or moved: $changed; [llength $beside] cells beside them: $beside; [dict size $::rerouted] nets to route again"
    global_route -end_incremental
    set boxes {}
    foreach name $changed {
        set box [[$block findInst $name] getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set restored 0
    set dropped {}
    foreach cell $fill {
        lassign $cell name master_name location orient
        set master [[ord::get_db] findMaster $master_name]
        lassign $location x y
        set x2 [expr {$x + [$master getWidth]}]
        set y2 [expr {$y + [$master getHeight]}]
        set free 1
        foreach box $boxes {
            lassign $box bx1 by1 bx2 by2
            if {$x < $bx2 && $x2 > $bx1 && $y < $by2 && $y2 > $by1} {
                set free 0
                break
            }
        }
        if {!$free} {
            lappend dropped [list $x $x2 $y $y2 $orient]
            continue
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
    }
    # What the new buffers leave of a removed fill cell takes filler cells (the placer's
    # filler_placement would place all fill afresh).
    set filler [[ord::get_db] findMaster FILLER_ASAP7_75t_L]
    set half [[ord::get_db] findMaster FILLERxp5_ASAP7_75t_L]
    set added 0
    foreach cell $dropped {
        lassign $cell x x2 y y2 orient
        set cuts {}
        foreach box $boxes {
            lassign $box bx1 by1 bx2 by2
            if {$x < $bx2 && $x2 > $bx1 && $y < $by2 && $y2 > $by1} {
                lappend cuts [list $bx1 $bx2]
            }
        }
        set free [list [list $x $x2]]
        foreach cut $cuts {
            lassign $cut c1 c2
            set next {}
            foreach span $free {
                lassign $span a b
                if {$c1 > $a} {
                    lappend next [list $a [expr {min($b, $c1)}]]
                }
                if {$c2 < $b} {
                    lappend next [list [expr {max($a, $c2)}] $b]
                }
            }
            set free $next
        }
        foreach span $free {
            lassign $span a b
            while {$b - $a >= [$half getWidth]} {
                set master [expr {$b - $a >= [$filler getWidth] ? $filler : $half}]
                incr added
                set inst [odb::dbInst_create $block $master holdfix_fill_$added]
                $inst setOrient $orient
                $inst setLocation $a $y
                $inst setPlacementStatus PLACED
                set a [expr {$a + [$master getWidth]}]
            }
            if {$a != $b} {
                error "hold fix: a gap of [expr {$b - $a}] dbu beside a new buffer at ($a, $y) is off the site grid"
            }
        }
    }
    puts "hold fix: $restored fill cells back in place, [llength $dropped] under new buffers, $added filler cells in the gaps"
    global_connect
    check_placement
    write_db build/$level/holdfix_edit.odb
    write_count build/$level/holdfix_edit.nets [dict size $::rerouted]
}
route {
    read_db build/$level/holdfix_edit.odb
    source flow/common/design.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
    # A level that sets holdfix_route_all is routed again in full (see the level's script)
    route_again $::env(HOLDFIX_PINS) [expr {[info exists holdfix_route_all] && $holdfix_route_all}] build/$level/final_drc.rpt
    write_db build/$level/holdfix_routed.odb
}
extract {
    read_db build/$level/$::env(HOLDFIX_ROUTED).odb
    source flow/common/design.tcl
    puts "cut layers with a resistance: [set_cut_resistances $platform]"
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef build/$level/final.spef
}
finish {
    # The routed database is read again rather than kept from the extraction's session,
    # since extraction drops the router's patches from the database (a layout written
    # after it failed sign-off's routing and drc checks on 22,199 M2 minimum areas).
    # The swaps below change no wire, so the extraction stands for the final layout.
    read_db build/$level/$::env(HOLDFIX_ROUTED).odb
    puts "RVT views read: [load_rvt_views] Liberty files"
    source flow/common/design.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
    routed_timing $level build/$level/final.spef
    report_slacks "on the extracted route"
    lassign [swap_hold_vt $holdfix_margin $swap_setup_guard $data_slew_limit] swapped swap_left
    puts "hold fix, extracted route: [llength $swapped] cells swapped to RVT, $swap_left endpoints still below $holdfix_margin ps"

    write_db build/$level/final.odb
    write_verilog build/$level/final.v
    write_def build/$level/final.def

    report_slacks "after the hold fix"
    report_clock_skew
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    set rvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match *_ASAP7_75t_R [[$inst getMaster] getName]]} {
            incr rvt
        }
    }
    puts "hold fix: $rvt RVT cells in the layout"
    write_db build/$level/holdfix.odb
}
default {
    error "hold fix: HOLDFIX_STEP is $step, not edit, route, extract or finish"
}
}
