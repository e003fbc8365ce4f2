# ccs_engine views of the floorplan ECO's revision for the chip: abstract LEF and one
# corner's timing model, from the ECO's routed database and extraction, written as the
# base revision's are (flow/common/abstract.tcl)

set partition_views {
    lef build/ccs_aligner/ccs_aligner.lef
    slow build/ccs_aligner/ccs_aligner_slow.lib
    fast build/ccs_aligner/ccs_aligner_fast.lib
    typical build/ccs_aligner/ccs_aligner_typical.lib
}
set level ccs_engine
set views_dir build/ccs_engine_eco
source flow/common/abstract.tcl
