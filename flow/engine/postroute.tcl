# ccs_engine post-route optimization: the routed top closed against the partition's routed
# views

set partition_views {
    lef build/ccs_aligner/ccs_aligner.lef
    slow build/ccs_aligner/ccs_aligner_slow.lib
    fast build/ccs_aligner/ccs_aligner_fast.lib
    typical build/ccs_aligner/ccs_aligner_typical.lib
}
set level ccs_engine
set signal_layers M2-M7
set clock_layers M4-M7
# Clock nets with a load over 280 ps of slew (limit 320 ps) are relieved first
# (flow/engine/clock_slew.tcl), since repair_design leaves clock nets alone.
set postroute_clock_slew 280.0
set postroute_stage postroute
set postroute_input routed
set postroute_parasitics routed_vias.spef
set postroute_markers route_drc.rpt
set postroute_output optimized
set postroute_setup_margin 30
# The hold margin stands on placement estimates for the nets that the repair makes, and
# the route took up to 15.1 ps from it (u_score_combiner/score[222]: +15.0 ps before the
# route, -0.14 ps after it and at sign-off, post-route stage of dee9db0). A closing pass on the
# extracted route hit a pin without an access point, and its second route stayed at
# 2,298 violations (b3792a1).
set postroute_hold_margin 20
set postroute_obstructions 1
source flow/common/postroute.tcl
