# ccs_engine power grid: rails and M5/M6 straps in SC and the channels, M7 over the
# partitions, and an M8/M9 mesh over the die whose M9 straps are the supply pins

set partition_views {
    lef build/ccs_aligner/early/ccs_aligner.lef
    slow build/ccs_aligner/early/ccs_aligner_slow.lib
    fast build/ccs_aligner/early/ccs_aligner_fast.lib
    typical build/ccs_aligner/early/ccs_aligner_typical.lib
}
source flow/common/platform.tcl
read_db build/ccs_engine/floorplan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid and the mesh
# M7 straps join M6 to the M8 mesh, as over the partitions. pdngen's V6 and V8 arrays
# break the spacing rules at their default pitch, so their cuts are spread.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
# M8 and M9 carry no signal. Their sheet resistance is high (M9 about 0.4 ohm a square),
# and with 1.6 um straps 25 um apart the rebuilt top dropped 4.9%, so both are dense:
# 1.8 um straps (the deck allows 2 um at most) every 10 um for each rail.
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 3.2 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 3.2 -pitch 10.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions
# Their supply pins are the M6 straps. M7 straps cross them and take the mesh above;
# the V6 cuts are spread to keep their spacing. The halo reaches the core's edge, where
# the margin alone is too narrow for a strap of its own.
# The partitions draw the most current, and their M6 straps are fed only where M7 crosses
# them, so M7 over them is twice as dense as over the standard cells.
define_pdn_grid -name partitions -macro -cells ccs_aligner -voltage_domains CORE -halo {2.5 2.5 2.5 2.5}
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}

# Memories
# Their supply pins are M4 rails across the whole macro, which M5 straps cross.
define_pdn_grid -name memories -macro -cells {fakeram_256x128 fakeram7_64x256} \
    -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 3.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db build/ccs_engine/pdn.odb
