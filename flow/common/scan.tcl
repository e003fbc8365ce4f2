# Scan insertion by odb: flop swap and chain stitching by location
#
# scan_replace fails on ASAP7, and DFFHQN has no scan twin of the same pins, so each flop
# is rebuilt as the SDFH of its drive under the same name, with D, CLK and QN on their
# old nets. SDFH has only QN, so every chain inverts at each stage.

proc swap_to_scan_flops {scan_enable} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [[$block findBTerm $scan_enable] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_L$} $name -> edge drive]} {
            continue
        }
        set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_L]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set inst_name [$inst getName]
        set orient [$inst getOrient]
        lassign [$inst getLocation] x y
        set status [$inst getPlacementStatus]
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $scan_master $inst_name]
        $scan_flop setOrient $orient
        $scan_flop setLocation $x $y
        $scan_flop setPlacementStatus $status
        dict for {pin net} $nets {
            [$scan_flop findITerm $pin] connect $net
        }
        [$scan_flop findITerm SE] connect $enable_net
        incr swapped
    }
    return $swapped
}

# Scan flops with their clock and location: {name clock x y}
proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
        if {[llength $clocks] != 1} {
            error "scan flop [$inst getName] is clocked by [llength $clocks] clocks"
        }
        lassign [$inst getLocation] x y
        lappend flops [list [$inst getName] [get_full_name $clocks] $x $y]
    }
    return $flops
}

# First stages of synchronizers: flops whose data is a single signal from another clock
# or from an asynchronous port, and which feed a single flop of their own clock. Each
# must be followed in its chain by that flop.
proc synchronizer_pairs {flops async_ports} {
    set clock_of {}
    foreach flop $flops {
        dict set clock_of [lindex $flop 0] [lindex $flop 1]
    }
    set pairs {}
    foreach flop $flops {
        lassign $flop name clock
        set starts [get_fanin -to [get_pins $name/D] -startpoints_only -flat]
        if {[llength $starts] != 1} {
            continue
        }
        set start [lindex $starts 0]
        if {[$start is_top_level_port]} {
            set foreign [expr {[get_full_name $start] in $async_ports}]
        } else {
            set owner [sta::sta_to_db_inst [$start instance]]
            set owner [expr {$owner eq "NULL" ? "" : [$owner getName]}]
            set foreign [expr {[dict exists $clock_of $owner] && [dict get $clock_of $owner] ne $clock}]
        }
        if {!$foreign} {
            continue
        }
        # Data captured under a synchronized qualifier feeds logic, not a single second
        # stage, and needs no place of its own in a chain.
        set next [scan_follower $name]
        if {[dict exists $clock_of $next] && [dict get $clock_of $next] eq $clock} {
            dict set pairs $name $next
        }
    }
    return $pairs
}

# The flop that a first stage feeds, through buffers and inverters
proc scan_follower {name} {
    set loads {}
    foreach end [get_fanout -from [get_pins $name/QN] -endpoints_only -flat] {
        set load [sta::sta_to_db_inst [$end instance]]
        lappend loads [expr {$load eq "NULL" ? [get_full_name $end] : [$load getName]}]
    }
    set loads [lsort -unique $loads]
    return [expr {[llength $loads] == 1 ? [lindex $loads 0] : ""}]
}

# Orders one domain's flops into chains of about equal length. The flops are cut into
# horizontal bands, one a chain, and each band is walked west along its lower half and
# back east along its upper half, so that a chain starts and ends at the east edge.
proc order_chains {flops count pairs} {
    set followers [dict values $pairs]
    set leaders {}
    foreach flop $flops {
        if {[lindex $flop 0] ni $followers} {
            lappend leaders $flop
        }
    }
    set leaders [lsort -integer -index 3 $leaders]
    set size [expr {int(ceil([llength $leaders] / double($count)))}]
    set chains {}
    for {set k 0} {$k < $count} {incr k} {
        set band [lrange $leaders [expr {$k * $size}] [expr {($k + 1) * $size - 1}]]
        set half [expr {[llength $band] / 2}]
        set lower [lsort -integer -decreasing -index 2 [lrange $band 0 [expr {$half - 1}]]]
        set upper [lsort -integer -index 2 [lrange $band $half end]]
        set chain {}
        foreach flop [concat $lower $upper] {
            set name [lindex $flop 0]
            lappend chain $name
            while {[dict exists $pairs $name]} {
                set name [dict get $pairs $name]
                lappend chain $name
            }
        }
        lappend chains $chain
    }
    return $chains
}

# Connects one chain from its scan_in port to its scan_out port.
proc stitch_chain {chain scan_in scan_out} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $scan_in] getNet]
    foreach name $chain {
        set inst [$block findInst $name]
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
    }
    set port [$block findBTerm $scan_out]
    set tied [$port getNet]
    $port disconnect
    $port connect $net
    if {$tied ne "NULL" && [llength [$tied getITerms]] + [llength [$tied getBTerms]] <= 1} {
        foreach iterm [$tied getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tied
    }
}
