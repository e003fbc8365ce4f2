# Settings for a linked design

# Cells kept out of mapping and repair
# Scan flops and clock gates enter only by the scan script and the RTL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_L DFFLQx4_ASAP7_75t_L}
# The delay cells, which hold repair alone may use
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Wire estimates
source $platform/setRC.tcl
