# Hold repair of the last endpoints, for the ECO stage

# Hold endpoints that repair_timing left (it stops with RSZ-0064 on a few): buffers
# straight ahead of the endpoint's pin, one per 9 ps of the miss and 5 ps more, where the
# endpoint's setup slack leaves room for them (20 ps a buffer and 30 ps more). Each buffer
# is made in the database beside the endpoint's cell, and detailed placement legalizes it.
proc mend_hold_endpoints {cell} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
        error "no cell $cell"
    }
    set ends {}
    foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
        lappend ends [get_property $path endpoint] [get_property $path slack]
    }
    set count 0
    set skipped 0
    foreach {pin slack} $ends {
        set need [expr {int(ceil((-$slack + 5.0) / 9.0))}]
        set name [get_full_name $pin]
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} {
            error "hold endpoint $name is not in the database"
        }
        set setup_paths [find_timing_paths -path_delay max -to $pin]
        set setup [expr {[llength $setup_paths] ? [get_property [lindex $setup_paths 0] slack] : 1e9}]
        if {$setup < $need * 20.0 + 30.0} {
            puts "hold endpoint $name: [format %.1f $slack] ps, setup [format %.1f $setup] ps leaves no room, left"
            incr skipped
            continue
        }
        set location [[$iterm getInst] getLocation]
        for {set k 0} {$k < $need} {incr k} {
            incr count
            set net [$iterm getNet]
            set buffer [odb::dbInst_create $block $master eco_hold_$count]
            set buffered [odb::dbNet_create $block eco_hold_net_$count]
            $iterm disconnect
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $buffered
            $iterm connect $buffered
            $buffer setLocation [lindex $location 0] [lindex $location 1]
            $buffer setPlacementStatus PLACED
        }
        puts "hold endpoint $name: [format %.1f $slack] ps, setup [format %.1f $setup] ps, $need buffers"
    }
    return [list $count $skipped]
}
