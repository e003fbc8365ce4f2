# Early sign-off netlist
# Every base written to a template sequencer ring is a write port of the whole 512-bit
# array, with an enable that selects between two constants. Split into bits and folded
# here, the enables are constant except for the two bits that each port writes, so the
# first constant folding of synthesis removes the two million cells that the rings map
# to. Left as they are, those cells cost about half an hour of flip-flop enable searches.
# The netlist has the same registers and names and serves the early sign-off only.
yosys proc
yosys select -set ring_enables ccs_template_sequencer*/t:\$memwr_v2 %ci1:+\[EN\] %ci1 t:\$mux %i
yosys select -assert-min 1 @ring_enables
yosys simplemap @ring_enables
yosys opt_expr ccs_template_sequencer*/t:\$memwr_v2 %ci1:+\[EN\] %ci1 t:\$_MUX_ %i

# Synthesis proper
source [file join [file dirname [info script]] synth_canonicalize.tcl]
