# ccs_aligner, scan shift mode (ps, fF)

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Test controls
# scan_en and test_mode are held at 1 while the chains shift
set_case_analysis 1 [get_ports {scan_en test_mode}]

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
# The functional budgets stand, since the boundary wires are the same at the test clock.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 706 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 706 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
