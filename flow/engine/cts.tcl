# ccs_engine scan chains in clock order, wide leaf nets and timing repair after the tree
#
# The top's stage follows the partition's (flow/common/cts.tcl) with three differences:
# - the synchronizer rule of flow/engine/scan_pairs.tcl, so that no chain ends on a
#   first stage;
# - wide leaf nets are split, except those that reach a partition's clock pin or a
#   memory's, whose early arrival the tree stage set;
# - early gated branches are delayed (clock_balance_early).
#
# Leaf nets: the second layout's edit selector leaf (30 flops, 80 um from its driver) was
# routed on M2 and M3, about 40 ohm/um against the 19 of M5 that the tree is priced with.
# Its flops saw 232 ps of clock slew at the typical corner (limit 60 ps), and the score
# combiner's leaves 140 ps. The partition splits leaves that reach beyond 45 um; the top,
# whose gated branches are wider, splits beyond 35 um.

set partition_views {
    lef build/ccs_aligner/early/ccs_aligner.lef
    slow build/ccs_aligner/early/ccs_aligner_slow.lib
    fast build/ccs_aligner/early/ccs_aligner_fast.lib
    typical build/ccs_aligner/early/ccs_aligner_typical.lib
}
set level ccs_engine
set signal_layers M2-M7
set clock_layers M4-M7
set top_layer M7
set scan_chains 40
set async_ports {core_rst_n res_rst_n}
set clock_split_reach 35
# Gated branches whose registers arrive more than this (s) before the mean are delayed.
set clock_balance_early 30e-12
set hold_margin 10

source flow/common/platform.tcl
source flow/common/scan.tcl
source flow/engine/scan_pairs.tcl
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
puts "synchronizer first stages: [dict size $pairs]"
for {set k 0} {$k < $scan_chains} {incr k} {
    puts "chain $k: [reorder_chain scan_in\[$k\] scan_out\[$k\] $pairs] flops in clock order"
}
puts "buffers left idle by the old order, removed: [remove_idle_buffers]"

# No chain may end on a first stage: its output would reach a scan_out port.
for {set k 0} {$k < $scan_chains} {incr k} {
    set chain [chain_flops scan_in\[$k\]]
    if {[llength $chain] && [dict exists $pairs [[lindex $chain end] getName]]} {
        error "chain $k ends on the synchronizer first stage [[lindex $chain end] getName]"
    }
}

# Wide leaf nets
# Nets with a block's clock pin (a partition or a memory) are held out of the split by
# marking them as signal nets for its length, since the split takes clock nets only.
set block [ord::get_db_block]
set held {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal] && [[[$pin getInst] getMaster] isBlock]} {
            lappend held $net
            break
        }
    }
}
foreach net $held {
    $net setSigType SIGNAL
}
estimate_parasitics -placement
puts "wide clock nets split: [split_wide_clock_nets $clock_split_reach BUFx12f_ASAP7_75t_L]"
foreach net $held {
    $net setSigType CLOCK
}
puts "clock nets held out of the split (a partition's or memory's clock pin): [llength $held]"

# Early gated branches
set ::clock_tree_built 1
puts "buffers ahead of early gates: [delay_early_gated_branches core_clk $clock_balance_early BUFx4_ASAP7_75t_L 6]"

# Constraints again
# The port budgets count from the mean register arrival, which exists only now.
read_sdc constraints/$level.func.sdc
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Repair
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin $hold_margin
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
