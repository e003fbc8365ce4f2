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
# The partitions' timing views run late for hold (review row 55). The fast view's arc
# from core_clk to scr_score[29] is 298 ps at 3 fF, which the top derates by the SDC's
# 0.95 to 283.0 ps, where flat timing of both levels' netlists and extractions reads
# 260.2 ps for the same path. On the
# layout of 938facd, flat hold (scripts/own/flat_timing.tcl) read -3.2 ps at
# u_score_combiner/score[109] where sign-off read +19.3 ps, and over the 186 partition
# outputs whose flat hold slack is under 30 ps sign-off read 19.1 to 23.5 ps more. An
# early derate of 0.86 in place of 0.95 takes 26.8 ps off a 298 ps arc, which covers
# them. It acts in this stage only: the views and the SDC stay as they are, and flat
# timing is the check (own check flat_timing).
set holdfix_partition_master ccs_aligner
# Crowded nets are split ahead of the per-pin slew mend. The post-route stage of 938facd
# left three nets of 130 to 140 pins within about 15 um with 64 to 72 pins over 250 ps
# (u_template_sequencer/net5033 up to 315 ps, u_score_combiner/net6041 306 ps and net6044
# 292 ps, slow corner), whose far pins went from 296 to 343 and 360 ps in two hold-fix
# routes as the router moved their wires. Each such net gets a BUFx6f for about every 40
# of its loads, unless its driver has less than 40 ps of setup slack.
set holdfix_split_limit 250.0
set holdfix_split_pins 16
set holdfix_split_size 40
set holdfix_split_guard 40.0
set holdfix_partition_derate 0.86
set holdfix_input optimized
source flow/common/holdfix.tcl
