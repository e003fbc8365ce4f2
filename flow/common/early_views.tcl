# Early views of a partition from its clock-tree database, so that the top can be built
# while the partition is routed. Placement parasitics stand in for the routed ones, and
# the top is closed against the routed views by its post-route stage. VIEW_CORNER names the
# corner, one a session.

set view_corner $::env(VIEW_CORNER)
source flow/common/platform.tcl
read_db build/$level/cts.odb
source flow/common/design.tcl
set ::timing_view 1
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_latency
# The mean clock latency of the level's registers at this corner, in ps, for the tree
# of the level above (flow/engine/clock_partition.tcl)
file mkdir build/$level/early
lassign [::clock_arrival::measure core_clk] name pins means
set latency [open build/$level/early/${level}_$view_corner.latency w]
puts $latency [format "%.2f" [expr {[dict get $means $view_corner] * 1e12}]]
close $latency
write_timing_model -library_name ${level}_$view_corner -cell_name $level build/$level/early/${level}_$view_corner.lib
if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers build/$level/early/$level.lef
}
