# Slack of the subread link's port paths, for the floorplan ECO's two steps

# Worst setup and hold slack of the link's input and output paths, and of the design
proc report_link {label} {
    set inputs [get_ports {lnk_valid lnk_data[*]}]
    set output [get_ports lnk_credit]
    set line "$label:"
    foreach {name selection} [list inputs [list -from $inputs] credit [list -to $output]] {
        foreach delay {max min} {
            set paths [find_timing_paths {*}$selection -path_delay $delay -group_path_count 1]
            set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
            append line " $name $delay $slack ps,"
        }
    }
    puts "$line design setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
}

# Setup and hold slack of every link port's worst path
proc report_link_ports {} {
    foreach port [get_ports {lnk_valid lnk_data[*] lnk_credit}] {
        set name [get_full_name $port]
        set selection [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        set slacks {}
        foreach delay {max min} {
            set paths [find_timing_paths $selection $port -path_delay $delay]
            lappend slacks [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "nan"}]
        }
        puts [format "link port %-14s setup %7.1f ps, hold %7.1f ps" $name {*}$slacks]
    }
}
