# Clock nets whose loads see too much slew, and their relief
#
# repair_design leaves clock nets alone. On the third rebuild's layout sign-off read 322
# to 340 ps of slew (limit 320 ps) at the inputs of three leaf buffers on one score-
# combiner trunk, which drives 15 leaf buffers over 67 x 72 um through about 250 um of
# M4 and M5. After the scan fix the same trunk read 415 to 518 ps at global route, and
# the skew it made across the score combiner (235 ps at the fast corner) left hold
# misses of 66 ps on scan paths that repair could not mend. The tree stage therefore
# finds such nets on its global route and splits them; the post-route stage does the same for what
# the extracted route still shows.

# Loads of a clock net: its input pins, with the net's driver. A net with a block's clock
# pin (partition or memory) is left out, since a buffer there would move that block's
# arrival, which the tree stage balanced; such nets are listed instead.
proc clock_net_pins {net} {
    set driver ""
    set loads {}
    set block_pin 0
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            set driver $pin
        } elseif {[$pin isInputSignal]} {
            if {[[[$pin getInst] getMaster] isBlock]} {
                set block_pin 1
            }
            lappend loads $pin
        }
    }
    return [list $driver $loads $block_pin]
}

proc sta_pin {pin} {
    return [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
}

# Clock nets with a load over limit ps of slew at any corner: {net driver loads worst}
proc slow_clock_nets {limit} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        lassign [clock_net_pins $net] driver loads block_pin
        if {$driver eq "" || ![llength $loads]} {
            continue
        }
        set worst 0.0
        foreach pin $loads {
            set worst [expr {max($worst, [get_property [sta_pin $pin] slew_max])}]
        }
        if {$worst <= $limit} {
            continue
        }
        if {$block_pin} {
            puts [format "clock net %s: %.1f ps at a load, left alone (a block's clock pin)" [$net getName] $worst]
            continue
        }
        lappend found [list $net $driver $loads $worst]
    }
    return $found
}

# Each slow net's loads are cut at the median along the longer side of their box. In the
# post-route stage (both 0) the half away from the driver is driven by a new buffer of the driver's
# own cell, beside that half's middle load. In the tree stage (both 1) each half gets
# such a buffer, so that both halves keep the same depth; there a dummy load of the tree
# builder's (clkload*) stays on the driver's net, as in split_wide_leaves. A memory's own
# clock buffer may move to a half, since the clock-tree stage hangs the memories again
# after the matching.
# Returns the number of nets relieved.
proc relieve_slow_clock_nets {limit {both 0}} {
    set dbu [[ord::get_db_block] getDefUnits]
    set count 0
    foreach entry [slow_clock_nets $limit] {
        lassign $entry net driver loads worst
        if {$both} {
            set loads [lmap pin $loads {
                set inst_name [[$pin getInst] getName]
                if {[string match clkload* $inst_name]} {
                    continue
                }
                set pin
            }]
        }
        if {[llength $loads] < 2} {
            puts [format "clock net %s: %.1f ps at a load, %d movable loads, left alone" [$net getName] $worst [llength $loads]]
            continue
        }
        set points [lmap pin $loads {
            lassign [$pin getAvgXY] ok x y
            list $pin $x $y
        }]
        set xs [lsort -integer [lmap point $points {lindex $point 1}]]
        set ys [lsort -integer [lmap point $points {lindex $point 2}]]
        set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
        set ordered [lsort -integer -index $axis $points]
        set half [expr {[llength $ordered] / 2}]
        set low [lrange $ordered 0 [expr {$half - 1}]]
        set high [lrange $ordered $half end]
        if {$both} {
            set groups [list $low $high]
        } else {
            lassign [$driver getAvgXY] ok driver_x driver_y
            set driver_at [expr {$axis == 1 ? $driver_x : $driver_y}]
            set groups [list [expr {abs([axis_mean $high $axis] - $driver_at) >= abs([axis_mean $low $axis] - $driver_at) ? $high : $low}]]
        }
        set master [[[$driver getInst] getMaster] getName]
        foreach group $groups {
            # The buffer goes to the load nearest the group's centre, where there are
            # cells and rows; at the centre itself it could land on a macro.
            set mean_x [axis_mean $group 1]
            set mean_y [axis_mean $group 2]
            set nearest [lindex [lsort -real -index 0 [lmap point $group {
                list [expr {abs([lindex $point 1] - $mean_x) + abs([lindex $point 2] - $mean_y)}] {*}[lrange $point 1 2]
            }]] 0]
            set centre_x [expr {[lindex $nearest 1] / double($dbu)}]
            set centre_y [expr {[lindex $nearest 2] / double($dbu)}]
            set k [incr ::clock_slew_reliefs]
            while {[[ord::get_db_block] findInst clock_relief_$k] ne "NULL"} {
                set k [incr ::clock_slew_reliefs]
            }
            insert_buffer -buffer_cell $master -load_pins [lmap point $group {sta_pin [lindex $point 0]}] \
                -location [list $centre_x $centre_y] -buffer_name clock_relief_$k -net_name clock_relief_net_$k
            puts [format "clock net %s: %.1f ps at a load; %d of %d loads behind clock_relief_%d (%s) at (%.1f, %.1f)" \
                [$net getName] $worst [llength $group] [llength $loads] $k $master $centre_x $centre_y]
        }
        incr count
    }
    return $count
}
set ::clock_slew_reliefs 0

# Mean coordinate (dbu) of a list of {pin x y} along index 1 (x) or 2 (y)
proc axis_mean {points axis} {
    return [expr {[tcl::mathop::+ 0 {*}[lmap point $points {lindex $point $axis}]] / double([llength $points])}]
}
