# The hardened partition is instantiated by name alone, since its netlist and views are
# built with the RTL's default band width. The timer's Verilog reader takes no parameters.
setparam -unset BAND_WIDTH -unset W t:ccs_aligner

# Register arrays and replicated registers keep the RTL's registers
# The RTL's register arrays (the edit selector's stage results, the link's entries, the
# template sequencer's ring, the result FIFO's and register slice's entries) are mapped to
# flops here, word by word, since synthesis otherwise widens an array whose words are all
# written at once into one word, and its flops then carry names that match no register of
# the RTL. Synthesis then takes about 25 minutes instead of one. Mapping only the arrays
# under 100 bits wide left synthesis in its check pass for over 40 minutes.
# Every flop is then kept from merging: the RTL gives each partition its own copy of the
# registers at the partition's pins (configuration, template, subread and control words,
# and the partition resets), and merged, one flop would drive all four partitions across
# the die and the RTL's copies would have no flop in the netlist.
yosys proc
yosys memory_collect
yosys memory_map
yosys opt_dff
yosys opt_clean
yosys setattr -set keep 1 t:\$dff t:\$adff t:\$sdff t:\$dffe t:\$adffe t:\$sdffe t:\$sdffce t:\$aldff t:\$dffsr
