# Scan chains in clock order and timing repair after the tree, for the level that the
# calling script names

source flow/common/platform.tcl
source flow/common/scan.tcl
source flow/common/clock.tcl
source flow/common/clock_split.tcl
source flow/common/clock_balance.tcl
read_db build/$level/tree.odb
source flow/common/design.tcl
set ::flow_test_controls_free 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

# Chains in clock order
# Chains that pass into a partition have no flop at this level and stay as they are.
set pairs [synchronizer_pairs [scan_flops] $async_ports]
for {set k 0} {$k < $scan_chains} {incr k} {
    puts "chain $k: [reorder_chain scan_in\[$k\] scan_out\[$k\] $pairs] flops in clock order"
}
puts "buffers left idle by the old order, removed: [remove_idle_buffers]"

# Wide leaf nets
# Split before the constraints are read again, so that the mean register arrival that
# the port budgets count from includes the new stage.
estimate_parasitics -placement
if {[info exists clock_split_reach]} {
    puts "wide clock nets split: [split_wide_clock_nets $clock_split_reach BUFx12f_ASAP7_75t_L]"
}

# Early gated branches, where the level asks for it
if {[info exists clock_balance_early]} {
    set ::clock_tree_built 1
    puts "buffers ahead of early gates: [delay_early_gated_branches core_clk $clock_balance_early BUFx4_ASAP7_75t_L 6]"
}

# Constraints again
# The port budgets count from the mean register arrival, which exists only now.
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Repair
# Hold keeps a margin in hand (hold_margin, ps; 10 unless the level sets it), since
# flat timing at the top reads hold inside a partition worse than the partition alone.
if {![info exists hold_margin]} {
    set hold_margin 10
}
repair_design
repair_timing -setup -setup_margin 10
# Hold is repaired with the kit's delay cells (HB1xp67 to HB4xp67, 0.058 to 0.102 um2),
# which are barred everywhere else. On the partition's tree of e90b78f the hold repair
# made 1,762 of them where it made 12,267 BUFx2 (0.073 um2) without them.
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_delay_cells
detailed_placement
check_placement

# Timing after the tree
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -fields {slew cap fanout}
report_checks -path_delay min -scenes fast
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db build/$level/cts.odb
