# ccs_engine: the routed top extracted with the platform's via resistances, for the
# post-route stage
#
# A session of its own: extract_parasitics drops the router's patches from the
# database it runs on, and a post-route stage that extracted in its own session found broken nets
# in its detailed route and stopped on a segmentation fault (layout of de36a6c).

set partition_views {
    lef build/ccs_aligner/ccs_aligner.lef
    slow build/ccs_aligner/ccs_aligner_slow.lib
    fast build/ccs_aligner/ccs_aligner_fast.lib
    typical build/ccs_aligner/ccs_aligner_typical.lib
}
set level ccs_engine
source flow/common/platform.tcl
source flow/common/cut_resistance.tcl
read_db build/$level/routed.odb
puts "cut layers with a resistance: [set_cut_resistances $platform]"
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/$level/routed_vias.spef
