# ccs_engine, scan shift mode (ps, fF)

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
create_clock -name res_clk -period 10000 [get_ports res_clk]
set_clock_uncertainty -setup 35 [get_clocks res_clk]
set_clock_uncertainty -hold 8 [get_clocks res_clk]

# Test controls
# scan_en and test_mode are held at 1 while the chains shift
set_case_analysis 1 [get_ports {scan_en test_mode}]
# Both resets are held inactive while the chains shift
set_case_analysis 1 [get_ports {core_rst_n res_rst_n}]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so their delays and checks carry 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -cell_check -early 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -cell_check -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Subread link (core_clk)
# The functional budgets stand, since the chip's wires are the same at the test clock.
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 612 [get_ports {lnk_valid lnk_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {lnk_valid lnk_data[*]}]
set_output_delay {*}$core_outside -max 612 [get_ports lnk_credit]
set_output_delay {*}$core_outside -min 0 [get_ports lnk_credit]

# Consensus stream (res_clk)
set result_outside [at_mean_arrival res_clk]
set_input_delay {*}$result_outside -max 375 [get_ports cns_tready]
set_input_delay {*}$result_outside -min 0 [get_ports cns_tready]
set_output_delay {*}$result_outside -max 375 [get_ports {cns_tvalid cns_tdata[*] cns_tkeep[*] cns_tlast}]
set_output_delay {*}$result_outside -min 0 [get_ports {cns_tvalid cns_tdata[*] cns_tkeep[*] cns_tlast}]

# Scan ports
# Chains 0 to 38 shift on core_clk and chain 39 on res_clk. The chip's scan wiring gets
# 40% of the shift period.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 39} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 4000 [get_ports [concat $core_scan_in scan_en test_mode]]
set_input_delay {*}$core_outside -min 0 [get_ports [concat $core_scan_in scan_en test_mode]]
set_output_delay {*}$core_outside -max 4000 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$result_outside -max 4000 [get_ports {scan_in[39]}]
set_input_delay {*}$result_outside -min 0 [get_ports {scan_in[39]}]
set_output_delay {*}$result_outside -max 4000 [get_ports {scan_out[39]}]
set_output_delay {*}$result_outside -min 0 [get_ports {scan_out[39]}]

# Result FIFO crossings
# Every path between core_clk and res_clk passes the result FIFO: the Gray pointers and
# the write side's reset into two-flop synchronizers, the FIFO entries read under the
# synchronized pointer, and the acceptance toggle back into core_clk. Each keeps its
# functional bound (833 ps into res_clk, 416 ps into core_clk), since the crossing's wires
# do not change with the clocks.
set_max_delay 833 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks res_clk]
set_max_delay 416 -ignore_clock_latency -from [get_clocks res_clk] -to [get_clocks core_clk]
# The synchronizers take either edge of a crossing signal, so no hold applies across.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks res_clk]
set_false_path -hold -from [get_clocks res_clk] -to [get_clocks core_clk]
