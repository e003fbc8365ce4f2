# ccs_aligner scan chains in clock order and timing repair

set level ccs_aligner
set signal_layers M2-M6
set clock_layers M4-M6
set top_layer M6
set scan_chains 8
set async_ports {}
# Hold margin (ps) of the repairs: 10 ps for the routed extraction, since the layout of
# f3bb99c read hold up to 10 ps below the flow's margin of 10, and 5 ps for flat timing
# at the top. Flat timing read it 14.5 ps lower inside the partitions while the views
# assumed an ideal clock edge; they are now written with the edge that the top delivers
# (specification, Clock trees).
set hold_margin 15
source flow/common/cts.tcl
