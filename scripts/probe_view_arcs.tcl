# Probe: how the partition's timing view relates to its own early and late paths
#
# Reads the routed partition as flow/common/abstract.tcl does, at one corner, reports the
# early and late paths to one output port at the view's load, and writes a view to a
# scratch folder. PROBE_DERATE=none takes the SDC's derates off first, and PROBE_SLEW sets
# another clock input transition (ps). Not part of any stage; the diagnosis of design
# review row 55 was made with it.
#
#   VIEW_CORNER=fast PROBE_PORT='scr_score[29]' PROBE_DERATE=none PROBE_OUT=/tmp/probe \
#       openroad -exit -no_splash -threads 1 scripts/probe_view_arcs.tcl
set view_corner $::env(VIEW_CORNER)
set level ccs_aligner
set views_dir build/ccs_aligner
set out $::env(PROBE_OUT)
file mkdir $out
source flow/common/platform.tcl
source flow/common/vt_swap.tcl
read_db $views_dir/final.odb
load_rvt_views
source flow/common/design.tcl
set ::timing_view 1
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
read_spef $views_dir/final.spef
set tag sdc
if {[info exists ::env(PROBE_SLEW)] && $::env(PROBE_SLEW) ne ""} {
    set_input_transition $::env(PROBE_SLEW) [get_ports core_clk]
    append tag _slew$::env(PROBE_SLEW)
}
if {[info exists ::env(PROBE_DERATE)] && $::env(PROBE_DERATE) eq "none"} {
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    set srams [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
    foreach kind {cell_delay cell_check} {
        set_timing_derate -$kind -early 1.0 $srams
        set_timing_derate -$kind -late 1.0 $srams
    }
    set tag none[string range $tag 3 end]
}
foreach delay {min max} {
    report_checks -to [get_ports $::env(PROBE_PORT)] -path_delay $delay -format full_clock_expanded -digits 1
}
write_timing_model -library_name ${level}_$view_corner -cell_name $level $out/${level}_${view_corner}_$tag.lib
puts "probe: wrote $out/${level}_${view_corner}_$tag.lib"
