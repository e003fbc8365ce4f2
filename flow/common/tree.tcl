# Clock tree, for the level that the calling script names
#
# The chains are put in clock order and timing is repaired in the next stage, in a
# session of its own: in the session that built the tree, repair_design stopped on a
# pin of the restitched netlist (ORD-2018).

source flow/common/platform.tcl
source flow/common/clock.tcl
source flow/common/clock_split.tcl
source flow/common/clock_latency.tcl
read_db build/$level/place.odb
source flow/common/design.tcl
set ::flow_test_controls_free 1
read_sdc constraints/$level.func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# Clock wires
# The platform prices clock wire at 51 ohm/um, while the tree runs on M5 at 19.
set_wire_rc -clock -layer M5

# Tree
# Large clusters and long buffer spacing keep the tree shallow, since every level of
# the H-tree costs a buffer and the gated branches are balanced against the deepest.
set memory_clocks [detach_memory_clocks]
# At the top the partitions' clock pins get a distribution of their own
# (flow/engine/clock_partition.tcl), built after the tree.
if {[info exists partition_clock_buffer]} {
    source flow/engine/clock_partition.tcl
    set partition_clocks [detach_partition_clocks core_clk]
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L \
    -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 60 -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Wide leaf nets and matched latencies, where the level asks for them in this stage
# (tree_split_reach, um; latency_step, s of delay per matching buffer)
if {[info exists tree_split_reach]} {
    puts "wide clock nets split: [split_wide_clock_nets $tree_split_reach BUFx12f_ASAP7_75t_L]"
    estimate_parasitics -placement
}
if {[info exists latency_step]} {
    # Timed on a global route, which reads the routed extraction's arrivals to within a
    # few picoseconds where placement estimates miss them by tens (runs/clock_tree.rst).
    set ::clock_tree_built 1
    set_global_routing_layer_adjustment $signal_layers 0.25
    detailed_placement
    proc global_route_parasitics {} {
        global_route -congestion_iterations 30
        estimate_parasitics -global_routing
    }
    puts "latency buffers: [balance_clock_latency core_clk $latency_buffer $latency_step $latency_high_step $latency_passes global_route_parasitics [info exists latency_incremental_route]]"
    estimate_parasitics -placement
}
if {[info exists partition_clock_buffer]} {
    detailed_placement
    puts "partition clock drivers: [llength [drive_partition_clocks $partition_clocks core_clk $partition_clock_buffer $partition_clock_reach]]"
    estimate_parasitics -placement
}
attach_memory_clocks_early $memory_clocks 60e-12 BUFx8_ASAP7_75t_L
detailed_placement

write_db build/$level/tree.odb
