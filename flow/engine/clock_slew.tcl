# Clock nets whose loads see too much slew, and their relief in the ECO
#
# The tree stage prices the clock on a global route, and repair_design leaves clock nets
# alone. On the third rebuild's layout sign-off read 322 to 340 ps of slew (limit 320 ps)
# at the inputs of three leaf buffers on one score-combiner trunk, which drives 15 leaf
# buffers spread over 67 x 72 um. Here such nets are found on the extracted parasitics,
# and the half of their loads away from the driver gets a buffer of its own.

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

# Each slow net's loads are cut at the median along the longer side of their box, and the
# half away from the driver is driven by a new buffer of the driver's own cell, beside
# that half's middle load. Returns the number of nets relieved.
proc relieve_slow_clock_nets {limit} {
    set dbu [[ord::get_db_block] getDefUnits]
    set count 0
    foreach entry [slow_clock_nets $limit] {
        lassign $entry net driver loads worst
        if {[llength $loads] < 2} {
            puts [format "clock net %s: %.1f ps at its one load, left alone" [$net getName] $worst]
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
        lassign [$driver getAvgXY] ok driver_x driver_y
        set driver_at [expr {$axis == 1 ? $driver_x : $driver_y}]
        set low_mean [expr {[tcl::mathop::+ 0 {*}[lmap point $low {lindex $point $axis}]] / double([llength $low])}]
        set high_mean [expr {[tcl::mathop::+ 0 {*}[lmap point $high {lindex $point $axis}]] / double([llength $high])}]
        set far [expr {abs($high_mean - $driver_at) >= abs($low_mean - $driver_at) ? $high : $low}]
        # The buffer goes to the load nearest the half's centre, where there are cells
        # and rows; at the centre itself it could land on a macro and be moved far.
        set mean_x [expr {[tcl::mathop::+ 0 {*}[lmap point $far {lindex $point 1}]] / double([llength $far])}]
        set mean_y [expr {[tcl::mathop::+ 0 {*}[lmap point $far {lindex $point 2}]] / double([llength $far])}]
        set nearest [lindex [lsort -real -index 0 [lmap point $far {
            list [expr {abs([lindex $point 1] - $mean_x) + abs([lindex $point 2] - $mean_y)}] {*}[lrange $point 1 2]
        }]] 0]
        set centre_x [expr {[lindex $nearest 1] / double($dbu)}]
        set centre_y [expr {[lindex $nearest 2] / double($dbu)}]
        set load_pins [lmap point $far {sta_pin [lindex $point 0]}]
        set master [[$driver getInst] getMaster]
        set k [incr ::clock_slew_reliefs]
        insert_buffer -buffer_cell [$master getName] -load_pins $load_pins \
            -location [list $centre_x $centre_y] -buffer_name clock_relief_$k -net_name clock_relief_net_$k
        puts [format "clock net %s: %.1f ps at a load; %d of %d loads behind clock_relief_%d (%s) at (%.1f, %.1f)" \
            [$net getName] $worst [llength $far] [llength $loads] $k [$master getName] $centre_x $centre_y]
        incr count
    }
    return $count
}
set ::clock_slew_reliefs 0
