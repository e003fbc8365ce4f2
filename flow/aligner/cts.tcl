# ccs_aligner scan chains in clock order and timing repair

set level ccs_aligner
set signal_layers M2-M6
set clock_layers M4-M6
set top_layer M6
set scan_chains 8
set async_ports {}
# Leaf clock nets that reach further than this (um) are split in two.
set clock_split_reach 45
# Hold margin (ps) of the repairs: the rebuilt layout's routed partition read hold
# 10 ps below the flow's margin of 10, and flat timing at the top read it another
# 14.5 ps lower inside the partitions, so the partition keeps 25.
set hold_margin 25
source flow/common/cts.tcl
