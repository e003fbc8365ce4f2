# Delay taken out of the top's clock trunks
#
# The tree builder balances the top's registers against the partitions' clock pins plus
# their insertion delay, and puts a chain of delay buffers (delaybuf_*) above the free
# registers and another above the gated branches. Flat timing of the fourth layout shows
# the partitions' flops about 140 ps (slow corner) ahead of the top's registers, so the
# chains hold that much more than the partitions need.

# Delay buffers on the clock path above a pin, nearest first: the first unbroken run of
# delaybuf_* cells met on the way up to the clock port
proc trunk_delay_buffers {pin_name} {
    set pins [get_pins -quiet $pin_name]
    if {[llength $pins] != 1} {
        error "clock pin $pin_name matches [llength $pins] pins"
    }
    set pin [sta::sta_to_db_pin [lindex $pins 0]]
    set found {}
    set net [$pin getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        if {[string match delaybuf_* [$driver getName]]} {
            lappend found $driver
        } elseif {[llength $found]} {
            break
        }
        set net "NULL"
        foreach term [$driver getITerms] {
            if {[$term isInputSignal]} {
                set net [$term getNet]
            }
        }
    }
    return $found
}

# Removes delay buffers from the trunk above each pin, nearest first, while the delay
# taken out stays within half a buffer of shift (ps, slow corner). The nets on either
# side of each removed buffer are returned, so that the caller can route them again.
proc shorten_clock_trunks {pins shift} {
    set nets {}
    foreach pin_name $pins {
        set removed {}
        set taken 0.0
        foreach buffer [trunk_delay_buffers $pin_name] {
            set name [$buffer getName]
            set delay [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
            if {$taken + $delay > $shift + $delay / 2.0} {
                break
            }
            set taken [expr {$taken + $delay}]
            lappend removed $name
            foreach term [$buffer getITerms] {
                if {[$term getNet] ne "NULL" && ![[$term getNet] isSpecial]} {
                    lappend nets [[$term getNet] getName]
                }
            }
        }
        if {![llength $removed]} {
            error "no delay buffer to remove above $pin_name"
        }
        puts [format "clock trunk above %s: %d delay buffers removed, %.1f ps (slow): %s" \
            $pin_name [llength $removed] $taken $removed]
        # The resizer's remove_buffers stops under the incremental global route
        # (GRT-0703), so each buffer's loads move to its input net in the database, as
        # the hold buffers go in. The nets involved lose their wires first.
        set block [ord::get_db_block]
        foreach name [lsort -unique $nets] {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        foreach name $removed {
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
    }
    return [lsort -unique $nets]
}
