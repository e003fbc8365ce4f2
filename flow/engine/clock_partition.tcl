# The top's clock distribution to the partitions' clock pins
#
# A partition's registers arrive its insertion delay (about 400 ps at the slow corner)
# after its clock pin. The tree builder took that delay from the partition's timing view
# and delivered the four pins through long trunks: on the layout of ae201ce the pins saw
# 108 to 350 ps of slew at the slow corner, and flat timing found the partitions up to
# 36 ps later than the top's views (review row 41). Here the partition pins are taken
# off before the tree is built, like the SRAMs, and get a distribution of their own:
#
# - one buffer beside each partition clock pin, just outside the partition, which drives
#   that pin alone, so that the pin's slew stays short whatever the trunk's length;
# - one buffer at the clock port, which drives the top's tree and the four trunks;
# - repeaters along each trunk, no two stages further apart than reach um, so that wire
#   delay stays small beside buffer delay and the trunks track each other between the
#   corners.
#
# The latency matching of the clock-tree stage then evens out the four pins' arrivals,
# counted with each partition's mean register latency, against the top's registers.

# Partition clock pins taken off their net: a list of {iterm net}
proc detach_partition_clocks {clock_port} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [string match *fakeram* [$master getName]]} {
            continue
        }
        set pin [$inst findITerm $clock_port]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
            continue
        }
        lappend detached [list $pin [$pin getNet]]
        $pin disconnect
    }
    puts "partition clock pins detached: [llength $detached]"
    return $detached
}

# A point just outside the block's edge nearest to the pin (um)
proc beside_block_pin {pin offset} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    lassign [$pin getAvgXY] found x y
    set box [[$pin getInst] getBBox]
    set sides [list \
        [list [expr {abs($x - [$box xMin])}] [expr {[$box xMin] - $offset * $dbu}] $y] \
        [list [expr {abs([$box xMax] - $x)}] [expr {[$box xMax] + $offset * $dbu}] $y] \
        [list [expr {abs($y - [$box yMin])}] $x [expr {[$box yMin] - $offset * $dbu}]] \
        [list [expr {abs([$box yMax] - $y)}] $x [expr {[$box yMax] + $offset * $dbu}]]]
    lassign [lindex [lsort -real -index 0 $sides] 0] distance px py
    return [list [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]]
}

proc net_driver_inst {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getInst]
        }
    }
    error "[$net getName] has no driver"
}

proc inst_xy_um {inst} {
    set dbu [[ord::get_db_block] getDefUnits]
    lassign [$inst getLocation] x y
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# The partition pins back on the clock port's net behind their distribution. Returns the
# drivers beside the pins.
proc drive_partition_clocks {detached clock_port buffer_master reach} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $clock_port] getNet]
    # The port's own buffer, beside the port, drives everything on the port's net.
    set port_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
    set dbu [$block getDefUnits]
    set port_xy [list [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}] [expr {[$port_box yMax] / double($dbu) + 2.0}]]
    set drivers {}
    set k 0
    foreach entry $detached {
        lassign $entry pin net
        $pin connect $port_net
        estimate_parasitics -placement
        set pin_name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
        insert_buffer -buffer_cell $buffer_master -load_pins [get_pins $pin_name] -location [beside_block_pin $pin 1.5] \
            -buffer_name partition_clock_driver_$k -net_name partition_clock_$k
        # insert_buffer makes the name unique with a number of its own, so the new
        # buffer is found as the pin's driver.
        set driver [net_driver_inst [$pin getNet]]
        lappend drivers $driver
        # Repeaters from the driver back towards the port, each reach um nearer along the
        # Manhattan path (first across, then up or down), until the port is within reach
        set load $driver
        set n 0
        while 1 {
            lassign [inst_xy_um $load] lx ly
            lassign $port_xy px py
            set distance [expr {abs($lx - $px) + abs($ly - $py)}]
            if {$distance <= $reach} {
                break
            }
            set along_y [expr {min($reach, abs($ly - $py))}]
            set along_x [expr {$reach - $along_y}]
            set rx [expr {$lx + ($px > $lx ? $along_x : -$along_x)}]
            set ry [expr {$ly + ($py > $ly ? $along_y : -$along_y)}]
            insert_buffer -buffer_cell $buffer_master -load_pins [get_pins [$load getName]/A] -location [list $rx $ry] \
                -buffer_name partition_clock_repeater_${k}_$n -net_name partition_clock_${k}_$n
            set load [net_driver_inst [[$load findITerm A] getNet]]
            incr n
        }
        puts [format "%s: driver at %.1f %.1f um, %d repeaters" $pin_name {*}[inst_xy_um $driver] $n]
        incr k
    }
    estimate_parasitics -placement
    insert_buffer -buffer_cell $buffer_master -net [get_nets [$port_net getName]] -location $port_xy \
        -buffer_name clock_port_buffer -net_name clock_port_net
    return $drivers
}

# The partitions' mean register latency (s) at the slow corner, from the file that the
# partition's views stage writes beside its views
proc partition_latency {file} {
    set handle [open $file]
    set value [string trim [read $handle]]
    close $handle
    if {![string is double -strict $value]} {
        error "$file holds no latency"
    }
    return [expr {$value * 1e-12}]
}
