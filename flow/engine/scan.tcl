# ccs_engine scan: SDFH swap and the top's own chains, stitched by location
#
# Partition chains 0 to 31 pass through the partitions on their own ports. The top adds
# seven core_clk chains (32 to 38) and one res_clk chain (39).

set partition_views {
    lef build/ccs_aligner/early/ccs_aligner.lef
    slow build/ccs_aligner/early/ccs_aligner_slow.lib
    fast build/ccs_aligner/early/ccs_aligner_fast.lib
    typical build/ccs_aligner/early/ccs_aligner_typical.lib
}
source flow/common/platform.tcl
source flow/common/scan.tcl
source flow/engine/scan_pairs.tcl
read_db build/ccs_engine/pdn.odb
source flow/common/design.tcl
set ::flow_test_controls_free 1
read_sdc constraints/ccs_engine.func.sdc

set swapped [swap_to_scan_flops scan_en]
puts "scan flops: $swapped"

# Rough placement for the chain order
# Only the cells' places are wanted here, so the placer runs without timing.
set_routing_layers -signal M2-M7 -clock M4-M7
global_placement -skip_io -density 0.6

# Chains by clock
# A synchronizer's first stage is followed in its chain by its second stage, which alone
# reads it, so that no chain ends on a first stage.
set flops [scan_flops]
set pairs [synchronizer_pairs $flops {core_rst_n res_rst_n}]
puts "synchronizer first stages: [dict size $pairs]"
set core_flops {}
set result_flops {}
foreach flop $flops {
    switch [lindex $flop 1] {
        core_clk { lappend core_flops $flop }
        res_clk { lappend result_flops $flop }
        default { error "scan flop [lindex $flop 0] is on [lindex $flop 1]" }
    }
}
set chains [concat [order_chains $core_flops 7 $pairs] [order_chains $result_flops 1 $pairs]]

# Every scan flop of the top stands in exactly one chain; a flop left out would keep an
# undriven scan input, and one taken twice would be stitched twice.
set placed {}
foreach chain $chains {
    foreach name $chain {
        dict incr placed $name
    }
}
set missing {}
foreach flop $flops {
    set name [lindex $flop 0]
    if {![dict exists $placed $name] || [dict get $placed $name] != 1} {
        lappend missing $name
    }
}
if {[llength $missing] || [dict size $placed] != [llength $flops]} {
    error "scan: [llength $missing] of [llength $flops] flops not in exactly one chain ([lrange $missing 0 9])"
}
puts "scan flops in chains: [dict size $placed] of [llength $flops]"

set k 32
foreach chain $chains {
    stitch_chain $chain scan_in\[$k\] scan_out\[$k\]
    puts "chain $k: [llength $chain] flops"
    incr k
}

write_db build/ccs_engine/scan.odb
