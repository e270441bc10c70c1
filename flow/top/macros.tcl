# Top slice placement

set stage_input 2_scan.odb
source $::env(IBUF_ROOT)/flow/scripts/open.tcl

set core [$block getCoreArea]
set row_height [expr {round(0.270 * $dbu)}]
set site_width [expr {round(0.054 * $dbu)}]
set track_pitch [expr {round(0.048 * $dbu)}]
set track_offset [expr {round(0.012 * $dbu)}]

# Find the slices in index order
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ibuf_slice"} {
        regexp {(\d+)} [$inst getName] -> index
        lappend slices [list $index $inst]
    }
}
set slices [lmap entry [lsort -integer -index 0 $slices] {lindex $entry 1}]
if {[llength $slices] != 8} {
    error "expected 8 slices, found [llength $slices]"
}

# Centre of a slice pin in DBU
proc pin_centre {inst pin axis} {
    set box [[$inst findITerm $pin] getBBox]
    expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}
}

# Place a slice on the row and site grid, stepping it until its M4 and M5 pins sit on tracks
# The north row steps down into the spine and the south row up, so the edge bands keep their width.
proc place_slice {inst x y orientation step} {
    global core row_height site_width track_pitch track_offset
    $inst setOrient $orientation
    set x [expr {[$core xMin] + round(double($x - [$core xMin]) / $site_width) * $site_width}]
    set y [expr {[$core yMin] + round(double($y - [$core yMin]) / $row_height) * $row_height}]
    $inst setLocation $x $y
    while {([pin_centre $inst pt_in_valid y] - $track_offset) % $track_pitch} {
        incr y [expr {$step * $row_height}]
        $inst setLocation $x $y
    }
    while {([pin_centre $inst in_valid x] - $track_offset) % $track_pitch} {
        incr x $site_width
        $inst setLocation $x $y
    }
    $inst setPlacementStatus FIRM
}

# Place the south row upright and the north row mirrored, both with their north edges on the spine
set master [[lindex $slices 0] getMaster]
set width [$master getWidth]
set height [$master getHeight]
# Round the slice pitch up to 0.432 um, a whole number of sites and M5 tracks, so every slice takes the same step.
set grid [expr {8 * $site_width}]
set pitch [expr {int(ceil(double($width + round($::env(TOP_CHANNEL) * $dbu)) / $grid)) * $grid}]
set end_band [expr {round($::env(TOP_END_BAND) * $dbu)}]
set edge_band [expr {round($::env(TOP_EDGE_BAND) * $dbu)}]
for {set column 0} {$column < 4} {incr column} {
    set x [expr {[$core xMin] + $end_band + $column * $pitch}]
    place_slice [lindex $slices $column] $x [expr {[$core yMax] - $edge_band - $height}] MX -1
    place_slice [lindex $slices [expr {$column + 4}]] $x [expr {[$core yMin] + $edge_band}] R0 1
}

# Report the placement, the channels and the spine
proc um {value} {
    format %.3f [expr {double($value) / $::dbu}]
}
puts "Slices"
foreach inst $slices {
    set box [$inst getBBox]
    puts [format "  %-20s %-3s  x %9s to %9s  y %9s to %9s" [$inst getName] [$inst getOrient] \
        [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
}
foreach {first last} {0 3 4 7} {
    for {set index $first} {$index < $last} {incr index} {
        set west [[lindex $slices $index] getBBox]
        set east [[lindex $slices [expr {$index + 1}]] getBBox]
        puts "  channel between slices $index and [expr {$index + 1}]: [um [expr {[$east xMin] - [$west xMax]}]] um"
    }
}
set spine [expr {[[[lindex $slices 0] getBBox] yMin] - [[[lindex $slices 4] getBBox] yMax]}]
puts "  spine [um $spine] um high"

write_db $::env(RESULTS_DIR)/3_macros.odb
