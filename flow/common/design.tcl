# Settings for a linked design

# Cells kept out of mapping and repair
# Scan flops and clock gates enter only by the scan script and the RTL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_L DFFLQx4_ASAP7_75t_L}

# Wire estimates
source $platform/setRC.tcl
