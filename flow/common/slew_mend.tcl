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

# Slew repair of crowded nets, where a level asks for it (the hold-fix stage's
# holdfix_split_* settings): a data net with at least min_pins input pins over limit (ps,
# slow corner) is split. Its loads fall into groups of about group_size pins by place
# (k-means on the pins' positions, started from pins evenly spaced in x), each group gets
# a buffer at its centre that drives it alone, and the net's driver then drives only the
# buffers. A net whose driver has less than guard (ps) of setup slack is left alone, since
# the buffer adds its delay to every path through it. Returns the buffers made.
proc mend_slew_nets {buffer_cell limit min_pins group_size guard prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_cell]
    if {$master eq "NULL"} {
        error "slew mend: no cell $buffer_cell"
    }
    set over [dict create]
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        if {[get_property $pin slew_max] > $limit} {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || $iterm eq ""} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            dict incr over [$net getName]
        }
    }
    set count 0
    foreach net_name [lsort [dict keys $over]] {
        set hot [dict get $over $net_name]
        if {$hot < $min_pins} {
            continue
        }
        set net [$block findNet $net_name]
        set driver NULL
        set loads {}
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            } elseif {[$term isInputSignal]} {
                lappend loads $term
            }
        }
        if {$driver eq "NULL" || [llength [$net getBTerms]]} {
            puts "slew mend: $net_name has no driving cell or has a port, left alone"
            continue
        }
        set driver_pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        if {$driver_pin eq ""} {
            puts "slew mend: the driver of $net_name is not found by the timer, left alone"
            continue
        }
        set setup [get_property $driver_pin slack_max]
        if {$setup ne "" && $setup < $guard} {
            puts "slew mend: $net_name ($hot pins over [format %.0f $limit] ps) has [format %.1f $setup] ps of setup slack at its driver, left alone"
            continue
        }
        # Groups by place
        set points {}
        foreach term $loads {
            lassign [$term getAvgXY] ok x y
            lappend points [list $x $y $term]
        }
        set points [lsort -integer -index 0 $points]
        set k [expr {max(2, int(ceil(double([llength $points]) / $group_size)))}]
        set centres {}
        for {set i 0} {$i < $k} {incr i} {
            set p [lindex $points [expr {int(($i + 0.5) * [llength $points] / $k)}]]
            lappend centres [lrange $p 0 1]
        }
        for {set round 0} {$round < 20} {incr round} {
            set groups [lrepeat $k {}]
            foreach p $points {
                lassign $p x y
                set best 0
                set best_d 1e18
                for {set i 0} {$i < $k} {incr i} {
                    lassign [lindex $centres $i] cx cy
                    set d [expr {abs($x - $cx) + abs($y - $cy)}]
                    if {$d < $best_d} {
                        set best $i
                        set best_d $d
                    }
                }
                lset groups $best [concat [lindex $groups $best] [list $p]]
            }
            set moved {}
            for {set i 0} {$i < $k} {incr i} {
                set group [lindex $groups $i]
                if {![llength $group]} {
                    lappend moved [lindex $centres $i]
                    continue
                }
                set sx 0
                set sy 0
                foreach p $group {
                    incr sx [lindex $p 0]
                    incr sy [lindex $p 1]
                }
                lappend moved [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
            }
            if {$moved eq $centres} {
                break
            }
            set centres $moved
        }
        set made {}
        for {set i 0} {$i < $k} {incr i} {
            set group [lindex $groups $i]
            if {![llength $group]} {
                continue
            }
            incr count
            set buffer [odb::dbInst_create $block $master ${prefix}_$count]
            set buffered [odb::dbNet_create $block ${prefix}_net_$count]
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $buffered
            foreach p $group {
                set term [lindex $p 2]
                $term disconnect
                $term connect $buffered
            }
            lassign [lindex $centres $i] cx cy
            $buffer setLocation $cx $cy
            $buffer setPlacementStatus PLACED
            lappend made "${prefix}_$count ([llength $group] pins)"
        }
        puts "slew mend: $net_name split, [llength $loads] loads and $hot pins over [format %.0f $limit] ps, setup slack [format %.1f $setup] ps at its driver: $made"
    }
    return $count
}
