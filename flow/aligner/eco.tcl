# ccs_aligner ECO on the routed, hold-fixed partition
#
# The hold fix of the layout of eb78383 left one hold endpoint at -7.3 ps (fast corner):
# cfg_addr_q[2]/QN to cfg_addr_q[3]/SI, a scan shift path of one wire, behind the clock
# buffer that the hold fix's slew mend put on cfg_addr_q[3]/CLK and that its edit step
# timed on estimates. That path has no cell to swap, so it takes delay buffers, which
# the hold fix's last step (swaps only, on the extraction) cannot add. Its full reroute
# also left one M2 spacing marker of a signal net against a forward-store macro. Both
# are mended here on the hold fix's database (flow/common/eco.tcl). The margin is the
# hold fix's 8 ps, since flat timing of the top reads hold inside a partition a few ps
# worse than the partition alone.

set level ccs_aligner
set signal_layers M2-M6
set clock_layers M4-M6
set eco_margin 8.0
set eco_input holdfix
# The hold fix's route report (its full detailed route)
set eco_markers final_drc.rpt
# The partition is routed again in full, as in its hold fix: an incremental route of the
# new nets and their neighbours' (127 nets) started from about 2,000 markers, took
# 10 to 12 minutes a pass as a full route does, and stopped twice on untouched scan-enable
# pins that lost their access points (DRT-1231).
set eco_route_all 1
source flow/common/eco.tcl
