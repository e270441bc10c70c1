# Placed boxes for the top picture

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set file [open $::env(PICTURE_BOXES) w]

# Write the die, the slices, the spine's cells by unit, the port pins and the bumps
set die [$block getDieArea]
puts $file "die,[$block getDbUnitsPerMicron],[$die xMin],[$die yMin],[$die xMax],[$die yMax]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        regexp {(\d+)} [$inst getName] -> index
        puts $file "label,slice $index [$inst getOrient],[$box xMin],[$box yMin],[$box xMax],[$box yMax]"
        set group slice
    } elseif {[string match TAPCELL* [$master getName]]} {
        continue
    } elseif {[regexp {^(arbiter|credit|mux|axi|configuration|resets)\.} [$inst getName] -> unit]} {
        set group $unit
    } else {
        set group logic
    }
    puts $file "inst,$group,[$box xMin],[$box yMin],[$box xMax],[$box yMax]"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $file "pin,pin,[$box xMin],[$box yMin],[$box xMax],[$box yMax]"
        }
    }
}
set bumps [open $::env(PICTURE_BUMPS)]
gets $bumps
set radius [expr {round(6 * [$block getDbUnitsPerMicron])}]
while {[gets $bumps line] > 0} {
    lassign [split $line ,] name net x y
    set x [expr {round($x * [$block getDbUnitsPerMicron])}]
    set y [expr {round($y * [$block getDbUnitsPerMicron])}]
    puts $file "bump,$net,[expr {$x - $radius}],[expr {$y - $radius}],[expr {$x + $radius}],[expr {$y + $radius}]"
}
close $bumps
close $file
