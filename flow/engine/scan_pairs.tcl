# Synchronizer first stages at the top, for its scan chains
#
# Sourced after flow/common/scan.tcl, whose rule it replaces at this level. That rule
# takes a flop for a first stage only when its data has a single startpoint. The result
# FIFO's write-reset synchronizer reads the core domain's synchronized reset, which test
# mode bypasses with the reset port, so its data has several startpoints; the rule missed
# it, and the chain order left it at the end of chain 39 (the crossings check then found
# a first stage feeding scan_out[39]). Here a flop is a first stage when any startpoint of
# its data is a flop of another clock or an asynchronous port, and it feeds a single flop
# of its own clock; that flop then follows it in its chain. A flop whose only load is
# itself (a kept, unread bit that holds its value) is no first stage: taken for its own
# second stage, it would follow itself and the chain order would leave it out.

proc synchronizer_pairs {flops async_ports} {
    set clock_of {}
    foreach flop $flops {
        dict set clock_of [lindex $flop 0] [lindex $flop 1]
    }
    set pairs {}
    foreach flop $flops {
        lassign $flop name clock
        set foreign 0
        foreach start [get_fanin -to [get_pins $name/D] -startpoints_only -flat] {
            if {[$start is_top_level_port]} {
                if {[get_full_name $start] in $async_ports} {
                    set foreign 1
                }
            } else {
                set owner [sta::sta_to_db_inst [$start instance]]
                set owner [expr {$owner eq "NULL" ? "" : [$owner getName]}]
                if {[dict exists $clock_of $owner] && [dict get $clock_of $owner] ne $clock} {
                    set foreign 1
                }
            }
        }
        if {!$foreign} {
            continue
        }
        set next [scan_follower $name]
        if {$next ne $name && [dict exists $clock_of $next] && [dict get $clock_of $next] eq $clock} {
            dict set pairs $name $next
        }
    }
    return $pairs
}
