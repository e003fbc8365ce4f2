# Views of a routed level for the level above: abstract LEF and one corner's timing model
#
# They come from the routed database with its extracted parasitics and propagated clocks.
# VIEW_CORNER names the corner, and each corner has a session of its own, since with
# several loaded every view gets the slow clock-to-output.

set view_corner $::env(VIEW_CORNER)
# The level's folder: build/LEVEL, unless the caller names another (the floorplan ECO's).
if {![info exists views_dir]} {
    set views_dir build/$level
}
source flow/common/platform.tcl
source flow/common/vt_swap.tcl
read_db $views_dir/final.odb
# The hold fix swaps some cells to RVT.
load_rvt_views
source flow/common/design.tcl
set ::timing_view 1
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
read_spef $views_dir/final.spef
report_clock_latency
# The mean clock latency of the level's registers at this corner, in ps, for the tree
# of the level above (flow/engine/clock_partition.tcl)
file mkdir $views_dir
lassign [::clock_arrival::measure core_clk] name pins means
set latency [open $views_dir/${level}_$view_corner.latency w]
puts $latency [format "%.2f" [expr {[dict get $means $view_corner] * 1e12}]]
close $latency
write_timing_model -library_name ${level}_$view_corner -cell_name $level $views_dir/${level}_$view_corner.lib
if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef
}
