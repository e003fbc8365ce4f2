# Hold fix on a routed level, for the level that the calling script names
#
# The level's extracted route is timed (holdfix_input names the database and the SPEF
# beside it), and a delay buffer goes straight ahead of each hold endpoint below the
# margin (holdfix_margin, ps; flow/common/hold_mend.tcl). Every other cell stays where it
# is, and only the nets of the new buffers lose their wires and are routed again. The
# router still mends any marker it finds at its start. Writes final.* and holdfix.odb.

source flow/common/platform.tcl
source flow/common/hold_mend.tcl
source flow/common/cut_resistance.tcl
read_db build/$level/$holdfix_input.odb
source flow/common/design.tcl
set ::flow_test_controls_free 1
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
puts "cut layers with a resistance: [set_cut_resistances $platform]"
foreach corner $corners {
    read_spef -corner $corner build/$level/$holdfix_input.spef
}
# Read again once the parasitics are in, since the port budgets count from the mean
# register arrival at the time the SDC is read.
read_sdc constraints/$level.func.sdc
est::set_parasitics_src placement

puts "timing before the hold fix"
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

# Buffers; the fill comes out so that they find room. Every placed cell is locked first,
# so that legalization moves only the new buffers. A buffer put in while the route is
# incremental is legalized at once, for which the detailed placer must have run in the
# session.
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
set mended [mend_hold_endpoints BUFx2_ASAP7_75t_L $holdfix_margin holdfix]
puts "hold endpoints mended (buffers, endpoints left): $mended"
if {[lindex $mended 1] > 0} {
    error "hold fix: [lindex $mended 1] hold endpoints below $holdfix_margin ps have no setup slack for a buffer"
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
report_worst_slack -min
report_worst_slack -max

# Nets of new, moved or resized cells lose their wires and are routed again.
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
    lappend changed $name
    foreach pin [$inst getITerms] {
        destroy_wire [$pin getNet]
    }
}
puts "hold fix: [llength $changed] cells new, moved or resized: $changed; [dict size $::rerouted] nets to route again"
if {[llength $changed] != [lindex $mended 0]} {
    error "hold fix: [llength $changed] cells changed for [lindex $mended 0] buffers made"
}
global_route -end_incremental
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
    DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement

# Should the router find a pin without an access point (DRT-1231) on a cell beside a
# new buffer, that pin's net loses its wire, gets a global route, and the route runs
# once more. The pin's name comes from the stage's log, which the Makefile writes.
if {[catch {detailed_route -output_drc build/$level/final_drc.rpt -droute_end_iter 16 -verbose 1} message]} {
    set log [open build/$level/holdfix.log]
    set found [regexp -all -inline {Pin (\S+) does not have access point} [read $log]]
    close $log
    if {![string match *DRT-1231* $message] || ![llength $found]} {
        error $message
    }
    global_route -start_incremental
    foreach {line pin_name} $found {
        set pin [$block findITerm $pin_name]
        if {$pin eq "NULL"} {
            error "DRT-1231 names $pin_name, which is not in the database"
        }
        puts "hold fix: $pin_name had no access point; its net is routed again"
        destroy_wire [$pin getNet]
    }
    global_route -end_incremental
    detailed_route -output_drc build/$level/final_drc.rpt -droute_end_iter 16 -verbose 1
}

# Hand-off files, ahead of extraction
write_db build/$level/final.odb
write_verilog build/$level/final.v
write_def build/$level/final.def

# Extracted timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/$level/final.spef
foreach corner $corners {
    read_spef -corner $corner build/$level/final.spef
}
puts "timing after the hold fix"
report_clock_skew
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db build/$level/holdfix.odb
