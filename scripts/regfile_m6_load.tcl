# Register file M6 load

# Count the nets with an M6 guide over each register file of a globally routed database
# Run as: ODB=path/11_global_route.odb openroad -no_init -exit scripts/regfile_m6_load.tcl
if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
    error "set ODB to a readable globally routed database"
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m6 [[[ord::get_db] getTech] findLayer M6]

# Find the register files
set boxes {}
foreach inst [$block getInsts] {
    if {[string match fakeregfile* [[$inst getMaster] getName]]} {
        lappend boxes [list [$inst getName] [$inst getBBox]]
    }
}
if {[llength $boxes] == 0} {
    error "no register file in $::env(ODB)"
}

# Count each net once per register file that one of its M6 guides overlaps
set guided 0
array set count {}
foreach net [$block getNets] {
    set hit {}
    foreach guide [$net getGuides] {
        incr guided
        if {[$guide getLayer] ne $m6} continue
        set box [$guide getBox]
        foreach entry $boxes {
            lassign $entry name macro
            if {[$box xMin] < [$macro xMax] && [$box xMax] > [$macro xMin] &&
                [$box yMin] < [$macro yMax] && [$box yMax] > [$macro yMin]} {
                dict set hit $name 1
            }
        }
    }
    foreach name [dict keys $hit] {
        incr count($name)
    }
}
if {$guided == 0} {
    error "$::env(ODB) holds no global routing guides"
}

# Report nets per um of each register file's height
foreach entry $boxes {
    lassign $entry name macro
    set height [expr {([$macro yMax] - [$macro yMin]) / double($dbu)}]
    set nets [expr {[info exists count($name)] ? $count($name) : 0}]
    puts [format "%-50s x %7.1f to %7.1f  nets %4d  per um %.1f" $name \
        [expr {[$macro xMin] / double($dbu)}] [expr {[$macro xMax] / double($dbu)}] $nets [expr {$nets / $height}]]
}
