# ccs_aligner views for the top: abstract LEF and one corner's timing model
#
# The views come from the placed partition with ideal clocks, so they are estimates that
# let the top's floorplan and placement start. VIEW_CORNER names the corner.

set view_corner $::env(VIEW_CORNER)
source flow/common/platform.tcl
read_db build/ccs_aligner/place.odb
source flow/common/design.tcl
set ::timing_view 1
read_sdc constraints/ccs_aligner.func.sdc
estimate_parasitics -placement
write_timing_model -library_name ccs_aligner_$view_corner -cell_name ccs_aligner build/ccs_aligner/ccs_aligner_$view_corner.lib
if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers build/ccs_aligner/ccs_aligner.lef
}
