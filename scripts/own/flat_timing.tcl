# Flat timing of the top with its four partitions: one mode and one corner a session

set mode $::env(OWN_MODE)
set corner $::env(OWN_CORNER)
set lib_dir $::env(OWN_LIB_DIR)

# Liberty: every Vt at the corner, and the memories' typical views
set tag [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
    foreach group {AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz
                   OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib
                   SIMPLE_${vt}_${tag}_nldm_211120.lib.gz} {
        read_liberty $lib_dir/asap7sc7p5t_[subst $group]
    }
}
set memories {fakeram_256x128 fakeram7_128x64 fakeram7_64x256}
foreach memory $memories {
    read_liberty $lib_dir/$memory.lib
}

# Netlists and parasitics
read_verilog $::env(OWN_PARTITION_NETLIST)
read_verilog $::env(OWN_TOP_NETLIST)
link_design ccs_engine
set partitions [lsort [lmap cell [get_cells -filter "ref_name == ccs_aligner" *] {get_full_name $cell}]]
if {$partitions ne {u_aligner0 u_aligner1 u_aligner2 u_aligner3}} {
    error "expected the partitions u_aligner0 to u_aligner3, found {$partitions}"
}
if {$::env(OWN_TOP_SPEF) ne ""} {
    read_spef $::env(OWN_TOP_SPEF)
    foreach partition $partitions {
        read_spef -path $partition $::env(OWN_PARTITION_SPEF)
    }
}

# Constraints
# After the tree the SDC measures port budgets from the propagated clocks.
if {$::env(OWN_CLOCK_TREE)} {
    set ::clock_tree_built 1
}
foreach sdc $::env(OWN_SDC) {
    read_sdc $sdc
}

# Clock-gate test pins
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, since only its
# conditional falling arcs are left, and every flop behind such a gate would go untimed in
# shift mode. Where a port's case value reaches an SE pin through buffers and inverters,
# the value is moved from the port to every other load that it reaches, so that only the
# gates' test pins are left free.
proc constant_leaves {net value} {
    set leaves {}
    foreach load [sta::net_load_pins $net] {
        set cell [get_property [$load instance] ref_name]
        if {[regexp {^(BUF|HB|INV|CKINV)} $cell]} {
            set output [get_pins -of_objects [$load instance] -filter "direction == output"]
            set flip [regexp {^(INV|CKINV)} $cell]
            lappend leaves {*}[constant_leaves [get_nets -of_objects $output] [expr {$value ^ $flip}]]
        } else {
            lappend leaves [list $load $value]
        }
    }
    return $leaves
}
foreach port [all_inputs] {
    set net [get_nets -quiet [get_full_name $port]]
    if {$net eq "" || ![llength [sta::net_load_pins $net]]} {
        continue
    }
    set value [sta::pin_sim_logic_value [lindex [sta::net_load_pins $net] 0]]
    if {$value ni {0 1}} {
        continue
    }
    set test_pins 0
    set others {}
    foreach leaf [constant_leaves $net $value] {
        lassign $leaf pin level
        if {[string match ICG* [get_property [$pin instance] ref_name]] && [get_property $pin lib_pin_name] eq "SE" && $level} {
            incr test_pins
        } else {
            lappend others $pin $level
        }
    }
    if {$test_pins} {
        unset_case_analysis $port
        foreach {pin level} $others {
            set_case_analysis $level $pin
        }
        puts "[get_full_name $port]: case value $value moved to [expr {[llength $others] / 2}] loads, $test_pins clock-gate test pins left free"
    }
}

# The memory views are typical only. The top's SDC derates its own two by 10%, and the
# partition's subread buffer gets the same here, as its own level's SDC gives it.
set views [get_lib_cells [lmap memory $memories {string cat */ $memory}]]
set_timing_derate -cell_delay -early 0.90 $views
set_timing_derate -cell_delay -late 1.10 $views
set_timing_derate -cell_check -early 1.10 $views
set_timing_derate -cell_check -late 1.10 $views
if {$::env(OWN_CLOCK_TREE)} {
    set_propagated_clock [all_clocks]
}

# Slack: setup at the slow corner, hold at the fast one
set side [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $side]
report_checks -path_delay $side -digits 1
puts [format "RESULT slack %s %.1f %.1f %d" $check [worst_slack -$side] [total_negative_slack -$side] \
    [sta::endpoint_violation_count $side]]

# Clock arrival at every sequential clock pin, by domain
# The late arrival of each pin's active edge counts, the SRAMs' clock pins included. The
# SRAMs are clocked early on purpose, so the spread over the registers alone is given as
# well. Before the tree the clocks are propagated here too, through the unbuffered clock
# nets, so that the figure is real.
if {!$::env(OWN_CLOCK_TREE)} {
    set_propagated_clock [all_clocks]
}
set arrivals {}
set unclocked {}
set memories_counted {}
foreach pin [all_registers -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    if {$cell in $memories} {
        set edge rise
        set kind memory
        lappend memories_counted [get_full_name [$pin instance]]
    } elseif {[regexp {^(SDF|DFF)H|^DFFASRH} $cell]} {
        set edge rise
        set kind register
    } elseif {[regexp {^(SDF|DFF)L} $cell]} {
        set edge fall
        set kind register
    } else {
        error "no active edge known for [get_full_name $pin] ($cell)"
    }
    set arrival [get_property $pin arrival_max_$edge]
    set clocks [get_property $pin clocks]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6 || [llength $clocks] == 0} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    foreach clock $clocks {
        dict lappend arrivals [get_full_name $clock] [list $arrival [get_full_name $pin] $kind]
    }
}

# Every SRAM must have been found by its clock pin
foreach memory [get_cells -hierarchical -filter "ref_name =~ fakeram*" *] {
    if {[get_full_name $memory] ni $memories_counted} {
        error "SRAM [get_full_name $memory] ([get_property $memory ref_name]) is not among the clock pins counted"
    }
}

proc spread {clock group pins} {
    set sorted [lsort -real -index 0 $pins]
    lassign [lindex $sorted 0] earliest earliest_pin
    lassign [lindex $sorted end] latest latest_pin
    puts [format "RESULT skew %s %s %.1f %d %s %.1f %s %.1f" $clock $group [expr {$latest - $earliest}] [llength $sorted] \
        $earliest_pin $earliest $latest_pin $latest]
}
foreach clock [lsort [dict keys $arrivals]] {
    set pins [dict get $arrivals $clock]
    set registers [lsearch -all -inline -index 2 -exact $pins register]
    if {![llength $registers]} {
        error "$clock reaches no register"
    }
    spread $clock all $pins
    spread $clock registers $registers

    # Breakdown for the log: each SRAM, and the registers of each partition and of the top
    set groups {}
    foreach entry $pins {
        lassign $entry arrival name kind
        if {$kind eq "memory"} {
            puts [format "arrival %s sram %s %.1f" $clock $name $arrival]
            continue
        }
        set group top
        regexp {^(u_aligner[0-9])/} $name -> group
        dict lappend groups $group $arrival
    }
    foreach group [lsort [dict keys $groups]] {
        set values [lsort -real [dict get $groups $group]]
        set sum 0.0
        foreach value $values {
            set sum [expr {$sum + $value}]
        }
        puts [format "arrival %s registers %s %d min %.1f mean %.1f max %.1f" $clock $group [llength $values] \
            [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
    }
}
puts "RESULT unclocked [llength $unclocked] [lindex $unclocked 0]"
puts "RESULT end"
