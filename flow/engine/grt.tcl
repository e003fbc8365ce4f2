# ccs_engine global route

# The partition's routed timing views: the top's tree was balanced to the early views,
# and read with the routed ones the rebuilt top missed hold by 41.9 ps, which its post-route stage
# mended with 1,293 buffers in a new detailed route. Repaired here, they are placed
# before the route. The early abstract stays, whose pins equal the routed one's.
set partition_views {
    lef build/ccs_aligner/early/ccs_aligner.lef
    slow build/ccs_aligner/ccs_aligner_slow.lib
    fast build/ccs_aligner/ccs_aligner_fast.lib
    typical build/ccs_aligner/ccs_aligner_typical.lib
}
set level ccs_engine
set signal_layers M2-M7
set clock_layers M4-M7
set top_layer M7
# Sign-off read slew on long top nets 15% above the flow's reading (369 ps against
# 320 ps), so repair here keeps 20% in hand.
set slew_margin 20
source flow/common/grt.tcl

# Clock pins on the global route's parasitics (report_clock_pins in clock_top.tcl)
source flow/common/clock_balance.tcl
source flow/engine/clock_top.tcl
report_clock_pins
# core_clk again, each partition's registers counted by their mean latency behind its
# clock pin (flow/common/clock_latency.tcl); res_clk reaches no partition.
source flow/engine/clock_partition.tcl
foreach corner {slow fast} {
    foreach name {u_aligner0 u_aligner1 u_aligner2 u_aligner3} {
        dict set ::block_latencies $name $corner [partition_latency build/ccs_aligner/ccs_aligner_$corner.latency]
    }
}
puts "core_clk registers with the partitions' means: [register_spread core_clk]"
report_block_arrivals core_clk
