# ccs_engine scan chains in clock order, clock nets judged on a global route, and timing
# repair after the tree
#
# The top's stage follows the partition's (flow/common/cts.tcl) with three differences:
# - the synchronizer rule of flow/engine/scan_pairs.tcl, so that no chain ends on a
#   first stage (checked after the reorder), and each top chain's first and last flop
#   within 20 ps of the mean arrival where the chain has one (flow/engine/chain_ends.tcl);
# - the clock nets are judged on a global route's parasitics, not on placement estimates
#   (flow/engine/clock_top.tcl): wide leaf nets are split by two-means clustering, away
#   from the partitions' and memories' clock pins; clock nets whose loads see over 150 ps
#   of slew there are cut in two halves, each behind a buffer
#   (flow/engine/clock_slew.tcl); then the latencies of the top's registers and of the
#   partitions' registers (pin arrival plus the partition's mean latency) are matched
#   (flow/common/clock_latency.tcl), as the partition's tree stage does, and then each
#   SRAM is hung again about 60 ps ahead of the matched registers;
# - hold repair keeps the flow's 10 ps.
#
# The second layout's edit selector leaf (30 flops, 80 um from its driver) was routed on
# M2 and M3, about 40 ohm/um against the 19 of M5 that the tree is priced with. Its flops
# saw 232 ps of clock slew at the typical corner (limit 60 ps), and the score combiner's
# leaves 140 ps. The partition splits leaves that reach beyond 45 um; the top, whose gated
# branches are wider, splits beyond 35 um.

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
# Slew (ps, at any corner) over which a clock net's loads count as slow: flop clock pins
# must stay within 60 ps at the typical corner, and a trunk over this feeds its leaf
# buffers a slope that spreads their arrivals.
set clock_net_slew 150.0
# Registers' latencies are matched with BUFx4 chains ahead of tree branches
# (flow/common/clock_latency.tcl), with each partition counted by its registers' mean
# latency behind its clock pin, from the partition's routed views.
set latency_buffer BUFx4_ASAP7_75t_L
set latency_step 22e-12
set latency_high_step 28e-12
set latency_passes 4
set ::block_latencies {}
set hold_margin 10
# Chain ends further than this (s) from the mean arrival give way to a flop nearer to it.
set chain_end_tolerance 20e-12

source flow/common/platform.tcl
source flow/common/scan.tcl
source flow/engine/scan_pairs.tcl
source flow/common/clock.tcl
source flow/engine/clock_top.tcl
source flow/engine/clock_slew.tcl
source flow/engine/chain_ends.tcl
source flow/common/clock_latency.tcl
source flow/engine/clock_partition.tcl
read_db build/$level/tree.odb
source flow/common/design.tcl
set ::flow_test_controls_free 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

# Clock nets priced on a global route (flow/engine/clock_top.tcl)
# Once a global route exists, a new buffer is legalized as it goes in, for which the
# detailed placer must have run in the session (else it stops on a division by zero).
set ::clock_tree_built 1
detailed_placement
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_iterations 30
estimate_parasitics -global_routing
report_clock_pins
puts "wide leaf nets split: [split_wide_leaves $clock_split_reach BUFx12f_ASAP7_75t_L]"
clock_route_refresh
# Trunks whose wire is long enough to slow their loads' slew (flow/engine/clock_slew.tcl)
# are cut in two halves, each behind a buffer, until none is over the limit or three
# rounds have run.
for {set round 1} {$round <= 3} {incr round} {
    set relieved [relieve_slow_clock_nets $clock_net_slew 1]
    puts "round $round: clock nets over [format %.0f $clock_net_slew] ps relieved: $relieved"
    if {!$relieved} {
        break
    }
    clock_route_refresh
}
# Latencies matched, the partitions' registers with the top's
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && ![string match *fakeram* [[$inst getMaster] getName]]} {
        foreach corner {slow fast} {
            dict set ::block_latencies [$inst getName] $corner \
                [partition_latency build/ccs_aligner/ccs_aligner_$corner.latency]
        }
    }
}
puts "latency buffers: [balance_clock_latency core_clk $latency_buffer $latency_step $latency_high_step $latency_passes clock_route_refresh]"
puts "core_clk registers with the partitions' means: [register_spread core_clk]"
report_block_arrivals core_clk

# SRAMs hung again against the matched registers (flow/engine/clock_top.tcl)
attach_memory_clocks_early [release_memory_clocks] 60e-12 BUFx8_ASAP7_75t_L
clock_route_refresh
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *fakeram* [[$inst getMaster] getName]]} {
        set pin [get_pins "[$inst getName]/clk"]
        puts [format "%s: clock at %.1f ps, %.1f ps of slew (slow)" [get_full_name $pin] \
            [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
    }
}
report_clock_pins
puts "clock nets over [format %.0f $clock_net_slew] ps after the edits: [llength [slow_clock_nets $clock_net_slew]]"

# Chains in clock order, their ends near the mean arrival
# Chains that pass into a partition have no flop at this level and stay as they are.
# Only the chains' SI nets change here, which the clock arrivals do not depend on.
set pairs [synchronizer_pairs [scan_flops] $async_ports]
puts "synchronizer first stages: [dict size $pairs]"
for {set k 0} {$k < $scan_chains} {incr k} {
    puts "chain $k: [reorder_chain scan_in\[$k\] scan_out\[$k\] $pairs] flops in clock order"
    set clock [expr {$k == $scan_chains - 1 ? "res_clk" : "core_clk"}]
    foreach move [settle_chain_ends scan_in\[$k\] scan_out\[$k\] $pairs $clock $chain_end_tolerance] {
        puts "chain $k: $move"
    }
}
puts "buffers left idle by the old order, removed: [remove_idle_buffers]"

# No chain may end on a first stage: its output would reach a scan_out port.
for {set k 0} {$k < $scan_chains} {incr k} {
    set chain [chain_flops scan_in\[$k\]]
    if {[llength $chain] && [dict exists $pairs [[lindex $chain end] getName]]} {
        error "chain $k ends on the synchronizer first stage [[lindex $chain end] getName]"
    }
}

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
