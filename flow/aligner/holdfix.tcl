# ccs_aligner hold fix on the routed partition
#
# The rebuilt partition of e85fc4e left one hold endpoint at -3.1 ps at sign-off (fast
# corner): u_forward_store/fetch_score[65] to a candidate-scorer lane's fetched[1], whose
# clocks lie 59 ps apart on the routed extraction against about 44 ps on the global route
# that the repair timed. The routed partition (routed.*, copied from the route stage's
# hand-off files) is timed on its extraction, and a delay buffer goes ahead of each hold
# endpoint below the margin (flow/common/holdfix.tcl). The route stage's extraction
# leaves out the vias' resistance, which read that endpoint 1.6 ps better than sign-off,
# so the margin keeps 8 ps.

set level ccs_aligner
set signal_layers M2-M6
set clock_layers M4-M6
set holdfix_margin 8.0
set holdfix_input routed
# The partition is routed again in full after the edits. An incremental route (the new
# buffers' nets and those of the 196 cells beside them, 300 nets, every other wire kept)
# took as long as a full one, since the router still works through every tile in each
# pass, started from 2,898 markers, and stopped twice on untouched scan pins that lost
# their access points (DRT-1231, g_lane[10] and g_lane[14] of the candidate scorer).
# The full route of the route stage converged in five passes with no such stop.
set holdfix_route_all 1
source flow/common/holdfix.tcl
