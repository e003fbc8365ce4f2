# Bad input for the ECO share check: every 40th logic cell of a database one site to the east

read_db $::env(OWN_ODB)
set k 0
set shifted 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    if {[incr k] % 40 == 0} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + 54}] $y
        incr shifted
    }
}
puts "eco_share_moved: $shifted of $k logic cells shifted by one site"
write_db $::env(OWN_OUT)
