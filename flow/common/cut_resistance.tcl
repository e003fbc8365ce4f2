# Via resistances for extraction
#
# The technology LEF gives the cut layers no resistance, so the extractor leaves the vias
# out of every net's resistance; the platform's wire settings name one figure for each
# via layer, in kilohms for the estimator. Each cut layer gets that figure here, in ohms
# as the extractor reads it. Sourced after read_db and ahead of extract_parasitics.

proc set_cut_resistances {platform} {
    set tech [ord::get_db_tech]
    set count 0
    set file [open $platform/setRC.tcl]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
            set layer [$tech findLayer $via]
            if {$layer eq "NULL"} {
                error "cut resistance: the platform names $via, which the technology lacks"
            }
            $layer setResistance [expr {$kohm * 1000.0}]
            incr count
        }
    }
    close $file
    # Signal nets climb to M7, so V1 to V7 at least must have a figure.
    if {$count < 7} {
        error "cut resistance: $count via layers found in the platform's wire settings, 7 or more expected"
    }
    return $count
}
