# ccs_engine floorplan ECO: the subread link onto the notch's vertical edge
#
# The chip's revised floorplan puts the read assembler into the notch, so lnk_valid,
# lnk_data and lnk_credit leave the west edge for the notch's vertical edge. This step
# works on the signed-off top (build/ccs_engine/final.odb): it moves the pins, takes out
# the buffers that carried the link from the west edge, buffers the new port nets at
# the foot of the reserved channel and at the corner of the score banks, repairs those
# nets alone and routes them globally. eco/floorplan_eco_route.tcl routes them in detail.
# Every other cell keeps its place, size and connections, the clock tree among them.

set partition_views {
    lef build/ccs_aligner/ccs_aligner.lef
    slow build/ccs_aligner/ccs_aligner_slow.lib
    fast build/ccs_aligner/ccs_aligner_fast.lib
    typical build/ccs_aligner/ccs_aligner_typical.lib
}
set level ccs_engine
set out build/ccs_engine_eco
file mkdir $out

source flow/common/platform.tcl
source flow/common/cut_resistance.tcl
source eco/link_timing.tcl
source flow/common/vt_swap.tcl
read_db build/$level/final.odb
# The hold fix swaps some cells to RVT, so their views are read; the repair below maps
# in LVT alone, as the flow does (with RVT views loaded, the resizer took RVT buffers).
load_rvt_views
source flow/common/design.tcl
set_dont_use [get_lib_cells *_ASAP7_75t_R]
set ::flow_test_controls_free 1
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
puts "cut layers with a resistance: [set_cut_resistances $platform]"
foreach corner $corners {
    read_spef -corner $corner build/$level/final.spef
}
# Read again once the parasitics are in, since the port budgets count from the mean
# register arrival (see flow/common/postroute.tcl). Nets that this step makes or changes take
# placement estimates, the others keep the base layout's extraction.
read_sdc constraints/$level.func.sdc
est::set_parasitics_src placement

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set link_ports [lsort -dictionary [lmap port [get_ports {lnk_valid lnk_data[*] lnk_credit}] {get_full_name $port}]]
if {[llength $link_ports] != 66} {
    error "expected 66 link ports, found [llength $link_ports]"
}

report_link "link before the ECO"
report_tns -max
report_tns -min

# Where every cell stands now
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Old port wiring
# Each link port reached its logic through input, wire and placement buffers laid along
# the west edge and the horizontal channel. They come out with their nets, and the
# logic's pins are kept for the new buffers. This comes ahead of the first detailed
# placement: with the buffers destroyed after it, the fill placement at the end of this
# step had not finished after 20 minutes (at FILLER_0_5589 in row 0), and with them
# destroyed here it takes seconds.
proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}
proc buffer_tree {net buffers_name sinks_name} {
    upvar $buffers_name buffers $sinks_name sinks
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            continue
        }
        set inst [$pin getInst]
        if {[is_buffer $inst]} {
            lappend buffers $inst
            buffer_tree [[$inst findITerm Y] getNet] buffers sinks
        } else {
            lappend sinks $pin
        }
    }
}
proc port_driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    error "net [$net getName] has no driver"
}
proc remove_buffers {buffers} {
    set outputs [lmap inst $buffers {[$inst findITerm Y] getNet}]
    foreach inst $buffers {
        odb::dbInst_destroy $inst
    }
    foreach net $outputs {
        if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
    }
}
set removed 0
set link {}
foreach name $link_ports {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set buffers {}
    if {[$bterm getIoType] eq "INPUT"} {
        set sinks {}
        buffer_tree $net buffers sinks
        foreach pin $sinks {
            $pin disconnect
        }
        remove_buffers $buffers
        dict set link $name [list input $net $sinks]
    } else {
        # Back from the pin while the driver is a buffer that drives nothing else
        set pin [port_driver $net]
        while {[is_buffer [$pin getInst]]} {
            set others [expr {[llength [[$pin getNet] getITerms]] - 1 - ([llength $buffers] ? 1 : 0)}]
            if {$others > 0} {
                break
            }
            set inst [$pin getInst]
            lappend buffers $inst
            set pin [port_driver [[$inst findITerm A] getNet]]
        }
        remove_buffers $buffers
        dict set link $name [list output $net [list [$pin getNet]]]
    }
    incr removed [llength $buffers]
}
puts "old port wiring: $removed buffers removed from [llength $link_ports] link ports"

# Fill out, every placed cell locked, so that legalization moves only the new buffers. A
# buffer put in while the route is incremental is legalized at once, for which the
# detailed placer must have run in the session.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
global_route -start_incremental

# Pins
# The notch is the outline's inner corner. The link's pins stand on its vertical edge,
# facing the read assembler, from 1 um above the notch's floor, in the order of the west
# edge (lnk_credit, lnk_data[0] to [63], lnk_valid going up) and alternately on M4 and
# M6, each on its layer's track. Their wires run down the reserved channel to its foot.
set outline [[$block getDieAreaPolygon] getPoints]
set xs {}
set ys {}
for {set k 0} {$k < [$outline size]} {incr k} {
    lappend xs [[$outline get $k] getX]
    lappend ys [[$outline get $k] getY]
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]
if {[llength $xs] != 3 || [llength $ys] != 3} {
    error "the die is not an L"
}
set notch_x [lindex $xs 1]
set notch_y [lindex $ys 1]
proc on_track {layer y} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    lassign [$grid getGridPatternY 0] origin count step
    return [expr {$origin + round(($y - $origin) / double($step)) * $step}]
}
set pin_step 0.3
set pin_depth [expr {round(0.084 * $dbu)}]
set k 0
foreach name $link_ports {
    set layer [expr {$k % 2 ? "M6" : "M4"}]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set half [expr {[$tech_layer getWidth] / 2}]
    set y [on_track $layer [expr {$notch_y + round((1.0 + $k * $pin_step) * $dbu)}]]
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $tech_layer [expr {$notch_x - $pin_depth}] [expr {$y - $half}] $notch_x [expr {$y + $half}]
    $bpin setPlacementStatus FIRM
    incr k
}
puts [format "link pins on the notch's edge at x %.3f um, y %.3f to %.3f um" [expr {$notch_x / double($dbu)}] \
    [expr {($notch_y + $dbu) / double($dbu)}] [expr {($notch_y + (1.0 + ($k - 1) * $pin_step) * $dbu) / double($dbu)}]]

# New buffers
# Each port gets two: one at the foot of the reserved channel, in the rows just below the
# notch's floor (the channel itself has no rows), and one at the northwest corner of the
# score banks, where the link turns south from the horizontal channel into SC towards
# the receiver. The pin buffer drives the short wire to the pin, and the corner buffer
# the wire into the receiver. Both start as BUFx4, and the repair below sizes them and
# adds what the longer wires still need.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        lappend banks [$inst getBBox]
    }
}
if {[llength $banks] != 4} {
    error "expected four score banks"
}
set banks_west [tcl::mathfunc::min {*}[lmap box $banks {$box xMin}]]
set banks_north [tcl::mathfunc::max {*}[lmap box $banks {$box yMax}]]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set row_height 270
set column_step [expr {round(1.6 * $dbu)}]
proc make_buffer {name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] $::buffer_master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}
proc make_net {name} {
    return [odb::dbNet_create [ord::get_db_block] $name]
}
set new_buffers {}
set k 0
foreach name $link_ports {
    lassign [dict get $link $name] direction port_net ends
    set base [string map {[ _ ] {}} $name]
    set column [expr {$k % 6}]
    set row [expr {$k / 6}]
    set pin_buffer [make_buffer eco_${base}_pin [expr {$notch_x - round(2.5 * $dbu) - $column * $column_step}] \
        [expr {$notch_y - ($row + 1) * $row_height}]]
    set corner_buffer [make_buffer eco_${base}_corner [expr {$banks_west - round(3.0 * $dbu) - $column * $column_step}] \
        [expr {$banks_north - ($row + 1) * $row_height}]]
    set between [make_net eco_${base}_channel]
    if {$direction eq "input"} {
        [$pin_buffer findITerm A] connect $port_net
        [$pin_buffer findITerm Y] connect $between
        [$corner_buffer findITerm A] connect $between
        set to_logic [make_net eco_${base}_logic]
        [$corner_buffer findITerm Y] connect $to_logic
        foreach pin $ends {
            $pin connect $to_logic
        }
    } else {
        [$corner_buffer findITerm A] connect [lindex $ends 0]
        [$corner_buffer findITerm Y] connect $between
        [$pin_buffer findITerm A] connect $between
        [$pin_buffer findITerm Y] connect $port_net
    }
    lappend new_buffers $pin_buffer $corner_buffer
    incr k
}
puts "new buffers: [llength $new_buffers]"

# Repair of the link nets alone
# Every other net is held, and every cell but the new buffers and the link's own logic
# at either end, so that the repair can only size the new buffers and add buffers on the
# link's nets. The logic at the ends stays free because the resizer stops (RSZ-3006)
# rather than skip a load pin whose cell is held; that it is neither moved nor resized
# is checked below. Slew and capacitance are repaired to 20% below their limits, as in
# the flow's ECO. The margins of 20 ps for setup and 10 ps for hold lie below the base
# layout's own worst slack (+25.3 and +13.2 ps at its closing ECO), so that only the
# link's paths call for work.
set link_nets {}
foreach inst $new_buffers {
    foreach pin [$inst getITerms] {
        if {[$pin getNet] ne "NULL" && ![[$pin getNet] isSpecial]} {
            dict set link_nets [[$pin getNet] getName] [$pin getNet]
        }
    }
}
set free {}
dict for {name net} $link_nets {
    foreach pin [$net getITerms] {
        dict set free [[$pin getInst] getName] 1
    }
}
set held_insts 0
set held_nets 0
foreach inst [$block getInsts] {
    if {![dict exists $free [$inst getName]]} {
        $inst setDoNotTouch 1
        incr held_insts
    }
}
foreach net [$block getNets] {
    if {![dict exists $link_nets [$net getName]]} {
        $net setDoNotTouch 1
        incr held_nets
    }
}
puts "held for the repair: $held_insts cells, $held_nets nets; [dict size $free] cells and [dict size $link_nets] link nets free"

# The route took up to 15 ps from a hold margin set on placement estimates in the flow's
# post-route stage (flow/engine/postroute.tcl), so the link's inputs are repaired to 20 ps: in this session
# they arrive 10 ps early, and the committed constraints are read again afterwards.
set_input_delay {*}[at_mean_arrival core_clk] -min -10 [get_ports {lnk_valid lnk_data[*]}]
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 20 -skip_buffer_removal
repair_timing -hold -hold_margin 10
read_sdc constraints/$level.func.sdc
report_link "link after repair"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

# What changed
# Nets of new, moved or resized cells and the link's port nets lose their wires and are
# routed again. Nothing else is routed again, and nothing else may have changed.
set ::rerouted {}
proc destroy_wire {net} {
    if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $::rerouted [$net getName]]} {
        dict set ::rerouted [$net getName] 1
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
set added {}
set moved {}
set resized {}
set logic 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    incr logic
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend added $name
    } else {
        lassign [dict get $before $name] location master_name
        if {$location ne [$inst getLocation]} {
            lappend moved $name
        } elseif {$master_name ne [$master getName]} {
            lappend resized $name
        } else {
            continue
        }
    }
    foreach pin [$inst getITerms] {
        destroy_wire [$pin getNet]
    }
}
foreach name $link_ports {
    destroy_wire [[$block findBTerm $name] getNet]
}
foreach name [concat $moved $resized] {
    if {![string match eco_* $name]} {
        error "the ECO changed $name, which it must leave alone"
    }
}
puts "ECO: [llength $added] cells added, [llength $moved] moved, [llength $resized] resized, $removed removed;\
    [dict size $::rerouted] nets to route again; $logic cells without fill and taps"
global_route -end_incremental
# The detailed placer fills beside each threshold voltage with fill of its own, and
# stops (DPL-0050) if a voltage that the layout holds has none; the hold fix can leave
# RVT cells.
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
    DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
    DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R \
    DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement
report_link "link after global route"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $out/placed.odb
