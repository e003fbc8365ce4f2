# ASAP7 views for the flow's own stages

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
source $platform/liberty_suppressions.tcl

# Layout views
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach memory {fakeram_256x128 fakeram7_128x64 fakeram7_64x256} {
    read_lef $platform/lef/$memory.lef
}

# Timing views, slow corner first
# A stage that writes a block's timing view loads one corner alone (view_corner), since
# with several loaded every view gets the slow clock-to-output.
set corner_tags {slow SS fast FF typical TT}
set corners [expr {[info exists view_corner] ? [list $view_corner] : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
    set tag [dict get $corner_tags $corner]
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_LVT_${tag}_nldm_2*.lib*]] {
        read_liberty -corner $corner $lib
    }
    # The SRAMs have one typical view, which serves every corner.
    foreach memory {fakeram_256x128 fakeram7_128x64 fakeram7_64x256} {
        read_liberty -corner $corner $lib_dir/$memory.lib
    }
}

# Hardened partition, once its views exist
if {[info exists partition_views]} {
    read_lef [dict get $partition_views lef]
    foreach corner $corners {
        read_liberty -corner $corner [dict get $partition_views $corner]
    }
}
