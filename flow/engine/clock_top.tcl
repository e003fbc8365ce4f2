# The top's clock nets priced on a global route: wide leaves split, gated branches balanced
#
# The tree is built on placement estimates with the clock wire priced on M5 (19 ohm/um).
# At the top the leaf nets then route on M2 and M3 (36 to 46 ohm/um), and the global
# route of the first layout after the new synthesis showed what that hides: the score
# combiner's branch, which the tree builder had put behind 18 delay buffers to match the
# partitions' deeper latency, reached its registers up to 134 ps after the level's mean,
# and ten clock pins read 64 to 152 ps of slew at the slow corner (limit 60 ps at the
# typical corner). Here the tree is judged on the global route's parasitics instead.

# Parasitics from a fresh global route of the present netlist. An incremental route after
# remove_buffers left the merged nets priced wrong (branches read later with every buffer
# removed), so each refresh routes the whole level again (about a minute at the top).
proc clock_route_refresh {} {
    global_route -congestion_iterations 30
    estimate_parasitics -global_routing
}

proc clock_pin_xy {pin} {
    lassign [$pin getAvgXY] found x y
    return [list $x $y]
}

# Leaf nets whose farthest flop lies more than reach um from the driver are cut in two
# groups by two-means clustering, each group driven by a buffer at its centre. A net
# with a block's clock pin (partition or memory) is left alone. A dummy load of the tree
# builder's (clkload*), which drives nothing, stays on the net. A net that drives other
# buffers is a trunk, not a leaf, and so is one with a memory's own clock buffer. Returns
# the number of nets split.
proc split_wide_leaves {reach buffer_master} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set limit [expr {$reach * $dbu}]
    set wide {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        set movable {}
        set skip 0
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
                continue
            }
            if {![$pin isInputSignal]} {
                continue
            }
            set inst [$pin getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                set skip 1
            } elseif {[string match clkload* [$inst getName]]} {
                continue
            } elseif {[string match BUF* [$master getName]] || [string match ICG* [$master getName]]} {
                set skip 1
            } else {
                lappend movable $pin
            }
        }
        if {$skip || $driver eq "" || [llength $movable] < 4} {
            continue
        }
        lassign [clock_pin_xy $driver] driver_x driver_y
        set farthest 0
        foreach pin $movable {
            lassign [clock_pin_xy $pin] x y
            set farthest [expr {max($farthest, abs($x - $driver_x) + abs($y - $driver_y))}]
        }
        if {$farthest > $limit} {
            lappend wide [list $net $movable $farthest]
        }
    }
    foreach entry $wide {
        lassign $entry net movable farthest
        set points [lmap pin $movable {concat [list $pin] [clock_pin_xy $pin]}]
        # Seeds: the two ends of the longer side of the sinks' box
        set xs [lsort -integer [lmap point $points {lindex $point 1}]]
        set ys [lsort -integer [lmap point $points {lindex $point 2}]]
        set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
        set ordered [lsort -integer -index $axis $points]
        set centres [list [lrange [lindex $ordered 0] 1 2] [lrange [lindex $ordered end] 1 2]]
        for {set round 0} {$round < 10} {incr round} {
            set groups [list {} {}]
            foreach point $points {
                lassign $point pin x y
                set best 0
                set best_distance -1
                foreach centre $centres k {0 1} {
                    set d [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
                    if {$best_distance < 0 || $d < $best_distance} {
                        set best $k
                        set best_distance $d
                    }
                }
                lset groups $best [concat [lindex $groups $best] [list $point]]
            }
            set centres [lmap group $groups {
                set n [llength $group]
                list [expr {[tcl::mathop::+ 0 {*}[lmap point $group {lindex $point 1}]] / double($n)}] \
                     [expr {[tcl::mathop::+ 0 {*}[lmap point $group {lindex $point 2}]] / double($n)}]
            }]
        }
        set net_name [$net getName]
        foreach group $groups centre $centres {
            set load_pins {}
            foreach point $group {
                set pin [lindex $point 0]
                lappend load_pins {*}[get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
            }
            if {[llength $load_pins] != [llength $group]} {
                error "split of $net_name: [llength $load_pins] of [llength $group] sink pins found"
            }
            set k [incr ::clock_leaf_splits]
            insert_buffer -buffer_cell $buffer_master -load_pins $load_pins \
                -location [list [expr {[lindex $centre 0] / $dbu}] [expr {[lindex $centre 1] / $dbu}]] \
                -buffer_name clock_leaf_$k -net_name clock_leaf_net_$k
        }
        puts [format "clock net %s: %d flops up to %.1f um from its driver, split %d + %d" \
            $net_name [llength $movable] [expr {$farthest / double($dbu)}] \
            [llength [lindex $groups 0]] [llength [lindex $groups 1]]]
    }
    return [llength $wide]
}
set ::clock_leaf_splits 0

# Mean slow-corner arrival of each gate's registers against the level's mean (s, positive
# when the branch is early)
proc gated_branch_gaps {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    set level_mean [dict get $means slow]
    set slow_of {}
    dict for {pin corners} $pins {
        dict set slow_of [sta::get_full_name $pin] [dict get $corners slow]
    }
    set gaps {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set sum 0.0
        set count 0
        # odb escapes the brackets of bus bits in its names, and the timer does not
        foreach name [gated_branch_sinks $inst] {
            set name [string map {\\ {}} $name]
            if {[dict exists $slow_of $name]} {
                set sum [expr {$sum + [dict get $slow_of $name]}]
                incr count
            }
        }
        if {$count} {
            dict set gaps [$inst getName] [list [expr {$level_mean - $sum / $count}] $count]
        }
    }
    return $gaps
}

# The tree builder's delay buffers (delaybuf_*) on the way up from a gate, nearest first,
# as far as the first cell of another kind
proc delay_buffers_above {gate} {
    set found {}
    set net [[[[ord::get_db_block] findInst $gate] findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "" || ![string match delaybuf_* [$driver getName]]} {
            break
        }
        lappend found $driver
        set net "NULL"
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal]} {
                set net [$pin getNet]
            }
        }
    }
    return $found
}

# Slow-corner delay of a buffer, input to output (s)
proc buffer_delay {inst} {
    set name [$inst getName]
    return [expr {([get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]) * 1e-12}]
}

# Gated branches more than late s after the mean lose the tree builder's delay buffers
# above their gate, one at a time, and branches more than early s before it gain a buffer
# ahead of the gate, until every branch lies within half those bounds or max_edits are
# made. Each edit is timed again on the global route.
proc balance_gated_branches {clock early late buffer_master max_edits} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set active {}
    set done {}
    set edits 0
    while {$edits < $max_edits} {
        # The branch furthest outside its bound: the full bound for a branch not yet
        # edited, half of it for one that is
        set worst ""
        set worst_excess 0.0
        dict for {gate entry} [gated_branch_gaps $clock] {
            lassign $entry gap count
            if {[dict exists $done $gate]} {
                continue
            }
            set scale [expr {[dict exists $active $gate] ? 0.5 : 1.0}]
            if {$gap < 0} {
                set excess [expr {-$gap - $late * $scale}]
            } else {
                set excess [expr {$gap - $early * $scale}]
            }
            if {$excess > $worst_excess} {
                set worst $gate
                set worst_excess $excess
                set worst_gap $gap
            }
        }
        if {$worst eq ""} {
            break
        }
        if {$worst_gap < 0} {
            # As many of the delay buffers above the gate as the gap holds, judged by the
            # delay of the nearest
            set buffers [delay_buffers_above $worst]
            if {![llength $buffers]} {
                puts [format "gate %s: registers %.0f ps after the mean, no delay buffer above it" $worst [expr {-$worst_gap * 1e12}]]
                dict set done $worst 1
                continue
            }
            set step [buffer_delay [lindex $buffers 0]]
            set count [expr {max(1, min([llength $buffers], int(-$worst_gap / max($step, 1e-12))))}]
            set names [lmap buffer [lrange $buffers 0 [expr {$count - 1}]] {$buffer getName}]
            puts [format "gate %s: registers %.0f ps after the mean, %d delay buffers of %.0f ps removed: %s" \
                $worst [expr {-$worst_gap * 1e12}] $count [expr {$step * 1e12}] $names]
            if {![llength $names]} {
                error "no buffer named for removal above $worst"
            }
            remove_buffers {*}$names
        } else {
            set gate [$block findInst $worst]
            lassign [$gate getLocation] x y
            set k [incr ::clock_branch_delays]
            puts [format "gate %s: registers %.0f ps before the mean, buffer ahead of it" $worst [expr {$worst_gap * 1e12}]]
            insert_buffer -buffer_cell $buffer_master -load_pins [get_pins $worst/CLK] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name clock_branch_delay_$k -net_name clock_branch_delay_net_$k
        }
        dict set active $worst 1
        incr edits
        clock_route_refresh
    }
    dict for {gate entry} [gated_branch_gaps $clock] {
        lassign $entry gap count
        puts [format "gate %-50s %5d registers, %+5.0f ps from the mean" $gate $count [expr {-$gap * 1e12}]]
    }
    return $edits
}
set ::clock_branch_delays 0

# Flop and clock-gate CLK pins over the specification's 60 ps of slew, at the slow corner
# whose slew is the larger, and the spread of their arrivals, on the present parasitics
proc report_clock_pins {} {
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
}

# SRAM clock buffers taken off for a second hang
# The tree stage hangs each SRAM behind a buffer of its own (memory_clkbuf_*), timed
# against the registers before the clock-tree stage matches them to the partitions, which
# moves the registers 150 to 400 ps later. Each buffer is removed here and the SRAM's clock
# pin left open, listed with the net that it was detached from before the tree (the first
# net above the buffer that no buffer drives: a clock gate's output or the clock port's
# net), as detach_memory_clocks lists it, for attach_memory_clocks_early to hang it again.
proc release_memory_clocks {} {
    set block [ord::get_db_block]
    set released {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || ![string match *fakeram* [$master getName]]} {
            continue
        }
        set pin [$inst findITerm clk]
        set buffer_net [$pin getNet]
        set buffer [buffer_driving $buffer_net]
        if {$buffer eq "NULL" || ![string match *memory_clkbuf_* [$buffer getName]]} {
            error "[$inst getName]: clock pin not behind a memory clock buffer"
        }
        set buffer_name [$buffer getName]
        set own [[$buffer findITerm A] getNet]
        for {set driver [buffer_driving $own]} {$driver ne "NULL"} {set driver [buffer_driving $own]} {
            set own [[$driver findITerm A] getNet]
        }
        $pin disconnect
        [$buffer findITerm A] disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $buffer_net
        lappend released [list $pin $own]
        puts "[$inst getName]: $buffer_name removed, own clock net [$own getName]"
    }
    return $released
}

# The buffer that drives a net, or NULL
proc buffer_driving {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal] && [string match BUF* [[[$pin getInst] getMaster] getName]]} {
            return [$pin getInst]
        }
    }
    return NULL
}
