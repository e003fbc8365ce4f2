# Global route and timing repair on its parasitics, for the level that the calling script names

source flow/common/platform.tcl
source flow/common/clock.tcl
source flow/common/clock_latency.tcl
read_db build/$level/cts.odb
source flow/common/design.tcl
set ::flow_test_controls_free 1
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

# Global route
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_iterations 30 -congestion_report_file build/$level/grt_congestion.rpt -verbose

# Timing on global-route parasitics
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Repair
# Hold keeps the level's margin (hold_margin, ps; 10 unless the level sets it).
if {![info exists hold_margin]} {
    set hold_margin 10
}
# Slew and capacitance keep the level's margin (slew_margin, percent; none unless set).
if {![info exists slew_margin]} {
    set slew_margin 0
}
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -setup_margin 5
# Hold is repaired with the kit's delay cells (HB1xp67 to HB4xp67, 0.058 to 0.102 um2),
# which are barred everywhere else. On the partition's tree of e90b78f the hold repair
# made 1,762 of them where it made 12,267 BUFx2 (0.073 um2) without them.
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_delay_cells
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file build/$level/grt_congestion_repair.rpt

# The kit has no antenna rules and no diode cell, so antennas need no repair.
check_placement

# Timing after repair
estimate_parasitics -global_routing
report_clock_skew
# Register arrivals of each clock at both corners, on the global route
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        puts "[get_name $clock] registers: [register_spread [get_name $clock]]"
    }
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -fields {slew cap fanout}
report_checks -path_delay min -scenes fast
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db build/$level/grt.odb
