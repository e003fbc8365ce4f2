# Hand-off SDC of a routed level, one mode: the constraints as the timer holds them
#
# The project's SDC sources the sign-off's port-budget script and has branches for the
# flow alone. The chip reads this one instead: the timer writes what it read, with each
# port budget's reference register written out, and nothing else is sourced.
# HANDOFF_LEVEL names the level (ccs_aligner or ccs_engine), HANDOFF_MODE the mode
# (func or shift), HANDOFF_DIR the folder of its final database and extraction
# (build/LEVEL for the base revision, build/ccs_engine_eco for the ECO's) and HANDOFF_OUT
# the file.

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set dir $::env(HANDOFF_DIR)
if {$level eq "ccs_engine"} {
    set partition_views {
        lef build/ccs_aligner/ccs_aligner.lef
        slow build/ccs_aligner/ccs_aligner_slow.lib
        fast build/ccs_aligner/ccs_aligner_fast.lib
    }
}
source flow/common/platform.tcl
source flow/common/vt_swap.tcl
read_db $dir/final.odb
# The hold fix swaps some cells to RVT.
load_rvt_views
source flow/common/design.tcl
set ::clock_tree_built 1
read_spef $dir/final.spef
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 3 $::env(HANDOFF_OUT)
puts "wrote $::env(HANDOFF_OUT)"
