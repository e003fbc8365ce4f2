# ccs_aligner scan: SDFH swap and eight chains stitched by location

source flow/common/platform.tcl
source flow/common/scan.tcl
read_db build/ccs_aligner/pdn.odb
source flow/common/design.tcl
set ::flow_test_controls_free 1
read_sdc constraints/ccs_aligner.func.sdc

set swapped [swap_to_scan_flops scan_en]
puts "scan flops: $swapped"

# Rough placement for the chain order
# Only the cells' places are wanted here, so the placer runs without timing.
set_routing_layers -signal M2-M6 -clock M4-M6
global_placement -skip_io -density 0.6

# Chains
# Every flop of the partition is on core_clk, and it has no synchronizer.
set flops [scan_flops]
set chains [order_chains $flops 8 {}]
set k 0
foreach chain $chains {
    stitch_chain $chain scan_in\[$k\] scan_out\[$k\]
    puts "chain $k: [llength $chain] flops"
    incr k
}

write_db build/ccs_aligner/scan.odb
