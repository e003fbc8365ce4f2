# Slew repair of single pins on a routed level, for the hold-fix stage
#
# A pin whose slew exceeds the limit on the extracted route gets a buffer of its own,
# placed halfway between the net's driver and the pin, which drives that pin alone: the
# wire's resistance is split in two and the pin sees the buffer's edge. Data pins are
# judged against data_limit (ps, slow corner: the kit's 320 ps, less a margin), register
# and clock-gate clock pins against clock_limit (ps, slow corner), which keeps sign-off's
# 60 ps at the typical corner in hand. Each buffer is made in the database, named from
# the prefix; detailed placement legalizes it. Returns the buffers made.
proc mend_slew_pins {buffer_cell data_limit clock_limit prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_cell]
    if {$master eq "NULL"} {
        error "slew mend: no cell $buffer_cell"
    }
    set over {}
    set clock_pins {}
    foreach pin [all_registers -clock_pins] {
        lappend clock_pins [get_full_name $pin]
        set slew [get_property $pin slew_max]
        if {$slew > $clock_limit} {
            lappend over $pin $slew clock
        }
    }
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {$slew > $data_limit && [lsearch -exact $clock_pins [get_full_name $pin]] < 0} {
            lappend over $pin $slew data
        }
    }
    set count 0
    foreach {pin slew kind} $over {
        set name [get_full_name $pin]
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} {
            error "slew mend: $name is not in the database"
        }
        set net [$iterm getNet]
        set driver NULL
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq "NULL"} {
            error "slew mend: the net of $name has no driving cell"
        }
        lassign [$driver getAvgXY] ok dx dy
        lassign [$iterm getAvgXY] ok lx ly
        incr count
        set buffer [odb::dbInst_create $block $master ${prefix}_$count]
        set buffered [odb::dbNet_create $block ${prefix}_net_$count]
        if {$kind eq "clock"} {
            $buffered setSigType CLOCK
        }
        $iterm disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $buffered
        $iterm connect $buffered
        $buffer setLocation [expr {($dx + $lx) / 2}] [expr {($dy + $ly) / 2}]
        $buffer setPlacementStatus PLACED
        puts "slew mend: $name ($kind) [format %.1f $slew] ps, driven from [[$driver getInst] getName] [format %.1f [expr {(abs($dx - $lx) + abs($dy - $ly)) / 1000.0}]] um away; ${prefix}_$count halfway"
    }
    return $count
}
