# Placed boxes for the layout picture

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set file [open $::env(PICTURE_BOXES) w]

# Write the die, then each instance with its group
# Flops keep their module's name after flat synthesis, so they are grouped by it; the rest are logic.
set die [$block getDieArea]
puts $file "die,[$block getDbUnitsPerMicron],[$die xMin],[$die yMin],[$die xMax],[$die yMax]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        set group macro
    } elseif {[string match TAPCELL* [$master getName]]} {
        continue
    } elseif {[regexp {^u_(\w+)\.} [$inst getName] -> module]} {
        set group $module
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
close $file
puts "Wrote the boxes of [llength [$block getInsts]] instances to $::env(PICTURE_BOXES)"
