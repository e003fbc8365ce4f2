# Chain ends near the mean clock arrival, at the top
#
# The first and the last flop of a chain are registers on port paths (scan_in to SI,
# QN to scan_out), which sign-off holds within 5% of the period (58.8 ps) of the mean
# clock arrival in every mode. After the walk in clock order, a chain of the second
# layout started on a score-combiner flop 89 ps after the mean. Here, where a chain's first
# or last flop lies more than tolerance (s) from the mean at the slow corner, the flop of
# the chain nearest the mean takes its place: it is moved to the chain's head or tail,
# and the rest keep their order. Synchronizer stages stay where they are.

proc slow_arrivals {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    set arrival {}
    dict for {pin corners} $pins {
        dict set arrival [sta::get_full_name $pin] [dict get $corners slow]
    }
    return [list [dict get $means slow] $arrival]
}

proc flop_arrival {arrival inst} {
    set name "[string map {\\ {}} [$inst getName]]/CLK"
    if {![dict exists $arrival $name]} {
        error "no clock arrival at $name"
    }
    return [dict get $arrival $name]
}

# Connects the chain's flops in the given order between its ports
proc restitch_chain {scan_in scan_out old order} {
    set block [ord::get_db_block]
    set head [[[lindex $old 0] findITerm SI] getNet]
    set port [$block findBTerm $scan_out]
    set entry $port
    set net [$port getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq [lindex $old end]} {
            break
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            error "chain from $scan_in does not end at $scan_out"
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 2} {
            break
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set entry $iterm
            }
        }
        set net [$entry getNet]
    }
    foreach inst $old {
        [$inst findITerm SI] disconnect
    }
    set net $head
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
    }
    $entry disconnect
    $entry connect $net
}

proc settle_chain_ends {scan_in scan_out pairs clock tolerance} {
    set chain [chain_flops $scan_in]
    if {[llength $chain] < 4} {
        return ""
    }
    lassign [slow_arrivals $clock] mean arrival
    set paired [concat [dict keys $pairs] [dict values $pairs]]
    set order $chain
    set moved {}
    foreach end {head tail} {
        set index [expr {$end eq "head" ? 0 : [llength $order] - 1}]
        set flop [lindex $order $index]
        set gap [expr {abs([flop_arrival $arrival $flop] - $mean)}]
        if {$gap <= $tolerance} {
            continue
        }
        set best ""
        set best_gap $gap
        foreach inst [lrange $order 1 end-1] {
            if {[$inst getName] in $paired} {
                continue
            }
            set d [expr {abs([flop_arrival $arrival $inst] - $mean)}]
            if {$d < $best_gap} {
                set best $inst
                set best_gap $d
            }
        }
        if {$best eq ""} {
            continue
        }
        set position [lsearch -exact $order $best]
        set order [lreplace $order $position $position]
        if {$end eq "head"} {
            set order [linsert $order 0 $best]
        } else {
            lappend order $best
        }
        lappend moved [format "%s %s %+.0f ps -> %s %+.0f ps" $end [$flop getName] \
            [expr {([flop_arrival $arrival $flop] - $mean) * 1e12}] [$best getName] \
            [expr {([flop_arrival $arrival $best] - $mean) * 1e12}]]
    }
    if {[llength $moved]} {
        restitch_chain $scan_in $scan_out $chain $order
    }
    return $moved
}
