# ccs_engine global route

set partition_views {
    lef build/ccs_aligner/early/ccs_aligner.lef
    slow build/ccs_aligner/early/ccs_aligner_slow.lib
    fast build/ccs_aligner/early/ccs_aligner_fast.lib
    typical build/ccs_aligner/early/ccs_aligner_typical.lib
}
set level ccs_engine
set signal_layers M2-M7
set clock_layers M4-M7
set top_layer M7
# Sign-off read slew on long top nets 15% above the flow's reading (369 ps against
# 320 ps), so repair here keeps 20% in hand.
set slew_margin 20
source flow/common/grt.tcl
