# ccs_engine clock tree

set partition_views {
    lef build/ccs_aligner/early/ccs_aligner.lef
    slow build/ccs_aligner/early/ccs_aligner_slow.lib
    fast build/ccs_aligner/early/ccs_aligner_fast.lib
    typical build/ccs_aligner/early/ccs_aligner_typical.lib
}
set level ccs_engine
set signal_layers M2-M7
set clock_layers M4-M7
set top_layer M7
# The partitions' clock pins are driven by a buffer beside each pin, fed through
# repeaters no further apart than the reach (um) from a buffer at the clock port
# (flow/engine/clock_partition.tcl).
set partition_clock_buffer BUFx16f_ASAP7_75t_L
set partition_clock_reach 100.0
source flow/common/tree.tcl
