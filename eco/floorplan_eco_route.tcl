# ccs_engine floorplan ECO, second step: detailed route of the link's nets
#
# Reads the database of eco/floorplan_eco.tcl, whose changed nets have global routes and
# no wires, routes them in detail and writes the ECO's hand-off files and extraction.

set partition_views {
    lef build/ccs_aligner/ccs_aligner.lef
    slow build/ccs_aligner/ccs_aligner_slow.lib
    fast build/ccs_aligner/ccs_aligner_fast.lib
    typical build/ccs_aligner/ccs_aligner_typical.lib
}
set level ccs_engine
set out build/ccs_engine_eco

source flow/common/platform.tcl
source flow/common/cut_resistance.tcl
source eco/link_timing.tcl
read_db $out/placed.odb
source flow/common/design.tcl
set ::flow_test_controls_free 1
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# Detailed route
# The router takes the nets without wires and mends any marker that it finds at its
# start (97 on the base layout's hold fix, see flow/engine/holdfix.tcl), so a few
# neighbours' wires can move. It stops after 16 iterations, as the flow's ECO does.
# Should it find a pin without an access point (DRT-1231), that pin's net loses its
# wire, gets a global route, and the route runs once more. The pin's name comes from
# this step's log, which the Makefile writes.
proc destroy_wire {net} {
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
if {[catch {detailed_route -output_drc $out/final_drc.rpt -droute_end_iter 16 -verbose 1} message]} {
    set log [open $out/route.log]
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
        puts "floorplan ECO: $pin_name had no access point; its net is routed again"
        destroy_wire [$pin getNet]
    }
    global_route -end_incremental
    detailed_route -output_drc $out/final_drc.rpt -droute_end_iter 16 -verbose 1
}
check_antennas -report_file $out/antennas.rpt

# Hand-off files, ahead of extraction, which drops the router's patches
write_db $out/final.odb
write_verilog $out/final.v
write_def $out/final.def

# Extracted timing
puts "cut layers with a resistance: [set_cut_resistances $platform]"
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
foreach corner $corners {
    read_spef -corner $corner $out/final.spef
}
read_sdc constraints/$level.func.sdc
report_link "link after the ECO's route"
report_link_ports
report_clock_skew
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
