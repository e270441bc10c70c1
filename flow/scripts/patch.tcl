# Patch on the ECO's database

set ::clock_tree_built 1
set stage_input 13_eco.odb
set level [string toupper [regsub {^ibuf_} $::env(DESIGN_NAME) {}]]
source $::env(IBUF_ROOT)/flow/scripts/open.tcl
if {![design_is_routed]} {
    error "$stage_input has unrouted nets"
}
set_dont_use $::env(DONT_USE_CELLS)

# Join the listed nets' wires to the macro pins that they miss
# Sign-off's LVS found these nets open at an SRAM macro's pin, which the router had left without
# a violation: the net's M4 wire ends on the pin's track a fraction of a micron short of the pin.
# The wire gets an M4 segment from the pin's centre to the nearest point of the net's M4 wire on
# that track.
proc wire_points {wire layer} {
    set points {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT
                || $op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
                || $op == $odb::dbWireDecoder_SHORT} {
            if {[$decoder getLayer] ne "NULL" && [[$decoder getLayer] getName] eq $layer} {
                lappend points [lrange [$decoder getPoint] 0 1]
            }
        }
    }
    return $points
}

set joined 0
foreach name $::env(${level}_PATCH_JOIN_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "no routed net $name to join"
    }
    foreach iterm [$net getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} continue
        set box [$iterm getBBox]
        set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
        set points [wire_points [$net getWire] $layer]
        set touching 0
        foreach point $points {
            lassign $point x y
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                set touching 1
            }
        }
        if {$touching} continue
        set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest {}
        foreach point $points {
            lassign $point x y
            if {$y == $centre_y && ($nearest eq {} || abs($x - $centre_x) < abs($nearest - $centre_x))} {
                set nearest $x
            }
        }
        if {$nearest eq {}} {
            error "$name has no $layer wire on the track of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        set encoder [odb::dbWireEncoder]
        $encoder append [$net getWire]
        $encoder newPath [[ord::get_db_tech] findLayer $layer] ROUTED
        $encoder addPoint $centre_x $centre_y
        $encoder addPoint $nearest $centre_y
        $encoder end
        incr joined
        puts [format "Joined %s to %s/%s with %s from x %.3f to %.3f um at y %.3f um" $name \
            [[$iterm getInst] getName] [[$iterm getMTerm] getName] $layer [expr {$centre_x / double($dbu)}] \
            [expr {$nearest / double($dbu)}] [expr {$centre_y / double($dbu)}]]
    }
}
puts "Joined $joined pins on [llength $::env(${level}_PATCH_JOIN_NETS)] listed nets"

write_db $::env(RESULTS_DIR)/13_patch.scratch.odb
file rename -force $::env(RESULTS_DIR)/13_patch.scratch.odb $::env(RESULTS_DIR)/13_patch.odb
puts "Wrote 13_patch.odb"
