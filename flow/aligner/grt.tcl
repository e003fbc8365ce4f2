# ccs_aligner global route

set level ccs_aligner
set signal_layers M2-M6
set clock_layers M4-M6
set top_layer M6
# Hold margin (ps) of the repairs, as in the clock-tree stage (flow/aligner/cts.tcl)
set hold_margin 15
source flow/common/grt.tcl
