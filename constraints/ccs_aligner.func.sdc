# ccs_aligner, functional mode (ps, fF)

# core_clk
create_clock -name core_clk -period 1176 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Test controls
if {![info exists ::flow_test_controls_free]} {
    # scan_en and test_mode are held at 0 in the functional mode
    set_case_analysis 0 [get_ports {scan_en test_mode}]
} else {
    # Flow only: both pins stay free, so that the shift paths get hold repair and the
    # pins' nets get buffers, which the resizer withholds from a net under case analysis.
    # They change between scan patterns alone and sign-off times them at the shift clock,
    # so the flow gives them eight functional cycles.
    set_multicycle_path 8 -setup -from [get_ports {scan_en test_mode}]
    set_multicycle_path 7 -hold -from [get_ports {scan_en test_mode}]
}

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so their delays and checks carry 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -cell_check -early 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -cell_check -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]

# Drive and load
# The partition alone is closed with a BUFx2 on every input, its clock pin too, which is
# weaker than the BUFx16f that drives the clock pin at the top (specification, Clock
# trees). The timing views are written without the driving cell, which
# write_timing_model would count into every arc; their clock pin gets the transition
# that the top's BUFx16f gives the pin's 19 fF (about 21 fF with the stub) at the view's
# corner (kit Liberty), so that the views and flat timing agree.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
} else {
    set_input_transition [dict get {slow 27 fast 16 typical 21} $::view_corner] [get_ports core_clk]
}
set_load 10 [all_outputs]

# Partition boundary
# Every port is registered at its pin here and again at the top, so the boundary carries
# wire only. Each side keeps 40% of the period, and the other 60% is the external delay.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 706 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 706 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
