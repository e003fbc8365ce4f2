# ccs_engine ECO, closing pass on the first pass's routed database and parasitics
#
# The first pass repairs on estimates for the nets it changes, and its route can leave a
# few endpoints just short (hold -0.14 ps at u_score_combiner/score[222] after the pass
# of dee9db0, sign-off the same). This pass repairs what is left to small margins on
# the extracted route.

set partition_views {
    lef build/ccs_aligner/ccs_aligner.lef
    slow build/ccs_aligner/ccs_aligner_slow.lib
    fast build/ccs_aligner/ccs_aligner_fast.lib
    typical build/ccs_aligner/ccs_aligner_typical.lib
}
set level ccs_engine
set signal_layers M2-M7
set clock_layers M4-M7
set eco_clock_slew 280.0

set eco_stage close
set eco_input eco1
set eco_parasitics eco1.spef
set eco_markers eco1_drc.rpt
set eco_output final
set eco_setup_margin 10
set eco_hold_margin 5
set eco_obstructions 0
source flow/common/eco.tcl
