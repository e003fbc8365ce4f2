# Detailed route, fill and hand-off files, for the level that the calling script names

source flow/common/platform.tcl
read_db build/$level/grt.odb
source flow/common/design.tcl
set ::flow_test_controls_free 1
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Fill
# Decap and filler cells go in ahead of detailed routing, since decap cells added
# after it can break spacing to the wires.
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
    DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement

# Detailed route
# The global routes are still in the database, so the router starts from their guides.
detailed_route -output_drc build/$level/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file build/$level/antennas.rpt

# Hand-off files
# They are written ahead of extraction, which drops the router's patches. A level with
# a post-route stage names them routed, and that stage writes the final ones.
if {![info exists routed]} {
    set routed final
}
write_db build/$level/$routed.odb
write_verilog build/$level/$routed.v
write_def build/$level/$routed.def

# Extracted timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/$level/$routed.spef
report_clock_skew
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db build/$level/route.odb
