# The hardened partition is instantiated by name alone, since its netlist and views are
# built with the RTL's default band width. The timer's Verilog reader takes no parameters.
setparam -unset BAND_WIDTH -unset W -unset GROUP_SIZE t:ccs_aligner

# Register arrays keep the RTL's names
# The RTL's register arrays (the edit selector's stage results, the link's entries, the
# template sequencer's ring, the result FIFO's and register slice's entries) are mapped to
# flops here, word by word, since synthesis otherwise widens an array whose words are all
# written at once into one word, and its flops then carry names that match no register of
# the RTL (the rtl check then failed on 73 of 75 outputs). Synthesis then takes 25 to 35
# minutes instead of one. Mapping only the arrays under 100 bits wide left synthesis in
# its check pass for over 40 minutes.
# Every flop is then split into bits and each bit marked keep, so that synthesis merges
# none of the RTL's per-partition copies of a register at the partitions' pins (set on the
# multi-bit cells instead, the attribute was lost when synthesis split them, and one flop
# drove the same pin of all four partitions).
yosys proc
yosys memory_collect
yosys memory_map
yosys opt_dff
yosys opt_clean
yosys simplemap t:\$dff t:\$adff t:\$sdff t:\$dffe t:\$adffe t:\$sdffe t:\$sdffce t:\$aldff t:\$dffsr
yosys setattr -set keep 1 t:\$_*DFF*
