# Clock arrival at every sequential clock pin of the routed partition, slow corner
# Run with sta: PROBE_NETLIST, PROBE_SPEF and PROBE_SDC name the inputs, e.g.
#   PROBE_NETLIST=build/ccs_aligner/final.v PROBE_SPEF=build/ccs_aligner/final.spef \
#   PROBE_SDC=constraints/ccs_aligner.func.sdc sta -no_splash -exit scripts/probe_clock_arrivals.tcl

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                       OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib \
                       SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
        read_liberty $lib_dir/asap7sc7p5t_$group
    }
}
foreach memory {fakeram_256x128 fakeram7_128x64} {
    read_liberty $lib_dir/$memory.lib
}
read_verilog $::env(PROBE_NETLIST)
link_design ccs_aligner
read_spef $::env(PROBE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PROBE_SDC)

# Arrivals, earliest and latest pins, and a histogram in 10 ps bins
set rows {}
foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "no clock arrival at [get_full_name $pin]"
    }
    lappend rows [list $arrival [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name]]
}
set rows [lsort -real -index 0 $rows]
puts "clock pins [llength $rows]"
foreach row [lrange $rows 0 14] {
    puts "early $row"
}
foreach row [lrange $rows end-14 end] {
    puts "late $row"
}
set bins {}
foreach row $rows {
    dict incr bins [expr {int([lindex $row 0] / 10) * 10}]
}
foreach bin [lsort -integer [dict keys $bins]] {
    puts "bin $bin [dict get $bins $bin]"
}
