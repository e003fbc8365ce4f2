# The hardened partition is instantiated by name alone, since its netlist and views are
# built with the RTL's default band width. The timer's Verilog reader takes no parameters.
setparam -unset BAND_WIDTH -unset W t:ccs_aligner
