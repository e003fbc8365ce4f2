# Post-route optimization on the routed database, for the level that the calling script names
#
# Timing is repaired on the level's extracted parasitics, and only the changed nets are
# routed again. At the top the partition's routed views replace the early ones that
# the top was built on. The calling script names postroute_stage, postroute_input and
# postroute_parasitics (database and SPEF read), postroute_markers (the router's report before),
# postroute_output (names written), postroute_setup_margin, postroute_hold_margin and postroute_obstructions, and
# at the top postroute_clock_slew, postroute_trunk_shift and postroute_trunk_pins.

source flow/common/platform.tcl
source flow/common/hold_mend.tcl
source flow/common/cut_resistance.tcl
if {[info exists postroute_clock_slew]} {
    source flow/engine/clock_slew.tcl
}
if {[info exists postroute_trunk_shift]} {
    source flow/engine/clock_trunk.tcl
}
read_db build/$level/$postroute_input.odb
source flow/common/design.tcl
if {$postroute_obstructions} {
    source flow/engine/partition_obstructions.tcl
    set obstructions [add_partition_obstructions [dict get $partition_views lef]]
    set obstructed_nets [nets_on_obstructions $obstructions]
    puts "partition obstructions added: [llength $obstructions], nets on them: [llength $obstructed_nets]"
} else {
    set obstructed_nets {}
}
set ::flow_test_controls_free 1
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Parasitics with the vias' resistance
# The route stage's extraction gives the cut layers no resistance (see
# flow/common/cut_resistance.tcl). After the post-route stage of 764aa9e, which kept 15 ps of hold on
# such parasitics, sign-off read -6.6 ps at 13 endpoints; the same layout extracted with
# the platform's via resistances read the same -6.6 ps. That extraction runs in a session
# of its own (flow/engine/extract.tcl), since it drops the router's patches from the
# database, and its SPEF is read here for each corner. The cut layers get their
# resistance here too, for the extraction at the end of this stage.
puts "cut layers with a resistance: [set_cut_resistances $platform]"
foreach corner $corners {
    read_spef -corner $corner build/$level/$postroute_parasitics
}
# The port budgets count from the mean register arrival, which the SDC takes when it is
# read: read before the parasitics, it counted from arrivals without wires, and the post-route stage
# of de36a6c then read port paths up to 57 ps away from sign-off (setup -7.8 against
# +49.2 ps at the link receiver's capture registers, hold -7.2 against -27.4 ps from
# scan_in ports). It is read again here.
read_sdc constraints/$level.func.sdc
# Nets that a repair makes or changes get no wire in the resizer's timing unless it is
# given a source of estimates ("no estimated parasitics", EST-0027). The post-route stage of c97279b
# inserted 916 hold buffers on that view, five of them on the long wire from lnk_data[3],
# and the route afterwards read setup -22.6 ps there (sign-off -21.5 ps). Changed nets
# now take placement estimates while the others keep the extracted parasitics. With the
# global route as the source, repair_design stopped on a net whose incremental route
# reached one of its three pins (RSZ-0074).
est::set_parasitics_src placement

# Timing before the repair
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Where every cell stands now
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair
# The fill comes out so that new buffers have room, and goes back after legalization.
# Sign-off found slew misses on long nets that this stage had not repaired (up to 369 ps
# against the limit of 320 ps after the rebuild's post-route stage, 15% over), so slew and capacitance
# are repaired to 20% below their limits. A buffer put in while the route is incremental is
# legalized at once, for which the detailed placer must have run in the session.
remove_fillers
detailed_placement
global_route -start_incremental
set trunk_nets {}
if {[info exists postroute_trunk_shift]} {
    set trunk_nets [shorten_clock_trunks $postroute_trunk_pins $postroute_trunk_shift]
    # Port budgets follow the registers' new mean arrival
    read_sdc constraints/$level.func.sdc
    set_propagated_clock [all_clocks]
    report_worst_slack -max
    report_worst_slack -min
}
if {[info exists postroute_clock_slew]} {
    puts "slow clock nets relieved: [relieve_slow_clock_nets $postroute_clock_slew]"
}
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $postroute_setup_margin
repair_timing -hold -hold_margin $postroute_hold_margin
# Setup once more, on the parasitics that the hold buffers' wires now have. Buffers are
# not removed, since the ones to hand are the hold buffers just put in.
repair_timing -setup -setup_margin 10 -skip_buffer_removal
# repair_timing left 29 hold endpoints of the top at global route (RSZ-0064), most of
# them with hundreds of picoseconds of setup slack; buffers go straight ahead of those.
puts "hold endpoints mended (buffers, endpoints left): [mend_hold_endpoints BUFx2_ASAP7_75t_L]"
report_worst_slack -min
report_worst_slack -max
detailed_placement

# Nets of new, moved or resized cells lose their wires and are routed again, and so do
# the nets of the cells beside them, since the router found no access point on an
# untouched neighbour's pin (DRT-1231) in the first run of this stage, and the nets
# that the route stage left with markers. All of them lose their wires ahead of the
# incremental global route. With the neighbours' wires destroyed after it instead, so
# that the global route would take the changed nets alone, the detailed router found
# pins that no guide reached and stopped on a segmentation fault (layout of de36a6c).
set ::rerouted {}
proc destroy_wire {net} {
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" && ![dict exists $::rerouted [$net getName]]} {
        dict set ::rerouted [$net getName] 1
        odb::dbWire_destroy [$net getWire]
    }
}
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        continue
    }
    lappend changed $inst
    foreach pin [$inst getITerms] {
        destroy_wire [$pin getNet]
    }
}
set changed_nets [dict size $::rerouted]
# Cells beside them: every cell within 1 um of a changed one, found through 5 um bins
set dbu [$block getDefUnits]
set reach [expr {round(1.0 * $dbu)}]
set bin [expr {5 * $dbu}]
set bins {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
        for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
            dict lappend bins $bx,$by $inst
        }
    }
}
set beside {}
foreach inst $changed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
            if {![dict exists $bins $bx,$by]} {
                continue
            }
            foreach other [dict get $bins $bx,$by] {
                if {[[$other getMaster] isBlock]} {
                    continue
                }
                set other_box [$other getBBox]
                if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} {
                    continue
                }
                dict set beside [$other getName] $other
            }
        }
    }
}
set neighbours [dict size $beside]
dict for {name other} $beside {
    foreach pin [$other getITerms] {
        destroy_wire [$pin getNet]
    }
}
set marked 0
set report [open build/$level/$postroute_markers]
foreach name [regexp -all -inline {net:(\S+)} [read $report]] {
    if {[string match net:* $name]} {
        continue
    }
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        incr marked
        destroy_wire $net
    }
}
close $report
foreach net $obstructed_nets {
    destroy_wire $net
}
foreach name $trunk_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set ::rerouted $name 1
    }
}
puts "post-route: [llength $changed] cells new, moved or resized ($changed_nets of their nets), $neighbours cells beside them, $marked nets with route markers, [llength $obstructed_nets] nets on partition obstructions, [llength $trunk_nets] clock trunk nets, [dict size $::rerouted] nets to route again"
global_route -end_incremental
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
    DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement
# The incremental route stops after 16 iterations, where a full one takes 64, since a
# few stubborn markers can hold the router for an hour; what it leaves, signoff lists.
# Should the router still find a pin without an access point (DRT-1231), that pin's net
# loses its wire too and the route runs once more. The pin's name comes from the stage's
# log, which the Makefile writes.
if {[catch {detailed_route -output_drc build/$level/${postroute_output}_drc.rpt -droute_end_iter 16 -verbose 1} message]} {
    set log [open build/$level/$postroute_stage.log]
    set found [regexp -all -inline {Pin (\S+) does not have access point} [read $log]]
    close $log
    if {![string match *DRT-1231* $message] || ![llength $found]} {
        error $message
    }
    foreach {line pin_name} $found {
        set pin [$block findITerm $pin_name]
        if {$pin eq "NULL"} {
            error "DRT-1231 names $pin_name, which is not in the database"
        }
        puts "post-route: $pin_name had no access point; its net is routed again"
        destroy_wire [$pin getNet]
    }
    detailed_route -output_drc build/$level/${postroute_output}_drc.rpt -droute_end_iter 16 -verbose 1
}

# Hand-off files, ahead of extraction
write_db build/$level/$postroute_output.odb
write_verilog build/$level/$postroute_output.v
write_def build/$level/$postroute_output.def

# Extracted timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/$level/$postroute_output.spef
foreach corner $corners {
    read_spef -corner $corner build/$level/$postroute_output.spef
}
report_clock_skew
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db build/$level/$postroute_stage.odb
