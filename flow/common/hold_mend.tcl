# Hold repair of the last endpoints, for the post-route stages

# Hold endpoints below a margin (ps; repair_timing stops with RSZ-0064 on a few, and the
# hold fix stage mends what the route left near zero): buffers straight ahead of the
# endpoint's pin, one per 9 ps of the shortfall and 5 ps more, where the endpoint's setup
# slack leaves room for them (20 ps a buffer and 30 ps more). Each buffer is made in the
# database beside the endpoint's cell, named from the prefix, and detailed placement
# legalizes it. Returns the buffers made and the endpoints left.
proc mend_hold_endpoints {cell {margin 0.0} {prefix hold_mend}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
        error "no cell $cell"
    }
    set ends {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
        lappend ends [get_property $path endpoint] [get_property $path slack]
    }
    set count 0
    set skipped 0
    foreach {pin slack} $ends {
        set need [expr {int(ceil(($margin - $slack + 5.0) / 9.0))}]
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
            set buffer [odb::dbInst_create $block $master ${prefix}_$count]
            set buffered [odb::dbNet_create $block ${prefix}_net_$count]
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
