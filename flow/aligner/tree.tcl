# ccs_aligner clock tree

set level ccs_aligner
set signal_layers M2-M6
set clock_layers M4-M6
set top_layer M6
# Leaf clock nets that reach further than this (um) are split in two.
set tree_split_reach 45
# Registers' latencies are matched with BUFx4 chains ahead of tree branches. One such
# buffer ahead of a tree pin added 22 ps on average and up to 28 ps for most pins (slow
# corner, trial on the tree of e90b78f's placement).
set latency_buffer BUFx4_ASAP7_75t_L
set latency_step 22e-12
set latency_high_step 28e-12
set latency_passes 4
source flow/common/tree.tcl
