# ccs_aligner floorplan: outline, memories, pins and taps

source flow/common/platform.tcl
read_verilog build/ccs_aligner/synth.v
link_design ccs_aligner
source flow/common/design.tcl

set ::flow_test_controls_free 1
read_sdc constraints/ccs_aligner.func.sdc

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Cell area from synthesis
# Every flop becomes the scan flop of the same drive, and placement, the clock tree and
# hold repair add about 8% more. The final layout of 6ae63f7 grew 7% (10,211 um2 with
# scan to 10,925 um2 without taps). Taps come on top, one 0.0486 um2 cell per 25 um of row.
set logic_area 0.0
set scan_area 0.0
set memory_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set memory_area [expr {$memory_area + $area}]
        continue
    }
    set logic_area [expr {$logic_area + $area}]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_L$} [$master getName] -> drive]} {
        set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_L]
        set scan_area [expr {$scan_area + ([$scan_master getWidth] - [$master getWidth]) * [$master getHeight] / double($dbu * $dbu)}]
    }
}
set placed_area [expr {($logic_area + $scan_area) * 1.08}]
set tap_area [expr {0.0486 * ($placed_area / 0.54) / 0.27 / 25.0}]
set placed_area [expr {$placed_area + $tap_area}]

# Outline
# Utilization is standard-cell area over the core less the memories, 54% on the final layout.
# The outline keeps the planned 130 x 125 proportion. Core sides snap to the site and to
# an even number of rows, so that every row pair shares its rails.
set utilization 0.54
set row_height 0.270
set site_width 0.054
set core_area [expr {$placed_area / $utilization + $memory_area}]
set aspect [expr {130.0 / 125.0}]
set core_width [expr {round(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set core_height [expr {round($core_area / $core_width / (2 * $row_height)) * 2 * $row_height}]
puts [format "synthesized %.0f um2, scan %.0f um2, placed estimate %.0f um2, taps %.0f um2" \
    $logic_area $scan_area $placed_area $tap_area]
puts [format "core %.3f x %.3f um, memories %.0f um2" $core_width $core_height $memory_area]

# The margin carries the pins on the east edge and the ends of the supply straps.
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Memories
# The forward store stands in a row along the north edge, in facing pairs (MY then R0)
# with the pins of each pair on a channel between its members. A band width that needs
# an odd number of macros leaves the last one alone, facing east. The channels hold the
# read and write registers and the scorer's reduction trees. The subread buffer sits in
# the northeast corner at the port edge, its pins facing the array.
proc place_memory {inst x y orient} {
    set dbu [[ord::get_db_block] getDefUnits]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

set forward_store {}
set subread_buffer {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x128 { lappend forward_store $inst }
        fakeram7_128x64 { lappend subread_buffer $inst }
    }
}
if {[llength $forward_store] == 0 || [llength $subread_buffer] != 1} {
    error "expected the forward store and one subread buffer"
}
set forward_store [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $forward_store]

# The memories' pins are M4 stubs at their edges, and the router reaches them only if an
# M4 track runs through each. The tracks lie 0.012 um above every multiple of 0.048 um,
# as do the pins above the macro's origin, so every macro stands on a multiple of 0.048 um.
proc track_below {value} {
    return [expr {floor($value / 0.048 + 1e-9) * 0.048}]
}

set pin_channel 12.0
set memory_width [expr {[[[lindex $forward_store 0] getMaster] getWidth] / double($dbu)}]
set memory_height [expr {[[[lindex $forward_store 0] getMaster] getHeight] / double($dbu)}]
set x $core_left
set orients {MY R0}
foreach inst $forward_store {
    set orient [lindex $orients [expr {[lsearch $forward_store $inst] % 2}]]
    place_memory $inst $x [track_below [expr {$core_top - $memory_height}]] $orient
    set x [expr {$x + $memory_width}]
    if {$orient eq "MY"} {
        set x [expr {$x + $pin_channel}]
    }
}
set row_end $x
set buffer [lindex $subread_buffer 0]
set buffer_width [expr {[[$buffer getMaster] getWidth] / double($dbu)}]
set buffer_height [expr {[[$buffer getMaster] getHeight] / double($dbu)}]
place_memory $buffer [expr {$core_right - $buffer_width}] [track_below [expr {$core_top - $buffer_height}]] R0
if {$row_end > $core_right - $buffer_width - 4.0} {
    error [format "the forward-store row (%.1f um) leaves no room for the subread buffer" $row_end]
}

# Rows and taps
# Rows stop 2 um short of every memory, and taps stand at most 25 um apart.
tapcell -distance 25 -halo_width_x 2 -halo_width_y 2 \
    -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# Pins
# Every port is on the east edge, core_clk at its middle. From north to south: the subread
# load in front of the subread buffer, then tables, template and pass control, then the
# scores and test ports below the clock.
# The clock pin is drawn like the others and sits on the M4 track nearest the middle.
set middle [expr {$die_height / 2.0}]
set clock_y [expr {0.012 + round(($middle - 0.012) / 0.048) * 0.048}]
place_pin -pin_name core_clk -layer M4 -location [list [expr {$die_width - 0.042}] $clock_y] \
    -pin_size {0.084 0.024} -force_to_die_boundary
proc ports_named {pattern {direction *}} {
    set names {}
    foreach port [get_ports $pattern] {
        if {[string match $direction [get_property $port direction]]} {
            lappend names [get_full_name $port]
        }
    }
    return $names
}
proc east_band {low high} {
    return [format "right:%.2f-%.2f" $low $high]
}
set top_band [expr {$die_height - 2.0}]
set_io_pin_constraint -pin_names [ports_named srl_*] -region [east_band [expr {$top_band - 30.0}] $top_band]
set_io_pin_constraint -pin_names [concat [ports_named cfg_*] [ports_named tpl_*] [ports_named ctl_* input] core_rst_n] \
    -region [east_band [expr {$middle + 1.0}] [expr {$top_band - 30.5}]]
set_io_pin_constraint -pin_names [concat [ports_named scr_*] ctl_done] \
    -region [east_band 12.0 [expr {$middle - 1.0}]]
set_io_pin_constraint -pin_names [concat [ports_named scan_*] test_mode] -region [east_band 2.0 11.5]
place_pins -hor_layers M4 -ver_layers M5 -exclude left:* -exclude top:* -exclude bottom:*

write_db build/ccs_aligner/floorplan.odb
