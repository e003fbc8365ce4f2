# ccs_engine floorplan: L outline, partitions, memories, pins and the ECO channel

set partition_views {
    lef build/ccs_aligner/early/ccs_aligner.lef
    slow build/ccs_aligner/early/ccs_aligner_slow.lib
    fast build/ccs_aligner/early/ccs_aligner_fast.lib
    typical build/ccs_aligner/early/ccs_aligner_typical.lib
}
source flow/common/platform.tcl
read_verilog build/ccs_engine/synth.v
link_design ccs_engine
source flow/common/design.tcl
set ::flow_test_controls_free 1
read_sdc constraints/ccs_engine.func.sdc

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

# Partitions
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ccs_aligner"} {
        dict set partitions [$inst getName] $inst
    }
}
if {[lsort [dict keys $partitions]] ne {u_aligner0 u_aligner1 u_aligner2 u_aligner3}} {
    error "expected the partitions u_aligner0 to u_aligner3"
}
set partition_master [[dict get $partitions u_aligner0] getMaster]
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]

# Outline
# Three columns and two rows of tiles, the northeast tile cut away for the chip's
# basecaller. Plain channels between tiles are 12 um, the channel beside the notch 11 um.
# Partitions stand on a 0.432 um grid across and 2.16 um up, where every routing
# layer's tracks and the rows of both levels meet, so that mirrored copies stay on track.
set margin 2.16
set channel 12.0
set eco_channel 11.0
# Channels round down to the grid, so that none grows past its width.
proc on_grid {value step} {
    return [expr {round($value / $step) * $step}]
}
proc grid_below {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}
set west_column $margin
set middle_column [grid_below [expr {$west_column + $partition_width + $channel}] 0.432]
set notch_x [grid_below [expr {$middle_column + $partition_width + $eco_channel}] 0.432]
set east_column [grid_below [expr {$notch_x + $channel}] 0.432]
set die_width [on_grid [expr {$east_column + $partition_width + $margin}] 0.432]
set south_row $margin
set north_row [grid_below [expr {$south_row + $partition_height + $channel}] 2.16]
set die_height [on_grid [expr {$north_row + $partition_height + $margin}] 2.16]
set notch_y [on_grid [expr {$die_height / 2.0}] 2.16]
puts [format "die %.3f x %.3f um, notch %.3f x %.3f um (a third is %.3f, a half %.3f)" \
    $die_width $die_height [expr {$die_width - $notch_x}] [expr {$die_height - $notch_y}] \
    [expr {$die_width / 3.0}] [expr {$die_height / 2.0}]]

# The die is a polygon, which odb and the floorplan tool accept. Rows are made for the
# core polygon alone, so the notch gets none.
set outline [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set core_margin 1.08
set core_outline [list $core_margin $core_margin [expr {$die_width - $core_margin}] $core_margin \
    [expr {$die_width - $core_margin}] [expr {$notch_y - $core_margin}] [expr {$notch_x - $core_margin}] [expr {$notch_y - $core_margin}] \
    [expr {$notch_x - $core_margin}] [expr {$die_height - $core_margin}] $core_margin [expr {$die_height - $core_margin}]]
initialize_floorplan -site asap7sc7p5t -die_area $outline -core_area $core_outline
source $platform/openRoad/make_tracks.tcl

# Tiles: NW u_aligner0 R0, NC u_aligner1 MY, SW u_aligner2 R0, SE u_aligner3 MY, so that
# every port edge faces a channel that leads into SC.
proc place_block {inst x y orient} {
    set dbu [[ord::get_db_block] getDefUnits]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}
place_block [dict get $partitions u_aligner0] $west_column $north_row R0
place_block [dict get $partitions u_aligner1] $middle_column $north_row MY
place_block [dict get $partitions u_aligner2] $west_column $south_row R0
place_block [dict get $partitions u_aligner3] $east_column $south_row MY

# SC holds the top's logic and memories between the south partitions.
set sc_left [expr {$west_column + $partition_width + $channel}]
set sc_right [expr {$east_column - $channel}]
set sc_bottom $core_margin
set sc_top [expr {$south_row + $partition_height}]

# Memories
# The score banks form a 2 x 2 block at SC's northeast corner, at the elbow, with their
# pins facing a central channel that holds the combiner. The window store's pair faces
# each other across its own channel in SC's west part, beside the dispatcher.
set banks {}
set window_store {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram7_64x256 { lappend banks $inst }
        fakeram_256x128 { lappend window_store $inst }
    }
}
set by_name {apply {{a b} {string compare [$a getName] [$b getName]}}}
set banks [lsort -command $by_name $banks]
set window_store [lsort -command $by_name $window_store]
if {[llength $banks] != 4 || [llength $window_store] != 2} {
    error "expected four score banks and two window-store macros"
}

# Each memory stands on a multiple of 0.048 um up, so that an M4 track runs through
# every one of its pins.
set bank_width [microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [microns [[[lindex $banks 0] getMaster] getHeight]]
set combiner_channel 16.0
set bank_right [on_grid [expr {$sc_right - $bank_width}] 0.054]
set bank_left [on_grid [expr {$bank_right - $combiner_channel - $bank_width}] 0.054]
set bank_top [grid_below [expr {$sc_top - $bank_height}] 0.048]
# The lower pair stands a few M4 pitches below the upper one: abutted, the upper banks'
# lowest read-data pins (0.06 um above their lower edge) left their wires 0.048 um from
# the lower banks' top edge, and both such nets kept an M4 spacing marker after routing.
set bank_gap [expr {8 * 0.048}]
set bank_lower [grid_below [expr {$bank_top - $bank_height - $bank_gap}] 0.048]
foreach inst $banks {x y orient} [list $bank_left $bank_top MY $bank_right $bank_top R0 \
                                       $bank_left $bank_lower MY $bank_right $bank_lower R0] {
    place_block $inst $x $y $orient
}

set store_width [microns [[[lindex $window_store 0] getMaster] getWidth]]
set store_height [microns [[[lindex $window_store 0] getMaster] getHeight]]
set store_left [on_grid [expr {$sc_left + 4.0}] 0.054]
set store_y [on_grid [expr {($sc_bottom + $sc_top - $store_height) / 2.0}] 0.048]
place_block [lindex $window_store 0] $store_left $store_y MY
place_block [lindex $window_store 1] [on_grid [expr {$store_left + $store_width + $channel}] 0.054] $store_y R0

# ECO channel
# The floorplan ECO moves the subread link onto the notch's vertical edge, so a channel
# beside NC is kept free of cells.
set eco_left [expr {$notch_x - $eco_channel}]
create_blockage -region [list $eco_left $notch_y $notch_x $die_height]

# Rows and taps
# Rows in the ECO channel go first. The others stop 2 um short of every memory and
# partition, and taps stand at most 25 um apart.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > round($eco_left * $dbu) && [$box yMin] >= round($notch_y * $dbu) - 1} {
        set site_width [[$row getSite] getWidth]
        set sites [expr {(round($eco_left * $dbu) - [$box xMin]) / $site_width}]
        set name [$row getName]
        set site [$row getSite]
        set orient [$row getOrient]
        set x [$box xMin]
        set y [$box yMin]
        odb::dbRow_destroy $row
        odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $site_width
    }
}
tapcell -distance 25 -halo_width_x 2 -halo_width_y 2 \
    -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# Pins
# The subread link enters on the west edge inside the horizontal channel. The stream,
# clocks, resets and scan ports are on the south edge under SC: scan inputs to the west,
# then resets and clocks at the middle, the stream and the scan outputs to the east.
# The pin placer does not take a polygon die, so each group is spread evenly over its
# stretch of edge, alternating two layers and with every pin on its layer's track.
proc track {layer along value} {
    set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    lassign [expr {$along eq "x" ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}] origin count step
    set dbu [[ord::get_db_block] getDefUnits]
    return [expr {($origin + round(($value * $dbu - $origin) / double($step)) * $step) / double($dbu)}]
}
proc spread_pins {names edge low high layers} {
    set count [llength $names]
    set step [expr {($high - $low) / double($count)}]
    set k 0
    foreach name $names {
        set layer [lindex $layers [expr {$k % [llength $layers]}]]
        set position [expr {$low + ($k + 0.5) * $step}]
        set width [expr {[[[[ord::get_db] getTech] findLayer $layer] getWidth] / double([[ord::get_db_block] getDefUnits])}]
        if {$edge eq "west"} {
            place_pin -pin_name $name -layer $layer -location [list 0.042 [track $layer y $position]] -pin_size [list 0.084 $width]
        } else {
            place_pin -pin_name $name -layer $layer -location [list [track $layer x $position] 0.042] -pin_size [list $width 0.084]
        }
        incr k
    }
}
proc ports_named {args} {
    set names {}
    foreach pattern $args {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return [lsort -dictionary $names]
}
set sc_middle [expr {($sc_left + $sc_right) / 2.0}]
spread_pins [ports_named lnk_valid lnk_data* lnk_credit] west [expr {$sc_top + 0.5}] [expr {$north_row - 0.5}] {M4 M6}
spread_pins [ports_named scan_en test_mode scan_in*] south [expr {$sc_left + 2.0}] [expr {$sc_middle - 12.0}] {M5 M7}
spread_pins {core_rst_n core_clk res_clk res_rst_n} south [expr {$sc_middle - 10.0}] [expr {$sc_middle + 10.0}] {M5}
spread_pins [ports_named cns_*] south [expr {$sc_middle + 12.0}] [expr {$sc_right - 40.0}] {M5 M7}
spread_pins [ports_named scan_out*] south [expr {$sc_right - 38.0}] [expr {$sc_right - 2.0}] {M5 M7}

write_db build/ccs_engine/floorplan.odb
