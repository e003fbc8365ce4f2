# ccs_engine global route

# The partition's routed timing views: the top's tree was balanced to the early views,
# and read with the routed ones the rebuilt top missed hold by 41.9 ps, which its ECO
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

# Clock pins on the global route's parasitics
# The tree is priced on M5, while leaf nets route on M2 and M3, so these are the first
# figures near what sign-off reads: flop and clock-gate CLK pins over the specification's
# 60 ps of slew (at the slow corner, whose slew is the larger) and the spread of their
# arrivals.
set over {}
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew > 60.0} {
        lappend over [list [get_full_name $pin] $slew]
    }
    lappend arrivals [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
puts "CLK pins over 60 ps of slew: [llength $over] of [llength $arrivals]"
foreach entry [lrange [lsort -real -decreasing -index 1 $over] 0 9] {
    puts [format "  %-70s %6.1f ps" {*}$entry]
}
set sorted [lsort -real -index 1 $arrivals]
set total 0.0
foreach entry $sorted {
    set total [expr {$total + [lindex $entry 1]}]
}
puts [format "CLK pin arrival at the top (slow): %.1f to %.1f ps, mean %.1f ps" \
    [lindex $sorted 0 1] [lindex $sorted end 1] [expr {$total / [llength $sorted]}]]
foreach entry [lrange $sorted end-9 end] {
    puts [format "  late %-65s %6.1f ps" {*}$entry]
}
