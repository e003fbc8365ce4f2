# ccs_engine hold fix: hold endpoints that the post-route stage's route left near zero
#
# The post-route stage (flow/engine/postroute.tcl) repairs on the parasitics of the route
# before it, and routes again the nets of every changed cell and of the cells beside
# them. Nets that it did not change can come out shorter: after the post-route stage of
# 4eb8607, hold read -1.3 ps at u_aligner2/scr_score[45] to u_score_combiner/score[205]
# (slow corner), a path whose nets the repair had timed on their old, longer routes
# (review row 40). This stage times that stage's extracted route and puts delay buffers
# straight ahead of each hold endpoint below the margin (flow/common/holdfix.tcl). On the
# run of 8b02c7a the router found 110 markers at its start and moved wires of 96 other
# nets by a few tracks (most of them clock nets), and the extraction at the end of the
# stage times them.

set partition_views {
    lef build/ccs_aligner/ccs_aligner.lef
    slow build/ccs_aligner/ccs_aligner_slow.lib
    fast build/ccs_aligner/ccs_aligner_fast.lib
    typical build/ccs_aligner/ccs_aligner_typical.lib
}
set level ccs_engine
set signal_layers M2-M7
set clock_layers M4-M7
# Hold margin (ps) on the extracted route. Only the new buffers' own nets are estimated,
# and the route of the endpoint's old net changes only at its last pin.
set holdfix_margin 10.0
set holdfix_input optimized
source flow/common/holdfix.tcl
