# ccs_engine, functional mode (ps, fF)

# Clocks
create_clock -name core_clk -period 1176 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
create_clock -name res_clk -period 833 [get_ports res_clk]
set_clock_uncertainty -setup 25 [get_clocks res_clk]
set_clock_uncertainty -hold 8 [get_clocks res_clk]

# Test controls
if {![info exists ::flow_test_controls_free]} {
    # scan_en and test_mode are held at 0 in the functional mode
    set_case_analysis 0 [get_ports {scan_en test_mode}]
} else {
    # Flow only: both pins stay free, so that the shift paths get hold repair and the
    # pins' nets get buffers, which the resizer withholds from a net under case analysis.
    # They change between scan patterns alone and sign-off times them at the shift clock,
    # so the flow bounds their paths at eight core cycles, into res_clk as well.
    set_max_delay 9408 -from [get_ports {scan_en test_mode}]
    set_false_path -hold -from [get_ports {scan_en test_mode}]
    # Flow only: with test_mode free the reset pins reach lnk_credit and cns_tvalid
    # through the synchronizers' test bypass, which sign-off holds off.
    set_false_path -from [get_ports {core_rst_n res_rst_n}] -to [all_outputs]
}

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so their delays and checks carry 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -cell_check -early 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -cell_check -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# Drive and load
# The engine's timing views are written without the driving cell, which
# write_timing_model would count into every arc.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Subread link (core_clk)
# The flow closes at the budget after the floorplan ECO (612 ps), which is tighter than
# the base revision's 470 ps.
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 612 [get_ports {lnk_valid lnk_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {lnk_valid lnk_data[*]}]
set_output_delay {*}$core_outside -max 612 [get_ports lnk_credit]
set_output_delay {*}$core_outside -min 0 [get_ports lnk_credit]

# Consensus stream (res_clk)
# Closed at the ECO's 375 ps, tighter than the base revision's 292 ps.
set result_outside [at_mean_arrival res_clk]
set_input_delay {*}$result_outside -max 375 [get_ports cns_tready]
set_input_delay {*}$result_outside -min 0 [get_ports cns_tready]
set_output_delay {*}$result_outside -max 375 [get_ports {cns_tvalid cns_tdata[*] cns_tkeep[*] cns_tlast}]
set_output_delay {*}$result_outside -min 0 [get_ports {cns_tvalid cns_tdata[*] cns_tkeep[*] cns_tlast}]

# Scan ports
# Chains 0 to 38 shift on core_clk and chain 39 on res_clk. The chip's scan wiring gets
# 40% of the period, as the link does in the base revision.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 39} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 470 [get_ports [concat $core_scan_in scan_en test_mode]]
set_input_delay {*}$core_outside -min 0 [get_ports [concat $core_scan_in scan_en test_mode]]
set_output_delay {*}$core_outside -max 470 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$result_outside -max 333 [get_ports {scan_in[39]}]
set_input_delay {*}$result_outside -min 0 [get_ports {scan_in[39]}]
set_output_delay {*}$result_outside -max 333 [get_ports {scan_out[39]}]
set_output_delay {*}$result_outside -min 0 [get_ports {scan_out[39]}]

# Resets
# Both pins are asynchronous and enter each domain through a two-flop synchronizer. The
# bound of one res_clk period keeps their skew between the domains' synchronizers small.
set_max_delay 833 -ignore_clock_latency -from [get_ports {core_rst_n res_rst_n}]
# The synchronizers' first stages may see the pins change at any time, so no hold applies.
set_false_path -hold -from [get_ports {core_rst_n res_rst_n}]

# Result FIFO crossings
# Every path between core_clk and res_clk passes the result FIFO: the Gray pointers and
# the write side's reset into two-flop synchronizers, the FIFO entries read under the
# synchronized pointer, and the acceptance toggle back into core_clk. A Gray pointer must
# change one bit at a time at the far side, so its bits must arrive less than one step of
# the pointer apart. The write pointer steps at most once a core_clk period (1,176 ps), so
# paths into res_clk keep one res_clk period. The read pointer can step on consecutive
# res_clk edges (808 ps apart with the uncertainty), so paths into core_clk are held to
# half a res_clk period.
set_max_delay 833 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks res_clk]
set_max_delay 416 -ignore_clock_latency -from [get_clocks res_clk] -to [get_clocks core_clk]
# The synchronizers take either edge of a crossing signal, so no hold applies across.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks res_clk]
set_false_path -hold -from [get_clocks res_clk] -to [get_clocks core_clk]
