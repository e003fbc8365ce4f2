# Share of the top's instances that an ECO adds or moves, against the base database
#
# An instance here is a macro, a partition or a standard cell that carries logic or
# drives a net: gates, flops, clock and repair buffers, ties. Fill, decap and taps are
# left out, since they carry no signal and the flow places them again around every new
# cell, so their count follows the free area and not the change.

set name $::env(OWN_NAME)
set base_file $::env(OWN_BASE_ODB)
set eco_file $::env(OWN_ODB)
set limit 2
foreach file [list $base_file $eco_file] {
    if {![file exists $file]} {
        puts "$name: $file does not exist"
        puts "CHECK $name FAIL missing (limit $limit%)"
        exit 1
    }
}

proc instances {block} {
    set found {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            continue
        }
        dict set found [$inst getName] [list [$inst getLocation] [$inst getOrient] [$master getName]]
    }
    return $found
}
read_db $eco_file
set eco [instances [ord::get_db_block]]
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $base_file
set base [instances [[$base_db getChip] getBlock]]
if {![dict size $base]} {
    puts "$name: no instances in $base_file"
    puts "CHECK $name FAIL empty (limit $limit%)"
    exit 1
}

# Added, moved, resized and removed, by name
set added 0
set moved 0
set resized 0
dict for {inst place} $eco {
    if {![dict exists $base $inst]} {
        incr added
        continue
    }
    lassign $place location orient master
    lassign [dict get $base $inst] base_location base_orient base_master
    if {$location ne $base_location || $orient ne $base_orient} {
        incr moved
    } elseif {$master ne $base_master} {
        incr resized
    }
}
set removed 0
foreach inst [dict keys $base] {
    if {![dict exists $eco $inst]} {
        incr removed
    }
}

set share [expr {100.0 * ($added + $moved) / [dict size $base]}]
puts [format "%s: %d instances in the base, %d in the ECO; %d added, %d moved, %d resized, %d removed" \
    $name [dict size $base] [dict size $eco] $added $moved $resized $removed]
puts [format "%s: added and moved %d of %d allowed" $name [expr {$added + $moved}] \
    [expr {int(floor($limit * [dict size $base] / 100.0))}]]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "CHECK %s %s %.2f%% (limit %d%%)" $name $verdict $share $limit]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
