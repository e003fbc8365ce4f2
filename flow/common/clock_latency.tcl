# Register clock latencies matched by delay ahead of tree branches
#
# The tree builder balances the branches below each clock gate against the free ones only
# coarsely: on the partition's first layouts the registers of one gate arrived 335 ps
# after the clock pin on average and those of another 413 ps (slow corner), since a gate
# with 16 registers has no subtree below it and one with 3,975 has three levels. The
# specification gives the registers of a level 35 ps of skew.
#
# Every tree buffer and gate is a node, and the registers on the net that a node drives are
# its leaf group. Each leaf group needs need = target - mean arrival of its registers. A
# node takes the least need over the leaf groups below it, and the delay that goes in
# ahead of its input is its least need less that of the node above it. Delay goes in as
# high in the tree as it serves every group below, which keeps the buffer count small,
# and every register gains the delay that its own group needs. The target is the latest
# group's mean, so no branch is made faster and none has to be.
#
# Delay is a chain of buffers of one master ahead of the node's input pin, so a branch's
# own wires and loads stay as they were. Each pass measures, inserts and measures again.

# Tree nodes: buffers and clock gates reached from the clock's root net, as a dict
# inst-name -> {inst parent-name input-pin}, and the registers whose clock each drives.
proc clock_tree_nodes {root_net} {
    set nodes {}
    set leaves {}
    set pending [list [list $root_net ""]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net parent
        set pending [lrange $pending 1 end]
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} {
                continue
            }
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] || [string match ICG* $master]} {
                set out [output_pin $inst]
                set below [$out getNet]
                if {$below eq "NULL"} {
                    continue
                }
                dict set nodes [$inst getName] [list $inst $parent $pin]
                lappend pending [list $below [$inst getName]]
            } elseif {[[$pin getMTerm] getName] eq "CLK" || [dict exists $::block_latencies [$inst getName]]} {
                # A register, or a partition whose registers lie its latency behind the pin
                if {$parent ne ""} {
                    dict lappend leaves $parent [$inst getName]
                }
            }
        }
    }
    return [list $nodes $leaves]
}

# Mean slow-corner arrival of each leaf group, in seconds
proc leaf_group_means {clock leaves} {
    lassign [::clock_arrival::measure $clock] name pins means
    set slow_of {}
    # Keyed by the database's instance name, whose escapes differ from the timer's names
    dict for {pin corners} $pins {
        dict set slow_of [[sta::sta_to_db_inst [$pin instance]] getName] [dict get $corners slow]
    }
    dict for {name corners} [block_arrivals $clock] {
        dict set slow_of $name [dict get $corners slow]
    }
    set group_means {}
    dict for {node names} $leaves {
        set sum 0.0
        set count 0
        foreach name $names {
            if {[dict exists $slow_of $name]} {
                set sum [expr {$sum + [dict get $slow_of $name]}]
                incr count
            }
        }
        if {$count} {
            dict set group_means $node [expr {$sum / $count}]
        }
    }
    return $group_means
}

# Partitions (hard blocks) whose registers count in the matching: instance name ->
# {corner seconds}, their mean register latency behind their clock pin. The level above
# the partitions fills it in.
if {![info exists ::block_latencies]} {
    set ::block_latencies {}
}

# Each such partition's registers' mean arrival: instance name -> {corner seconds}
proc block_arrivals {clock} {
    set found {}
    dict for {name latencies} $::block_latencies {
        set pin [sta::get_port_pin_error pin $name/$clock]
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $arrivals $clock]} {
            error "no $clock arrival at $name/$clock"
        }
        dict for {corner time} [dict get $arrivals $clock] {
            dict set found $name $corner [expr {$time + [dict get $latencies $corner]}]
        }
    }
    return $found
}

# Each partition's clock pin arrival and its registers' mean arrival, in ps
proc report_block_arrivals {clock} {
    dict for {name corners} [block_arrivals $clock] {
        set line "$name:"
        dict for {corner time} $corners {
            set latency [dict get $::block_latencies $name $corner]
            append line [format " %s pin %.1f, registers %.1f;" $corner [expr {($time - $latency) * 1e12}] [expr {$time * 1e12}]]
        }
        puts $line
    }
}

# Spread of the registers' arrivals at each corner, in ps, partitions' registers counted
# by their mean
proc register_spread {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    set low {}
    set high {}
    dict for {pin corners} [dict merge $pins [block_arrivals $clock]] {
        dict for {corner time} $corners {
            if {![dict exists $low $corner] || $time < [dict get $low $corner]} {
                dict set low $corner $time
            }
            if {![dict exists $high $corner] || $time > [dict get $high $corner]} {
                dict set high $corner $time
            }
        }
    }
    set found {}
    dict for {corner time} $low {
        lappend found $corner [format "%.1f to %.1f ps (%.1f)" [expr {$time * 1e12}] \
            [expr {[dict get $high $corner] * 1e12}] [expr {([dict get $high $corner] - $time) * 1e12}]]
    }
    return $found
}

# One pass: returns the number of buffers inserted.
# A chain holds the steps that its node still needs, rounded down, or to the nearest in
# the last pass, so that no group is pushed far past the target and later passes only add.
# The target is fixed by the first pass (empty target).
proc match_clock_latency {clock root_net buffer_master step tag rounding {target ""}} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    lassign [clock_tree_nodes $root_net] nodes leaves
    set group_means [leaf_group_means $clock $leaves]
    if {$target eq ""} {
        set target [tcl::mathfunc::max {*}[dict values $group_means]]
    }
    # Least need over the leaf groups below each node, from the leaves up
    set least {}
    dict for {node mean} $group_means {
        set need [expr {$target - $mean}]
        set current $node
        while {$current ne ""} {
            if {[dict exists $least $current] && [dict get $least $current] <= $need} {
                break
            }
            dict set least $current $need
            set current [lindex [dict get $nodes $current] 1]
        }
    }
    # From the root down (the nodes were found in that order), each chain rounds what
    # its node still needs after the chains above it, so rounding does not add up.
    set k 0
    set chains 0
    set inserted {}
    dict for {node entry} $nodes {
        if {![dict exists $least $node]} {
            continue
        }
        lassign $entry inst parent pin
        set above [expr {$parent eq "" || ![dict exists $inserted $parent] ? 0.0 : [dict get $inserted $parent]}]
        set steps [expr {([dict get $least $node] - $above) / $step}]
        set count [expr {int($rounding eq "nearest" ? floor($steps + 0.5) : floor($steps))}]
        if {$count < 0} {
            set count 0
        }
        dict set inserted $node [expr {$above + $count * $step}]
        if {$count < 1} {
            continue
        }
        lassign [$inst getLocation] x y
        set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        set pin_name "[$inst getName]/[[$pin getMTerm] getName]"
        for {set n 0} {$n < $count} {incr n} {
            insert_buffer -buffer_cell $buffer_master -load_pins [get_pins $pin_name] -location $location \
                -buffer_name clock_match_${tag}_$k -net_name clock_match_net_${tag}_$k
            incr k
        }
        incr chains
    }
    puts [format "clock latency pass %s: target %.1f ps, %d buffers in %d chains" $tag [expr {$target * 1e12}] $k $chains]
    return [list $k $target]
}

# Matching buffers taken out where every group below a chain lies past the target by
# more than half a step, from the root down, one buffer for each step of that excess.
proc trim_clock_latency {clock root_net step target tag} {
    lassign [clock_tree_nodes $root_net] nodes leaves
    set group_means [leaf_group_means $clock $leaves]
    set excess {}
    dict for {node mean} $group_means {
        set over [expr {$mean - $target}]
        set current $node
        while {$current ne ""} {
            if {[dict exists $excess $current] && [dict get $excess $current] <= $over} {
                break
            }
            dict set excess $current $over
            set current [lindex [dict get $nodes $current] 1]
        }
    }
    set removed {}
    set taken {}
    dict for {node entry} $nodes {
        if {![dict exists $excess $node]} {
            continue
        }
        lassign $entry inst parent pin
        set above [expr {$parent eq "" || ![dict exists $removed $parent] ? 0.0 : [dict get $removed $parent]}]
        if {[string match clock_match_* $node] && [dict get $excess $node] - $above >= $step / 2.0} {
            lappend taken $node
            set above [expr {$above + $step}]
        }
        dict set removed $node $above
    }
    # The resizer's remove_buffers stops on the global route's data (GRT-0703), so each
    # buffer's load moves to its input net in the database.
    set block [ord::get_db_block]
    foreach name $taken {
        set buffer [$block findInst $name]
        set input [[$buffer findITerm A] getNet]
        set output [[$buffer findITerm Y] getNet]
        foreach load [$output getITerms] {
            if {[$load getInst] ne $buffer} {
                $load disconnect
                $load connect $input
            }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }
    puts [format "clock latency trim %s: target %.1f ps, %d buffers taken out" $tag [expr {$target * 1e12}] [llength $taken]]
    return [llength $taken]
}

# Passes of matching, each timed on the parasitics that refresh_parasitics (a command)
# gives. One buffer of buffer_master adds between step and high_step (s, slow corner)
# ahead of a tree pin, depending on the pin's load and wire: all passes but the last count
# whole high steps, which leaves every group short of the target, and the last rounds to
# the nearest step. A trim then takes out what went past the target.
proc balance_clock_latency {clock buffer_master step high_step passes refresh_parasitics {incremental 0}} {
    # The clock's port carries its name at both levels.
    set root_net [[[ord::get_db_block] findBTerm $clock] getNet]
    {*}$refresh_parasitics
    puts "registers before matching: [register_spread $clock]"
    set total 0
    set target ""
    for {set pass 0} {$pass <= $passes} {incr pass} {
        # With incremental, only the nets that a pass changes are routed again, so that
        # the other groups keep the routes they were timed on.
        if {$incremental} {
            global_route -start_incremental
        }
        if {$pass == $passes} {
            # Then what the passes pushed past the target comes out again.
            set added [expr {-[trim_clock_latency $clock $root_net $step $target trim]}]
        } elseif {$pass == $passes - 1} {
            lassign [match_clock_latency $clock $root_net $buffer_master $step $pass nearest $target] added target
        } else {
            lassign [match_clock_latency $clock $root_net $buffer_master $high_step $pass down $target] added target
        }
        incr total $added
        detailed_placement
        if {$incremental} {
            global_route -end_incremental
            estimate_parasitics -global_routing
        } else {
            {*}$refresh_parasitics
        }
        puts "registers after pass $pass: [register_spread $clock]"
    }
    return $total
}
